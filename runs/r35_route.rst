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

The route started at 01:11 with 16,202 violations in its first pass at 70%.
