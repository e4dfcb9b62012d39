r11: the first detailed route, and where the global route's 470 ps went
=======================================================================

r11 continues r10: the same clock-tree database (``5_cts.odb`` of r10) and
the first global route that r10's route stage saved after pin access and ten
rounds. Its stages after that route are those of commit 7a43e87 (repair on the
saved route, then a second full route), with ``flow/route.tcl`` of commit
36028be; the global-route layer settings are still r10's (M4 derated by 0.3).
All stages at 8 threads.

Where the 470 ps went
---------------------

r10 read setup 470 ps worse on its first global route's parasitics than on the
placement estimate of the same database. The probes below ran on r10's
databases in sessions of their own, at the slow corner.

The same global route, run again in one session on r10's tree, and read net
by net (``report_wire_length -global_route``, ``report_net``) against the
placement estimate:

::

    net                         pins  HPWL (um)  route (um)  wire cap est.  wire cap route (fF)
    u_slots/net16608               3      120.9      234.27          20.96        35.99
    u_slots/net8482                4      130.2      269.61          22.71        43.12
    u_runahead/net13572            3      125.2      201.21          21.68        32.30
    clknet_1_0_0_clk_regs          2       46.6      143.64           8.02        20.91
    clknet_2_1_0_clk_regs          4       93.9      201.78          18.56        30.86

    all signal and clock nets: HPWL 1,140,961 um; global route 1,824,533 um (1.60 times)

The clock net ``clknet_1_0_0_clk_regs`` joins two buffers on the same row,
46.6 um apart. Its route has 86.6 um on the vertical layers M5 and M7: it
leaves the row to find a free horizontal track and comes back. The placement
estimate knows no such detour. A path through such nets loses most of the
gap. One probe read the path to a slot's claim clock-gate enable at +2.7 ps on
the estimate and -388.2 ps on the route, and for this path:

- The wire delays of its three long nets rose from 38.9, 23.6 and 44.1 ps to
  119.1, 76.7 and 133.5 ps.
- The launch clock came 109 ps later, and the capture clock 59 ps later.
- The clock gate's setup time rose from 92 to 115 ps with the slower enable.

Where the horizontal tracks run out:

::

    vertical cut at x (um)       50    100    125    150    175    200    250    300    350    400
    nets crossing the cut     1,887  2,706  3,092  3,244  2,612  1,713  2,098  1,856  1,514    739

At x = 150 um the core's 107.7 um of height holds 2,990 M2, 2,244 M4 and
1,683 M6 tracks. That is 6,917 in all, and about 3,850 after global route's
derating (M2 by 64.7%, M4 by 33.4% and M6 by 22.7%, pin access and the supply
grid included). 3,244 nets cross that cut, each needing at least one track.
The horizontal layers carry 61% of their derated capacity on average (M2 62%,
M4 66%, M6 56%), and the vertical layers 37% (M7 11%). So the centre of the
strip, over the slots, has almost no horizontal track left. Global route
clears overflow there by detours: a wire leaves its row for a free track and
comes back. That is why the final overflow (316 tracks) understates the
problem. r09's congested route on the earlier floorplan showed the same gap
for the same reason.

The nets that cross x = 150 um are mostly the slots' own. A net was counted
by the top-level block of its driver and of its loads, on the first route's
database:

::

    u_slots -> u_slots                 1,819
    g_bank[0].u_bank -> itself           204
    u_runahead -> u_runahead             148
    u_runahead -> u_slots                 98
    u_slots -> u_runahead, u_slots        85
    clock nets                            59
    g_pipe[0..2] -> u_slots     22 to 24 each

So the slots' logic lies along some 180 um of the strip, and its internal
nets make the load on the cut.

The same route with M4 derated by 0.15 in place of 0.3:

- Overflow fell from 320 to 24 tracks, and wire length from 1,824,533 to
  1,739,767 um.
- The clock net above went from 143.6 to 115.7 um, and ``u_runahead/net13572``
  from 201 to 138 um. The slots' nets hardly changed (``u_slots/net16608``:
  216.6 um).

The change is in commit 36028be for the next run. It cuts the overflow, but
not the detours over the slots, which come from the cut itself.

Repair on the saved route, and the second route
------------------------------------------------

``flow/grt_repair.tcl`` on the saved first route, whose routes the stage
rebuilds from the saved guides. It read setup at -275.6 ps after
``repair_design`` (331 buffers, 20 resized cells), against the -482.0 ps that
r10's route stage read on the route in memory. The rebuilt routes are therefore
not the routes that were made. Net by net they are not shorter:
``u_slots/net16608`` loads its driver with 39.4 fF rebuilt, against 36.8 fF in
memory. The cause of the difference was not looked into.

::

    setup repair (300 moves): 1,590 endpoints -> 246; WNS -275.6 -> -104.2 ps;
                              154 buffers, 1,260 cells resized (1,104 of them in VT), 5 cloned
    hold repair (HB cells allowed, 10 ps margin): 2,431 endpoints, 2,180 buffers (+0.8% area) -> +10.0 ps
    second full route: overflow 336 (M2 64, M4 159, M6 110), wire 1,834,770 um, 21 min 44 s
    after the second route:  setup -205.1 ps, TNS -29.5 ns; hold -102.3 ps at FF

The hold repair did not hold. The second route laid the clock nets
differently. The worst hold path, to ``g_bank[1]`` entry 2's data flops, now
has a capture clock 157 ps later than its launch. That is because:

- ``clkbuf_1_1_0_clk`` drives 33.3 fF through a detoured net, and the next
  buffer's stage takes 94.1 ps.
- The entry's leaf wire has a 148.5 ps slew.

A repair made on one route and then routed afresh does not stand while the
clock nets detour. The clock must be routed before the repairs and kept, or
the repairs made on the final route (``flow/eco.tcl``).

Detailed route
--------------

``flow/route.tcl`` of commit 36028be, at 8 threads, from the second route.
The route stage of commit 7a43e87 stopped before its first pass, because this
OpenROAD release refuses ``detailed_route -bottom_routing_layer`` (DRT-0509).
Fill placed 147,069 cells. Pin access took 17 minutes 37 seconds.

::

    pass 0: 51 min 15 s, peak 46.3 GB; 54,586 violations; wire 1,500,739 um
    Viol/Layer     M1     M2    V2     M3    V3     M4    V4     M5    V5    M6    V6    M7
    CutSpcTbl       0      0     0      0   552      0   538      0   214     0    53     0
    EOL             0   2287     0    332     0    577     0     81     0    19     0     2
    Metal Spacing 304    853     0   1996     0   1014     0     85     0    74     0     4
    Recheck        21   7600     0   6952     0   3330     0   1415     0   259     0    31
    Short           0   2161    51    707    42   1261    80    791    58   622    14    18
    eolKeepOut      0  15558     0   1203     0   2746     0   549      0   126     0     6

Detailed routing laid 1,500,739 um of wire, against the 1,834,770 um that
global route planned, 18% less. So timing on the global route's parasitics
is pessimistic.
Most violations are on M2 (28,459 of 54,586), where the cells' pins are
reached. The end-of-line keep-out alone accounts for 15,558 of them.

The router needed 46.3 GB at 8 threads, against the machine's 47 GB, so
nothing else could run beside it.
