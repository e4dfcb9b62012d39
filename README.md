# kanjira-LAP

kanjira-LAP is the load-address predictor and run-ahead load buffer of a server core. Retiring loads train a
512-entry stride table, confident entries claim stream slots, a run-ahead engine reads each stream's next words from
the L1 data cache into a 1,024-word banked buffer, and three load pipes probe that buffer with their predicted
addresses, so a correctly predicted load takes its data at issue. It is one flat block, `kanjira_lap`, in ASAP7 at
850 MHz, with 20 SRAM macros, placed as a 4:1 strip between the scheduler (north) and the L1 data cache (south).

![placed kanjira_lap](runs/r06_place.png)

The design is **not signed off**. It has been taken through placement; clock tree, routing and the sign-off run
come next. Figures below are from run r06, made on commit 743d16b, unless the row says otherwise.

| Target (specification) | Measured | Source | Status |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps), SS, 5% OCV, 35 ps setup uncertainty | WNS -0.3 ps, TNS -0.3 ps (one endpoint) after placement, ideal clocks | r06 | within 5% of the period at placement; not yet timed after the clock tree |
| Ring clock 100 MHz asynchronous, scan shift 100 MHz | constrained in `func` and `shift` SDCs | `constraints/` | constrained, not timed after routing |
| Port budgets (probe 590/530, AGU 640, fill 470, store and invalidation 530, rename 590, retire 420 ps) | in the SDCs from the mean clock arrival | `signoff --early` on r06 | PARTIAL; lock, placement, exceptions, constrained and sdc pass on the r06 database |
| Starting utilization 52% | 53.1% after placement | r06 | see `runs/` |
| About 50,000 placed cells, `STREAM_SLOTS` 12 to 24 | 127,555 placed cells at 12 slots (125,958 from synthesis) | r01, r06 | planned size corrected |
| 20 SRAM macros | 20 (16 `fakeram7_128x64`, 4 `fakeregfile_128x64`) | r06 | met |
| SLVT at most 28% of cells | 17.7% | r06 | met |
| Signal routing M1 to M7, power on M8 and M9 | flow settings and grid | r06 | not routed yet |
| Static IR drop within 3% per rail, 2 mW a macro | not run | | open |
| Three probes a cycle | 2,976 per kcycle | bench `workload` | open (goal 3,000) |
| One fill a cycle | 995 per kcycle | bench `workload` | open (goal 1,000, review S6) |
| Two training updates a cycle | 2,000 per kcycle | bench `workload` | met |
| No probe or update lost except to bank conflicts | 0 | bench `workload` | met |
| Full scan and clock gating | 16 chains on `clk`, one on `ring_clk`, each folded to start and end on the east edge; every chain shifts in simulation on the placed netlist | r06, `make scan-flush` | met at placement |
| Bench coverage 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff --only coverage` on 9dfcc8e | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 20 of 20 | `signoff --only mutants` on 9dfcc8e | met |

The bench figures, coverage and mutants come from `make check-function` on a clean clone of commit 9dfcc8e.

## What is closed and what is open

Closed: the specification (`doc/`), including the second review's cases C1 to C5 (`doc/design_review.rst`); the
reference model and its tests; the two protocol models; the RTL of every unit; the self-checking testbench (twelve
runs, all passing, with coverage and mutants above their bars); the constraints for both modes; the flow through
placement with its own checks; placed timing within 5% of the period (-0.3 ps worst slack, r06); the scan
flush simulation of every chain on the placed netlist and the four-state reset simulation of the RTL.

Open:
- The workload reaches 2,976 probes and 995 fills per kcycle against goals of 3,000 and 1,000 (review S6 in
  `doc/design_review.rst`). The probe goal needs every rename lane to carry a predicted load in every cycle of the window.
- Three mutants survive without a test that catches them: slot 8's look-ahead eligibility stuck at 0, bit 4 of
  slot 8's look-ahead row inverted, and bank 6's served flag stuck at 1 during reset (which no output can show
  within a reset of the legal length, by reasoning only).
- The block is about 2.5 times the planned size at the lowest slot count (`runs/r01_first_synthesis.rst`), and
  stride confirmation added about 830 cells a slot (`runs/r05_store_window.rst`).
- The flow stages after placement (clock tree with post-tree repair, global and detailed route, fill, GDS) are
  first versions. They have been run only on the netlist of r04's RTL, through the clock tree and into global
  route, outside the run table; no routed design exists yet, and hold after the tree is not yet judged.
- Power and IR, DRC, LVS and the whole sign-off run in both modes have not been run.
- CI takes about 90 minutes (`make check-flow` on a clean clone: synthesis, timing-driven placement, the checks,
  the scan flush and `signoff --early`), against an aim of 20.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: `signoff` on lock, design, bench, coverage and mutants, the model tests and the four-state reset simulation, beside the flow through placement with its checks, planted bad cases, the scan flush simulation and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make synth floorplan pdn place` | the flow stages; each saves a database under `build/kanjira_lap/` and reruns only when its inputs' content changes |
| `make flow-report` | placed timing, worst paths and the layout picture |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make model-test` | the Python reference model's tests |
| `make scan-flush`, `make xprop`, `make dft-cases` | scan shift through every chain of the placed netlist, the four-state reset simulation, and their planted failures |
| `make cts grt route final gds` | the stages after placement (first versions) |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, `rumur`, Python 3 with pytest.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros and the ICG cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | own checks (SLVT share, utilization, floorplan and scan) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/` | model tests and planted bad cases |
