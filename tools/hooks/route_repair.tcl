# laypnr repairs setup and hold on extracted wires and routes the changes again
# estimates before routing read hold up to 7 ps better than extraction on the short scan hops.
repair_routed_timing -setup_margin 0.0 -hold_margin 2.0 \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
    -route_args "-output_drc $result_dir/reports/5_route_drc.rpt"
