# kanjira-LAP

kanjira-LAP is the load-address predictor and run-ahead load buffer of a server core. Retiring loads train a
512-entry stride table, confident entries claim stream slots, a run-ahead engine reads each stream's next words from
the L1 data cache into a 1,024-word banked buffer, and three load pipes probe that buffer with their predicted
addresses, so a correctly predicted load takes its data at issue. It is one flat block, `kanjira_lap`, in ASAP7 at
850 MHz, with 20 SRAM macros, placed as a 4:1 strip between the scheduler (north) and the L1 data cache (south).

![kanjira_lap, the signed-off base revision, run r40](runs/r40_final.png)

The base revision is **signed off**: `signoff run signoff/kanjira_lap.toml --record -j 4` on run r40's final
database and GDS ended **SIGNOFF PASS** with 28 checks passing and none pending (`runs/r40_final.rst`; flow of commit
95865c3, sign-off configuration and RTL as at commit 2f08761, unchanged since; the testbench has one more case since,
commit 1c2862b, which has not run on r40's netlists). r40 is r35's routed block of the
mended RTL after five repair rounds, every net routed again (no router violation after pass 7), and a sixth round of
two threshold-voltage swaps on those wires. `signoff` reads setup slack +3.97 ps and hold +4.5 ps over every corner
and both modes, 125.908 mW, and drc, lvs, routing, electrical (no pin over the slew limit), clocks, ir and gatesim
pass; figures in `runs/signoff.csv`. On our extraction: setup +3.8 ps at SS, hold +10.0 / +11.2 / +4.5 ps at SS /
TT / FF. The project's own checks on the same database pass (r40: 15.3% SLVT, 55.75% utilization, the floorplan
check, the scan flush of all 17 chains, the reset simulation), and `make views` built every hand-off view from it
and passed its checks.

The fill age grant revision is **not signed off**. Laid out on r40's final database (r41, flow of 95865c3, `runs/r40_final.rst`:
226 cells added, every net routed to no violation after pass 4), its sign-off run passed frozen, lvs, drc, gatesim,
mutants, bench, coverage, placement, crossings, macros and power among others, and it fails in three ways:

- Its patch moved the inputs of seven hold buffers that carry fill candidate registers' outputs to the next
  registers' scan inputs, so four scan chains broke (our check_floorplan and scan flush failed; `signoff` does not
  trace chains). Commit edcd399 leaves scan paths alone and checks each plan for it; with its plan, placed on r40
  (r41b), check_floorplan and the scan flush of all 17 chains pass.
- `signoff` equiv and rtl fail: the layout keeps the base revision's fill candidate registers (entry 0's merged with
  `loaded[0]`) and forms the granted candidate from them, while the synthesis of the patched RTL keeps the granted
  candidate in those registers and `loaded[0]` as its own, so a register-by-register comparison cannot pair them
  (2,064 registers' next states differ in equiv, 3,902 in rtl). `make eco-prove` proves each bank of the patch
  against the patched RTL, but that is our check, not sign-off's.
- The patch is not timed: `signoff` slack reads setup -450.2 ps at SS in `func` (1,742 endpoints) through the patch's
  RVT gates (one AO21x1 drives 26 moved pins), and electrical finds 472 pins over the slew limit at SS. The layout
  stage has no timing repair yet. Probes on r41 closed setup by resizing alone (+2.3 ps, no cell added, 251 pins still over the
  slew limit), and a slew repair took 135 buffers, beyond the 74 that the bound of 300 cells added or moved leaves
  beside the patch.

The whole sign-off run before r40, at commit afd21b2 on r39 (the same block with its fifth round's nets routed with
the others held), ended SIGNOFF FAIL on drc and routing spacing markers along those nets (`runs/r39_slew.rst`).
Earlier RTL and runs (r01 to r39) are in `runs/README.rst`.

The functional ECO, the fill age grant revision, is specified (specification, Fill age grant revision), reviewed
(`doc/design_review.rst`, E1 to E5), patched (`eco/fill_age_grant.patch`) and passes the testbench in both
revisions through `signoff --only lock,design,bench`. `make eco-prove` proves each bank of its patched netlist
against the patched RTL (r41b's plan, on r40's netlist); its synthesis (`make eco-synth`) has run at ef120db.

| Target (specification) | Measured | Source | Status |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps), SS, 5% OCV, 35 ps setup uncertainty | r40's final block: `signoff` setup slack +3.97 ps and hold +4.5 ps over every corner of both modes; on our extraction setup +3.8 ps at SS, hold +10.0 / +11.2 / +4.5 ps at SS / TT / FF. The path there (placement, tree, global route, route and six repair rounds on the mended RTL, r35 to r40) and the earlier RTL's runs (r10 to r30) are in `runs/` | r40, `signoff` slack | met: `signoff` slack passes 36 of 36 items on r40 (whole run, SIGNOFF PASS) |
| Ring clock 100 MHz asynchronous, scan shift 100 MHz | constrained in the `func` and `shift` SDCs; on r40's final block every `shift` setup and hold item passes at every corner, as does `func` on `ring_clk` | r40, `signoff` slack | met (r40, whole run) |
| Port budgets (probe 590/530, AGU 640, fill 470, store and invalidation 530, rename 590, retire 420 ps) | in the SDCs from the mean clock arrival, sourced again after the tree; on r40's final block `clk` reaches the 1,525 port registers within 32.5 ps of their mean at SS (limit 58.8 ps; 29.3 at TT, 29.1 at FF), and the worst clock pin slew is 58.3 ps at TT (limit 60) | r40, `signoff` clocks, sdc, constrained, exceptions | met (r40, whole run: clocks 16 of 16) |
| Starting utilization 52% | 52.00% at the floorplan; on r40's final block 55.75% by `check_utilization` (18,880.8 um2 of placed cells, taps included, and 6,902.0 um2 of macros over a core of 46,248.6 um2) | r40, `check_utilization` | met at the floorplan; see `runs/` for each stage |
| About 50,000 placed cells, `STREAM_SLOTS` 12 to 24 | 127,926 placed cells at 12 slots (125,958 from synthesis), 138,789 after the tree | r01, r10 | planned size corrected |
| 20 SRAM macros | 20 (16 `fakeram7_128x64`, 4 `fakeregfile_128x64`) | r10 | met |
| SLVT at most 28% of cells | 15.3% on r40's final block (20,445 of 133,805 cells) | r40, `check_slvt` | met |
| Signal routing M1 to M7, power on M8 and M9 | r40's final block: no router violation after pass 7 of its last full route, 1.14761 million um of wire; `signoff` routing finds no open, short or rule marker and no net above M7, lvs no short or open, drc no marker in the judged rules in the 97 windows drawn. Earlier routes and their markers (r13 to r39) are in `runs/` | r40, `signoff` routing, lvs, drc | met (r40, whole run) |
| Static IR drop within 3% per rail, 2 mW a macro | VDD 1.13% (7.91 mV), VSS 1.34% (9.37 mV), from the 40 pin shapes of each rail on M9; power 125.9 mW on the workload at TT (r40) | r40, `signoff` ir and power | met (r40, whole run) |
| Three probes a cycle | 3,000 per kcycle in both windows | bench `workload` | met |
| One fill a cycle | 1,000 per kcycle with the L1 answering in order of age; 999 with returns in any order, with all 2,000 requests of the window taken and one more fill in flight at its end than at its start | bench `workload` | met in order of age; 999 in any order |
| Two training updates a cycle | 2,000 per kcycle in both windows | bench `workload` | met |
| No probe or update lost except to bank conflicts | 0 in both windows | bench `workload` | met |
| Full scan and clock gating | 16 chains on `clk`, one on `ring_clk`, each folded to start and end on the east edge; on r40's final netlist every chain shifts in simulation (15,029 scan flops), and `signoff` electrical finds no `scan_out` port without a buffer; `shift` hold passes at every corner | r40, `scripts/scan_flush.sh`, `check_floorplan`, `signoff` electrical and slack | met (r40) |
| Bench coverage 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff --only coverage` | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 30 of 30, 20 of 20 | `signoff --only mutants` | met |

The bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on the mended
RTL and the testbench of commit 1c2862b: the bench figures in the table, 99.8% of lines, 99.4% of branches, 30 of 30
mutants and 20 of 20 in control logic. Lock, design and bench also pass on the fill age grant revision (`make
eco-bench`, in CI; run at 1c2862b). r40's whole sign-off run passed bench, coverage, mutants and gatesim (24 of 24
items) on the mended RTL and its netlists with the testbench before commit 1c2862b; that commit's new case (below) has
not run on the netlists.

A case of the training run meets a confident load on lane 1 with a lane 0 load below the threshold, once on each value
of the turn register's bit 0, and requires the slot for the lane 1 load and none for the other. A fault applied by
hand to a copy of the RTL, `pick1 = request[1] & (~request[1] | turn[0])` in `lap_trainer` (not drawn by `signoff`),
fails the training run at commit 1c2862b (lane 0's PC predicted where no slot may match, lane 1's not predicted).

## RTL freeze

The RTL was frozen at commit 1fd39bf, and r06 to r30 were built from it. Any later RTL change needs a reason from
a report, a review or a failing test. Three have been made since, each with a testbench case that fails on the RTL
before it (commit a7f5042):

| Commit | Unit | Change |
|---|---|---|
| 077ac4a | `lap_stream_slots` | a matching report raises `useful` only for an anchored slot, so a slot anchored by a match is released by its second mismatch |
| 077ac4a | `lap_stream_slots` | the advance that stops a slot at an end of the address space keeps `faddr`, so the stopped slot's store window holds the words from `ptr` up to it |
| 8ccd080 | `lap_ring` | the ring copies a counter snapshot one ring cycle after its synchronized acknowledge rises, and the core takes the configuration word two cycles after its synchronized request, so each held word has a further clock period beyond its one-period bound |

At r35's netlist the floorplan's 52% starting utilization (standard cells, macros and the scan allowance over the
core) gives a core of 430.380 x 107.460 um (46,248.6 um2); at r10's it was 430.380 x 107.730 um.

## What is closed and what is open

Closed: the specification (`doc/`), including the second review's cases C1 to C5 (`doc/design_review.rst`); the
reference model and its tests; the two protocol models; the RTL of every unit, with the three mends above; the
self-checking testbench (twelve runs, all passing in both revisions, with coverage and mutants above their bars and
the workload goals met); the constraints for both modes; the base revision's layout, signed off by `signoff` (r40,
SIGNOFF PASS, 28 checks, none pending), with the own checks on its final database (check_slvt, check_utilization,
check_floorplan, the scan flush of every chain, the four-state reset simulation) and the hand-off views built from it
and checked (`make views`).

Open:
- The fill age grant revision is not signed off (above). On r40's final database its patch misses setup by 450 ps
  and the slew limit on 472 pins, and `signoff` equiv and rtl cannot pair the layout's fill candidate registers with
  those of the patched RTL's synthesis. Closing it needs timing repair of the patch within the bound of 300 cells
  added or moved (226 are the patch), and a revision RTL or reference netlist that keeps the registers that the
  layout keeps; neither has been written. The patch analysis's request and write matches rest on 256 random samples, so `make eco-prove` is the
  check that decides among our own.
- The testbench of commit 1c2862b (one case more in the training run) has passed on the RTL of both revisions, not
  on r40's netlists: `signoff` gatesim has not run with it.
- `make signoff` has not run end to end. The base revision's sign-off, own checks and views ran stage by stage (r40),
  not through make.
- A slot stopped at an end of the address space fetches the element at `faddr` but keeps `faddr` there, and the
  store window stops short of `faddr`'s word, so a store on that last fetched word is not counted (specification,
  Store window and Run-ahead).
- When several slots are released by stores in one cycle, only the lowest-numbered slot's confidence clear is
  offered; the others are never sent, which the specification's "the lowest-numbered slot first" leaves unsaid.
- A mutant that holds the ring's synchronized acknowledge high in `count_done` (tried by hand, not drawn by
  `signoff`) is expected to survive the bench: it differs only after a core reset cuts an acknowledge short, and the
  copies stay right either way. No test covers it.
- The centre of the strip runs out of horizontal tracks. At x = 150 um, 3,244 nets cross a cut that holds about
  3,850 tracks on M2, M4 and M6 after global route's derating, while the vertical layers carry 37% of their capacity
  (r11). 1,819 of those nets run from slot logic to slot logic, since the slots' logic lies along some 180 um of the
  strip. Global route clears the overflow there by detours, so its wires are 1.60 times the nets' half-perimeter in
  all, and two to three times for nets over the slots. This accounts for most of the 470 ps by which setup read
  worse on r10's first route than on the placement estimate. Detailed routing's first pass laid 18% less wire than
  global route had planned, so the global route's timing is pessimistic. Commit 36028be takes less capacity from M4
  (0.15 in place of 0.3), which left 27 tracks of overflow on the first route and 23 on the second (r12). A probe
  with M2 derated by 0.45 in place of 0.6 gained 74 ps of setup on the route, but put 104,000 more tracks of demand
  on M2, where most of the router's violations lie, so it waits for a detailed-route pass.
- The slots' broadcast inputs (1,094 nets across x = 150 um, the largest kind) cross every cut of the slot array
  whatever the slots' order (r14). Fewer crossings need a change of the slot RTL or of the array's shape.
- The block is about 2.5 times the planned size at the lowest slot count (`runs/r01_first_synthesis.rst`).
- The locked goals read the workload run's first window, in which the L1 answers in order of age. The second
  window has returns in any order and wrong-path loads whose AGU address differs from their prediction
  (specification, Performance). It reads 3,000 probes, 999 fills and 2,000 training updates per kcycle with no
  other drops. The L1 took all 2,000 requests of that window, and 1,999 returns came back because the fills in
  flight rose from 9 to 10 over it.
- CI took 4,842 s (about 81 minutes) at the last landing (`make check-flow` on a clean clone: synthesis, timing-driven
  placement, the checks, the scan flush and `signoff --early`), against an aim of 20. With padding, r14's global
  placement took 70 minutes, about ten more than before.
- Earlier runs' open findings (clock-tree insertion delay, port skew, slot fences, cell padding, the routing and
  repair history of r12 to r32, the other hand-off views built on r13's database) are in their records under
  `runs/`; none of them has been run again on r40 unless said above.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: `signoff` on lock, design, bench, coverage and mutants, the fill age grant revision's testbench (`make eco-bench`), the model tests and the four-state reset simulation, beside the flow through placement with its checks, planted bad cases, the scan flush simulation and `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `make eco-rtl eco-bench` | the fill age grant revision: the patched copy of `rtl/` in `build/eco/rtl`, and the testbench on it through `signoff/kanjira_lap_eco.toml` |
| `make synth floorplan pdn place` | the flow stages; each saves a database under `build/kanjira_lap/` and reruns only when its inputs' content changes |
| `make flow-report` | placed timing, worst paths and the layout picture |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make model-test` | the Python reference model's tests |
| `make scan-flush`, `make xprop`, `make dft-cases` | scan shift through every chain of the placed netlist (another database by `DFT_DB`, its output folder by `DFT_SCAN`), the four-state reset simulation, and their planted failures |
| `make cts grt-first grt route eco reroute final gds` | the stages after placement, each saving a database (`grt-first` is the first global route, `grt` the repairs on it and a second route); `FLOW_ROUTE_PASSES` (20 unless named) caps the detailed router's passes, and r13 ran `make gds FLOW_ROUTE_PASSES=2` |
| `make grt-probe` | a floorplan's trial global route on the placed database, with overflow by 20 um tile, route wire over half-perimeter wire, and the strip's profile (density by 20 um of x, nets across each 25 um cut against the derated tracks, the slots' crossing nets by kind) |
| `make eco` | timing repair on the routed database, in the chain between `route` and `final`: three rounds (`flow/eco_round.tcl`) whose changed nets are routed alone, a route left with violations resumed by `flow/eco_resume.tcl` in up to two more sessions; then every net routed again in one detailed route (`make reroute`, `flow/reroute.tcl`), a fourth round of threshold-voltage swaps made by swapMaster on those wires (`flow/vt_apply.tcl`), a fifth that repairs slew with a 10% margin, every net routed again once more (`7_reroute2`), and a sixth round of swaps as the fourth |
| `make drc` | outside the chain: the deck's spacing rules and the router's check over the whole die of round 3's block, and the marked nets routed again with the others held; on r37 that made more markers than it mended, and `make reroute` took its place |
| `make eco-route-cases` | `flow/eco_route.tcl`, which routes only the changed nets of an ECO and holds every other net's wiring, on the flow's own gcd example (built from `$FLOW_HOME` into `build/gcd`, or `ECO_ROUTE_HOME`), with the held nets' shapes compared before and after, and a planted stub and a plain `detailed_route` that must fail that comparison |
| `make eco-cost` | the fill age grant change mapped by Yosys, cells and area a bank |
| `make eco-prove`, `make eco-prove-cases` | each bank of the patched netlist proved against the patched RTL with Yosys, and a plan without bank 0's lost flags that must fail it |
| `make eco-layout` | the revision's layout on the base revision's final database (`ECO_BASE`), into `build/eco/layout`; `ECO_ROUTE=0` stops after placement, and `make eco-patch` makes only the patch, whose plan `eco/patch.py check` fails if a moved pin reaches a scan input; `make eco-patch-cases` plants such a move on a scan input and on a hold buffer of a chain, and each must fail it |
| `make eco-synth eco-gds` | the flow's synthesis of the patched RTL, and the revision's GDS |
| `make eco-cases` | a copy of the base database with 301 cells moved, on which signoff's goal `eco_cells_changed` must fail |
| `make signoff` | both revisions from a clean checkout: the base GDS and `signoff run signoff/kanjira_lap.toml` (`make signoff-base`), the own checks on its final database (`make final-checks`: check_slvt, check_utilization, check_floorplan, the scan flush and the reset simulation), the fill age grant revision's layout, GDS and synthesis, `signoff run signoff/kanjira_lap_eco.toml` (`make signoff-eco`) and the same checks on its final database (`make eco-final-checks`, with `make eco-xprop` on the patched RTL); every step runs after a failure, and the run fails listing each failed step |
| `make views` | the hand-off views into `build/views/` from the final database as it stands (abstract, Liberty at SS, TT and FF, netlist, SPEF, GDS, both SDC files, with each clock's reference register written out and read back alone in OpenSTA by `make views-sdc-check`, and the pin order), each checked against the database; outside CI, as it needs a routed database |
| `make views-cases` | each view damaged in one way, and its check seen to fail |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenSTA (`sta`, for the views' timing check), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, `rumur`, Python 3 with pytest.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two macros and the ICG cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, Murphi models |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | own checks (SLVT share, utilization, floorplan, scan and the SDC views) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/` | model tests and planted bad cases |
