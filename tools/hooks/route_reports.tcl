# the router's own wiring check, read by the flow check
set wiring_faults [check_wiring]
set wiring_report [open $result_dir/reports/6_final_wiring.rpt w]
puts $wiring_report "wiring faults: $wiring_faults"
close $wiring_report
