r08: table macros spread over the west region
=============================================

A floorplan trial, run on a working copy of commit 9fe7ce4 with the synthesis
netlist of r06 and r07 (the frozen RTL). Only ``flow/floorplan.tcl`` differed:
the four table macros stood evenly over the west region, 47.682 um apart,
each mirrored with its pins facing east into a channel of 35.32 um, in place of
two pairs facing each other across 10.8 um channels. The idea was to give each
table bank's read-modify-write pipeline room beside its table, since r07's
global route had left 1,112 of its 1,143 tracks of overflow in the second
pair's channel.

Placement and the clock tree ran through ``make grt`` at 8 threads; global
route was stopped at its start once the trial route below had been read.

.. image:: r08_place.png

Trial global route
------------------

The route stage's layers and adjustments on the placed database, with no
clock tree (the script that ``make grt-probe`` now runs, ``flow/grt_probe.tcl``;
this trial ran an earlier copy of its first part, with the same route
settings), ten rounds, 24 minutes at 4 threads:

::

    Layer  Resource  Demand   Usage   Overflow
    M2       511360  320494   62.67%      3136
    M3       951256  518827   54.54%        12
    M4       964076  632032   65.56%      5205
    M5      1227483  495727   40.39%        31
    M6       882409  464150   52.60%      2385
    M7       894587   79777    8.92%         8
    Total   5431171 2511007   46.23%     10777

    probe: tile x 100-120 y  80-100 um: overflow 3274
    probe: tile x 100-120 y  60- 80 um: overflow 1875
    probe: tile x 100-120 y 100-120 um: overflow 1349
    probe: tile x 100-120 y  40- 60 um: overflow 939
    probe: tile x 100-120 y  20- 40 um: overflow 690
    probe: tile x 100-120 y   0- 20 um: overflow 583

Overflow rose from 1,143 (r07's trial on r06's placement) to 10,777. 8,710
tracks of it lie in the 20 um band at x 100 to 120 um, over the whole height
of the core, where the third table now stands among the stream slots' logic.
The nets named in that band are almost all of ``u_slots`` and ``u_runahead``.
The slots' east-west wires (retire side in the west, banks in the east) meet
the table's blocked M2 to M4 and a dense band of slot logic.

After the clock tree on this placement, setup missed by 4.5 ps (45.6 ps
summed) on placement parasitics, against +0.9 ps in r07. The second hold
repair, added to ``flow/cts.tcl`` after legalization, found 106 endpoints
that legalization had broken after the first repair, and inserted 107 buffers
(3,865 in the first). That confirms the cause given for r07's 11 ps hold miss
at bank 3.

Decided
-------

- The table row stays in the west, clear of the slots. r10 tries each table
  with a channel of its own (10.8 um) and a corridor north of the row.
- ``flow/cts.tcl`` legalizes the tree and the macro leaf buffers before it
  measures latency, and repairs hold a second time on the legal placement.
- Floorplans are judged with ``make grt-probe`` on the placed database before
  the clock tree.
