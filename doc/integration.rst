Integration notes
=================

kanjira-LAP is delivered as one hardened block, ``kanjira_lap``, placed once in
each of the die's 96 cores between the scheduler and register file on its north
edge and the L1 data cache on its south edge. These notes give what the core
must provide and what it can rely on. The ports, registers and collision rules
are in ``interface.rst``.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and is the core clock at
850 MHz. ``ring_clk`` is the configuration ring's 100 MHz clock and has no
phase relation to ``clk``. Both resets are asynchronous, active low, and are
synchronized inside the block, so each may be asserted and released at any time
while its clock runs. A reset must last at least four cycles of its clock.
Either domain may be reset alone; the block restores its configuration through
the ring without software help, but a core reset clears the event counters.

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
