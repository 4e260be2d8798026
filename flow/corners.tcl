# slow, typical and fast libraries
# the SRAM has a typical view only, read for every corner under the derates of the constraints
set nldm $platform/lib/NLDM
define_corners slow typical fast
foreach {corner stem} {slow SS typical TT fast FF} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_LVT_${stem}_nldm_220123.lib
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${stem}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $nldm/$macro_master.lib
}

read_db $start_db
set_routing_layers -signal $signal_layers -clock $clock_layers

# port delays count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built $tree_built
read_sdc $sdc_file
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_R}
