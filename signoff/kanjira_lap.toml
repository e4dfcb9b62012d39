include = "signoff/kanjira_lap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kanjira_lap/1_synth.v"
odb = "build/kanjira_lap/6_final.odb"
gds = "build/kanjira_lap/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kanjira_lap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanjira_lap.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

# the specification gives no budget for the ring and scan ports; these are the SDC's own, from a 10 ns ring clock
# and half the core period for scan in functional mode, where scan_en holds the chains still
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# shift mode keeps the functional budgets on the functional ports; the binding values are the tightest of them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
