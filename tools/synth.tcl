set_thread_count 4

# slow corner libraries
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
# RVT buffers only for the port driver that the constraints name
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/fakeram_256x64.lib

# barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the xp drives are the smallest ones that the late kit update withdraws
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# registers keep their names and sense for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ips [lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# instantiated clock gates (u_cell in each ips_clock_gate) stay, enabled or not
set_dont_touch [get_cells *.u_cell]

set result build/ips
if {[llength $argv]} {
    set result [lindex $argv 0]
}
file mkdir $result/reports

# paths between registers take 5% over the constraints' derate, as room for placement and the later rise in wire capacitance
# the port budgets count from the registers' mean clock arrival, so the tree's depth must not count at the ports
set_layout_estimate -figures {derate 0.05 latency 0}
synthesize -stages $result/synth_stages

report_results > $result/reports/synth_results.txt
report_estimate -path_count 4 > $result/reports/synth_estimate.txt
report_checks -path_count 20 > $result/reports/synth_paths.txt
report_cell_usage > $result/reports/synth_cells.txt
report_memories > $result/reports/synth_memories.txt
write_register_record -flat $result/reports/synth_registers.tsv
write_netlist -flat $result/1_synth.v
