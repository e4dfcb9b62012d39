Interface
=========

kanjira-LAP is one flat block, ``kanjira_lap``. Every port is registered inside
the block, except the clocks, the asynchronous resets and the scan ports.
Cycle T is the clock cycle in which an input is on the port. The input is
sampled at the rising edge that ends cycle T, and an output "in cycle T+n" is on
the port during the n-th cycle after it.
Buses pack lane 0 in the low bits. Addresses and PCs are 48-bit virtual byte
addresses, a word is 8 bytes and a line is 64 bytes.

The block ships in a base revision and a fill age grant revision (the
specification's Fill age grant revision). Both have the same ports, registers
and latencies. They differ only in a cycle in which a bank holds a fill that has
waited four cycles, and the rows below that name the fill age grant revision
give its outcome.

Ports
-----

North edge (scheduler and register file)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
``clk``            in   1      core clock, 850 MHz, enters at the centre of the edge
``rst_n``          in   1      core reset, asynchronous, active low
``prb_valid``      in   3      probe of load pipe p
``prb_addr``       in   144    predicted byte address, 48 bits a pipe
``prb_size``       in   6      access size, 2 bits a pipe, log2 of bytes (0 to 3)
``prb_tag``        in   18     prediction tag from rename, 6 bits a pipe: generation in
                               bit 5, slot number in bits 4:0
``agu_valid``      in   3      AGU result of the probe that pipe p sent one cycle earlier
``agu_addr``       in   144    AGU byte address, 48 bits a pipe
``prb_hit``        out  3      probe hit, four cycles after the probe
``prb_data``       out  192    the aligned 64-bit word that holds the access, zero on a miss
=================  ===  =====  ==========================================================

South edge (L1 data cache)
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =========================================================
Port                Dir  Width  Meaning
==================  ===  =====  =========================================================
``fill_req_valid``  out  1      fill request
``fill_req_ready``  in   1      the L1 takes the request in this cycle
``fill_req_addr``   out  45     word address, byte address bits 47:3
``fill_req_id``     out  5      fill ID, bank in bits 4:2 and fill entry in bits 1:0
``fill_rsp_valid``  in   1      fill return
``fill_rsp_ready``  out  1      high whenever the core domain is out of reset
``fill_rsp_id``     in   5      ID of the request that is answered
``fill_rsp_data``   in   64     the word
``fill_rsp_error``  in   1      the L1 could not serve the request, data is ignored
``fill_idle``       in   1      the L1 holds no request of this block
``st_valid``        in   2      committed store, two lanes
``st_addr``         in   96     store byte address, 48 bits a lane
``st_size``         in   4      store size, 2 bits a lane, log2 of bytes
``inv_valid``       in   1      L1 line invalidation
``inv_addr``        in   42     line address, byte address bits 47:6
``inv_flush``       in   1      translation change: every buffered word is dropped
==================  ===  =====  =========================================================

West edge (rename and retire)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =========================================================
Port                Dir  Width  Meaning
==================  ===  =====  =========================================================
``ren_valid``       in   3      load in rename lane l, lanes in program order
``ren_pc``          in   144    load PC, 48 bits a lane
``ren_pred_valid``  out  3      prediction for the load of lane l, two cycles later
``ren_pred_addr``   out  144    predicted byte address, zero when not valid
``ren_pred_tag``    out  18     prediction tag, 6 bits a lane, zero when not valid
``ret_valid``       in   2      retiring load, two lanes in program order
``ret_pc``          in   96     PC of the retiring load
``ret_addr``        in   96     its byte address
==================  ===  =====  =========================================================

East edge (configuration ring and scan)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =========================================================
Port                Dir  Width  Meaning
==================  ===  =====  =========================================================
``ring_clk``        in   1      ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in   1      ring reset, asynchronous, active low
``ring_in_valid``   in   1      ring packet from the previous node
``ring_in_data``    in   46     the packet
``ring_out_valid``  out  1      ring packet to the next node
``ring_out_data``   out  46     the packet
``scan_en``         in   1      scan shift enable, held at 0 in functional mode
``scan_in``         in   17     scan chain inputs, chains 0 to 15 on ``clk``, 16 on
                                ``ring_clk``
``scan_out``        out  17     scan chain outputs, tied low until the chains are stitched
==================  ===  =====  =========================================================

Transfers and timing
--------------------

============================  ===============================================================
Port group                    Rule
============================  ===============================================================
``ren_*``                     Every valid lane is taken. Lane l's prediction is on
                              ``ren_pred_*`` in cycle T+2, and the slot pointers it moves
                              are seen by the rename group of cycle T+1.
``prb_*``, ``agu_*``          Every valid probe is taken. ``agu_*`` of pipe p in cycle T+1
                              belongs to the probe of pipe p in cycle T. ``prb_hit`` and
                              ``prb_data`` of that probe are on the port in cycle T+4.
                              A load on a wrong path may probe until the flush reaches
                              its pipe, and is answered like any other.
``ret_*``                     Every valid lane is taken, lane 0 older than lane 1.
``st_*``, ``inv_*``           Every valid lane is taken. A probe in cycle P sees the clears of
                              every store, invalidation and flush in cycle P or earlier.
                              ``inv_flush`` may be high with or without ``inv_valid``.
``fill_req_*``                Valid/ready. A request is transferred in a cycle with both
                              high. ``fill_req_valid``, ``fill_req_addr`` and ``fill_req_id``
                              come from flops and hold until the transfer, or until the
                              end of the first cycle of a core reset, in which a request can
                              still be transferred. The L1 must answer every transferred
                              request exactly once, after any latency and in any order; a
                              return after a reset is dropped as the collision table says.
``fill_rsp_*``                Valid/ready. ``fill_rsp_ready`` is high in every cycle out of
                              core reset, so a return is never stalled.
``ring_*``                    ``ring_out_*`` is the packet of ``ring_in_*`` one ``ring_clk``
                              cycle later, changed as the ring rules below say.
============================  ===============================================================

Hit rule
~~~~~~~~

``prb_hit`` of the probe of pipe p in cycle T is high exactly when all of these
hold:

- ``agu_valid[p]`` is high in cycle T+1 with ``agu_addr`` equal to ``prb_addr``;
- the access lies in one word: ``prb_addr[2:0] + 2**prb_size <= 8``;
- the probe's valid bit was set in its bank in cycle T+1 (P1), and the probe won
  its bank's grant (in the fill age grant revision, no probe wins a bank in a
  cycle in which the bank holds an aged fill entry);
- in cycle T+2 the bank's tag macro holds ``prb_addr[47:13]`` on the row and the
  valid bit is still set.

``prb_data`` is then the word that the last fill of that word wrote. Because a
store or invalidation clears every word it touches and poisons every fill in
flight for it, a hit returns the memory contents after every store and
invalidation in cycle T or earlier. The outputs of an invalid or missing probe
are zero.

Collisions and their outcomes
-----------------------------

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Several probes on one bank in one cycle         Probes whose valid bit is clear miss and do not
                                                take the bank. Of the others, the pipe with the
                                                highest priority wins: pipe (n mod 3) first in
                                                the n-th cycle after the core reset ends, then
                                                the following pipe numbers. The losers miss and
                                                count as probe bank conflicts.
Two or three probes of one word                 As above: one can hit, the others miss.
Probe and fill on one bank                      The probe takes the bank; the fill waits and
                                                counts its waiting cycles. In the base revision
                                                this holds however long the fill waits.
Probe and aged fill on one bank (fill age       A returned entry is aged once it has spent four
grant revision)                                 cycles as a returned entry without a write,
                                                whatever took the bank in them: from cycle R+6
                                                for a return on the port in cycle R. In every
                                                cycle in which a bank holds an aged entry, the
                                                bank writes that entry, and every probe whose
                                                valid bit is set in that bank in P1 loses the
                                                bank: ``prb_hit`` is low and ``prb_data`` zero
                                                in cycle T+4, and the probe counts in
                                                ``PROBES`` and ``PROBE_CONFLICTS``. A probe
                                                whose valid bit is clear misses and is not a
                                                conflict. Priority in later cycles still
                                                follows the cycle number.
Several returned entries of one bank, one of    The aged entry is written first, ahead of
them aged (fill age grant revision)             lower-numbered returned entries and of every
                                                probe. A bank holds at most one aged entry in a
                                                cycle and writes it in that cycle, so a return
                                                without error on the port in cycle R is written
                                                by cycle R+6. Entries that are not aged are
                                                written lowest-numbered first, in cycles that
                                                no probe takes the bank.
Probe and fill write of the same word           A fill written in cycle W sets the valid bit at
                                                the end of W. A probe whose P1 is W or earlier
                                                sees it clear and misses; from P1 = W+1 it can
                                                hit. In the fill age grant revision a probe in
                                                P1 in an aged write cycle W whose row's valid bit
                                                is set for an older word loses the bank and
                                                counts as a conflict.
Store or invalidation and a valid word          The word's valid bit is cleared at the end of
                                                cycle T+1. Probes in cycle T or later miss it.
Store or invalidation and a fill entry          In cycle T+1 the entry is poisoned in every
(requested, returning, returned, writing)       state; a poisoned entry is written with its
                                                valid bit clear. In the write cycle itself the
                                                clear beats the set. The L1's data for a
                                                request transferred in cycle R must include
                                                every store and invalidation of cycle R-2 or
                                                earlier; later ones are covered by poisoning.
Store and fill write in the same cycle          The clear beats the set: the word stays invalid.
Flush and any word or fill entry                At the end of cycle T+1 every valid bit of the
                                                eight banks is cleared and every fill entry, in
                                                every state, is poisoned. Fill entries
                                                allocated from cycle T+1 on are written
                                                normally.
Store, invalidation or flush and an aged        As for any write cycle W: one on the port in
fill's write cycle W (fill age grant            cycle W-1 is compared in W, so the word is
revision)                                       written with its valid bit clear and counts in
                                                ``FILLS_POISONED`` and ``FILLS_DELAYED``; one on
                                                the port in W lets the write set the valid bit
                                                and clears it at the end of W+1. Either way the
                                                fill takes the bank in W and the probes in P1 in
                                                W lose it.
Two stores on one word in one cycle             Both clear it; the order is free.
Store crossing a word boundary                  Both words are cleared.
Two retiring lanes on one table entry           Merged: one read-modify-write applies lane 0,
(same index and tag)                            then lane 1.
Two retiring lanes on one table bank,           Lane 1 is dropped (a training bank conflict),
different entries                               and the entry's next update only refreshes its
                                                last address.
Retire updates of one entry in following        The younger update sees the older result through
cycles                                          forwarding, exactly as if they were one cycle
                                                apart in a one-at-a-time pipeline.
Rename lanes on one slot                        Lane l gets ``ptr + k*stride``, k the number of
                                                earlier lanes of the group on the slot; the
                                                pointer advances by the number of lanes.
Rename and a re-anchor of one slot in one       Both apply: ``ptr + n*stride + difference``.
cycle                                           Predictions of that cycle carry the old
                                                generation and stop counting once it flips.
AGU reports for one slot from several pipes     The lowest-numbered pipe's counting report acts;
in one cycle                                    the others are ignored.
Claim and rename or report on one slot          The claim or restride wins.
Claim for a PC that a slot holds                Nothing happens, whatever the claim's stride.
Two retiring lanes of one PC that a slot holds  The slot sees only their difference, lane 1's
                                                address less lane 0's.
Re-anchor with fills in flight                  Fills already requested complete and are written
                                                normally; they may never be probed.
Core reset while a fill waits for its bank      The entry is freed at the end of the first
                                                cycle in reset, its word is never made valid
                                                and no counter counts it. In the fill age grant
                                                revision its waiting is forgotten: after the
                                                reset an entry is aged only from cycle R+6 of a
                                                return of its own in cycle R.
Fill return during or after a core reset        Dropped until ``fill_idle`` is seen high after
                                                the reset; ``fill_rsp_ready`` is low in reset.
Rename, probe, retire, store or invalidation    Ignored (no prediction, no hit, no training,
during a core reset                             no clear). The first cycle out of reset takes
                                                inputs normally, with the configuration at its
                                                defaults until the reload arrives.
Ring packet during a ring reset                 Dropped. ``ring_out_valid`` is low from the
                                                second ring cycle in reset. The first ring
                                                cycle out of reset takes packets.
==============================================  ==================================================

Obligations of the core and the L1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds words by virtual address, and it learns of a change to memory
only through ``st_*``, ``inv_*`` and the fill returns. A hit is correct only when
the core and the L1 keep these rules:

- A store is reported on ``st_*`` no earlier than the first cycle in which an L1
  read, a fill return included, gives the new data. Until that cycle the core
  forwards the store to its own younger loads, as it does while the store waits
  in its store buffer. A fill that the L1 answered before the write is then
  either poisoned or cleared by the report.
- The L1 reports on ``inv_*`` every line that leaves it, whether by a coherence
  invalidation, an eviction or a replacement, clean or dirty. It reports the line
  no later than the cycle from which it neither receives snoops for the line nor
  forwards them, so no remote write can pass unseen.
- The L1 holds a physical line under one virtual address at a time. Before it
  fills the line under a second virtual address, it reports the first on
  ``inv_*``.
- The core raises ``inv_flush`` for one cycle at every translation change that
  can give a buffered virtual address new contents: a change of address space,
  a page remapped or unmapped, and a TLB shootdown, no later than the cycle of
  the first probe under the new translation. The L1 serves every fill request
  transferred after that cycle under the new translation. The core may raise
  ``inv_flush`` at any other time, at the cost of the buffered words.

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle out of a core reset a rename gives no prediction
(prediction is off until the configuration reload), a probe misses (every
valid bit is clear), a retiring load is ignored (the sweep runs for 128
cycles), a store, invalidation or flush is taken and clears nothing that is valid,
``fill_rsp_ready`` is high and a return is dropped unless ``fill_idle`` was high
in an earlier cycle out of reset. No fill entry is aged in that cycle, in
either revision. In the first ring cycle out of a ring reset a packet is taken
and forwarded, and a read returns the register's default or a counter copy of
zero.

Configuration ring
------------------

Packet
~~~~~~

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
45        write      1 writes the register, 0 reads it
44:38     hop        nodes still to pass; the node that receives 0 acts
37:32     register   register number
31:0      data       write data, or read data on the way back
========  =========  =====================================================

A node that receives hop 0 performs the access and forwards the packet with
hop 127, and for a read with the register's value as data. A node that receives
any other hop count forwards the packet unchanged except for the hop count,
which is lowered by one.

Registers
~~~~~~~~~

Registers not listed read as zero and ignore writes. Counters are 32 bits,
wrap, are cleared by a core reset, and read as the ring's copy (see the
specification). Writes to counters are ignored.

======  =====================  ======  ========  ================================================
Number  Name                   Bits    Default   Meaning
======  =====================  ======  ========  ================================================
0x00    ``CTRL``               2:0     0         bit 0 prediction at rename, bit 1 run-ahead
                                                 fills, bit 2 training
0x01    ``CONF_THRESHOLD``     2:0     2         confidence at which a table entry claims a slot
0x02    ``DISTANCE``           3:0     8         run-ahead distance in elements; 0 stops
                                                 run-ahead, values above 8 act as 8
0x03    ``STORE_LIMIT``        3:0     4         stores inside a window that release the slot;
                                                 0 never releases
0x10    ``PROBES``             31:0    0         valid probes taken
0x11    ``PROBE_HITS``         31:0    0         probes answered with ``prb_hit``
0x12    ``PROBE_CONFLICTS``    31:0    0         probes lost to a bank conflict, including
                                                 probes that lose their bank to an aged fill
                                                 in the fill age grant revision
0x13    ``PREDICTIONS``        31:0    0         predictions sent on ``ren_pred_valid``
0x14    ``FILL_REQUESTS``      31:0    0         fill requests transferred
0x15    ``FILLS_WRITTEN``      31:0    0         fills written whose entry was not poisoned,
                                                 even when a clear of another word on the row
                                                 leaves the valid bit clear
0x16    ``FILLS_POISONED``     31:0    0         fills written with the valid bit clear because
                                                 a store, invalidation or flush poisoned the
                                                 entry, in the write cycle or before
0x17    ``FILL_ERRORS``        31:0    0         returns with ``fill_rsp_error`` taken after
                                                 ``fill_idle`` has been seen high. Returns
                                                 dropped before then are not counted
0x18    ``FILLS_DELAYED``      31:0    0         fills written after waiting four or more cycles
                                                 for their bank
0x19    ``TRAINS``             31:0    0         retiring loads applied to the table (a merged
                                                 pair counts two)
0x1A    ``TRAIN_CONFLICTS``    31:0    0         retiring loads dropped on a table bank conflict
0x1B    ``TRAIN_IGNORED``      31:0    0         retiring loads not trained (sweep, training off)
0x1C    ``CLAIMS``             31:0    0         slots claimed or restrided
0x1D    ``CLAIMS_REFUSED``     31:0    0         claims that found no free slot
0x1E    ``RELEASES``           31:0    0         slots released (usefulness 0 or store limit)
0x1F    ``ANCHORS``            31:0    0         anchors and re-anchors
======  =====================  ======  ========  ================================================

A configuration write reaches the core within about ten ring cycles (two
synchronizer stages each way and the handshake).
