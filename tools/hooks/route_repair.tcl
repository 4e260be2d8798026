# laypnr repairs setup and hold on extracted wires and routes the changes again
# estimates before routing read hold up to 7 ps better than extraction on the short scan hops.
# -skip_pin_swap: the repair's rebuilt cones of logic left a final netlist that the equivalence proof could not
# match to the RTL and that failed the workload in gate simulation, so logic and pin order stay as synthesized
# a hold margin of 1 ps: the route stage gives the few registers short of hold on the routed wires more, and each ps
# more here for every end cost about 70 hold buffers (layouts L19 and L17)
# a setup margin of 12 ps: the layout of 030237f met setup here by 1.1 ps and at sign-off by 14.5 ps, below the
# 24 ps that the first layout had at sign-off; with the margin the route stage reads about 13 ps
repair_routed_timing -setup_margin 12.0 -hold_margin 1.0 -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} \
    -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
    -route_args "-output_drc $result_dir/reports/5_route_drc.rpt"
