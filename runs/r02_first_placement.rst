r02: first placement, 763 ps short
==================================

The first placement of the full design (16 slots, RTL of the first
synthesis, core sized for 52% from the scan-swapped netlist, timing-driven
global placement, ``repair_design``, detailed placement) closed at:

::

    die 425.304 x 108.000 um
    core 423.144 x 105.840 um, 44785.6 um2
    cells 138046 (taps left out), 17805.0 um2
    utilization 55.2% (cells and macros over the core)
    setup wns -762.6 ps, tns -1222914.1 ps (SS, 5% derates, 35 ps uncertainty, ideal clocks)

Worst slack by unit pair (ps):

==================================  =========  ======
Start to end                        Endpoints  Worst
==================================  =========  ======
``g_pipe`` to ``u_slots``           313        -762.6
``u_slots`` to ``u_slots``          860        -620.3
``u_slots`` to ``g_bank``           1,440      -603.0
``g_bank`` to ``u_slots``           35         -539.6
``u_trainer`` to ``u_trainer``      81         -505.1
``u_slots`` to ``u_runahead``       118        -444.4
``u_ring`` to ``u_trainer``         102        -432.4
``u_trainer`` to ``u_slots``        732        -421.6
``g_pipe`` to ``g_bank``            538        -366.8
``st_addr[*]`` to ``u_runahead``    22         -141.6
==================================  =========  ======

Diagnosis
---------

The worst path runs from a probe pipe's P3 valid flop through the report
decode of every slot (a net of several hundred loads, six buffers deep), the
delta select and the pointer's three-input add into ``ptr``: 30 cells, where
about 18 fit a cycle at SS. The slot-to-slot and slot-to-bank paths are one
loop: ``faddr`` through the run-ahead's bank hash, free-entry check, rotating
pick and same-row check, back to ``faddr`` and forward to the bank's fill
entry. Claims compared their PC with every slot and updated it in one cycle,
the trainer's update read the table, forwarded, subtracted, compared and
selected the claim in one stage, and the probe path decoded the bank and row
after the port register and set the valid flop behind the grant.

Fix
---

All in the RTL, none by settings: reports and claims are registered in the
slots with their per-slot decode ahead of the register; the pick is registered
with a local mask of fill entries in flight, and the slots hand the run-ahead a
registered bank for each slot; the trainer gains a fourth stage with forwarding
from three younger updates and registers its threshold; the probe pipes hash
ahead of their port register and give each bank its own row copy; the bank
prepares its next fill candidate a cycle ahead; the store word split moved
behind the store port register. The specification adopted the new unit
boundaries (claims in T+5, reports applied in T+4, registered picks).
