# kanjira-LAP, the specification's limits for the block level
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed standard cells

[limits]
ir_drop_pct = 3.0               # static drop per rail, each SRAM at 2 mW

[routing]
top_layer = "M7"                # signal routing M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# clocks: SS 0.63 V 100 C with 5% OCV, hold also at FF; 35 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets outside the block, functional mode
[[timing.port]]
name = "prb_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "agu_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained rate from the workload run: three probes, one fill and two training updates per cycle
[[goal]]
figure = "bench_probes_per_kcycle"
min = 3000

[[goal]]
figure = "bench_fills_per_kcycle"
min = 1000

[[goal]]
figure = "bench_trains_per_kcycle"
min = 2000

[[goal]]
figure = "bench_drops_other"
max = 0

# outline fixed at RTL freeze: 52% starting utilization of the frozen netlist gives a core of
# 430.380 x 107.730 um and a die of 432.540 x 109.890 um (47,531.8 um2), a 4:1 strip
[[goal]]
figure = "die_area_um2"
max = 47532
