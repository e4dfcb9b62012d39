r31 to r33: the routed block's repair routed in fresh sessions, and a clock tree with gates split by span
=========================================================================================================

r31 and r33 ran the repair on r29's routed block (``flow/eco.tcl``, 10 threads, on ``7_route.odb`` and its extracted
``7_route.spef``); r32 ran the clock tree and the global-route stages again with the clock gates split by span. All
on one machine with 47 GB of memory and 40 GB of swap.

r31: a second round in the same session
---------------------------------------

``flow/eco.tcl`` of commit bf663ad with a working copy of ``flow/eco_route.tcl`` (not committed in that form) that,
after the first route, held every routed net that no marker named and routed again only the nets that the markers
named, in the same session. The repair repeated r30's figures exactly::

    before repair     setup -104.4 ps, TNS -13.97 ns at SS        hold -6.0 ps, TNS -57.3 ps at FF
    after repair      setup -24.7 ps, TNS -0.08 ns at SS          hold +5.0 ps at FF    (the resizer's own figures)
    changed           685 new or resized cells, 1,562 nets to route, 140,369 held

The route of the changed nets, beside r32's clock tree and first global route (the router at up to 45.4 GB, 6 GB of
swap in use), from the router's log::

    pass    0      1      2      3     4     5    6    7    8    9    10   11   12   13 to 23
    viol.   9,520  2,180  1,717  344   143   88   44   37   37   20   16   15   15   14 (18 once, at 17)
    time    21.4 and 23.4 min for passes 0 and 1, 1 h 42 min in all

The 14 violations left were M2 shorts, each between two nets (among them a clock leaf net and a bank word clock),
with areas of about 0.06 by 0.02 um. The second round named 28 nets (14 of them held until then) and held 141,903;
its detailed route stopped at once with DRT-0218 (a guide not connected to the design) on four of the named nets.
A second ``detailed_route`` in one session reads no design again: the router keeps its copy from the first call, in
which the nets held now were still routed ones. The same stop came on the flow's gcd example, with 30 added buffers
and one pass a round (25 markers after round 0, 14 nets named), also when the round ran its own global route first.

Commit 043f2cb therefore routes once a session: ``flow/eco_route.tcl`` runs one round of at most 16 passes (r30 and
r31 gained nothing after their 13th), ``flow/eco.tcl`` writes ``7_eco_unclean.odb`` when it ends with violations,
and ``flow/eco_resume.tcl`` reads that database in a session of its own and routes the nets that the markers name,
every other net held; ``make eco`` runs it up to two times.

r32: clock gates split by span (commit 043f2cb's ``flow/cts.tcl``)
------------------------------------------------------------------

The clock tree stage on r27's placement (``4_place.odb`` of the flow at 4509da3), with each gate cloned for every
cluster of up to 24 flops whose pins span at most 30 um of half-perimeter, then the first global route, in a second
checkout with its own build folder::

    stage           r27 (gates split by count)               r32 (split by count and span)
    clock gates     130 gates, 284 clones                    130 gates, 619 clones
    tree, SS/FF     setup -12.4 ps, TNS -0.042 ns,           setup -11.1 ps, TNS -0.019 ns,
                    hold +9.8 ps                             hold +9.6 ps
    first route     setup -291.7 ps, TNS -89.5 ns,           setup -349.3 ps, TNS -118.7 ns,
                    overflow 26, 1,746,028 um                overflow 39, 1,751,054 um

Clock-pin slew at SS on global-route parasitics (a probe script, not committed; sign-off's limit is 60 ps at TT,
where slews are lower)::

                          r27 (6_grt.odb)                  r32 (6_1_grt.odb)
    all 15,047 pins       max 286.7 ps, 4,323 over 60,     max 202.8 ps, 2,130 over 60,
                          976 over 100                     112 over 100
    6,978 gated pins      max 286.7 ps, 4,269 over 60,     max 96.3 ps, 1,900 over 60,
                          973 over 100                     none over 100

The span split takes the gated pins' worst slew from 287 to 96 ps. The 112 pins over 100 ps in r32 hang on twelve
nets without a gate, 39 of them on one leaf, ``clknet_leaf_264_clk_regs``: a BUFx24 driving 52 inputs (the rename
lanes' ``u_slots/ren_pred_addr`` registers, up to 203 ps), where the tree builder makes clusters of 30 at most. The
tree stage's feeds by trial (``place_feeds``, which moves port registers and gate clock pins to the tree net whose
latency suits them) had no cap on a net's load, so the port pass piled registers onto the leaf whose arrival was
nearest the mean. The same registers sat 42 to 51 ps late on a leaf of 64 um in r29's routed block. The tree stage
now gives a net a new pin only while it drives fewer than 30 inputs (r34, below).

The repair stage on r32's first route (``flow/grt_repair.tcl`` as committed)::

                          r27                                      r32
    clock gates delayed   97 gates, 308 buffers                    243 gates, 744 buffers
    hold repair           2,547 endpoints, 644 buffers             2,699 endpoints, 2 buffers (RSZ-0064: the
                                                                   setup margin of 20 ps left no room)
    after the stage       setup -22.7 ps, TNS -0.57 ns,            setup -43.2 ps, TNS -0.68 ns,
                          hold +3.0 ps, no overflow                hold -9.2 ps, no overflow

More gate clones brought more enables that miss and more gates to delay, and hold was left open on paths whose setup
has under 20 ps. r32 was not routed.

Port registers on the global route
----------------------------------

The clocks check holds every register on a port path of ``clk`` within 58.8 ps of their mean arrival. The placement
estimate after the tree misleads here: r27's tree read them -18.7 to +26.2 ps about their mean, its global route
(``6_grt.odb``) -57.4 to +98.6 ps, and the routed block (r29) -66.2 to +76.0 ps. Per register, the global route's
offset and the routed offset agree (probe scripts, not committed, on r27's 6_grt and r29's 7_route with its SPEF, SS,
1,534 registers): correlation 0.979, differences with a standard deviation of 8.3 ps and at most 27.1 ps. The routed
extremes: early, the probe pipes' ``prq_row`` registers and the ring's counters on free leaf nets (-66 to -60 ps);
late, ``u_slots/ren_pred_addr`` on one leaf net of 64 um (+42 to +51 ps), and bank entry tags behind the word clock
gates (+72 and +76 ps on nets of 49 and 91 um), which the repair at global route had delayed by up to four buffers
(``flow/gate_skew.tcl``).

A trial in r32 (a working copy of ``flow/grt_repair.tcl``, not committed) fed every port register without a clock
gate that stood more than 25 ps off the mean again from a nearby tree net, by trial on the global route's
parasitics, each trial's nets routed incrementally before it was measured::

    on r32's first route       -57.6 to +87.5 ps about 447.1 ps, 1,274 of 1,526 more than 25 ps off
    after 1,147 feeds          -58.0 to +104.6 ps about 462.3 ps, 817 more than 25 ps off
    after 703 more             -61.6 to +101.0 ps about 465.9 ps, 741 more than 25 ps off

The spread did not narrow: moving most registers at once moved the mean and loaded the leaf nets they joined. The
session then stopped with EST-0104 (inconsistent parasitics) when the next incremental route began. The trial is
dropped; the stage ran again as committed (``flow/grt_repair.tcl`` of 043f2cb).

r34: the tree with the load cap (commit 7955c7c's ``flow/cts.tcl``)
-------------------------------------------------------------------

The clock tree stage again on the same placement, in the second checkout::

    tree, SS/FF       setup -14.5 ps, TNS -0.021 ns, hold +9.0 ps, 144,154 instances
    port registers    -26.1 to +36.7 ps about 391.8 ps on placement parasitics, 1 more than 30 ps off
    leaf loads        the largest buffer-driven clock nets drive 31 inputs, as the tree builder makes its leaves
                      (r27's tree has the same largest), against 52 in r32

Its first global route: setup -312.9 ps, TNS -103.1 ns, overflow 40 (r32: -349.3 ps, -118.7 ns, 39; r27: -291.7 ps,
-89.5 ns, 26). Its repair stage was running when this record was written.

r33: the repair again, with the route resumed in fresh sessions (flow of commit 043f2cb)
----------------------------------------------------------------------------------------

``flow/eco.tcl`` on r29's routed block, with the scripts of 043f2cb run from a frozen copy of ``flow/`` (a first start
stopped when its script was edited while it ran, since OpenROAD reads a script as it goes), then up to two sessions of
``flow/eco_resume.tcl``, the final stage and the GDS. The repair's figures equal r30's and r31's; its route read
9,520 violations after pass 0 and 2,180 after pass 1, as r31's did, and 15 after its 12th pass. The rest (its last
passes, the resume sessions, final and GDS) had not ended when this record was written.
