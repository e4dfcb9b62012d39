# kanjira-LAP

kanjira-LAP is the load-address predictor and run-ahead load buffer of a server core. Retiring loads train a
512-entry stride table, confident entries claim stream slots, a run-ahead engine reads each stream's next words from
the L1 data cache into a 1,024-word banked buffer, and three load pipes probe that buffer with their predicted
addresses, so a correctly predicted load takes its data at issue. It is one flat block, `kanjira_lap`, in ASAP7 at
850 MHz, with 20 SRAM macros, placed as a 4:1 strip between the scheduler (north) and the L1 data cache (south).

![kanjira_lap routed, repaired, routed again and repaired for slew, run r39](runs/r39_final.png)

The design is **not signed off**. Figures from commit afd21b2 (`runs/r39_slew.rst`), on run r39: r38's block
(r35's routed block of the mended RTL, three repair rounds, every net routed again, six threshold-voltage swaps)
with a fifth round that repairs slew on the final wires (`repair_design` with a 10% margin: 28 nets, 35 buffers, one
resize) and routes the nets that it changed with every other net held. On our extraction, setup +4.5 ps at SS and
hold +10.3 / +11.5 / +4.6 ps at SS / TT / FF. The whole sign-off run on r39's final database and GDS (`signoff run
--record -j 4`) passed lock, size, design, structure, equiv, bench, coverage, lvs, placement, gatesim, mutants, grid,
rtl, crossings, power, macros, electrical (no pin over the slew limit, where r38 had 47 to 51 per corner),
parasitics, slack (every setup and hold item in both modes) and corners, and failed drc on 35 spacing markers (10
M2 and 23 M3 corner-to-corner, 2 M4) and routing on 68 of the router's rule markers (corner spacing on M2 to M4,
end-of-line on M4 and M5), both along the nets that round 5 routed with the others held; clocks, exceptions,
constrained, sdc, ir and goals passed: SIGNOFF FAIL with 26 checks passing (figures in `runs/signoff.csv`).
So every net is routed again after round 5 (`7_reroute2`, commit 95865c3) and a sixth round swaps threshold
voltages on those wires. r40 routed every net again after round 5 with no router violation after pass 7 (2 h 14
min); its extraction, round 6, final stage and sign-off have not run. The project's own checks last passed on r38's
final database (15.3% SLVT, 55.74% utilization, the floorplan check, the scan flush of all 17 chains, the reset simulation), and
`make views` built every hand-off view on r39's and passed its checks.

The whole sign-off run before r39, at commit 337b720 on r35's block after one repair round, ended SIGNOFF FAIL with
23 checks passing; routing, drc and slack failed (setup -32.3 ps) and electrical was open
(`runs/r36_repair_rounds.rst`). Earlier RTL and runs (r01 to r38) are in `runs/README.rst`.

The functional ECO, the fill age grant revision, is specified (specification, Fill age grant revision), reviewed
(`doc/design_review.rst`, E1 to E5), patched (`eco/fill_age_grant.patch`) and passes the testbench in both
revisions through `signoff --only lock,design,bench`. Its layout stage (`make eco-layout`) has placed the patch on
a copy of r35's global-routed database, standing in for the final one (226 cells added against the bound of 300,
`[frozen]` passing), and `make eco-prove` proves each bank of that patched netlist against the patched RTL. Its
layout on r38's final database, where the stage routes every net again from its guides in one detailed route, has
not run; the revision's synthesis (`make eco-synth`) has run at ef120db. On the earlier RTL it had placed on r13's routed database (r19, 242 cells).

| Target (specification) | Measured | Source | Status |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps), SS, 5% OCV, 35 ps setup uncertainty | r39 (r38 with slew repaired by a fifth round): setup +4.5 ps at SS and hold +4.6 ps at FF on our extraction, and `signoff` slack passes every setup and hold item in both modes (whole run, which fails drc). r38 (every net routed again after three repair rounds, then six threshold-voltage swaps): setup +4.4 ps at SS and hold +4.6 ps at FF on our extraction, and `signoff` slack passes every setup and hold item in both modes (partial run). On the mended RTL (r35): after the tree, setup WNS -3.7 ps, hold +9.8 ps at FF; on the repaired global route, setup WNS -11.6 ps (0.020 ns summed), hold +7.3 ps, no overflow; on the routed block's extracted parasitics before repair, setup WNS -39.1 ps (0.36 ns summed), hold -0.0 ps at FF, and after repair and its route, -32.3 ps (0.126 ns summed) and +5.1 ps on the parasitics extracted from that route (r35, not yet a sign-off run). On the earlier RTL: after the tree, placement parasitics, propagated clocks: setup WNS -11.4 ps (37.7 ps summed, 9 endpoints, all from `st_addr` and `ren_pc` ports); hold WNS +9.5 ps at FF (r10). On the first global route's parasitics before repair: setup WNS -482.0 ps (r10). After repair and the second global route, on its parasitics: setup WNS -144.2 ps (18.7 ns summed), hold WNS -37.8 ps at FF (r12; r11 read -205.1 and -102.3 ps). On the routed block's extracted parasitics, before any repair there: setup WNS -185.7 ps at SS (1,624 of 31,439 endpoints, 90.1 ns summed), hold WNS -41.7 ps at FF (247 endpoints, on scan shift paths) (r13, `signoff` slack). Routed again from r27's repaired global route, before repair: setup WNS -104.4 ps at SS (480 of 31,723 endpoints, 13.97 ns summed), hold WNS -6.0 ps at FF (33 endpoints, scan inputs) (r29, `signoff` slack); after repair on its extracted parasitics, on the resizer's own figures: -24.7 ps and +5.0 ps, not yet routed clean (r30). | r10, r12, r13, r29, r30, r35, r38, r39 | met at `signoff` slack on r38 (partial run) and r39 (whole run, failing drc); not yet on the final block |
| Ring clock 100 MHz asynchronous, scan shift 100 MHz | constrained in `func` and `shift` SDCs; on the routed block, hold in `shift` misses as in `func` (-6.0 ps at FF, 33 scan inputs) | r29, r38, r39, `signoff` slack | met at `signoff` slack on r38 (partial run) and r39 (whole run): `shift` setup and hold pass at every corner |
| Port budgets (probe 590/530, AGU 640, fill 470, store and invalidation 530, rename 590, retire 420 ps) | in the SDCs from the mean clock arrival, sourced again after the tree | `signoff` on r13, r29 | sdc, constrained and exceptions pass; clk reaches port registers up to 71.9 ps from their mean at SS (limit 58.8 ps, 76 of 1,526 over; 63.6 ps at TT, 59.0 at FF), and 1,388 of 15,027 clock pins are over 60 ps of slew at TT, worst 221 ps behind a slot's claim-gate leaf (r29; r13: 83.3 ps, 313 over, and 33 pins) | `signoff` clocks passed on r35 (whole run), r37 (partial run) and r39 (whole run, 16 of 16) |
| Starting utilization 52% | 52.0% at the floorplan, 53.2% placed, 56.1% after the tree and hold repair (56.5% by `check_utilization`, which also counts taps) (r10); 56.8% routed (r13); 56.4% routed (r29, 19,231.6 um2 of cells) | r10, r13, r29 | see `runs/` |
| About 50,000 placed cells, `STREAM_SLOTS` 12 to 24 | 127,926 placed cells at 12 slots (125,958 from synthesis), 138,789 after the tree | r01, r10 | planned size corrected |
| 20 SRAM macros | 20 (16 `fakeram7_128x64`, 4 `fakeregfile_128x64`) | r10 | met |
| SLVT at most 28% of cells | 16.6% after the tree | r10, `check_slvt` | met after the tree |
| Signal routing M1 to M7, power on M8 and M9 | trial global route on the placed database: 46 tracks of overflow (r10); second global route after repair: 23 tracks, 1,778,096 um (r12; r11: 336 tracks); detailed route stopped after two passes: 10,157 violations, 1,460,106 um; `signoff` routing: no open, 9,406 rule markers and 904 shorts; lvs: 426 shorts; drc: 636 markers in the 97 windows drawn (r13). r27's repaired global route: no overflow, 1,733,802 um; routed to no router violation in ten passes, 1,440,580 um; `signoff` routing (no open, short or rule marker), lvs and drc (97 windows) pass (r29) | r10, r12, r13, r27, r29, r38, r39 | r38's final block passed `signoff` routing (1,147,600 um), drc and lvs (partial runs); r39's, with round 5's held route, fails drc (35 spacing markers) and passes lvs; open until the block routed again after round 5 (r40) is judged |
| Static IR drop within 3% per rail, 2 mW a macro | VDD 1.12%, VSS 1.34%, from the 40 pin shapes of each rail on M9; power 125.91 mW on the workload (r39); r13: VDD 1.11%, VSS 0.93%, 126.9 mW | r13, r39, `signoff` ir and power | met at `signoff` ir and power on r39 (whole run) |
| Three probes a cycle | 3,000 per kcycle in both windows | bench `workload` | met |
| One fill a cycle | 1,000 per kcycle with the L1 answering in order of age; 999 with returns in any order, with all 2,000 requests of the window taken and one more fill in flight at its end than at its start | bench `workload` | met in order of age; 999 in any order |
| Two training updates a cycle | 2,000 per kcycle in both windows | bench `workload` | met |
| No probe or update lost except to bank conflicts | 0 in both windows | bench `workload` | met |
| Full scan and clock gating | 16 chains on `clk`, one on `ring_clk`, each folded to start and end on the east edge; every chain shifts in simulation on the routed netlist (15,027 scan flops) (r13); the 17 `scan_out` ports are buffered, and `signoff` electrical finds no port without a buffer (r29) | r13, r29, `scripts/scan_flush.sh`, `signoff` electrical | port buffers met; hold on the scan inputs open with slack |
| Bench coverage 90% of lines and branches | 99.8% of lines, 99.4% of branches | `signoff --only coverage` | met |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 30 of 30, 20 of 20 | `signoff --only mutants` | met |

The bench figures come from `signoff run --only lock,design,bench` at commit ee10093 (the mended RTL and its
testbench), and coverage and mutants from `--only coverage` and `--only mutants` on the same RTL and testbench
(commit a7f5042): 99.8% of lines, 99.4% of branches, 30 of 30 mutants and 20 of 20 in control logic. Lock, design and
bench also pass on the fill age grant revision (`make eco-bench`, in CI since commit ee10093). Gatesim has not run on
the mended RTL; on the earlier RTL the whole sign-off run of r13 passed it on the synthesized and routed netlists.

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
the workload goals met); the constraints
for both modes; the flow through placement with its own checks; a floorplan whose trial global route leaves 46
tracks of overflow (r10); hold met at FF after the clock tree (r10); the scan flush simulation of every chain on the
clock-tree and routed netlists (r10, r13) and the four-state reset simulation of the RTL; equivalence, the RTL
proof and the gate-level bench on the clock-tree and routed netlists (r10, r13, and r29's final netlist); the
detailed route to no violation, with `signoff` routing, lvs and drc passing on the routed block, and the buffered
`scan_out` ports (r29).

Open:
- The layout of the mended RTL is not signed off. r39's whole run fails drc on its fifth round's held route (above);
  r40 routes every net again after that round and swaps threshold voltages on the result (r40: no router violation after pass 7; not yet extracted or judged). Its
  sign-off, and a slew check of its new wires, are to run.
- The fill age grant revision on the mended RTL has been patched, proved and placed only on a copy of r35's
  global-routed database. Its layout on r39's final database was stopped in the fourth pass of its full route (194
  violations after pass 2), once r39 failed drc. Its routing, the timing of its new paths and its sign-off on the
  final base have not run; its synthesis (`make eco-synth`) has.
  On r35's netlist the patch analysis needed three changes (commit below): a pipe's request formed from several
  nets of its request logic, the fill write found as request parts inside the gates that read the candidate, and
  clock-gate clones compared with their gate's enable in the proof. Its request and write matches rest on 256
  random samples, so `make eco-prove` is the check that decides.
- `make signoff` has not run end to end. The own checks (check_slvt, check_utilization, check_floorplan, the scan
  flush and the reset simulation) passed on r38's final database, run directly, not through make.
- The hand-off views have been built on r39's final database (`make views` at afd21b2: abstract, Liberty at SS,
  TT and FF, netlist, SPEF, GDS, both SDC files, pin order; every check passed), not yet on the final block.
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
- CI took 5,486 s (about 91 minutes) at the last landing (`make check-flow` on a clean clone: synthesis, timing-driven
  placement, the checks, the scan flush and `signoff --early`), against an aim of 20. With padding, r14's global
  placement took 70 minutes, about ten more than before.
- Earlier runs' open findings (clock-tree insertion delay, port skew, slot fences, cell padding, the routing and
  repair history of r12 to r32, the other hand-off views built on r13's database) are in their records under
  `runs/`; none of them has been run again on r38 unless said above.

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
| `make eco-layout` | the revision's layout on the base revision's final database (`ECO_BASE`), into `build/eco/layout`; `ECO_ROUTE=0` stops after placement, and `make eco-patch` makes only the patch |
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
