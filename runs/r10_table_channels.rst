r10: a channel for each table, and a corridor north of the row
==============================================================

The floorplan of ``flow/floorplan.tcl`` as committed with this record: the
four table macros stand in a row from the west band, 23.16 um apart, each
mirrored with its pins facing east into a channel of 10.8 um that holds its
bank's read-modify-write pipeline, and the row lies 48 rows (13 um) below the
core's north edge, so that east-west wires can pass north of it. In r06 and r07
two pairs of tables faced each other across shared 10.8 um channels, eight rows
below the edge. Synthesis netlist of r06 and r07 (the frozen RTL); floorplan,
power grid and placement by ``make place`` at 8 threads.

.. image:: r10_place.png

Trial global route
------------------

``flow/grt_probe.tcl`` (``make grt-probe``) on the placed database, at
4 threads, 19 minutes:

::

    Layer  Resource  Demand   Usage   Overflow
    M2       511044  300240   58.75%         9
    M3       951112  498740   52.44%         1
    M4       964367  599212   62.14%        23
    M5      1227631  488127   39.76%         0
    M6       882409  471563   53.44%        13
    M7       894587  110612   12.36%         0
    Total   5431150 2468494   45.45%        46

    probe: tile x 120-140 y  20- 40 um: overflow 14
    probe: tile x 140-160 y  40- 60 um: overflow 8
    probe: tile x 140-160 y  20- 40 um: overflow 7
    probe: 46 tracks of overflow in the congestion report

Against the same route on the earlier floorplans (r07's trial on r06's
placement: 1,143; r08: 10,777), the overflow fell to 46 tracks, spread over
the slots' area with at most 14 in any 20 um tile, and none is left beside the
tables. Wire length 1,736,259 um (1,735,404 on r06's placement). Timing-driven
placement grew cell area by 5.66%.

The probe's report parser was seen to fail on a bad input: a congestion
report holding one unknown line stops it with ``probe: unparsed line in the
congestion report``.

Decided
-------

This floorplan is taken for the first route to GDS. The stages after
placement were started on it with the flow of this commit; their results
follow in a later record.
