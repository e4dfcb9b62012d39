r38: every net routed again after the repair rounds, and a swap-only fourth round
==================================================================================

Input: r37's repaired block (``7_eco3``, three repair rounds on r35's routed block, flow of f3e4f6a).

Cause being fixed: each repair round routes its changed nets alone and holds every other net as special wiring
(``flow/eco_route.tcl``), and the router checks spacing to special wiring less strictly than between its own nets.
r35's sign-off found 88 router rule markers and 22 deck spacing markers, each between a rerouted and a held net;
on r37 the deck's spacing rules over the whole die found 120 markers (285 nets) and the router's check 326 markers
between two nets. Routing the marked nets again the same way (``make drc``, second check) made it worse: 532 deck
markers and 688 router markers after 1,286 nets were routed again with 134,159 held.

Reroute (``flow/reroute.tcl``, 10 threads, 20 passes allowed): the wires of all 135,445 signal nets taken up, every
net routed again from its stored guides in one detailed route. Violations after each pass: 40,929, 6,924, 5,431,
170, 2, 1, 1, 0 (pass 7, where the router stopped). 2 h 18 min from start to database, 2 h 07 min of it in detailed
route; peak 47.1 GB (pass 1). 1,147,616 um of wire (the route stage's: 1,147,562 um), 1,574,740 vias, no antenna
violation.

Timing on the rerouted block's extraction (``flow/extract.tcl``), constraints read on the parasitics: setup -2.6 ps
at SS (TNS 5.2 ps, 8 endpoints), hold +10.3 / +11.5 / +4.6 ps at SS / TT / FF.

Round 4, first try (``flow/eco.tcl`` with the resizer's threshold-voltage moves, pin swaps off, no repair that
builds a net): the resizer read +4.4 ps after 6 swaps, but the session found 17 nets without a wire on the swapped
cells (the resizer had taken their wires up, where swapMaster alone keeps them, as a probe on 7_reroute showed), and
one swap had taken a hold buffer HB4xp67 to a BUFx4, a cell with other pin shapes. That try was stopped while it
routed the 17 nets with the others held, since that route is the cause above. The round now holds the hold buffers,
writes its swaps out and stops (``reports/7_eco4_swaps.tcl``: 6 swaps to SLVT, two BUFx2, an INVx2, an OA21x2, a
NAND2x1 and an AO21x1), and ``flow/vt_apply.tcl`` makes them on ``7_reroute`` by swapMaster and checks that no net on
a swapped cell lost its wire. The session that wrote the list ended in a Tcl error after writing it (``return`` at
the top of the script; now ``exit 0``); the list was used as written.

Sign-off on the rerouted wires before round 4 (a final database of ``7_reroute`` written by ``flow/final.tcl`` in a
folder of its own; round 4 changes no wire):

- ``signoff run --only drc`` (-j 3, 2,955 s): no marker in any judged rule in its 97 windows; the check fails only
  on its three pending rows (M2.S.6, M3.S.6, M4.S.2), under which nothing fails any more. The rows are removed.
- ``signoff run --only routing`` (-j 4, 1,764 s): no open, short or rule marker; the check fails only on its pending
  row ``rules/*``, under which nothing fails. The row is removed. Wire length 1,147,600 um. The check took 29
  minutes here against 2 h 54 min on r35's block, where markers split its tiles.

On r38's final database and GDS (``7_eco4``, final stage of ef120db):

- ``signoff run --only routing,antenna`` (-j 3, 2,051 s): routing passes (6 of 6 items, no pending row); antenna
  is not applicable (the kit has no antenna rules).
- ``signoff run --only slack,electrical,clocks,lvs,drc`` (-j 8): lvs passes (7 of 7 items, 1,367 s); drc passes (3 of
  3 items, 1,526 s, 97 windows); slack: every setup and hold item passes in both modes at every corner, and the check
  fails only on its pending row ``setup/func/SS`` (-0.76 ps on r37), which is removed; electrical fails on slew alone:
  51 / 47 / 48 pins over 320 ps at SS / TT / FF in each mode, worst ``g_bank[0].u_bank/_6802_/B`` at 377.3 / 370.0 /
  385.3 ps (rows added to ``signoff/pending``). Round 4 repairs no slew, so the nets laid longer by the full route
  stay over; the next run repairs slew with a margin before the full route. Clocks had not ended (it took 6,936 s on
  r37) when these figures were committed.
- The project's own checks, run directly with the final database named (the targets of ``make final-checks``):
  check_slvt 20,426 of 133,770 cells SLVT (15.3%), check_utilization 55.74% (start 52.00%), check_floorplan, the scan
  flush of all 17 chains (15,029 scan flops) and the reset simulation pass.
- ``make views-sdc-check``: both SDC views written from the final database and read back alone in OpenSTA; both pass.
