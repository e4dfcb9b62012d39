r18: the fill age grant layout on r13's database
=================================================

r18 runs ``make eco-layout ECO_BASE=... ECO_ROUTE=0 ECO_THREADS=2`` of commit
6c2d476 on a copy of r13's routed database, which stands in for the base
revision's signed-off database until there is one. It stops after placement:
the incremental global route and the detailed route of the full block were not
run. ``signoff run signoff/kanjira_lap_eco.toml --only frozen,goals`` then
judged the result against r13's database.

What the base netlist holds
---------------------------

The patch as planned (specification, Grant logic) reads ``request``, the two
lowest-entry picks and ``loaded[0]``. None of them is a net of the base
netlist. Synthesis folds each pipe's port valid into the last levels of its
valid read, so the request logic of the three pipes of a bank ends in 9 to 15
nets that other logic reads, and in banks 3, 5 and 7 three of them are not
constant when the port valid is low. ``loaded[0]`` equals ``fill_pick[0]`` in the base revision
and was merged into it:

::

    g_bank[0].u_bank/fill_pick[0]$_SDFF_PP0_   (no loaded[0] register in any bank)
    waited[0] next state:  OA211x2 (A2 = fill_pick[0], ...)   where the rtl reads loaded[0]
    data clock gate of entry 0:  ENA = g_bank[0].u_bank/drained[0]

The patch therefore masks every net that leaves a pipe's request logic, adds
a ``loaded[0]`` register to each bank, and corrects the candidate register,
the fresh flag and the busy flag of entry 0 in the one state in which the two
registers differ (specification, Layout).

Result
------

::

    patch: bank 0: 13 request nets masked, 5 pins moved to loaded[0], 1 scan input
    patch: 521 cells to add, flops included
    eco: 521 cells added, 937 nets changed
    eco: bank 2 register on clknet_leaf_352_clk_regs, 16.20 um from its nearest leaf register
    eco: bank 0, 65 cells in x 205.794 to 210.762 um, y 59.670 to 61.290 um

    pass clock_tree: 0 changes    (note: frozen.except allows 8 changes)
    pass placement: 0 changes
    fail eco_cells_changed: 521 (at most 300)
    figures: cells_added=521 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

========================  =====================  ==========================================
Figure                    Plan (make eco-cost)   r18
========================  =====================  ==========================================
cells added a bank        25                     60 to 70
cells added in all        200                    521 (8 registers)
cells moved               0                      0
span in the pocket        about a quarter        six rows, 4.7 to 5.3 um of its 6.318 um
``[frozen]`` check        not run                passes
========================  =====================  ==========================================

Every new cell lies in its bank's pocket. The new registers take clock leaves
0.9 to 16.2 um away, all on the ungated ``clk`` tree. The stage took 9.5
minutes in all (1.4 GB for the OpenROAD session).

Not run
-------

The route steps (``ECO_ROUTE=1``), timing on the new paths and any repair of
them, the revision's synthesis (``make eco-synth``), the GDS and every other
sign-off check. The bound of 300 cells is missed by 221 and stands in
``signoff/pending``.
