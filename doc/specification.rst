kanjira-LAP specification
=========================

kanjira-LAP predicts load addresses at rename and keeps the predicted words in
a small buffer, so that a load pipe can take its data at issue instead of
waiting for the L1 data cache. Retiring loads train a stride table. Confident
table entries claim stream slots. A run-ahead engine reads each stream's next
words from the L1 into a banked buffer, and the three load pipes probe that
buffer with their predicted addresses. The AGU address of a probe is compared
one cycle later, and the probe reports a hit only when the prediction was
right and the word is still valid, so a wrong prediction costs neither a second
cache access nor a flush. Committed stores and L1 line invalidations clear
buffer words and poison fills in flight.

The block is one flat level, ``kanjira_lap``, in ASAP7 at 850 MHz. Each of the
die's 96 cores holds one instance. Ports, ring registers and the outcome of
every collision at the ports are given in ``interface.rst``.

Parameters and sizes
--------------------

================  =======  ==============================================================
Name              Value    Meaning
================  =======  ==============================================================
``STREAM_SLOTS``  12       stream slots, accepted range 12 to 24, set from the first
                           synthesis (see ``runs/``)
table entries     512      four table banks of 128 rows, one ``fakeregfile_128x64`` each
buffer words      1,024    eight buffer banks of 128 rows, each one data and one tag
                           ``fakeram7_128x64``
fill entries      32       four in each buffer bank
fill distance     8        words a stream runs ahead at most
================  =======  ==============================================================

Addresses and PCs are 48-bit byte addresses. Slot numbers are five bits wide
for every legal ``STREAM_SLOTS``.

The planned size was about 50,000 placed standard cells. Every unit came out at
about twice its estimate, and at 12 slots, the lowest accepted setting, the
block synthesized to 115,503 cells (run r04), so the planned size is corrected
to what the runs place. ``STREAM_SLOTS`` is 12, the setting nearest the plan.
A slot costs about 4,300 cells from synthesis, most of it the pointer and fetch
adders and the store window compare. Stride confirmation and the registered
report add about 830 cells a slot (125,498 cells in run r05c).

Buffer address map
~~~~~~~~~~~~~~~~~~

A byte address ``a`` maps to one buffer word:

- bank = a[5:3] ^ a[8:6] ^ a[11:9] ^ a[14:12]
- row = a[12:6]
- tag = a[47:13], 35 bits, held in the bank's tag macro

The eight words of a line fall in eight different banks on one row, and a[5:3]
follows from bank, row and tag, so the map is exact. The hash spreads streams
with strides of 64 to 4,096 bytes over all eight banks. A tag macro word holds
the tag in bits 34:0 and zero above.

Stride table entry
~~~~~~~~~~~~~~~~~~

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
63         valid   entry holds a load
62:47      tag     16-bit tag of the hashed PC
46:19      last    bits 27:0 of the last retired address
18:3       stride  signed byte stride
2:0        conf    saturating confidence, 0 to 7
=========  ======  ==========================================================

The low 28 address bits are enough to compute any stride that fits 16 bits. A
stream takes its full starting address from the retiring load that claims it.

Clocks, resets and modes
------------------------

==============  ==============  ===============  ==============================================
Clock           Port            Period           Domain
==============  ==============  ===============  ==============================================
``clk``         ``clk``         1,176 ps in      everything except the ring side of the ring
                                ``func``, 10 ns  node
                                in ``shift``
``ring_clk``    ``ring_clk``    10 ns            ring stage, configuration registers, counter
                                                 copies; asynchronous to ``clk``
==============  ==============  ===============  ==============================================

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM
macros have a single typical Liberty view, which every corner reads under a 10%
derate, so their timing at SS and FF is the typical view derated. Both
crossings work at any ratio of the two clock periods. Latencies given in ring
cycles hold at the rated periods.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is sampled
by a two-flop synchronizer (``lap_reset_sync``) of its own clock, whose output
is the synchronous, active-high reset of that domain. ASAP7 has no scan flop
with an asynchronous reset, so no other flop sees either reset pin. Cycle n is
the clock period that ends with the n-th rising edge. If ``rst_n`` is low in
cycle C, the core domain is in reset in cycle C+2. If ``rst_n`` is high in
cycle C after a reset, cycle C+2 is the first cycle out of reset, and inputs
on the ports in cycle C+2 are the first to be taken. The clock must run during
reset, and a reset is held for at least four cycles of its clock.

The synchronized reset is part of every clock gate's enable, so gated flops are
reset too. The macros are not reset.

A core reset alone:

- clears the stream slots, fill entries, valid bits, probe pipes, trainer state,
  event counters and the core's copy of the configuration (defaults, prediction
  off);
- holds every ready low and ignores every valid input while the domain is in
  reset, and drives every valid output and the probe and prediction data low
  from the second cycle in reset, because their flops clear at the end of the
  first (``fill_rsp_ready`` is low from the first);
- starts a sweep that writes all 128 rows of the four table macros invalid, one
  row of each macro a cycle. Retiring loads on the port in the first 128 cycles
  out of reset are not trained; the first trained one is on the port in cycle
  128;
- makes the block drop every fill return, and make no run-ahead pick, until the
  cycle after it has sampled ``fill_idle`` high. A return of a request made before the reset
  can therefore never be written under a reused ID;
- asks the ring for a configuration reload, which takes effect about three ring
  cycles after the reset began, and not before the sixth cycle out of reset.

A ring reset alone returns the ring's configuration registers to their defaults
(prediction off), clears the ring stage and the counter copies, and starts one
configuration update to the core in the first ring cycle after the reset. The
core's counters keep counting.

Modes
~~~~~

``func`` holds ``scan_en`` at 0. ``shift`` holds ``scan_en`` at 1, with both
clocks at 10 ns. Clock gates are kit ICG cells behind ``lap_clock_gate``, and
``scan_en`` drives their test enable, so every gated flop shifts. Scan uses 16
chains on ``clk`` and one on ``ring_clk``. No chain ends on a synchronizer's
first stage.

Units
-----

===================  ====================  ==================================================
Unit                 Module                Contents
===================  ====================  ==================================================
Top                  ``kanjira_lap``       instances and wiring only
Stream slots         ``lap_stream_slots``  rename port registers, slot state, rename match,
                                           pointer loop, prediction output registers, AGU
                                           anchoring, usefulness, store window compare, claim
Run-ahead engine     ``lap_runahead``      L1 ports: fill request skid buffer, fill return
                                           port, store and invalidation port registers and
                                           word split; slot selection, fill entry allocation
Buffer bank (x8)     ``lap_bank``          data and tag macro, 128 valid flops, four fill
                                           entries with wait counters, grant, tag compare,
                                           clears and poison, result register
Probe pipe (x3)      ``lap_probe_pipe``    probe and AGU port registers, bank select, address
                                           check, result select, output registers, slot events
Trainer              ``lap_trainer``       retire port registers, path history, hash, four
                                           table macros, four read-modify-write pipelines,
                                           sweep, claim requests
Ring node            ``lap_ring``          ring stage, configuration registers, event
                                           counters, both crossings
Wrappers             ``lap_sram_1rw``,     one macro, ICG cell or synchronizer each
                     ``lap_sram_2p``,
                     ``lap_clock_gate``,
                     ``lap_sync``,
                     ``lap_reset_sync``
===================  ====================  ==================================================

Rename and stream slots
-----------------------

A slot holds:

==============  =====  ============================================================
Field           Bits   Meaning
==============  =====  ============================================================
valid           1      slot is claimed
anchored        1      an AGU result has fixed the pointer
pc              32     load PC bits 33:2
ptr             48     predicted address of the next load renamed
stride          16     signed byte stride, with 2x and 3x kept as 48-bit constants
confirmed       1      the last retired difference of the PC equalled ``stride``
rlast           28     address bits 27:0 of the PC's last retiring instance
rseen           1      ``rlast`` holds an address
gen             1      generation, carried in the prediction tag
useful          2      usefulness, set to 2 at claim
ahead           4      elements fetched ahead of ``ptr``, 0 to 8
faddr           48     address of the next element to fetch, ``ptr + ahead*stride``
fetched0        1      a stride-0 slot has requested its word
stopped         1      run-ahead reached the end of the address space
stores          4      stores seen inside the run-ahead window
index, ttag     25     table index and tag of the entry that claimed the slot
referenced      1      matched at rename since the refusal hand last passed
==============  =====  ============================================================

Rename pipeline
~~~~~~~~~~~~~~~

Cycle T is the cycle in which a rename group is on the port, and the port
register takes it at the end of that cycle. In cycle T+1 every lane compares PC bits 33:2 with every
valid slot. Claims keep the PCs of valid slots distinct, so a lane matches at
most one slot. A lane that matches slot s gets ``ptr + k*stride``, where k
counts the earlier lanes of the group that also matched s (0, 1 or 2). The
prediction, with tag {gen, s}, enters the output register at the end of cycle T+1,
so ``ren_pred_*`` is valid in cycle T+2. Predictions are sent only while the
configuration enables them, and then for anchored and unanchored slots alike.
With prediction off, lanes still match and advance the pointers.

The pointer loop closes in the same cycle. Slot s advances by ``n*stride``,
where n is the number of lanes that matched it (0 to 3), by selecting one of
the constants 0, stride, 2x or 3x and adding it to ``ptr``. The group that
arrives one cycle later sees the advanced pointer. The lane additions
``ptr + k*stride`` use the same constants and lie outside the loop.

Anchoring and usefulness
~~~~~~~~~~~~~~~~~~~~~~~~

A slot is claimed unanchored. It predicts at rename but sends no fills and
counts no stores, because the loads renamed between the retiring load and the
claim leave its pointer behind.

Each probe pipe reports its AGU result to the slots in cycle T+3 of its probe:
the slot and generation of the probe's tag, whether the AGU address equalled
the predicted address, and their difference (AGU minus predicted). A report
counts only when the AGU result was valid and its generation equals the
slot's, and of the reports for one slot in one cycle only the lowest-numbered
pipe's counts. The slot selects the counting report in cycle T+3 and registers
it, and acts on it at the end of cycle T+4. The registered report is dropped if
the slot is claimed, anchored or restrided in cycle T+3, or is then released, or
is unanchored in cycle T+4 with its stride not confirmed.

- An unanchored slot whose stride is confirmed is anchored by its first
  counting report: ``ptr`` moves by the difference, the generation flips and
  run-ahead starts from the new pointer (``ahead`` = 0, ``faddr`` = new ``ptr``).
  Reports to an unanchored slot whose stride is not confirmed are ignored.
- An anchored slot that gets a mismatch is re-anchored the same way, once for
  each generation, because the flip makes the older predictions stop counting.
- A match raises ``useful`` by one, saturating at 3. A mismatch of an anchored
  slot lowers it by one. The anchoring report of an unanchored slot leaves it
  unchanged, because that slot's pointer is stale by design until the report
  arrives. A slot whose ``useful`` reaches 0 is released.

Rename and a report can move the same pointer in one cycle: the pointer then
becomes ``ptr + n*stride + difference``.

Loads renamed on a wrong path advance a slot's pointer, and the rename port has
no squash input. The first mismatch of the generation re-anchors the slot, and
the loads renamed in between miss.

Claims
~~~~~~

The trainer sends at most one claim a cycle: PC, stride, start address
(retired address plus stride), table index and tag. A retire in cycle T claims
in cycle T+5. The slots register the claim and take it at the end of cycle
T+6 as follows:

1. A valid slot with the same PC: nothing happens, whatever the stride. The
   table is indexed by PC and path, so several entries can hold one load with
   strides of their own (a load in an inner loop reached from an outer one),
   and the slot keeps the stride that its own retiring instances confirm.
2. Otherwise the lowest-numbered free slot is claimed: valid, unanchored,
   pointer at the start address, stride from the claim and not confirmed,
   ``rseen`` and ``referenced`` clear, ``useful`` = 2, generation flipped from
   its last value, run-ahead state and store count cleared.
3. With no free slot the claim is refused, and the least recently matched slot
   is aged: starting at the refusal hand, the first slot whose ``referenced``
   bit is clear loses one ``useful`` (and is released at 0), the ``referenced``
   bits of the slots passed over are cleared, and the hand moves past the aged
   slot. If every slot is referenced, all ``referenced`` bits are cleared, no
   slot is aged and the hand stays. ``referenced`` is set by every rename match,
   which wins over a clear in the same cycle. The hand starts at slot 0.

A claim or restride of a slot wins over a rename advance or AGU report of that
slot in the same cycle, and a claim wins over a restride.

Stride confirmation
~~~~~~~~~~~~~~~~~~~

Rename advances a slot at every instance of its PC, so the stride must be the
difference between successive instances of that PC, whatever path led to them.
Each slot therefore checks its stride against the PC's own retiring loads.

A retiring load in cycle T is compared with the slots in cycle T+1, by PC bits
33:2, and acts on the matching slot at the end of cycle T+2. A slot sees the
loads that retire from the cycle in which it takes its claim on. All
differences are on address bits 27:0, as in the table. The slots compare every
retiring load taken at the port, whether training is enabled or not.

- One lane of the group on the slot: if ``rseen`` is set, the difference is the
  load's address less ``rlast``. ``rlast`` takes the address and ``rseen`` is set.
- Both lanes on the slot: the difference is lane 1's address less lane 0's, and
  ``rlast`` takes lane 1's address.

A difference then acts as follows:

- Equal to the sign-extended stride: ``confirmed`` is set.
- Different, with ``confirmed`` set: ``confirmed`` is cleared and nothing else
  changes, so one irregular instance costs nothing.
- Different, with ``confirmed`` clear, and within 16 signed bits: the slot is
  restrided. It takes the difference as its stride, becomes unanchored, flips
  its generation, sets ``useful`` to 2 and clears its run-ahead state. Its
  pointer, table index and tag and store count are kept. This counts as a
  claim.
- Different, with ``confirmed`` clear, and wider than 16 signed bits: nothing
  changes.

A slot claimed with a wrong stride is thus restrided by the second retiring
instance that it sees and confirmed by the third. Its pointer is set right by the anchoring
report that follows.

Store window
~~~~~~~~~~~~

The run-ahead window of an anchored slot is the set of words from the word of
``ptr`` (inclusive) to the word of ``faddr`` (exclusive) in the direction of
the stride, compared on address bits 47:3. A stride-0 slot's window is its one
word while ``fetched0`` is set. Each cycle the slot compares the store words of
the store port register (``interface.rst``) with its window, and registers
whether any store word lies inside it. A store in cycle T is thus compared in
cycle T+1 and acts in cycle T+2: ``stores`` rises by one, saturating at 15, and
a stride-0 slot clears ``fetched0``. The registered result is dropped if the
slot was claimed in the compare cycle or is claimed or not valid in the next.
A restride does not drop it. When a counted store brings ``stores`` to the
configured store limit or above (limit not 0), the slot is released. In the
next cycle a confidence clear for its table entry (index and tag) is offered
to the trainer through a one-entry buffer, the lowest-numbered slot first when
several were released together. A clear that finds the buffer
full in that cycle is not sent. The buffer is not full in a cycle in which the
trainer takes its entry.

Run-ahead
---------

An anchored slot is eligible to fetch when run-ahead is enabled, it is not
stopped, ``ahead`` is below the configured distance (at most 8), a stride-0
slot has not yet fetched, and the buffer bank of its next word has a free fill
entry. Each cycle the engine picks one eligible slot in rotation, starting
after the slot it picked last (slot 0 first after a core reset), provided its
fill request skid buffer can take an entry. The pick takes the lowest-numbered
entry of the word's bank that the engine's registered view shows free and that
neither of its two latest picks holds, and the bank allocates it in the next
cycle.

A slot whose next word's bank already holds a word on the same row, in a fill
entry or in one of the engine's two latest picks, is not eligible in that
cycle. The engine sees the fill entries through a register, one cycle late, so
an entry freed in cycle W can be picked from cycle W+2; the entries of its two
latest picks count as taken until then, a dropped pick's included. This caps the window so that no two words of a stream in flight share a
bank and row.

The pick is made from registered slot and fill entry state and is itself
registered. In the cycle after the pick the slot advances and the bank
allocates its entry, and in the cycle after that the request enters the skid
buffer. A slot that is picked in the cycle in which it advances offers the
element after its next one, so one slot can be picked in consecutive cycles.
If the slot's ``faddr`` moved in the pick cycle (rename overtook the window, or
an anchor or claim), the slot does not advance on the pick; the word picked
from its old state is still fetched, unless it was the element after the next
one, whose allocation is dropped. Such a slot offers nothing in the cycle after
that pick. A stride-0 slot's ``faddr`` does not move when rename overtakes it.
The element after the next one is offered only by a slot with a stride of
8 bytes or more in magnitude whose ``faddr`` in the cycle before the offer lies
at least 2^18 bytes from either end of the address space, and only while
``ahead`` + 1 stays below the distance.

A picked slot advances: ``ahead`` rises by one and ``faddr`` by the stride.
Rename then lowers ``ahead`` by n, and if rename overtakes the window (``ahead``
would fall below 0), ``ahead`` becomes 0 and ``faddr`` follows the new
pointer. A slot whose next element lies in the same word as the element before
it (strides below 8) advances by one element a cycle without a request,
whenever it meets a fetch's conditions other than a free fill entry, the
same-row rule, the rotation, the skid buffer and, after a core reset,
``fill_idle``, also in the cycle after a pick that did not advance it. Right
after an anchor this also skips the first element's word when the element
before it shares that word, so that word misses once. A stride-0 slot sets
``fetched0`` when it fetches, and clears it when a store falls on its word (as
the store window says) or when a probe tagged with the slot and its generation
misses, at the end of the probe's cycle T+4. A fetch that sets ``fetched0``
wins over a clear in the same cycle. An invalidation of its line is seen
through the next probe miss. A slot whose ``faddr`` would wrap past either end
of the 48-bit space is stopped until it is anchored again. The element at
``faddr`` is still fetched and ``ahead`` rises by one, but ``faddr`` stays.

The request carries the word address and the fill ID (bank and entry). The
skid buffer has two entries, its head drives ``fill_req_*`` from flops, and the
engine pushes only when the buffer held at most one entry at the start of the
cycle, so no request is lost or sent twice whatever ``fill_req_ready`` does.
The L1 answers every accepted request exactly once.

Buffer banks
------------

Each bank holds one data macro and one tag macro (row = a[12:6]), 128 valid
flops and four fill entries. A macro access takes the whole bank for one cycle,
so a bank serves either one probe read or one fill write in a cycle.

Probe pipeline
~~~~~~~~~~~~~~

======  ======  ==============================================================
Stage   Cycle   Work
======  ======  ==============================================================
P0      T       probe on the port, taken by the port register
P1      T+1     bank and row from the address; each bank reads the valid flop
                of every probe that addresses it; a probe whose valid bit is
                clear misses without taking the bank; the bank grants one of
                the remaining probes and drives its row to both macros; the
                AGU port register takes ``agu_*``
P2      T+2     the bank compares the tag macro word with the probe's tag and
                reads the valid flop again, so clears of stores and
                invalidations in cycle T or earlier are seen; the pipe
                compares the AGU address with the predicted address; both
                results are registered
P3      T+3     the pipe selects its bank's result, forms the hit and loads the
                output register; the AGU report goes to the slots
P4      T+4     ``prb_hit`` and ``prb_data`` on the port
======  ======  ==============================================================

The hit is the bank hit (tag equal and valid bit set in P2), the AGU valid in
cycle T+1 with an address equal to the predicted one, and the access lying in
one word (a[2:0] + 2^size <= 8). ``prb_data`` is the 64-bit word at bits
47:3 of the address, or zero when the probe misses.

Grant priority rotates among the pipes: in P1 cycle n, counting the first cycle
out of core reset as 0, pipe n mod 3 has the highest priority, then the next
pipe numbers in order. A probe on the port in cycle T is therefore granted with
pipe (T+1) mod 3 first. Probes that lose are lost to the bank conflict and miss.
In the base revision a fill write takes the bank only in a cycle that no probe
takes it. The fill age grant revision below lets a fill that has waited four
cycles take it first.

Fill entries
~~~~~~~~~~~~

Each fill entry holds its word address, state, a poison flag, its data and a
3-bit wait counter.

===========  ================================================================
State        Meaning
===========  ================================================================
free         may be allocated
requested    allocated by the engine, request queued or sent; a return for it
             may be in the fill return port register ("returning")
returned     data held, waiting for the bank
===========  ================================================================

A return on the port in cycle T sits in the port register in cycle T+1, where the bank loads the entry's data. From cycle T+2 the entry is
returned and may be written in any cycle that no probe takes the bank (the
write cycle). An error return frees its entry in cycle T+1 without a write. A
return whose entry is not requested is dropped. Among returned entries the
lowest-numbered is written first. The wait counter counts the cycles a returned
entry spends without a write, saturating at 7. A write after four or more such
cycles counts as a delayed fill. The entry is free again in the cycle after its
write cycle.

The write sets the row's valid bit and writes data and tag, unless the entry is
poisoned, in which case the valid bit is cleared instead. Fill events count in
the write cycle. A write whose entry is poisoned, by its flag or by a match in
the write cycle itself, counts in ``FILLS_POISONED``. Any other write counts in
``FILLS_WRITTEN``, even when a clear of another word on the same row leaves the
bit clear. A write after four or more waiting cycles also counts in
``FILLS_DELAYED``.

Stores and invalidations
~~~~~~~~~~~~~~~~~~~~~~~~

A store in cycle T clears, at the end of cycle T+1, the valid bit of every
word it touches: one word, or two when it crosses a word boundary. An
invalidation in cycle T clears the line's row in all eight banks at the
same time. Rows are cleared without a tag compare, so an unrelated word may be
lost but a stale word is never kept. A clear beats a set on the same valid flop
in the same cycle.

In cycle T+1 each bank also compares the store words and the invalidated line
with its four fill entries in every state, including the returning and write
cycles, and poisons every match. The compare uses the word's bank, its row and
tag bits 20:13 (a[20:13]); a partial match poisons too, which can only lose a
word. A match in the write cycle forces the written valid bit to zero.

A flush (``inv_flush``) in cycle T clears, at the end of cycle T+1, every valid
bit of the eight banks, and poisons every fill entry in every state, the write
cycle included. Slots and the stride table are kept, because they hold only
predictions, which the AGU check confirms.

Because a probe reads its valid bit again in P2, a probe in cycle P sees every
store, invalidation and flush in cycle P or earlier.

Fill age grant revision
-----------------------

The block ships in two revisions. In the base revision, described above, fills
always yield to probes. In the fill age grant revision, the functional ECO taken
after netlist freeze, a fill that has waited four cycles takes its bank ahead of
probes, so that the time a word spends in a fill entry stays bounded under any
probe traffic. The revision is made from the frozen ``rtl/`` by the patch
``eco/fill_age_grant.patch``, which ``make eco-rtl`` applies to a copy in
``build/eco/rtl``. In that copy ``kanjira_lap`` and every ``lap_bank`` take the
parameter ``FILL_AGE_GRANT``: 1, the default, gives the ECO revision and 0 gives
the base revision exactly. Ports, ring registers, counters, fill entries, wait
counters and every latency of this specification are the same in both.

Aged entries
~~~~~~~~~~~~

A fill entry is aged in a cycle in which it is returned and its wait counter
holds 4 or more, that is, once it has spent four cycles as a returned entry
without a write. Cycles in which a probe takes the bank and cycles in which
another entry of the bank is written both count. The port cycles of this and of
the bound below are given in ``interface.rst``.

In a cycle in which a bank holds an aged entry, that cycle is the bank's write
cycle, whatever the probes ask for:

- the bank writes the aged entry, ahead of every lower-numbered returned entry;
- the bank grants no probe. Every probe whose valid bit is set in this bank in
  P1 loses the bank, exactly as a probe loses a conflict to another pipe;
- the grant priority is unchanged, because it follows the cycle number alone:
  pipe n mod 3 comes first in P1 cycle n, whether or not a fill took the bank in
  an earlier cycle.

In every other cycle the bank writes as in the base revision: the
lowest-numbered returned entry, and only in a cycle that no probe takes the
bank. A fill that has waited fewer than four cycles is therefore never written
while a probe with its valid bit set asks for the bank.

The entry to write is chosen a cycle ahead and held in a register, as in the
base revision. A returned entry whose wait counter holds 3 is ripe: it is aged
in the next cycle unless it is written in this one. The register takes a ripe
entry in preference to the lowest-numbered returned entry.

Every fill is written after at most four cycles of waiting, unless a core reset
drops it first. A bank loads at most one return a cycle, and the counters of its
returned entries rise together, one a cycle, from 0 in each entry's first
returned cycle, so no two returned entries hold the same count below 7. Suppose
that in cycle C-1 no returned entry holds more than 4, and that an entry holding
4 is the held one and is written. Every entry returned in cycle C then held 3 or
less in cycle C-1, or is new and holds 0, so none holds more than 4 and at most
one holds 4: the ripe entry of cycle C-1. The register took that entry at the
end of cycle C-1, so it is written in cycle C, the cycle in which it is aged.
The condition holds while a core reset leaves no entry returned, and therefore
in every cycle after it. At most one entry of a bank is aged in a cycle, and it
is always the held entry.

A poisoned entry ages and takes the bank like any other, and its write clears
the row's valid bit. Stores, invalidations and flushes poison and clear exactly
as in the base revision, with the aged write cycle as the write cycle: a match
in it, from a store, invalidation or flush on the port in the cycle before,
forces the written valid bit to zero, and one on the port in the write cycle
itself clears the word at the end of the next cycle.

A core reset frees every fill entry at the end of its first cycle in reset, so
a waiting fill, aged or not, is dropped and never written valid. In that first
cycle the bank still acts on its old state and may write the macros, but every
valid bit is cleared at the end of the cycle, so the write cannot be seen. The
wait counters are not reset. An entry's counter restarts at 0 when its next
return is loaded, so after a reset no entry is aged before four cycles as a
returned entry of its own.

Counters and workload figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe that loses its bank to an aged entry counts in ``PROBES`` and in
``PROBE_CONFLICTS``, because the bank, which serves one probe or one fill write a
cycle, is the resource it lost. The fill written counts in ``FILLS_WRITTEN`` or
``FILLS_POISONED`` as in the base revision, and in ``FILLS_DELAYED`` when its
own wait counter was 4 or more. In this revision that is exactly the write of an
aged entry, with its counter at 4.

The workload bench prints the same figures in both revisions with the same
meaning. ``probes_per_kcycle`` and ``fills_per_kcycle`` count transfers at the
ports and ``trains_per_kcycle`` counts table updates, none of which the grant
changes. ``drops_other`` counts probes and retiring loads that the counters do
not account for, together with retiring loads not trained. A probe lost to an
aged fill is accounted for as a bank conflict, so it adds nothing to
``drops_other``, which stays at 0.

Grant logic
~~~~~~~~~~~

The revision changes only the grant and the choice of the next fill beside each
bank's macro pins, and adds no flop, clock gate or scan cell. The patch adds
these signals to ``lap_bank``:

==================  =============================================================
Signal              Function
==================  =============================================================
``fill_aged``       some entry is returned (``loaded``) with bit 2 of its wait
                    counter set
``contend[p]``      ``prq_valid[p]`` and not ``fill_aged``, ANDed with the valid
                    read of pipe p's row; replaces ``request`` in the grant and in
                    ``fill_write``
``ripe[e]``         entry e is returned with bits 1 and 0 of its wait counter set
``held_pick``,      the next candidate for a cycle without and with a write: the
``drained_pick``    ripe entry, unless it is the one being written, else the
                    lowest-numbered returned entry as in the base revision
==================  =============================================================

``ripe`` reads bits 1 and 0 alone, because a returned entry's counter never
passes 4 in this revision. The probe lost flags still take the unmasked
``request``, so a probe that loses to an aged fill is reported as lost.

The valid read arrives late in the cycle. The mask is applied to the port valid
ahead of it, and the grant and ``fill_write`` are formed from ``contend``
exactly as the base revision forms them from ``request``, so the path from the
valid read to the macro row select, enable and write enable passes the same
gates as in the base revision. ``fill_aged`` and ``ripe`` start at flops. The
grant path of this revision has not been timed yet. Its slack is taken from the
ECO's routed database.

The added gates of a bank are placed in its ECO pocket (see Floorplan and
clocking). These nets reach them:

- the returned flags (``loaded``, four nets) and the wait counters (twelve nets)
  of the fill entries, from the south band;
- the held candidate (``fill_pick``, four nets) and the two lowest-entry picks of
  the base revision (eight nets);
- the probe valids (``prq_valid``, three nets) from the pipes' port registers,
  and the three valid reads.

The three ``contend`` nets leave the pocket for the grant logic, and the two
candidates (eight nets) for the candidate register.

``make eco-cost`` maps the logic of one bank with Yosys (``synth``, then ``abc``
at 1,176 ps onto the ASAP7 RVT cells at SS, without the cells that the flow does
not use). Each part is mapped as a module of its own:

=========================================  =====  =========  ===========
Part                                       Cells  Area       Eight banks
=========================================  =====  =========  ===========
grant and candidate cones, base revision   41     3.28 um2   328 cells
grant and candidate cones, this revision   59     5.48 um2   472 cells
logic added by this revision               25     2.49 um2   200 cells
=========================================  =====  =========  ===========

Rebuilding the cones whole would place 472 cells, more than the 300 that the
ECO may add or move. The netlist change therefore keeps the cells of the base
cones, adds the new logic beside them and reconnects the grant and
``fill_write`` from ``request`` to ``contend``. That leaves 100 cells for
buffers and for cells that timing repair resizes or moves. The added logic
takes about a quarter of a pocket. The netlist change itself is counted by the
ECO run.

Layout
~~~~~~

The revision's layout is a script on the base revision's final database
(``build/kanjira_lap/6_final.odb``, or the database that ``ECO_BASE`` names).
``make eco-layout`` writes its database, DEF and netlist to
``build/eco/layout``, and ``make eco-gds`` streams the GDS. The netlist
against which sign-off proves it is the flow's own synthesis of the patched
RTL (``make eco-synth``, into ``build/eco/kanjira_lap``). Only cells named
``fill_age_*`` are new, and no other cell moves.

The stage runs in three steps:

1. The base netlist is written from the database, and ``eco/patch.py`` finds
   in it, for each bank, the nets that the patch reads and the pins that it
   takes over. No tool computes the patch. The candidate logic is the
   hand-placed cells of ``eco/fill_age_patch.v``, and the masks and lost flags
   below are mapped by Yosys (``eco/patch.tcl``) to the RVT cells that the
   flow uses, at SS.
2. ``eco/layout.tcl`` creates the cells and makes the connections. Each bank's
   new cells start as a compact block of rows in the middle of the pocket
   nearest its data macro, the pocket's blockage is removed, and every other
   cell is locked while ``detailed_placement`` legalizes them. The stage stops
   if a new cell lies outside its pocket. The patch adds no register, so the clock tree and the scan
   chains are not touched.
3. With ``ECO_ROUTE`` at 1 (the default), the router's state is read before
   the edits, the wires of every net whose pins changed and of every net on a
   cell within 2 um of a bank's new cells are removed, and the block is routed
   incrementally (``global_route -end_incremental``, then
   ``detailed_route``). The rest of each pocket is filled with cells named
   ``fill_age_filler_*``, and supplies are connected again. The nets beside the
   new cells are routed again because the detailed router can stop with
   DRT-1231 (a pin without access point) on a net that was not touched but
   whose neighbour changed. ``ECO_ROUTE=0`` stops after placement.

The base netlist differs from the RTL in two ways that the patch must follow:

- No net carries a pipe's ``request``. Synthesis folds the port valid into the
  first level of the 128-row valid read, so ``contend`` cannot be formed
  ahead of the valid read as planned. Instead, every net that leaves a pipe's
  request logic (the gates that depend on that pipe's port valid and on no
  other pipe, ``turn`` or ``fill_pick``) is replaced, for each of its readers
  but the pipe's lost flag, by its value with the port valid low while an
  entry is aged. Where that value is constant, the mask is an AND or OR with
  ``fill_aged``. Where it is not, the gates between the port valid and the
  net are copied with the port valid tied low and Yosys folds them. The lost
  flag therefore reads the request unmasked and the other pipes masked. Where
  its gate was built as the request ANDed with another pipe winning, which no
  longer holds when every pipe is masked, the flag is also set by
  ``fill_aged`` and the request, so that a probe that loses to an aged fill
  is still reported. Where no single net of the request logic carries the
  request, the flag takes the OR (or AND) of the fewest such nets that form
  it.
- ``loaded[0]`` is not a register. It equals ``fill_pick[0]`` in the base
  revision, and synthesis merged the two, so the candidate registers hold
  the lowest returned entry and ``fill_pick[0]`` is also ``loaded[0]``. In
  this revision the held candidate is the aged entry when there is one and
  that lowest entry otherwise, which is a function of the state (see Aged
  entries). The registers therefore keep their base meaning, and the patch
  forms the revision's candidate from them, ``loaded``, ``late`` and
  ``fill_aged``, with one complex gate an entry. Every pin that reads a
  candidate register as the candidate takes that net instead, and the pins of
  the merged register that read it as ``loaded[0]`` (the wait counter of
  entry 0, its data clock gate, the return and fail logic of its busy flag,
  and the candidate registers' own next state) keep it. The fresh flag of
  the candidate is formed from the poison flags, which it equals whenever a
  candidate is held, so the ``fill_fresh`` register is read by the scan chain
  only. In the one cycle that the base logic of the candidate registers does
  not foresee, entry 0 returned while another entry is aged and written, its
  pins that read the write (or, where synthesis formed it so, the absence of
  requests) take the write with that cycle removed. Where the write exists
  only as parts of the requests joined inside the gates that read the
  candidate, the first such gate takes the write, or its absence, in place of
  the part it reads.

``make eco-prove`` proves each bank of the patched netlist against the
patched RTL's bank with Yosys (``eco/prove.py``, ``eco/prove.tcl``). The
bank's registers, macro pins and clock gate enables are cut into ports, the
bank's inputs are found through buffers and inverters to the top-level nets
that the instance connects, and registers are matched by name, except that
``fill_pick[0]`` stands for ``loaded[0]``, the other candidate registers for
the lowest returned entry, and ``fill_fresh`` is compared only where it is
read. Every clone of a clock gate is compared with its gate's enable. The proof assumes the invariant of ``eco/fill_age_invariant.sv``:

- returned entries hold distinct wait counts of at most 4;
- ``fill_pick`` is the aged entry when there is one, else the lowest returned
  entry;
- ``fill_fresh`` is the fresh flag of ``fill_pick`` whenever it is not empty.

The same run proves that a core reset sets the invariant up and that every
cycle keeps it, and that the invariant is satisfiable. ``make
eco-prove-cases`` drops the lost flag reconnections of bank 0 from the plan
(``tests/cases/eco/lost_flag.pattern``) and must see the proof fail on a lost
flag, and gives a clone of a bank 0 clock gate another enable
(``tests/cases/eco/clock_gate_clone.tcl``), on which the proof must fail too.

Run r35's global-routed database (``6_grt.odb``, a copy standing in for the
final one, which had not been made) took the patch and its placement with
``ECO_ROUTE=0``:

====  ======================  ===========  ==============  ============  ===================
Bank  Request nets replaced   Pins moved   Lost flags set  Cells added   Placed in x (um),
                                           on an aged                    y 59.670 to 61.020
                                           entry
====  ======================  ===========  ==============  ============  ===================
0     10                      72           3               27            206.658 to 209.628
1     8                       64           2               24            234.306 to 237.060
2     14                      84           3               31            261.522 to 264.870
3     15                      69           2               31            289.062 to 292.194
4     17                      57           3               34            316.386 to 319.734
5     8                       58           3               26            344.142 to 346.896
6     8                       73           3               25            371.628 to 374.598
7     11                      51           3               28            399.006 to 401.976
====  ======================  ===========  ==============  ============  ===================

Every new cell lies in its bank's pocket, and ``make eco-prove`` proves
every bank. On that database ``signoff run --only frozen,goals`` passes the
``[frozen]`` check (no start cell moved or removed, and the clock tree
unchanged) and reads ``eco_cells_changed`` as 226 (run r19 on run r13's
routed database read 242), within the 300 that the revision may add or move. The masks take about
half of the cells. Routing, the timing of the new paths, the revision's
synthesis and its sign-off have not run, and the stage has no timing repair
of its own. The candidate nets now drive the fill row, tag and data
multiplexers in place of the registers, which adds a gate on those paths.
The sign-off equivalence check compares the layout with the revision's
synthesis register by register, and it has not been seen to accept the
candidate registers' base meaning.

Training
--------

Path history and hash
~~~~~~~~~~~~~~~~~~~~~

The path history h is 16 bits. Each trained retiring load, lane 0 first,
shifts it left by one and takes its PC bit 2 into bit 0, as in the path-based
address prediction summarized in the review of Register File Prefetching
(ISCA 2022), section 2.2. Lane 0 hashes with h, and lane 1 with h after lane
0's load. For a PC p and history h:

- index[8:0] = p[10:2] ^ p[19:11] ^ h[8:0]
- tag[15:0] = p[17:2] ^ p[33:18] ^ {h[7:0], h[15:8]}
- table bank = index[1:0], row = index[8:2]

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each table bank has its own pipeline, so one bank takes at most one update a
cycle.

======  ======  ==============================================================
Stage   Cycle   Work
======  ======  ==============================================================
R0      T       retire on the port, taken by the port register
R1      T+1     history, hash, pairing of the lanes; the row goes to the
                bank's read port
R2      T+2     entry read; valid, tag and last address forwarded from the
                bank's three older updates (in R3, in R4, and written last
                cycle); tag compare and the difference A - last
R3      T+3     stride and confidence forwarded from the write stage; update;
                result registered
R4      T+4     write port writes the entry; the claim request register is
                loaded, so the slots see the claim in cycle T+5
======  ======  ==============================================================

Lane pairing in R1:

- Same index and same tag (two instances of one load in a loop): one merged
  update applies lane 0 and then lane 1 to the entry in one read-modify-write,
  so the stride is not learned twice.
- Same table bank otherwise: lane 1 is dropped (a training bank conflict), and
  its bank and row are kept in that bank's one-entry drop record.
- Different banks: two independent updates.

Update of an entry for a retired address A (all arithmetic on 28 bits):

- Entry invalid or tag different: allocate with the new tag, last = A,
  stride = 0, conf = 0.
- Row in the drop record of its bank: last = A only, and the record is
  cleared, because the dropped load's address was never seen. The record holds
  the row alone, is cleared by the next update of that row whatever it does, and
  a newer drop in the bank replaces it.
- Otherwise d = A - last. If d equals the sign-extended stride, conf rises by
  one (saturating at 7). If not, conf = 0 and stride = d when d fits 16 signed
  bits, else 0. Then last = A.

After the update, an entry with conf at or above the configured threshold
requests a claim with start address A + stride (48 bits) and its PC bits 33:2.
A merged pair claims with lane 1's PC and address.
Of two requests in one cycle, one is sent and the other is dropped; the entry's
next update retries. A 16-bit turn register chooses which by its bit 0 in R4,
cycle T+4 of the retire: while that bit is 0 the update of the older lane
wins, while it is 1 the younger. A merged pair
counts as the older lane. The register is set to 0xACE1 by a core reset, so it
holds that value in the first cycle out of reset, and at the end of every
cycle it shifts left by one, taking bit 15 ^ bit 13 ^ bit 12 ^ bit 10 into bit 0.
A fixed choice, or one that alternates at each meeting, can give a load that
always meets the same other load on the same turn no slot.

A confidence clear from the slots enters R1 of its bank in a cycle that no lane
uses that bank, and in R3 sets conf to 0 if the entry is valid with the same
tag. The configured threshold is registered in the trainer, so a new value
applies one cycle after it reaches the core. The run-ahead enable and the
distance act through the slots' registered fetch state, so they too apply one
cycle after they reach the core. A retiring load is trained only if training is
enabled in its cycle on the port, a rename group is predicted only if
prediction is enabled in its cycle T+1, and a store counts against the store
limit of its cycle T+2.

Training is done only while the configuration enables it and the sweep is over.
A retiring load that is not trained for those reasons is counted as ignored,
and does not shift the history. A lane 1 dropped on a bank conflict does shift
it, so the history stays a record of the retired path.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. A packet is 46 bits: write
flag in bit 45, hop count in bits 44:38, register number in bits 37:32 and data
in bits 31:0. Each node delays the ring by one ``ring_clk`` cycle. A node that
receives a packet with hop count 0 performs the access and forwards the packet
with hop count 127 and, for a read, the register's value as data. Any other
packet is forwarded with its hop count lowered by one. The ring holds fewer than
127 nodes, so no later node repeats the access.

Crossings
~~~~~~~~~

Configuration crosses from the ring domain to the core as a held 14-bit word
with a four-phase request and acknowledge handshake. The ring raises its
request only when its request is low and the synchronized acknowledge is low,
loading the held word from the configuration registers at that moment. It
starts an update after a configuration write, in the first ring cycle after a
ring reset, and when the synchronized reload request from the core is high. The
core captures the word two cycles after the synchronized request rises, raises
its acknowledge in the next cycle, and drops it when the synchronized request
falls. The core raises its reload request at every core reset and drops
it at the next capture.

Counter snapshots cross back the same way. The ring asks for counters 0 to 15
in turn, holding the counter number with its request. The core copies that
counter and its number into its 36-bit snapshot word only between seeing the
request and raising its acknowledge, and the ring copies the snapshot into its
own copy of the counter that the snapshot names one ring cycle after the
synchronized acknowledge rises, then asks for the next number. Naming the counter in the
snapshot keeps the copies right when a core reset answers one request twice. A ring read of a
counter returns that copy, which holds the counter's value from at most one
round of 16 handshakes and one crossing before (about 117 ring cycles at the
rated periods).

All signals that cross are held levels, each through a two-flop ``lap_sync``.
Every crossing path is bounded to one core period. A held word leaves its
synchronizer at most one cycle after the qualifier that was raised with it or
after it, so the extra cycle on each side leaves the word a further core period
(configuration) or ring period (snapshot) for clock skew. The counter number
changes when the ring drops its request, at least two ring cycles before the
next request. Synchronizers that carry data are not reset.

Performance
-----------

The block sustains three probes, one fill and two training updates a cycle.
Probes and training updates are lost only to bank conflicts
(``PROBE_CONFLICTS`` and ``TRAIN_CONFLICTS``). The fill rate needs an L1 that
accepts a request in every cycle, returns at most one word a cycle and answers
every request within 12 cycles, in any order. A fill entry is held from its
pick to the cycle after its write, so a longer latency keeps the four entries
of a bank busy for longer and lowers the fill rate.

The testbench's workload run measures these rates in two windows on the same
twelve loads, stores and invalidations. In the first the L1 answers in order of
age. The second, whose figures end in ``_ooo``, runs under these conditions:

======================  ==========================================================
Condition               Second window
======================  ==========================================================
Length                  2,000 cycles after a lead-in of 100
L1                      every request accepted at once; returns in random order,
                        1 to 12 cycles after the request, at most one a cycle
Wrong path              two rename groups in every 101 cycles (2% of the renamed
                        loads), which probe
Wrong-path AGU address  for a load with a non-zero stride, another element of the
                        same load, 1 to 4 elements from its own and never the
                        predicted address
======================  ==========================================================

Floorplan and clocking
----------------------

The block is a 4:1 strip between the scheduler and register file on the north
edge and the L1 data cache on the south. Starting utilization is standard-cell
and macro area over core area, 52%. The core is sized from the first synthesis
as (macro area + placed cell area) / 0.52, with a height of a whole number of
rows. The macros take 6,902 um2 (16 at 361.2 um2 and 4 at 280.9 um2).

==========================  =============================================================
Region                      Contents
==========================  =============================================================
West                        rename and retire registers at the west edge, the trainer and
                            its four table macros in a row with pins facing the trainer
                            logic, the stream slots, the run-ahead engine near the south
                            edge
East                        eight bank columns, bank 0 nearest the slots, each a data
                            macro above a tag macro with both pin edges facing the
                            column's channel
North band over the banks   probe and AGU port registers and the result return
South band under the banks  fill entries under their columns, fill return distribution,
                            store and invalidation registers
East end                    ring node and scan ports
==========================  =============================================================

Only the macro-facing logic of a bank (grant, address and write-data
multiplexers, valid flops and their read multiplexer, tag compare, result
register and hold buffers) is placed in the channel beside its macro pins,
because the macros block M1 to M4 and every macro pin is on M4 at the macro's
left edge. Buses cross the bank row over the macros on M5 to M7.

A placement blockage beside each bank's grant logic keeps a pocket for the
functional ECO. It spans six rows across the channel just above the address
pins and stops four sites short of either side, where the end caps of the rows
stand. The pocket is 6.318 um wide (the 6.75 um channel less eight sites of
0.054 um) and 1.62 um high (six rows of 0.27 um), 10.24 um2. The 2.0 um halo is
not a whole number of sites, so the pocket's edges lie 0.002 um off the site
grid, and each of its rows holds 116 whole sites (10.15 um2 in all).

Signal routing uses M1 to M7. M8 and M9 carry the power grid, fed at the
block's M9 pins. The macros' M4 supply stripes are joined by M5 straps. Static
drop is held to 3% of each rail with each macro at 2 mW, measured from the M9
pins.

The clock enters at the centre of the north edge. Macro clock pins join the
register tree after it is built, each bank's pair on its own leaf buffer about
40 to 50 ps ahead of the bank's flops, because macro inputs need 50 ps of hold
and a launching flop gives about 32 ps at FF.

Timing budgets
~~~~~~~~~~~~~~

=========================  =========  ==================================================
Path                       Outside    Inside (period less budget and 35 ps uncertainty)
=========================  =========  ==================================================
``prb_*`` in               590 ps     551 ps to the port register
``prb_*`` out              530 ps     611 ps from the output register
``agu_*`` in               640 ps     501 ps
``fill_*`` in and out      470 ps     671 ps
``st_*``, ``inv_*`` in     530 ps     611 ps
``ren_*`` in and out       590 ps     551 ps
``ret_*`` in               420 ps     721 ps
=========================  =========  ==================================================

A macro read gives its data 218 ps after the clock (240 ps with the 10%
derate), which leaves the P2 tag compare more than half the period.

Unit boundaries
---------------

The units meet only through the signals below, all in the core domain except
the ring ports. "Registered" means driven from flops of the sending unit.

=====================  ===================  ==================================================
Signals                From, to             Meaning and timing
=====================  ===================  ==================================================
``cfg_*``              ring, all            core copy of the configuration, registered
``prq_bank``,          pipe, banks          P1, from the pipe's port register, where the bank
``prq_row``,                                hash is computed ahead of the register: one-hot
``prq_tag``                                 bank of a valid probe, one copy of the row a[12:6]
                                            for each bank (zero for the other banks) and tag
                                            a[47:13]
``res_valid``,         bank, pipes          registered at the end of P2: the bank served a
``res_pipe``,                               probe of pipe ``res_pipe``, with the tag compare
``res_hit``,                                and valid bit (``res_hit``) and the data word
``res_data``
``res_lost``           bank, pipes          aligned with ``res_*``: pipe p's probe had its
                                            valid bit set in this bank in P1 and lost the
                                            grant
``rpt_*``              pipes, slots         P3: probe valid, AGU valid, AGU equal to the
                                            prediction, final hit, slot and generation of the
                                            tag, and AGU minus predicted address
``stw_valid``,         run-ahead, slots     cycle T+1 of a store in cycle T, from the store
``stw_word``           and banks            port register: up to four word addresses (byte
                                            address bits 47:3), lane 0 first word, lane 0
                                            second word, lane 1 first word, lane 1 second word
``invl_valid``,        run-ahead, banks     cycle T+1 of an invalidation or flush in cycle T,
``invl_line``,                              the line address and the flush bit from the port
``invl_flush``                              register
``fetch_ready``,       slots, run-ahead     registered slot state: slot may fetch (all
``fetch_addr``,                             conditions but the bank and the skid buffer), the
``fetch_bank``,                             byte address and bank of its next element, and
``fetch_moved``                             whether its ``faddr`` moved in this cycle
``fetch_after_*``      slots, run-ahead     registered: the element after the next one may be
                                            offered, with its bank and row
``fetch_issue``        run-ahead, slots     the registered one-hot pick; the slot advances at
                                            the end of the cycle after the pick
``entry_busy``,        banks, run-ahead     registered: fill entry not free, and the row of
``entry_row``                               its word
``alloc_*``            run-ahead, banks     in the cycle after the pick: bank, entry and word
                                            address; the entry is requested from the next
                                            cycle
``rsp_*``              run-ahead, banks     the fill return port register (cycle T+1), with
                                            ``rsp_valid`` low for returns that are dropped
``claim_*``            trainer, slots       registered claim request
``retired_*``          trainer, slots       the retire port register (cycle T+1 of a retire in
                                            cycle T): lane valid bits, PC bits 33:2 and
                                            address bits 27:0
``unconf_*``           slots, trainer       valid/ready, transferred in a cycle with both high
``ev_*``               all, ring            event pulses or counts of one cycle
=====================  ===================  ==================================================
