source flow/settings.tcl
set start_db $result_dir/2_floorplan.odb
source flow/setup.tcl
set_thread_count $thread_count
run_hook place

global_placement -timing_driven -density $place_density

# the output registers that the floorplan held beside their pins may move again
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source flow/scan_stitch.tcl

# spares go in after stitching, so no chain takes their flops, and ahead of legalization, which clears their sites
source flow/spares.tcl

estimate_parasitics -placement
repair_design
# setup repair before the tree, because the merge into the held output registers and the ingress decode behind
# upd_data come out of global placement up to 140 ps short, more than the tree's own repair should take on.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $result_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $result_dir/reports/3_place_paths.rpt

# worst setup slack by unit at each end, over the ends within a tenth of the period
set period [get_property [get_clocks clk] period]
set summary [open $result_dir/reports/3_place_units.rpt w]
array set worst {}
array set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$period / 10}]] {
    set unit top
    regexp {^(u_lane\[\d+\]|u_[a-z_]+)[./]} [get_full_name [$path pin]] -> unit
    incr ends($unit)
    if {![info exists worst($unit)] || [$path slack] < [lindex $worst($unit) 0]} {
        set worst($unit) [list [$path slack] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
}
puts $summary [format "%-16s %6s %10s  %s" unit ends "slack, ps" "worst path"]
foreach unit [lsort -dictionary [array names worst]] {
    lassign $worst($unit) slack start end
    puts $summary [format "%-16s %6d %10.1f  %s -> %s" $unit $ends($unit) [expr {$slack * 1e12}] $start $end]
}
close $summary
run_hook place_reports

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
