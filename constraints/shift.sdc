create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name tod_clk -period 10000 [get_ports tod_clk]
set_clock_uncertainty -setup 25 [get_clocks tod_clk]
set_clock_uncertainty -hold 8 [get_clocks tod_clk]

# shift mode: every flop loads from its scan chain
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macro has a typical view only, so its own delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drive and load at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" upd_*]
set_load 10 [get_ports -filter "direction == output" imp_*]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# clk: scan chains 0 to 14
# the tester takes 40% of the period on either side of the chains
set outside [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 4000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 4000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# clk: update stream
set update_inputs [get_ports -filter "direction == input" upd_*]
set update_outputs [get_ports -filter "direction == output" upd_*]
set_input_delay {*}$outside -max 340 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max 340 $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs

# clk: implied stream
set implied_inputs [get_ports -filter "direction == input" imp_*]
set implied_outputs [get_ports -filter "direction == output" imp_*]
set_input_delay {*}$outside -max 425 $implied_inputs
set_input_delay {*}$outside -min 0 $implied_inputs
set_output_delay {*}$outside -max 425 $implied_outputs
set_output_delay {*}$outside -min 0 $implied_outputs

# tod_clk: scan chain 15
set outside [at_mean_arrival tod_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# tod_clk: time of day
# the functional budget, as on the two streams
set_input_delay {*}$outside -max 2000 [get_ports tod_gray*]
set_input_delay {*}$outside -min 0 [get_ports tod_gray*]

# asynchronous resets
# rst_n enters only the first stage of the core reset synchronizer, which may resolve either way on any edge
set_max_delay 853 -ignore_clock_latency -from [get_ports rst_n]
# no edge of clk is related to rst_n, so its hold check means nothing
set_false_path -hold -from [get_ports rst_n]
# tod_rst_n enters only the first stages of its two synchronizers, one in each clock domain
set_max_delay 853 -ignore_clock_latency -from [get_ports tod_rst_n]
# no edge of either clock is related to tod_rst_n, so its hold check means nothing
set_false_path -hold -from [get_ports tod_rst_n]

# time-of-day crossings
set from_tod [get_pins {u_tod.g_gray*.u_meta.q*/D u_tod.u_flag_meta.q*/D u_tod.u_acknowledge_meta.q*/D
    u_tod.u_tick_meta.q*/D}]
set from_core [get_pins {u_tod.u_request_meta.q*/D}]
# the capture bits, the flag, the acknowledge and the watchdog tick reach their first synchronizer stage from tod_clk;
# one core period of spread keeps each sampled word to the old or the new Gray count
set_max_delay 853 -ignore_clock_latency -from [get_clocks tod_clk] -to $from_tod
# the two clocks have no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_clocks tod_clk] -to $from_tod
# the reset request reaches its first synchronizer stage in tod_clk from clk, and is held until acknowledged
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk] -to $from_core
# the two clocks have no fixed phase, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to $from_core
