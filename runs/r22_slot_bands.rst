r22: the stream slots fenced into bands for global placement (failed)
=====================================================================

r22 tried part of the answer to the strip's crowded centre: each of the twelve
stream slots in a band of its own across the slot array, the bands one above
the other over the core's height, so that broadcasts to every slot and gathers
from every slot run up and down on the vertical layers (r11: 1,819 of the
3,244 nets across x = 150 um run from slot logic to slot logic, while the
vertical layers carry 37% of their capacity). It ran on r21's database after
the power grid (commit 5d3ef63, 8 threads), with ``flow/slot_bands.tcl``
sourced in ``flow/global_place.tcl`` around ``global_placement`` and the
fences removed right after it.

Set-up
------

- A cell of ``u_slots`` belongs to slot k when its name holds ``g_slot[k]``,
  or, for a gate that synthesis named alone, by twelve rounds of majority vote
  (two thirds) over the cells that it shares a net of at most four pins with.
  On r21's netlist after the scan swap, 3,425 to 3,619 cells (473 to 503 um2)
  went to each slot; the rest of ``u_slots`` stayed outside every band.
- Bands: x = 105.5 to 200.5 um (die), between the table row and the first bank
  column; 32 rows (8.64 um) each, one row between bands; 820.8 um2 a band, so
  58% to 61% of each band was filled.

What happened
-------------

::

    global placement: GPL-0302 "Target density 0.6200 is too low for the available free area" (main region)
    global placement: timing-driven pass at iteration 1,396 (r21: 450); 95 minutes in all (r21: 43)
    placement stage, repair_design: 16,184 capacitance violations found, 274,060 buffers inserted in 65,696 nets
                                    (r21's global placement: 6,244 buffers in 2,524 nets; r21's whole
                                    placement stage took 1.5 minutes)
    detailed placement: had not ended after about an hour; the run was stopped

With the bands taking 95 um of the west region's 98, the cells outside them
(the rest of ``u_slots``, 1,263 um2 on the vote's count, and the units that r21
placed there) had too little free area at the placer's density, and the
placement that reached repair held tens of thousands of nets long enough to
need buffers. The cause was not traced further: neither the global placement
nor its density map was drawn, and no trial global route ran. A next try needs
room outside the bands (narrower bands or gaps between them that other cells
may use) and a look at the placed picture before repair.

What was not run: the rest of the placement stage, the trial global route, and
everything after it. r21's stages are unchanged by this run.
