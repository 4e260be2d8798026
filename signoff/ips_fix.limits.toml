kind = "block"
kit = "asap7"
cells = 160000

[[corner]]
name = "SS_update"
role = "slow"
rc = "max"

[[corner]]
name = "TT_update"
role = "typical"
rc = "nom"

[[corner]]
name = "FF_update"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.4

[timing]
max_delay_ns = 0.853

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tod_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "imp_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_update_cycles"
max = 17.0

[[goal]]
figure = "bench_publish_cycles"
max = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
min = 73500
max = 74200
