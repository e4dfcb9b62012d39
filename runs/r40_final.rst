r40: the block routed again after round 5, round 6 and its sign-off; r41: the fill age grant revision on it
===========================================================================================================

Input: r40's ``7_reroute2`` (``runs/r39_slew.rst``: r39's ``7_eco5`` with every net routed again, no router
violation after pass 7). Flow of 95865c3, each stage run directly with 8 threads (``flow/extract.tcl``,
``flow/eco.tcl`` and ``flow/vt_apply.tcl`` with ``ECO_ROUND=6``, ``flow/final.tcl``, ``flow/gds.py``), since make
would rebuild the chain from its stamps.

Extraction, round 6 and the final stage
---------------------------------------

- ``flow/extract.tcl`` on ``7_reroute2``: 135,851 nets, 3 min.
- Round 6 (``flow/eco.tcl``), on that extraction with the constraints read on the parasitics: before it, setup
  -9.7 ps at SS (5 endpoints, 18.0 ps summed), hold +10.0 / +11.2 / +4.5 ps at SS / TT / FF, 0 pins over their slew
  limit (``reports/7_eco6_slew_before.rpt``); r39's block read +4.5 ps on its own extraction. The paths that the
  new route made slower were not read one by one. ``repair_timing`` with swaps only, 7,122 hold buffers held: 2 threshold-voltage swaps
  (``g_pipe[1].u_pipe/place15618`` BUFx3 LVT to SLVT, ``u_slots/_094963_`` INVx1 RVT to SLVT).
- ``flow/vt_apply.tcl``: the 2 swaps made by swapMaster on the routed wires, every wire kept. On the extraction of
  the result: setup +3.8 ps at SS, hold +10.0 / +11.2 / +4.5 ps at SS / TT / FF, 0 pins over their slew limit
  (``reports/7_eco6_slew_after.rpt``). 756,155 instances.
- ``flow/final.tcl`` and ``flow/gds.py``: ``6_final.odb`` and a GDS of 220 cells, 0 errors (the two SRAM abstracts
  left empty, as before). Layout picture: ``r40_final.png``.

Own checks on the final database
--------------------------------

``make -k check-slvt check-utilization check-floorplan scan-flush xprop`` with ``FLOW_CHECK_DB`` and ``DFT_DB`` set
to r40's final database:

- check_slvt: 20,445 of 133,805 cells SLVT (15.3%, limit 28%): PASS.
- check_utilization: placed cells 18,880.8 um2, macros 6,902.0 um2 on a core of 46,248.6 um2: 55.75% (52.00% at the
  floorplan): PASS.
- check_floorplan: PASS.
- scan flush: 17 chains (16 on ``clk`` of 898 or 884 flops, one on ``ring_clk`` of 675), 15,029 scan flops: PASS.
- xprop (four-state reset simulation of the RTL): control outputs known in all 340 core cycles after reset: PASS.

Hand-off views
--------------

``make views`` on r40's final database (commit 95865c3's flow): abstract (1,425 ports), SPEF (135,853 nets),
Liberty at SS, TT and FF (setup +4.0 / +159.8 / +242.7 ps, hold +10.0 / +11.2 / +4.5 ps, func), netlist, GDS, both
SDC views (port delays resolved), pin order (1,423 signal ports). check_lef, check_liberty, check_model_timing
(three corners), check_sdc_view (both modes) and check_pin_order: PASS.

Sign-off of the final database
------------------------------

``signoff run signoff/kanjira_lap.toml --record -j 4`` on r40's synthesis netlist, final database and GDS (flow of
95865c3, configuration of 2f08761), beside the fill age grant revision's layout (r41) and its sign-off run:

- pass: lock, size, design, structure, equiv, bench (16 of 16), coverage, lvs (7 of 7), gatesim (24 of 24), drc (3 of
  3: no marker in the judged rules in the 97 windows drawn), grid, mutants, rtl, crossings, placement, power,
  electrical (13 of 13), parasitics, slack (36 of 36: setup and hold at every corner in both modes), corners, macros,
  exceptions, clocks (16 of 16), constrained, sdc, ir (2 of 2), routing (6 of 6: no open, short or rule marker),
  goals (5 of 5).
- not applicable: frozen, antenna, rebuilt, levels, faults, record.
- **SIGNOFF PASS**, 28 checks passing, 12,420 s. ``--record`` wrote its 27 figures to ``runs/signoff.csv``: setup
  slack +3.97 ps, hold +4.5 ps, 125.908 mW, 1.14761 million um of wire, a cell area of 18,673 um2, 64,916 timed
  endpoints, 18 exceptions over 244 endpoints.

Decided: r40's final database is the base revision's signed-off layout; its own checks and views above are of the
same database.

r41: the fill age grant revision on r40's final database
--------------------------------------------------------

``make eco-layout ECO_BASE=<r40's 6_final.odb> ECO_ROUTE=1`` (95865c3), 10 threads, beside the base's sign-off run:
the patch analysed again on r40's netlist (226 cells to add, 512 nets changed), placed in a pocket of each bank at
y 59.67 to 61.02 um, the wires of 1,646 nets taken up, and one detailed route of the block: violations 6,700, 416,
227, 13, 0 after passes 0 to 4 (61 min of detailed route, peak 41.9 GB). 758,429 instances; GDS of 220 cells, 0
errors.

Own checks on its final database (run directly, as ``make eco-final-checks`` would have rebuilt the patch from the
default base):

- check_slvt 15.3% (20,445 of 134,031), check_utilization 55.80%, the reset simulation of the patched RTL: PASS.
- check_floorplan: FAIL. Chains 3, 12, 13 and 14 break after a fill candidate register of a bank
  (``g_bank[3].u_bank/fill_fresh``, ``g_bank[2].u_bank/fill_pick[3]``, ``g_bank[3].u_bank/fill_pick[0]``,
  ``g_bank[1].u_bank/fill_pick[0]``), and 2,494 scan flops are on no chain.
- scan flush: FAIL, chain 3 leaves the scan path at ``fill_age_bank3_20`` (a patch NAND2) after 714 flops.

Cause: on r40's database the repair rounds had put HB4 hold buffers between these registers' QN and the next
registers' SI (``hold20337``: ``g_bank[3].u_bank/fill_fresh`` QN to ``u_ring/counter[8][3]`` SI, and six more). The
patch analysis skipped SI pins, but took the hold buffers for readers of the candidate and moved their inputs to the
patch's nets. Commit edcd399 leaves every load that reaches only scan inputs on the register, and ``patch.py check``
fails a plan that moves a pin from which a scan input is reached. The earlier plan fails it (7 pins), and the new one
passes: the same 226 cells, 841 moved pins, without the 7 hold-buffer moves.

``signoff run signoff/kanjira_lap_eco.toml -j 8`` on this layout (not recorded), judging it as it stands:

- pass so far: lock, size, structure, design, bench, coverage, grid, frozen (7 of 7: cells, clock tree, pins and M8,
  M9 kept), gatesim, mutants, lvs (7 of 7), drc (3 of 3), placement, crossings, macros, parasitics, corners, power.
- fail: equiv, 4 of 6 items: 2,064 of 15,029 registers' next states and 936 of 1,768 macro inputs differ from the
  synthesis of the patched RTL; ``loaded[0]`` of each bank is only in that netlist. The layout keeps the base
  revision's candidate registers, in which entry 0's candidate is merged with ``loaded[0]``, and forms the granted
  candidate from them and the entries' age; the patched RTL's synthesis keeps the granted candidate in
  ``fill_pick`` and ``loaded[0]`` apart, so the registers cannot be paired one to one. rtl fails the same way (3,902
  of 14,971 registers, 40 registers of the RTL and 57 of the netlist without a partner). A ``[[retimed]]`` entry for
  the candidate registers, tried in a run of equiv alone, changed nothing and was not kept.
- fail: electrical, 1 of 13 items: 472 / 208 / 80 pins over the slew limit at SS / TT / FF (worst 823 ps at SS on
  ``g_bank[6].u_bank/_5548_/B2``) and 3 or 4 patch outputs over their capacitance limit (``fill_age_bank6_19/Y``
  53.2 fF at FF against 46.08).
- fail: slack, setup in ``func`` at SS: -450.2 ps, 1,742 of 31,985 endpoints, 257.6 ns summed. Worst path:
  ``g_bank[7].u_bank/loaded[3]`` (QN now loaded with 36.4 fF, 463 ps slew) through four patch cells and the bank's
  logic to ``fill_pick[3]``; one patch AO21x1 drives 15 loads and 43 fF (210 ps). The patch's cells are RVT, at the drives that
  Yosys mapped them with, and the layout stage repairs no timing.

Decided: the revision needs, before it can be signed off, a reference netlist or RTL whose registers are those that
the layout keeps, and timing repair of the patch (sizing, threshold voltage and buffering within the bound of 300
cells added or moved, 74 left). Neither exists yet.

r41b: the plan of edcd399
-------------------------

The full route of r41b was stopped in its first pass, since its timing would be r41's. The patch of edcd399 was placed
on r40's database instead (``eco/layout.tcl`` with ``ECO_ROUTE=0``, 756,381 instances) for the chain checks:

- ``patch.py check`` on its plan: 841 moved pins, none reaching a scan input; ``make eco-patch-cases``: the planted
  moves on ``g_bank[0].u_bank/entry_busy[0]``'s SI and on ``hold17514``'s input each fail it.
- check_floorplan: PASS (15,029 scan flops, every chain whole).
- scan flush: PASS, 17 chains.
- ``make eco-prove`` on the plan: each of the 8 banks' patched netlist equals the patched RTL (874 to 895 points
  compared a bank, no gold register left free).

Its route, timing and sign-off have not run: they wait for the timing repair above.

r41 probe: repair of the patch on its routed wires
--------------------------------------------------

A probe script outside the tree (the first part of ``flow/eco.tcl``: r41's routed database, our extraction of it
read at SS and FF, the constraints read on the parasitics, then ``repair_design -slew_margin 10`` and
``repair_timing -setup -setup_margin 5``; no route after it, so new nets are timed without wires), 6 threads, two
sessions side by side:

- Before repair, on our extraction: setup -450.2 ps at SS (257.6 ns summed), hold +12.7 / +4.1 ps at SS / FF, 472
  pins over their slew limit: the same worst slack and slew count as r41's sign-off run.
- repair_design: 60 nets over their slew or capacitance limit, 135 buffers inserted and 8 cells resized; 61 pins
  still over on the estimate.
- repair_timing without buffering (gate cloning and buffer removal off too): 1,009 endpoints, 202 cells resized (175
  threshold-voltage swaps), setup +5.5 ps on the estimate; 135 cells added and 170 changed in size in all.
- repair_timing with every move: setup +5.5 ps, 143 cells added and 181 changed in size.
- A third session, later, with no repair_design: repair_timing without buffering alone took setup to +2.3 ps on the
  estimate with no cell added and 338 changed in size, and left 251 pins over their slew limit (472 before).

So sizing and threshold voltage close setup, but the slew repair's 135 buffers with the patch's 226
cells exceed the revision's bound of 300 cells added or moved (``[[goal]] eco_cells_changed``). Stronger patch
cells, and moves that keep the base's buffer trees, are to be tried before buffers.
The worst slew pins (823 ps at SS) are on one patch net of bank 6, ``fill_age_bank6_n33``, which an AO21x1
(``fill_age_bank6_19``) drives to 26 moved pins and one patch gate; one of the moved pins is the input of the base's
buffer ``place15330``, and the others were readers that the plan moves one by one.
