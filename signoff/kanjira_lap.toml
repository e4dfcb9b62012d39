include = "signoff/kanjira_lap.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder (FLOW_BUILD), to be named with -D build=... for another one
[vars]
build = "build/kanjira_lap"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# the table and the slots keep PC bits 33:2 of each load (specification, Training), so the other PC bits are unread
[[allow]]
what = "unread_input"
names = [
    "ren_pc[0]", "ren_pc[1]", "ren_pc[34]", "ren_pc[35]", "ren_pc[36]", "ren_pc[37]", "ren_pc[38]", "ren_pc[39]",
    "ren_pc[40]", "ren_pc[41]", "ren_pc[42]", "ren_pc[43]", "ren_pc[44]", "ren_pc[45]", "ren_pc[46]", "ren_pc[47]",
    "ren_pc[48]", "ren_pc[49]", "ren_pc[82]", "ren_pc[83]", "ren_pc[84]", "ren_pc[85]", "ren_pc[86]", "ren_pc[87]",
    "ren_pc[88]", "ren_pc[89]", "ren_pc[90]", "ren_pc[91]", "ren_pc[92]", "ren_pc[93]", "ren_pc[94]", "ren_pc[95]",
    "ren_pc[96]", "ren_pc[97]", "ren_pc[130]", "ren_pc[131]", "ren_pc[132]", "ren_pc[133]", "ren_pc[134]",
    "ren_pc[135]", "ren_pc[136]", "ren_pc[137]", "ren_pc[138]", "ren_pc[139]", "ren_pc[140]", "ren_pc[141]",
    "ren_pc[142]", "ren_pc[143]", "ret_pc[0]", "ret_pc[1]", "ret_pc[34]", "ret_pc[35]", "ret_pc[36]", "ret_pc[37]",
    "ret_pc[38]", "ret_pc[39]", "ret_pc[40]", "ret_pc[41]", "ret_pc[42]", "ret_pc[43]", "ret_pc[44]", "ret_pc[45]",
    "ret_pc[46]", "ret_pc[47]", "ret_pc[48]", "ret_pc[49]", "ret_pc[82]", "ret_pc[83]", "ret_pc[84]", "ret_pc[85]",
    "ret_pc[86]", "ret_pc[87]", "ret_pc[88]", "ret_pc[89]", "ret_pc[90]", "ret_pc[91]", "ret_pc[92]", "ret_pc[93]",
    "ret_pc[94]", "ret_pc[95]"
]
reason = "PC bits 1:0 and 47:34 of every rename and retire lane are not used: loads are matched and indexed on PC bits 33:2"

# the slot field of a prediction tag is five bits wide for up to 24 slots
[[allow]]
what = "constant_output"
names = ["ren_pred_tag[4]", "ren_pred_tag[10]", "ren_pred_tag[16]"]
reason = "slot number bit 4 of each lane's tag is always 0 with STREAM_SLOTS = 12; the field is sized for 24 slots"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.count_request", "u_ring.count_ack", "u_ring.reload"]
reason = "request, acknowledge and reload levels of the two four-phase handshakes between ring_clk and clk, each through a two-flop lap_sync"

# a word is loaded as its request or acknowledge rises and held until the other side has answered, and it is sampled
# one cycle after the synchronized qualifier, by when each bit has passed its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_word", "u_ring.count_number", "u_ring.snapshot"]
reason = "held words of the handshakes, each bit through a two-flop lap_sync; the core takes the configuration word two core cycles after its synchronized request, the ring takes the snapshot one ring cycle after its synchronized acknowledge and changes the counter number at least two ring cycles before raising the request it goes with, and every crossing path is bounded to one core period"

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
