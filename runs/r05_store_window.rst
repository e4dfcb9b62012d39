r05a: placement after the store-window fix
==========================================

The RTL of commit fabd5c9 with the fix that ``r04_place.rst`` names, and the
new ``inv_flush`` input, was run through synthesis, floorplan, power grid,
timing-driven global placement with scan stitching and detailed placement, and
``flow/report.tcl``. The working copy was not committed as such; the same
changes are part of the RTL committed after it.

The fix has two parts. The second word of a crossing store is now formed from
the store port before the port register, so no increment lies between the
register and the slot's window compare. The window compare is registered, and
the store count, the release at the store limit and the stride-0 refetch act
one cycle later, from flops.

::

    report: die 419.418 x 106.650 um; core 417.258 x 104.490 um, 43599.3 um2;
            cells 115619 (taps left out), 15884.8 um2; macros 6902.0 um2;
            utilization 52.3% (cells and macros over the core);
            setup wns -91.1 ps, tns -918.5 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)

=====================================  ========  ==========
                                       r04       r05a
=====================================  ========  ==========
Cells from synthesis                   115,503   115,489
Placed cells (taps left out)           116,364   115,619
WNS (ps)                               -389.9    -91.1
TNS (ns)                               -48.8     -0.92
Failing endpoints                      193       32
=====================================  ========  ==========

==================================  =========  ======
Start to end                        Endpoints  Worst
==================================  =========  ======
``u_slots`` to ``u_slots``          24         -91.1
``u_trainer`` to ``scan_out[*]``    1          -24.8
``prb_addr[*]`` to ``g_pipe[*]``    7          -10.2
==================================  =========  ======

The store path is gone from the list. What is left in the slots is the
anchoring path of one slot: its generation flop selects the counting report,
the select fans out to the 48-bit difference of three pipes, and the
difference goes through the pointer add into ``ptr`` and ``faddr``. The select
and its fan-out take about 400 ps before the add starts.

The next RTL change registers the selected report and difference in each slot
one cycle earlier, against the slot's generation in that cycle, so the add
starts from flops. A report is dropped if the slot flips its generation in the
selection cycle, which the specification now states. The ``scan_out`` path is a
chain that ends at the far end of the strip; the chains are folded so that
each starts and ends at the east edge.

Not checked in this run: hold, the clock tree, routing, power and IR, and the
mode ``shift``.
