source flow/settings.tcl
set start_db $result_dir/4_cts.odb
set tree_built 1
source flow/corners.tcl
source flow/timing_reports.tcl
set_thread_count $thread_count
file mkdir $result_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M4 tracks in step with the SRAM pins
# the SRAM rows north and south of the spine stand at different phases of the M4 pitch, and no track crossed
# their pins, so the router found no way in (DRT-0073). each half of the die gets the phase of its own SRAMs,
# and the ports on M4 move onto the nearest new track.
set m4 [[[ord::get_db] getTech] findLayer M4]
set old_grid [$block findTrackGrid $m4]
set x_pattern [$old_grid getGridPatternX 0]
set pitch [lindex [$old_grid getGridPatternY 0] 2]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm clk] getBBox]
        set half [expr {[[$inst getBBox] yMin] < $middle ? "south" : "north"}]
        set phase($half) [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
    }
}
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block $m4]
$grid addGridPatternX {*}$x_pattern
set south_count [expr {($middle - $phase(south)) / $pitch + 1}]
$grid addGridPatternY $phase(south) $south_count $pitch
set north_origin [expr {$phase(south) + $south_count * $pitch}]
set north_origin [expr {$north_origin + ($phase(north) - $north_origin % $pitch + 2 * $pitch) % $pitch}]
if {$north_origin - ($phase(south) + ($south_count - 1) * $pitch) < $pitch / 2} {
    incr north_origin $pitch
}
$grid addGridPatternY $north_origin [expr {([$die yMax] - $north_origin) / $pitch + 1}] $pitch
puts "route: M4 tracks at [expr {$phase(south)}] nm south and [expr {$phase(north)}] nm north of [expr {$north_origin / 1000.0}] um, pitch $pitch nm"

set tracks [$grid getGridY]
set moves {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M4"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest [lindex $tracks 0]
            foreach track $tracks {
                if {abs($track - $y) < abs($nearest - $y)} {
                    set nearest $track
                }
            }
            if {$nearest != $y} {
                lappend moves [list $bterm $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $nearest - $y}] \
                    [$box xMax] [expr {[$box yMax] + $nearest - $y}]]
            }
        }
    }
}
foreach move $moves {
    lassign $move bterm bpin layer x0 y0 x1 y1
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
}
puts "route: [llength $moves] ports moved onto the new M4 tracks"

# layers
# signals may take M1 as well, clocks keep to M4 and above, and the reserved M7 tracks stay obstructed.
set route_signal_layers M1-M7
set route_clock_layers M4-M7
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2-M7 0.25

# global route
run_hook global_route
if {[catch {global_route -congestion_report_file $result_dir/reports/5_global_route_congestion.rpt} message]} {
    puts "route: global routing ends with overflow, see $result_dir/reports/5_global_route_congestion.rpt ($message)"
    exit 1
}

# repair on global routes
set hold_margin 2.0
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
# the paths into the sequencer's store gates gain up to 55 ps here, the ingress gates' none (layout L17)
source flow/gating.tcl
size_gating_paths slow 30.0 10
# the time-of-day inputs' budget counts from the clock pin of one capture flop, and the other leaves of the short
# tod_clk tree reach theirs up to 6 ps later, which the margin above leaves to chance: sign-off read +3.8 ps on
# tod_gray in layout L5. Within tod_clk alone, hold repair takes 6 ps more than the constraint's own uncertainty,
# which holds again before any report.
set tod_hold_extra 6.0
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks tod_clk\]} $sdc_text -> tod_hold_uncertainty]} {
    error "route: $sdc_file gives tod_clk no hold uncertainty"
}
set_clock_uncertainty -hold -from [get_clocks tod_clk] -to [get_clocks tod_clk] \
    [expr {$tod_hold_uncertainty + $tod_hold_extra}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
unset_clock_uncertainty -hold -from [get_clocks tod_clk] -to [get_clocks tod_clk]
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_db $result_dir/5_1_global_route.odb

# antennas
# the kit's LEF has no antenna rules, so this finds nothing unless the rules change.
set antenna_faults [check_antennas -report_file $result_dir/reports/5_antenna.rpt]
if {$antenna_faults > 0} {
    repair_antennas -jumper_only
}

source flow/rail_vias.tcl
source flow/v0_keepouts.tcl

# detailed route
run_hook detailed_route
detailed_route -output_drc $result_dir/reports/5_route_drc.rpt -verbose 1

# a call of the router that ends with violations left can be followed by another, which goes on from its wires:
# layout L21 kept four in one knot of the walker's read logic after the first call and none after the second
proc route_violations {report} {
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
set route_calls 1
set route_calls_most 3
while {[set violations [route_violations $result_dir/reports/5_route_drc.rpt]] > 0 && $route_calls < $route_calls_most} {
    puts "route: $violations violations after call $route_calls of the detailed router, which goes on from its wires"
    incr route_calls
    detailed_route -output_drc $result_dir/reports/5_route_drc.rpt -verbose 1
}
puts "route: [route_violations $result_dir/reports/5_route_drc.rpt] violations after $route_calls call(s) of the detailed router"

# ends short of hold
# the repair on routed wires pads hundreds of ends once it pads any: at hold margins of 5 and 6 ps it spent 830 and
# 920 more buffers than at 2 ps (layouts L12 and L8). The few ends under the target on the routed wires, sequencer
# FIFOs behind lane 3's output stage and the input stages of lane 7 in layout L7, take the target as extra hold
# uncertainty at their clock pins for that repair alone. Sign-off read those hops 1.5 ps under this stage.
set hold_target 8.0
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $sdc_text -> clk_hold_uncertainty]} {
    error "route: $sdc_file gives clk no hold uncertainty"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result_dir/5_2_detail_route.spef
read_spef $result_dir/5_2_detail_route.spef
set short_clocks {}
foreach path_end [find_timing_paths -scenes fast -path_delay min -slack_max $hold_target -group_path_count 1000 \
        -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port]} {
        continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {$clock_pin ne ""} {
        lappend short_clocks $clock_pin
    }
}
set short_clocks [lsort -unique $short_clocks]
puts "route: [llength $short_clocks] registers under $hold_target ps of hold on the routed wires"
if {[llength $short_clocks] > 0} {
    set_clock_uncertainty -hold [expr {$clk_hold_uncertainty + $hold_target}] $short_clocks
}
run_hook route_repair
if {[llength $short_clocks] > 0} {
    unset_clock_uncertainty -hold $short_clocks
}
# nets whose wires the router's last call left faulty are routed again
run_hook route_wiring
write_db $result_dir/5_2_detail_route.odb

# fill
# plain fillers of every threshold flavour in use, the taps being RVT; decap cells added after routing can break
# spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
global_connect
check_placement

# the DEF goes out before any extraction, which drops the router's patches
write_db $result_dir/5_route.odb
write_def $result_dir/6_final.def
# the netlist leaves out taps and fillers, which have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $result_dir/6_final.v
run_hook route_reports

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_design_area
foreach corner {slow typical fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $result_dir/reports/6_final_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
        > $result_dir/reports/6_final_hold_$corner.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_corner_slack $result_dir/reports/6_final_slack.rpt
report_sram_clocks $result_dir/reports/6_final_sram_clocks.rpt
report_hold_buffers $result_dir/reports/6_final_hold_buffers.rpt
report_clock_spread $result_dir/reports/6_final_clocks.rpt
