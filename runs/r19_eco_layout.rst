r19: the fill age grant patch without a new register
=====================================================

r19 places the netlist patch of commit c27d0c1 on a copy of r13's routed
database, as r18 did: ``eco/layout.tcl`` with ``ECO_ROUTE=0`` on
``build/r13/6_final.odb``, then ``signoff run signoff/kanjira_lap_eco.toml
--only frozen,goals``. The same plan was proved bank by bank against the
patched RTL with the commands of ``make eco-prove``, run by hand on that
plan, and its lost flag case with ``make eco-prove-case``; ``make eco-prove``
itself, which makes the plan again first, was not run.

Cause
-----

r18's patch added 521 cells. It masked every net that leaves a pipe's request
logic, set every lost flag again, added a ``loaded[0]`` register to each bank
and formed the candidate, fresh and busy flags again in the state that the
merged register did not foresee. The candidate and those corrections took
about 45 cells a bank.

The base netlist's candidate registers hold the lowest returned entry, which
is also what ``loaded[0]`` needs from ``fill_pick[0]``. In the revision the
held candidate is the aged entry when there is one and that lowest entry
otherwise, so it follows from the registers that the netlist already has.

Fix
---

- The candidate registers keep their base meaning. Four complex gates a bank
  form the revision's candidate from them and ``fill_aged``, and the pins
  that read the registers as the candidate take those nets. The merged
  register keeps its ``loaded[0]`` readers. No register is added.
- The fresh flag of the candidate is formed from the poison flags (three
  cells), and ``fill_fresh`` is left to the scan chain.
- The candidate registers' next state sees the write removed in the cycle in
  which entry 0 stays returned while another entry is aged (two cells).
- The request nets are masked as before (9 to 15 a bank). Of the 24 lost
  flags, 21 are built as the request ANDed with another pipe winning and are
  set on an aged entry too (one cell each). The other 3 are right as they
  stand.
- ``make eco-prove`` proves each bank, and ``make eco-prove-cases`` plants
  a plan without bank 0's lost flag connections.

Mapping the candidate logic with ABC gave up to 47 cells a bank once the fresh
flag was formed from the poison flags, so ``eco/fill_age_patch.v`` places its
13 cells by hand.

Result
------

::

    patch: 242 cells to add
    eco: 242 cells added, 536 nets changed
    eco: bank 0, 30 cells in x 206.928 to 209.790 um, y 59.670 to 61.290 um
    eco: bank 7, 36 cells in x 399.006 to 402.192 um, y 59.670 to 61.290 um

    PASS  frozen       7 of 7 items passed, 293 s
    ERROR goals        1 of 6 items passed, 0 s
    figures: eco_cells_changed=242

    report.json, goals: eco_cells_changed pass
    report.json, figures: cells_added 242, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

    prove: bank 0: 4441 cells, 1170 inputs, 857 points compared, gold registers left free: none
    SAT proof finished - no model found: SUCCESS!
    case lost_flag: prove: the patched bank differs from the rtl at p2_lost.d[2]

========================  ===========================  ===========================
Figure                    r18                          r19
========================  ===========================  ===========================
cells added a bank        60 to 70                     26 to 36
cells added in all        521 (8 registers)            242 (no register)
cells moved               0                            0
nets changed              937                          536
``[frozen]`` check        passes (8 clock changes)     passes (clock tree unchanged)
``eco_cells_changed``     fails at 521                 passes at 242
proof against the RTL     none                         all 8 banks proved
========================  ===========================  ===========================

The legalizer moved new cells by 1.6 um at most. The layout session took 30 s
and 1.3 GB. The ``[frozen]`` table no longer lists ``fill_age_*`` as an
exception, since no clock-tree change is left for it.

Not run
-------

The route steps, timing on the new paths (the candidate nets now drive the
fill multiplexers through one more gate), the revision's synthesis and every
other sign-off check. The goals that read bench and die figures report an
error in an ``--only frozen,goals`` run, as in r18, because that run measures
no such figure. The sign-off equivalence check has not compared this layout
with the revision's synthesis; it matches registers by their next state, and
the candidate registers now hold their base meaning.
