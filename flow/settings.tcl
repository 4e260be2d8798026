# design and inputs
set design ips
set platform $env(FLOW_HOME)/platforms/asap7
set result_dir build/ips
set sdc_file constraints/func.sdc
set hook_dir tools/hooks
foreach {variable name} {sdc_file LAYOUT_SDC result_dir LAYOUT_RESULTS} {
    if {[info exists env($name)]} {
        set $variable $env($name)
    }
}
set netlist $result_dir/1_synth.v
if {[info exists env(LAYOUT_NETLIST)]} {
    set netlist $env(LAYOUT_NETLIST)
}
set thread_count 8

# floorplan
set core_aspect 1.6
set core_utilization 0.62
# the core of release 1.0, its netlist at the utilization and aspect above, which later releases keep
set core_width 341.550
set core_height 213.570
set core_margin 1.08
set macro_master fakeram_256x64
set macro_halo 2.0
set macro_pin_halo 4.0
set macro_pair_gap 0.096
# free strips between macro columns at the planned 345 um, scaled to the core
set west_strip 14.56
set lane_strip 16.28
set east_band 33.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_across M4
set pin_layer_along M5
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_every 3

# grid
set rail_width 0.018
set strap_m5 {width 0.12 pitch 2.688}
set strap_m6 {width 0.288 pitch 5.4}
set strap_m8 {width 1.6 pitch 10.8}
set strap_m9 {width 1.6 pitch 21.6}
set stack_rows 3
set v1_keepout 0.012
set v1_corner_spacing 0.030

# placement and scan
set place_density 0.68
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_tie_group 64
set scan_chains 16
set scan_tod_chain 15
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_band 10.0

# hooks of the place and route tool, where present
proc run_hook {name} {
    set hook [file join $::hook_dir $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
