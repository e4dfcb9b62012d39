Integration notes
=================

kanjira-LAP is delivered as one hardened block, ``kanjira_lap``, placed once in
each of the die's 96 cores between the scheduler and register file on its north
edge and the L1 data cache on its south edge. These notes give what the core
must provide and what it can rely on. The ports, registers and collision rules
are in ``interface.rst``.

The block is not signed off. Figures marked "views of r13" come from the
hand-off views that ``make views`` built at commit 2df1641 from the routed
database of run r13 (``runs/r13_route.rst``). That database stopped with
routing violations and before any timing repair on the routed wires, so these
figures will change with the next one.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and is the core clock at
850 MHz. ``ring_clk`` is the configuration ring's 100 MHz clock and has no
phase relation to ``clk``. Both resets are asynchronous, active low, and are
synchronized inside the block, so each may be asserted and released at any time
while its clock runs. A reset must last at least four cycles of its clock.
Either domain may be reset alone; the block restores its configuration through
the ring without software help, but a core reset clears the event counters.

Insertion delay
~~~~~~~~~~~~~~~

Each Liberty model gives the insertion delay of its clocks as minimum and
maximum clock tree paths, from the block's clock pin to the earliest and the
latest register or macro clock pin. They carry no on-chip variation derate. At
SS the same run reports the design's own ``clk`` latencies, with the 5%
derates, as 359.0 ps to a data macro of bank 6 and 611.1 ps to a slot register,
which are the model's 377.9 ps times 0.95 and 582.0 ps times 1.05.

============  ======  =============  =============  =============  =============
Clock         Corner  Rise min (ps)  Rise max (ps)  Fall min (ps)  Fall max (ps)
============  ======  =============  =============  =============  =============
``clk``       SS      377.9          582.0          385.0          610.4
``clk``       TT      273.6          441.9          280.7          467.7
``clk``       FF      215.5          363.0          222.2          387.0
``ring_clk``  SS      211.3          242.5          219.9          249.4
``ring_clk``  TT      149.8          170.7          153.9          178.1
``ring_clk``  FF      116.2          134.8          118.0          139.1
============  ======  =============  =============  =============  =============

Views of r13, estimates. The earliest ``clk`` pin is a macro clock pin, since
the tree reaches each bank's macros ahead of its registers
(``specification.rst``, Floorplan and clocking).

Port timing
-----------

Port budgets are the specification's and are given outside the block, from the
mean clock arrival at the block's port registers, with a ``BUFx2_ASAP7_75t_R``
driver and a 5 fF load.

==============================  ==========  ===========
Ports                           Input       Output
==============================  ==========  ===========
``prb_*``                       590 ps      530 ps
``agu_*``                       640 ps
``fill_*``                      470 ps      470 ps
``st_*``, ``inv_*``             530 ps
``ren_*``                       590 ps      590 ps
``ret_*``                       420 ps
==============================  ==========  ===========

The Liberty models refer the same ports to the clock edge at the block's own
``clk`` or ``ring_clk`` pin, so their setup, hold and clock-to-out times
contain the insertion delay. The budgets assume that the port registers are
clocked together with the neighbours' registers, which the top-level tree
achieves by reaching the block's clock pin earlier by the insertion delay. The
tables give the worst bit of each bus in the views of r13 as estimates, with
outputs into 5 fF. A negative setup time means that data may arrive after the
edge at the pin.

==================  ========  =============  ============  =============  ============  ================
Input               Clock     Setup SS (ps)  Hold SS (ps)  Setup FF (ps)  Hold FF (ps)  Pin cap. SS (fF)
==================  ========  =============  ============  =============  ============  ================
``prb_valid``       clk       42.3           303.4         12.0           191.6         1.9
``prb_addr``        clk       139.7          343.7         40.5           214.8         5.2
``prb_size``        clk       -111.9         348.9         -126.9         217.4         3.1
``prb_tag``         clk       19.9           328.3         -61.5          206.3         5.7
``agu_valid``       clk       -73.1          301.5         -111.5         199.6         3.5
``agu_addr``        clk       109.9          341.5         -21.0          218.5         15.4
``fill_req_ready``  clk       170.6          212.6         52.2           177.2         1.4
``fill_rsp_valid``  clk       -72.4          173.4         -118.6         159.3         2.1
``fill_rsp_id``     clk       -50.7          314.1         -109.8         195.2         5.1
``fill_rsp_data``   clk       -44.1          236.0         -102.0         184.7         5.3
``fill_rsp_error``  clk       -178.7         256.3         -138.2         169.4         3.1
``fill_idle``       clk       -121.7         237.2         -141.9         184.7         1.2
``st_valid``        clk       -145.8         235.1         -123.9         158.3         1.0
``st_addr``         clk       189.6          329.5         55.4           204.0         5.1
``st_size``         clk       -190.6         299.3         -139.5         188.2         3.0
``inv_valid``       clk       -149.4         234.3         -125.4         158.5         0.9
``inv_addr``        clk       34.9           287.4         -71.2          182.3         2.4
``inv_flush``       clk       -164.9         251.5         -132.4         165.6         1.2
``ren_valid``       clk       121.7          279.3         -24.7          203.6         1.5
``ren_pc``          clk       119.2          306.8         -10.2          211.4         1.1
``ret_valid``       clk       110.1          251.9         0.6            195.5         1.2
``ret_pc``          clk       -124.7         283.3         -121.2         189.2         2.5
``ret_addr``        clk       -129.0         265.0         -121.6         180.3         2.7
``rst_n``           clk       -390.8                       -237.6                       3.3
``ring_in_valid``   ring_clk  255.2          81.5          124.2          57.6          1.2
``ring_in_data``    ring_clk  694.9          146.6         418.6          83.2          2.4
``ring_rst_n``      ring_clk  -169.2                       -97.0                        2.4
==================  ========  =============  ============  =============  ============  ================

==================  ========  ===========  ===========  ===========  ===========
Output              Clock     Max SS (ps)  Min SS (ps)  Max FF (ps)  Min FF (ps)
==================  ========  ===========  ===========  ===========  ===========
``prb_hit``         clk       700.7        674.0        389.0        382.7
``prb_data``        clk       796.8        586.6        430.7        336.8
``fill_req_valid``  clk       734.2        728.8        431.2        430.5
``fill_req_addr``   clk       731.6        682.2        428.8        403.6
``fill_req_id``     clk       650.5        618.9        361.9        350.9
``fill_rsp_ready``  clk       1034.5       1020.0       566.7        557.0
``ren_pred_valid``  clk       792.5        723.6        452.4        436.1
``ren_pred_addr``   clk       805.6        673.9        463.7        399.9
``ren_pred_tag``    clk       803.9        692.9        461.5        417.4
``ring_out_valid``  ring_clk  422.8        421.6        222.0        221.8
``ring_out_data``   ring_clk  425.1        363.9        220.3        194.1
==================  ========  ===========  ===========  ===========  ===========

The models time only what the functional constraints time. ``scan_en`` has no
arcs, because ``func`` holds it at 0, and the resets have no hold arcs. PC bits
1:0 and 47:34 of every ``ren_pc`` and ``ret_pc`` lane are unread and have no
arcs, nor has bit 4 of each lane's ``ren_pred_tag``, which is tied low. The scan
ports are given under Scan. The figures of every corner, TT included, are in
``build/views/kanjira_lap_<corner>.timing``.

L1 obligations
--------------

- Every fill request taken (``fill_req_valid`` and ``fill_req_ready`` high in
  one cycle) is answered exactly once on ``fill_rsp_*``, with
  ``fill_rsp_error`` where the word cannot be read. Returns may come in any
  order.
- ``fill_idle`` is high only while the L1 holds no request of this block and no
  return for it is on the way. After a core reset the block sends no request and
  drops every return until it has seen ``fill_idle`` high.
- A return for a request transferred in cycle R must carry the word with every
  store and invalidation that the block was sent in cycle R-2 or earlier. Later
  ones are applied to the block's copy by poisoning.
- Every committed store and every L1 line invalidation (including those caused
  by other cores' writes) must be sent on ``st_*`` and ``inv_*`` no later than the
  cycle in which a younger load could first be probed against the changed word.
- A store is sent on ``st_*`` no earlier than the first cycle in which the L1
  gives its new data, and the core forwards it to younger loads until then. A
  store reported at commit while it still waits in the store buffer lets a fill
  write the old word as valid.
- Every line that leaves the L1 is sent on ``inv_*``: coherence invalidations,
  evictions and replacements, clean lines included, no later than the cycle from
  which the L1 stops seeing snoops for it. The L1 holds a physical line under
  one virtual address at a time and reports the old one before filling it under
  another.

Translation changes
-------------------

The buffer is tagged by virtual address and holds no address-space ID. The core
raises ``inv_flush`` for one cycle at every change of address space and at every
remap, unmap or TLB shootdown that can give a buffered virtual address new
contents. The flush drops every buffered word and every fill in flight. Slots
and the stride table are kept: they give only predictions, and the AGU check
rejects a wrong one.

Load pipe obligations
---------------------

The AGU address of a probe arrives exactly one cycle after the probe, on the
same pipe. A probe whose AGU result does not arrive then misses. A hit
guarantees that the data equals memory after every store and invalidation sent
in the probe's cycle or earlier. A miss costs the load its ordinary L1 access.

Outline and pins
----------------

The die is 432.540 x 109.890 um. Its core of 430.380 x 107.730 um is inset by
1.08 um on every side, and no cell is placed in that ring. The outline is fixed.
Every signal pin touches the die edge and is reached from outside it on its own
layer, M4 or M6 on the west and east edges and M5 or M7 on the north and south
edges.

=====  ======================  ====  ======  ===================
Edge   Ports                   Pins  Layers  Along the edge (um)
=====  ======================  ====  ======  ===================
North  ``clk``, ``rst_n``,     515   M5 337  x = 202.9 to 234.9
       ``prb_*``, ``agu_*``          M7 178
South  ``fill_*``, ``st_*``,   271   M5 19   x = 196.2 to 228.4
       ``inv_*``                     M7 252
West   ``ren_*``, ``ret_*``    506   M4 306  y = 31.1 to 107.8
                                     M6 200
East   ``ring_*``, ``scan_*``  131   M4 119  y = 3.5 to 104.5
                                     M6 12
=====  ======================  ====  ======  ===================

Views of r13. ``clk`` is at x = 216.252 um and ``rst_n`` at x = 216.732 um,
both on M5 with shapes of 0.024 x 0.240 um. The other pins are 0.084 x
0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and 0.032 x
0.069 um on M7.

Pin order
~~~~~~~~~

The pin order for the neighbours is the table
``build/views/kanjira_lap.pins``, which ``flow/views_pins.tcl`` writes from the
final database. It lists every signal port once, by edge, north and south from
west to east and west and east from south to north, with its direction, layer
and centre in um from the die's south-west corner. ``make views`` writes it
again whenever the database changes, and ``scripts/check_pin_order.tcl`` then
holds it to the database.

Power
-----

The block is fed only at its M9 pins. ``VDD`` and ``VSS`` each have 40
vertical stripes 1.6 um wide, from y = 1.071 to 108.819 um at a pitch of
10.8 um, ``VSS`` from x = 2.28 um and ``VDD`` from x = 4.28 um. The block's own
grid runs from these stripes down to the M1 and M2 rails of its rows.

The block's static drop is held to 3% of each rail, with each SRAM at 2 mW,
measured from ideal supplies at these pins. The core grid's drop to the pins
adds to it, so the core's budget for a rail must leave the block its 3%. In run
r13 the block drew 126.9 mW on the testbench workload at the signed-off period
and dropped 1.11% on ``VDD`` (7.8 mV) and 0.93% on ``VSS`` (6.5 mV).

Keep-outs and routing over the block
------------------------------------

The block routes its signals on M1 to M7 and its grid on M8 and M9, and its
abstract blocks each of M1 to M9 over the whole outline. No top-level wire may
cross the block on these layers. The obstruction on M9 covers the supply pins
as well, so a top-level stripe on M9 may lie only over a pin of its own net.
The abstract leaves the Pad layer above M9 free.

Scan
----

Scan uses 17 chains, 16 on ``clk`` (0 to 15) and one on ``ring_clk`` (16).
Each chain runs west along a stripe of the strip and back, so its ``scan_in``
and ``scan_out`` sit together on the east edge. ``scan_en`` high selects the
shift path of every scan flop and opens every clock gate.

=======  ========  =====  =============
Chains   Clock     Flops  ``scan_out``
=======  ========  =====  =============
0, 1     clk       898    as shifted in
2        clk       897    inverted
3        clk       899    inverted
4        clk       898    as shifted in
5        clk       899    inverted
6        clk       897    inverted
7 to 14  clk       898    as shifted in
15       clk       883    inverted
16       ring_clk  674    as shifted in
=======  ========  =====  =============

``scripts/scan_chains.py``, the tracing step of ``make scan-flush``, found
these 15,027 scan flops in r13's routed database. A chain marked inverted
shifts out the complement of what was shifted in.

In ``shift`` both clocks run at 10 ns, and each scan port has 5,000 ps outside
the block, half the period, because the scan network outside is registered at
both ends of every chain. The Liberty models are made in ``func`` only, where
the ports of the core chains have 588 ps outside and those of chain 16 have
5,000 ps. The models give them as below (views of r13, estimates).

==================  ========  =============  ============  ===========  ===========
Port                Clock     Setup SS (ps)  Hold FF (ps)  Max SS (ps)  Min FF (ps)
==================  ========  =============  ============  ===========  ===========
``scan_in[15:0]``   clk       -138.6         209.8
``scan_in[16]``     ring_clk  -64.6          74.0
``scan_out[15:0]``  clk                                    661.4        300.6
``scan_out[16]``    ring_clk                               381.4        198.2
==================  ========  =============  ============  ===========  ===========

In r13 every ``scan_out`` is driven straight by its chain's last flop. The place
stage now puts a buffer beside each ``scan_out`` pin, and no routed database
has it yet.

Hand-off views
--------------

``make views`` builds the views into ``build/views/`` from the final database
(``6_final.odb`` in ``FLOW_BUILD``, ``build/kanjira_lap`` unless named) and
the GDS beside it, and checks them. It takes the database and GDS as they stand
and builds them only when they are missing. Each stage is stamped by the
content of its inputs and reruns only when that changes. Its runs use at most
four threads.

===============================  ==============================================  ==================================
File                             Contents                                        Made by
===============================  ==============================================  ==================================
``kanjira_lap.lef``              abstract: outline, signal pins, ``VDD`` and     ``flow/views_lef.tcl``
                                 ``VSS`` on M9, obstructions on M1 to M9
``kanjira_lap_SS.lib``           timing model at SS (0.63 V, 100 C)              ``flow/views_liberty.tcl``
``kanjira_lap_TT.lib``           timing model at TT (0.70 V, 25 C)               ``flow/views_liberty.tcl``
``kanjira_lap_FF.lib``           timing model at FF (0.77 V, 0 C)                ``flow/views_liberty.tcl``
``kanjira_lap.v``                final netlist, without taps, fill and decap     copy of ``6_final.v``
``kanjira_lap.spef``             extracted parasitics, one file for all corners  ``flow/views_spef.tcl``
``kanjira_lap.gds``              layout                                          copy of ``6_final.gds``
``kanjira_lap.func.sdc``         constraints of functional mode                  ``flow/views_sdc.tcl``
``kanjira_lap.shift.sdc``        constraints of scan shift                       ``flow/views_sdc.tcl``
``kanjira_lap.pins``             pin order                                       ``flow/views_pins.tcl``
``kanjira_lap_<corner>.timing``  port figures of each model                      ``scripts/check_model_timing.tcl``
===============================  ==============================================  ==================================

The models are written by OpenSTA's ``write_timing_model`` in ``func``, with
the block's extracted parasitics and propagated clocks, one corner to a run. The
platform's extraction rules hold a single process corner, so the one SPEF
serves SS, TT and FF alike. A model lists ``VDD`` and ``VSS`` as plain input
pins without ``pg_pin`` groups, and its ``area`` of 26,057.7 um2 is not the
outline, which the abstract gives.

The SDC files are the constraints of ``constraints/`` as they read on the final
database. The constraints count the port budgets from the registers' mean clock
arrival, which a helper of the sign-off installation measures on the block, so
they read only where that installation is. In the views each clock's budgets
count instead from the clock pin of one register (``-reference_pin``), the one
whose arrival lies nearest that mean at SS, TT and FF together, and a comment
gives the mean at each corner. Sign-off picks the register at each corner on
its own, so its reference can differ from the view's. The clocks are
propagated. A view reads in OpenSTA with the netlist view and the kit's Liberty
files alone.

``make views`` checks the views before it ends, and ``make views-sdc-check``
runs the check of the SDC files alone.

==================================  ==================================================================
Check                               What it holds
==================================  ==================================================================
``scripts/check_lef.tcl``           the abstract reads back in OpenROAD, its size is the die's,
                                    every port has a pin of the same direction, use and shapes as in
                                    the database and no pin is extra, ``VDD`` and ``VSS`` have shapes
                                    on M9, and each of M1 to M9 is obstructed
``scripts/check_liberty.tcl``       each model parses in OpenSTA, its pins are the database's ports,
                                    both clocks are clock pins with clock tree paths, every connected
                                    input has setup and hold arcs and a capacitance, and every driven
                                    output has a clock-to-out arc
``scripts/check_model_timing.tcl``  each model times at its ports and has insertion delay on both
                                    clocks, and FF is faster than TT and TT than SS in insertion delay
                                    and in the latest clock-to-out
``scripts/check_pin_order.tcl``     the pin order lists every signal port exactly once, in order
                                    along its edge, with the database's edge, direction, layer and
                                    position
``scripts/check_sdc_view.tcl``      each SDC file names nothing of the sign-off installation, reads
                                    in OpenSTA with the netlist view and the kit's Liberty files
                                    without an error or a warning and without opening another file,
                                    and sets exactly what the constraints set on the final database
==================================  ==================================================================

``make views-cases`` damages one view at a time with a script from
``tests/cases/views/`` and expects its check to fail with the reason given.

========================  ===========================================  ==========================
Case                      Damage                                       Failure expected
========================  ===========================================  ==========================
``lef_port_removed``      pin ``fill_idle`` dropped from the abstract  port fill_idle has no pin
``lef_supply_on_m8``      ``VDD`` shapes moved to M8                   VDD has no shape on M9
``lef_unobstructed``      obstructions dropped                         no obstruction on M1
``liberty_truncated``     TT model cut in half                         does not parse
``liberty_port_removed``  pin ``fill_idle`` dropped from the SS model  is no pin of the model
``liberty_fast_as_slow``  SS model named as FF                         FF is not faster than TT
``liberty_ideal_clocks``  clock tree paths of ``clk`` set to zero      clk has no insertion delay
``pins_listed_twice``     ``rst_n`` listed twice                       rst_n is listed 2 times
``pins_missing``          ``fill_idle`` left out                       fill_idle is not listed
``sdc_helper_sourced``    ``source /opt/signoff/sdc.tcl`` added        names /opt/signoff
``sdc_unknown_pin``       ``clk`` reference register renamed           does not read
``sdc_reference_lost``    reference registers dropped from ``shift``   lacks
========================  ===========================================  ==========================
