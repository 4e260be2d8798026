report_failing_paths -format tsv -slack_max [expr {$period / 10}] -file $result_dir/reports/3_place_failing.tsv
