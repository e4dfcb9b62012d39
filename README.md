# kanjira-LAP

kanjira-LAP is the load-address predictor and run-ahead load buffer of a server core. Retiring loads train a
512-entry stride table, confident entries claim stream slots, a run-ahead engine reads each stream's next words from
the L1 data cache into a 1,024-word banked buffer, and three load pipes probe that buffer with their predicted
addresses, so a correctly predicted load takes its data at issue. It is one flat block, `kanjira_lap`, in ASAP7 at
850 MHz, with 20 SRAM macros, placed as a 4:1 strip between the scheduler (north) and the L1 data cache (south).

![placed kanjira_lap](runs/r04_place.png)

The design is **not signed off**. It has been taken through placement; clock tree, routing and the sign-off run
come next. Figures below are from run r04, made on commit 7167578, unless the row says otherwise.

| Target (specification) | Measured | Source | Status |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps), SS, 5% OCV, 35 ps setup uncertainty | WNS -389.9 ps, TNS -48.8 ns after placement, ideal clocks | r04 | open |
| Ring clock 100 MHz asynchronous, scan shift 100 MHz | constrained in `func` and `shift` SDCs | `constraints/` | constrained, not timed after routing |
| Port budgets (probe 590/530, AGU 640, fill 470, store and invalidation 530, rename 590, retire 420 ps) | in the SDCs from the mean clock arrival; `signoff --early` passes on the r04 database | `signoff --early` | judged before routing only |
| Starting utilization 52% | 52.4% after placement | r04 | see `runs/` |
| About 50,000 placed cells, `STREAM_SLOTS` 12 to 24 | 116,364 placed cells at 12 slots (115,503 from synthesis) | r01, r04 | planned size corrected |
| 20 SRAM macros | 20 (16 `fakeram7_128x64`, 4 `fakeregfile_128x64`) | r04 | met |
| SLVT at most 28% of cells | 17.5% | r04 | met |
| Signal routing M1 to M7, power on M8 and M9 | flow settings and grid | r04 | not routed yet |
| Static IR drop within 3% per rail, 2 mW a macro | not run | | open |
| Three probes a cycle | 1,488 per kcycle | bench `workload` | open (review S4) |
| One fill a cycle | 913 per kcycle | bench `workload` | open (review S6) |
| Two training updates a cycle | 2,000 per kcycle | bench `workload` | met |
| No probe or update lost except to bank conflicts | 0 | bench `workload` | met |
| Full scan and clock gating | 16 chains on `clk`, one on `ring_clk`, stitched at placement; 103 ICG cells | r04 | chains not flushed yet |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its tests, the two protocol models, the RTL of every
unit, the self-checking testbench (eleven runs, all passing), the constraints for both modes, and the flow through
placement with its own checks.

Open:
- Placed timing misses the 850 MHz target (r04); the remaining paths are listed in `runs/r04_place.rst`.
- Mutants: 25 of 30 over all modules caught (bar 26); listed in `signoff/pending`.
- The workload goals for probes and fills are not met because of two faults of the training and claim rules found
  by the bench (review S4 and S5 in `doc/design_review.rst`).
- The block is about 2.5 times the planned size at the lowest slot count (`runs/r01_first_synthesis.rst`).
- The Python model follows the specification as first written; the later pipeline stages (reports applied in T+4,
  claims in T+5, registered run-ahead picks) are not yet in it.
- Clock tree, routing, power and IR, DRC, LVS, the whole sign-off run, scan flush simulation and the four-state
  reset simulation have not been run.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: `signoff` on lock, design, bench and mutants, the model tests, and the flow through placement with its checks, planted bad cases and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make synth floorplan pdn place` | the flow stages; each saves a database under `build/kanjira_lap/` and reruns only when its inputs' content changes |
| `make flow-report` | placed timing, worst paths and the layout picture |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make model-test` | the Python reference model's tests |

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
