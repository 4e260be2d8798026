# slow corner
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $nldm/$macro_master.lib

if {[info exists start_db]} {
    read_db $start_db
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$macro_master.lef
    read_verilog $netlist
    link_design $design
}

read_sdc $sdc_file
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops any drop analysis of the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_R}
