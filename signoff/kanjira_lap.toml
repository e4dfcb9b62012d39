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
