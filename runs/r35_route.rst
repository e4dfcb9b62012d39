r35: the mended RTL through the whole flow
==========================================

The RTL changed after its freeze for three mends (commits 077ac4a and 8ccd080): usefulness is raised only by an
anchored slot's matching report, the advance that stops a slot at an end of the address space keeps ``faddr``, and
each clock-domain crossing samples its held word one cycle of its own clock later than before. The layout of r29 no
longer matches that RTL, and the machine that held r33's and r34's build folders was replaced before either ended,
so the whole flow ran again from synthesis with ``make gds``, from a frozen checkout of 8ccd080 (the flow of
7955c7c, unchanged since), 8 threads and 10 for routing.

Placement and clock tree
------------------------

::

    floorplan    core 430.380 x 107.460 um (398 rows), cells 16,049.6 um2, scan allowance 1,095.6 um2
    scan         15,029 flops: 14,354 on clk in 16 chains, 675 on ring_clk
    placement    132,394 instances, 17 scan outputs buffered
    tree         130 clock gates and 542 clones, 2,967 hold buffers; 140,246 instances
                 setup -3.7 ps, TNS -0.004 ns, hold +9.8 ps
                 1,525 port registers about 387.8 ps, -13.8 to +26.8 ps off, none over 30 ps

The core is 0.27 um shorter than r10's, from the smaller netlist of the mended slots.

Global route and its repair
---------------------------

The first global route had no overflow and read setup -73.8 ps, TNS -4.63 ns (r34: -312.9 ps, -103.1 ns and
overflow 40; r27: -291.7 ps, -89.5 ns). The repair stage delayed 6 clock gates (r32: 243, r27: 97), buffered 46
loads, fixed 81 setup endpoints and added 553 hold buffers::

    worst slack max -11.58
    worst slack min 7.25
    tns max -19.98
    grt: 140876 instances
    Total wirelength: 1409568 um, overflow 0

That is the best repaired global route so far (r27: -22.7 ps, TNS -0.57 ns, hold +3.0 ps). The tree and the
placement are the flow's own; the run does not show which of them, or the netlist, gave the better first route.

Detailed route
--------------

.. image:: r35_final.png

Twenty passes at 10 threads took 1 h 48 min (peak 45.5 GB) and laid 1,147,562 um, 20% less wire than the global
route planned and 20% less than r29's route::

    violations by pass   40,316  6,979  5,337  185  6  2 ... 2  1
    left                 violation type: Metal Spacing
                         srcs: net:clk net:prb_addr[27]
                         bbox = (216.2160, 109.4770) - (216.2400, 109.6200) on Layer M5

The one marker lies on the north edge, between the clock input's wire and a probe address input's, where both
come in from their pins. The repair on the routed block held every net that it did not change, so that marker
would have stayed through the final stage. Commit aaa4b6a routes the nets that the route's last markers
name again with the changed nets (``flow/eco_markers.tcl``), and the repair stage was started again with it.

Repair on the routed block
--------------------------

``make gds`` from a frozen checkout of that commit (10 threads). On the routed block's extracted parasitics::

    eco: before setup wns -39.1 ps, tns -362.5 ps at SS
    eco: before hold wns -0.0 ps, tns -0.0 ps at FF
    eco: after repair setup wns 0.1 ps, tns 0.0 ps at SS
    eco: after repair hold wns 5.0 ps, tns 0.0 ps at FF
    eco: 67 new or resized cells
    eco: 2 nets named in the route's markers
    eco_route: 139 nets routed, 3 violations, detailed route 1737.2 s

The routed block reads 39.1 ps short before repair, against r29's 104.4 ps, and the repair, on the resizer's own
figures, meets setup and hold with 67 cells (r30: 685). Its route went 806, 73, 46, 13, 10, 10, then 3 for ten
passes: two M2 shorts between a routed net and a held one in the slot array, and the clk marker again, with both
of its nets routed anew. The clk net is the tree's root and carries the trunk's double-spacing rule
(``CTS_NDR_0``), while its pin stands one M5 track (24 nm) from ``prb_addr[27]``'s, so no wire at the pin can keep
the rule. Commit 515cc62 clears the rule on a port net that the repair or its resumed sessions route again. The
chain was stopped after the repair's session had written ``7_eco_unclean.odb``, and the two resumed sessions,
the final stage and the GDS were started from a frozen checkout of that commit.

The fill age grant revision on r35's global route
-------------------------------------------------

``make eco-patch``, ``eco-prove`` and ``eco-layout ECO_ROUTE=0`` ran on a copy of r35's ``6_grt.odb`` standing in
for its final database. The first analysis stopped::

    patch: FAIL bank 5 pipe 2: no net of the request cone carries the request

In bank 5, pipe 2's request exists only as two nets (an OR3 and an AND3) that are joined inside gates that also read
other pipes, the lost flag's own gate among them. With that mended, the proof bound one gold enable to every clone
of a clock gate (the tree now clones gates, 672 in all) and stopped at ``check -assert``; and in bank 4 the fill
write exists only as request parts inside the gates that read the candidate registers, so ``entry_busy`` and
``loaded`` of entry 0 differed from the RTL. ``eco/patch.py`` now forms a request from the fewest nets that imply or
are implied by it, and finds the write's parts; ``eco/prove.py`` compares every clone with its gate's enable;
``eco/layout.tcl`` starts the cells as a block in the middle of the pocket, since from one point the legalizer
put 5 cells up to two rows above it, and stops if a cell lies outside. Then::

    patch: 226 cells to add
    prove: bank 0 .. 7: patched netlist equals the patched rtl
    case lost_flag: fails as expected (p2_lost.d[1] )
    case clock_gate_clone: fails as expected (g_entry[1].u_data_gate.u_icg.ENA )
    eco: 226 cells added, 512 nets changed
    signoff --only frozen,goals: frozen 7 of 7, eco_cells_changed 226 (at most 300)

Routing of the revision was not run: the base had no routed database yet.

The first resumed session (``flow/eco_resume.tcl`` of 515cc62) took the six nets of the three markers, cleared
``clk``'s rule, and routed them to no violation (10, 4, then 0; 332 s of detailed route). On the parasitics
extracted from that route, with the constraints read after them::

    eco: after, constraints read on the parasitics setup wns -32.3 ps, tns -126.3 ps at SS
    eco: after, constraints read on the parasitics hold wns 5.1 ps, tns 0.0 ps at FF

The resizer's +0.1 ps rested on wire-load estimates for its new nets; routed, they leave setup 32.3 ps short, 7 ps
better than before the repair. Hold is met at FF. The final stage read ``7_eco.odb`` (756,260 instances with fill).
A second repair round on the repaired block, and the whole sign-off run of both revisions, are next; neither had
started when this record was written. The session's lines before ``constraints read on the parasitics`` print an
unconstrained slack (1e42 ps), since ``flow/eco_finish.tcl`` reports before the constraints are read again.

================  ============  ======================
Figure            Routed        Repaired, routed again
================  ============  ======================
setup WNS at SS   -39.1 ps      -32.3 ps
setup TNS at SS   -0.363 ns     -0.126 ns
hold WNS at FF    -0.0 ps       +5.1 ps
route markers     1             0
================  ============  ======================
