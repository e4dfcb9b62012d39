r12: the route stages again, with M4 derated by 0.15
=====================================================

r12 runs the stages after the tree of commit 6e357b3 on r10's clock-tree
database. It differs from r11 in two places:

- Global route takes 0.15 of M4's capacity back, not 0.3.
- The router writes its violations after every pass.

All stages ran at 8 threads.

First global route
------------------

``flow/global_route.tcl`` (``make grt-first``), ten rounds in 12 minutes 32
seconds after pin access:

::

    Layer  Resource  Demand   Usage   Overflow
    M2       510537  296289   58.03%         2
    M3       951112  492448   51.78%         0
    M4      1202664  709491   58.99%        22
    M5      1227631  470630   38.34%         0
    M6       882409  448018   50.77%         3
    M7       894587   78045    8.72%         0
    Total   5668940 2494921   44.01%        27

    wire 1,758,618 um
    setup on the route's parasitics, before repair: WNS -382.7 ps, TNS -125.5 ns (SS)

Against r10's first route (316 tracks of overflow, 1,831,436 um), the
overflow fell to 27 tracks and the wire by 4%. r10 read -482.0 ps only after
``repair_design``, so the two setup figures are not read at the same point.

M2 derated by 0.45
------------------

A probe on r10's tree ran the same route with M2 derated by 0.45 in place of
0.6 (M4 at 0.15), in a session of its own at the slow corner. It is compared
with the probe at M2 0.6 from the same script:

::

    M2 derate    overflow   wire (um)    M2 demand   WNS (ps)   TNS (ns)
    0.6                24   1,739,767      291,496     -279.8      -70.2
    0.45               22   1,678,209      395,058     -205.4      -33.7

With more M2 tracks, fewer wires detour, and setup on the route gains 74 ps.
But M2 takes 104,000 more tracks of demand. In r11, 28,459 of the router's
54,586 first-pass violations were on M2, around the cells' pins. So the
change waits for a detailed-route pass that shows whether M2 can take it.
r12 keeps 0.6.

Repair and the second route
---------------------------

``flow/grt_repair.tcl`` (``make grt``) on the saved first route:

::

    repair_design: 105 slew and 1 capacitance violations, 181 buffers, 13 resized cells
    setup repair (300 moves): 1,395 endpoints -> 190; WNS -361.7 -> -109.1 ps;
                              131 buffers, 1,125 cells resized (994 of them in VT), 3 cloned
    hold repair (HB cells allowed, 10 ps margin): 2,771 endpoints, 1,516 buffers (+1.2% area) -> +7.7 ps

Setup repair ends near r11's figure (-104.2 ps), with the same slot
stride-gate endpoints worst.

To keep the clock nets as they were, a variant ran the same repairs between
``global_route -start_incremental`` and ``-end_incremental``, so that only
the changed nets would be routed again. Its setup repair ended at -91.2 ps.
Its hold repair then stopped with ``[ERROR GRT-0183] Net net28983: heap
underflow during 3D maze routing``, after 380 moves. The incremental route
cannot carry the hold repair, so the stage keeps its second full route.

The second full route, and timing on its parasitics, against r11's:

::

                       overflow   wire (um)    setup WNS   setup TNS   hold WNS (FF)
    r11 (M4 0.3)            336   1,834,770    -205.1 ps     -29.5 ns     -102.3 ps
    r12 (M4 0.15)            23   1,778,096    -144.2 ps     -18.7 ns      -37.8 ps

With fewer detours, the clock nets change less between the two routes, so
less of the hold repair is lost. Hold still misses by 37.8 ps, and setup by
144.2 ps.

Detailed route
--------------

``flow/route.tcl`` at 8 threads. Pin access took 12 minutes 51 seconds.

::

    pass 0: 50 min 42 s, peak 46.1 GB; 52,726 violations; wire 1,463,481 um
    Viol/Layer      M1     M2    V2     M3    V3     M4    V4    M5    V5    M6    V6    M7
    CutSpcTbl        0      0     0      0   721      0   480     0   151     0    32     0
    EOL              0   2297     0    338     0    789     0    58     0    11     0     1
    Metal Spacing  321    920     0   2000     0   1296     0    71     0    32     0     4
    Recheck         25   6805     0   5701     0   2391     0   924     0   189     0    22
    Short            0   2292    74    725    39   1975    59   654    36   408     9     5
    eolKeepOut       0  15456     0   1259     0   3641     0   438     0    69     0     3
    (and 1 corner spacing on M2, 4 rect-only on M3)

The global route's overflow fell from 336 to 23 tracks, but the router's
first pass left almost as many violations as in r11 (52,726 against 54,586).
M2 holds 27,771 of them, and the end-of-line keep-out on M2 alone 15,456
(r11: 15,558). So the router's violations do not come from the global
overflow. They lie at the cells' pins, where the placement packs them. The
next placement needs room around the pins, for example cell padding in
detailed placement. Another derating of global route will not give it.

No violation report was written after pass 0, although the stage asks for one
after each pass. Whether one comes after later passes was not seen. The
router was still in its second pass when this record was written, and the run
was not carried further.
