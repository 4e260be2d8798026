include = "signoff/ips.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ips/1_synth.v"
def = "build/ips/6_final.def"
gds = "build/ips/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "tod_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through a two-stage synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod.*"]
reason = "time-of-day Gray count captured on tod_clk, its flag, watchdog toggle and acknowledge into clk, and the reset request into tod_clk, each bit through two stages"

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "imp_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tod_gray"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.341]
output_ns = [0.0, 0.341]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

[power]
workload = "test=workload"
