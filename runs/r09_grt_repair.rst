r09: repair on r07's global route
=================================

``flow/global_route.tcl`` as changed after r07 (all repairs on the first
route's parasitics, then a second full route instead of the incremental reroute
that had not ended), run at 8 threads on r07's clock-tree database (the
floorplan of r06 and r07, the frozen RTL). The run was stopped in hold repair,
after 1 hour 45 minutes, once r10 had shown a floorplan without the overflow;
the second route and detailed routing did not run.

First route
-----------

Pin access and ten rounds of global route (24 minutes for the route) left
1,719 tracks of overflow, the same figure as r07 (M4 1,134, M6 537), again in
the channel of the second table pair. Wire length 1,793,991 um.

Repair on global-route parasitics
---------------------------------

::

    repair_design      237 slew violations: 399 buffers, 17 cells resized
    setup (SS)         1,505 endpoints; WNS -354.1 ps, TNS -99.8 ns before
                       WNS -158.8 ps, TNS -13.8 ns, 378 endpoints after
                       (2,300 moves: 1,264 resized, 104 buffers, 20 removed, 5 clones)
    hold (FF)          3,746 endpoints; WNS -84.1 ps, TNS -59.2 ns before;
                       TNS -44.4 ns after 230 rounds and 262 buffers, when stopped

Setup read 355 ps worse on the global route than on the placement estimate
after the tree (+0.9 ps in r07). The worst paths end in the run-ahead engine's
``picked_row`` and ``picked_word`` and in clock-gate enables of the slots and
banks. The route's detours around the overflowing channel, and clock wires
laid on M4 and M6 where the tree was estimated on M5, are the likely causes;
neither was separated here. The worst hold misses are scan-input hops
(``u_trainer/hold_addr[21]`` SI, 84 ps), which functional mode's case analysis
on ``scan_en`` does not remove, since the SI pin's hold check stands in the
Liberty model whatever SE holds.

Decided
-------

- Setup repair at global route is capped at 300 moves: 2,300 moves took
  35 minutes here.
- The first route is saved (``6_grt_first.odb``), so that the repairs can be
  tried again without 40 minutes of pin access and routing.
- This floorplan is not routed further; r10's replaces it.
