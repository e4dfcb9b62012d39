r05: placements after the store-window fix
==========================================

r05a
----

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

r05b
----

The report register above, stride confirmation, the flush and the claim rule
(the RTL before commit 1fd39bf) gave 124,687 cells from synthesis and a worse
result, because the stride confirmation brought paths of its own:

::

    report: die 431.352 x 109.620 um; core 429.192 x 107.460 um, 46121.0 um2;
            cells 126800 (taps left out), 17405.5 um2; macros 6902.0 um2;
            utilization 52.7% (cells and macros over the core);
            setup wns -206.0 ps, tns -6408.2 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)

==================================  =========  ======
Start to end                        Endpoints  Worst
==================================  =========  ======
``u_ring`` to ``u_slots``           29         -206.0
``u_slots`` to ``u_slots``          106        -84.3
``u_trainer`` to ``scan_out[*]``    1          -59.7
``u_slots`` to ``scan_out[*]``      1          -25.9
==================================  =========  ======

The worst path runs from the store limit through the slot's store release, the
lowest-slot select of the confidence clear buffer and the 25-bit index and tag
mux. Within the slots, the claim count took the restride decision into a
popcount (-84 ps), and the report register's difference was gated by the
stride confirmation, whose compare chain then fanned out to 48 bits (-33 ps).
The rename lane address after the lane match came out at -47 ps.

The fixes: the clear buffer loads in the cycle after the release, the claim
count is taken a cycle late like the release and anchor counts, and the
registered difference is gated by the registered report bit where it is used.
The pointer add waits for the rename match in any case, so that gate costs no
slack.

r05c
----

The RTL of commit 1fd39bf without its last two changes (the claim turn
register and the -8 look-ahead, neither on a timed path), 125,498 cells from
synthesis:

::

    report: die 432.756 x 109.620 um; core 430.596 x 107.460 um, 46271.8 um2;
            cells 123881 (taps left out), 17129.5 um2; macros 6902.0 um2;
            utilization 51.9% (cells and macros over the core);
            setup wns -28.7 ps, tns -52.2 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)

==================================  =========  ======
Start to end                        Endpoints  Worst
==================================  =========  ======
``u_trainer`` to ``scan_out[*]``    2          -28.7
``ren_pc[*]`` to ``u_slots``        1          -3.6
==================================  =========  ======

No path inside the block fails. What remains is a scan chain end far from its
port, which the folded chains of the next flow remove, and one rename input
path within 4 ps.

Not checked in these runs: hold, the clock tree, routing, power and IR, and the
mode ``shift``. r05a to r05c ran on working copies of the RTL with the flow
scripts of commit fabd5c9, before the folded scan chains.
