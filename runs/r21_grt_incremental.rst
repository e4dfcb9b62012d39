r21 to r23: the flow again from synthesis, and the second global route made incremental
=======================================================================================

r21 ran the flow of commit 5d3ef63 (the same stage scripts as r20, commit
dd1d980, with the scan output buffers and the clock gates at their leaves)
from synthesis to the repaired global route, on a new machine, all stages at 8
threads. r22 tried fences for the stream slots in global placement (see
below). r23 reran only the repair stage on r21's first global route, with the
second route made incremental (``flow/grt_repair.tcl`` of the commit that adds
this record, 9113139).

r21, stage by stage
-------------------

::

    place:  17 scan outputs buffered; 135,106 instances
    cts:    130 clock gates, 284 clones added, each at up to 24 flops
    cts:    1526 port registers about 397.5 ps, -18.7 to +26.2 ps off, 0 more than 30 ps
    cts:    setup WNS -12.40 ps, TNS -0.042 ns (SS); hold WNS +9.81 ps (FF); 144,098 instances
    grt-first:  overflow 26 tracks (max H 4, max V 0), 1,746,027 um of wire
                setup WNS -291.72 ps, TNS -89.46 ns on its parasitics
    grt (repair, then a full second route):
                repair_design: 178 buffers in 98 nets, 24 resized
                repair_timing -setup: -63.378 ps at its end (TNS -1.37 ns), 148 buffers, 1,311 resized
                repair_timing -hold: 42 hold buffers, -24.150 ps left on g_slot[6].rlast[4] SI
                second route: 1,751,701 um; setup WNS -218.97 ps, TNS -22.65 ns, hold WNS -43.73 ps

The trial global route on r21's placed database (``make grt-probe``, in a
session of its own): 5 tracks of overflow, 1,651,936 um of route wire over
1,073,206 um of half-perimeter wire (1.54); the profile's busiest cut is
x = 150 um, 3,158 nets against 4,456 derated horizontal tracks; placed density
by 20 um of x runs from 27% at the east end to 59% at x = 180 to 220 um.

Where the repair went
---------------------

The repair ended at -63.4 ps on the first route's parasitics, and the second,
full route read -219.0 ps. The repair's own figures are right for the routes
that it timed; the full second route lays each net again from nothing and
puts the repaired paths' nets on new detours, so most of the repair is lost.

r23: the same repair with the second route made incremental
-----------------------------------------------------------

``global_route -start_incremental`` before the repairs and
``global_route -end_incremental`` after legalization, so that only the nets
that the repairs and legalization change are routed again, on r21's first
route (``make grt``, 8 threads, 23 minutes against r21's 29):

::

    repair_design: 178 buffers in 98 nets, 24 resized
    repair_timing -setup: -102.457 ps at its end (TNS -2.06 ns), 153 buffers, 1,331 resized, 2 clones
    repair_timing -hold: 45 hold buffers, -24.249 ps left on g_slot[6].rlast[4] SI
    incremental route: no overflow; 1,737,532 um of wire in all
    setup WNS -114.60 ps, TNS -12.06 ns (SS); hold WNS -10.91 ps (FF); 146,780 instances

Setup is 104.4 ps better than r21's, TNS 10.6 ns better and hold 32.8 ps
better, with 14,169 um less wire. The repair's own end figure is worse
(-102.5 against -63.4 ps), since the incremental route updates the routes of
what it changes as it goes, so it times its moves on routes closer to the
final ones. The worst endpoint is still a slot's stride clock-gate enable
(``u_slots/g_slot[0].u_stride_gate/u_icg_leaf_1/ENA``). -114.6 ps is 9.7% of
the period, above the 5% at which detailed routing should start; no detailed
route was made from r23 in this session.

What was not run: detailed routing, extraction and sign-off on r21 or r23.
