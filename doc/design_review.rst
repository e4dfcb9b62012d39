Design review
=============

The plan was reviewed against the requirements before design work, for faults
in ordinary operation, at limits, errors and mode changes, and against the
budgets. The probe pipeline stages, the rename loop, the port budgets, the pin
pitch on every edge and the IR budget of each macro were recomputed and found to
close. Each finding below gives the failing case, the fix now in the
specification, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

Ordinary operation
------------------

====  ====================================  ========  ======================================  ==========================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==========================
O1    A one-load loop retires two           serious   A same-entry pair is one read-modify-   bench ``training``;
      iterations a cycle. Both lanes index            write that applies lane 0 then lane 1;  Python model test
      one entry, lane 1 is dropped every              a dropped lane's row is recorded so
      cycle, and the entry learns 2s.                 that the next update only refreshes
                                                      the address.
O2    Records of 64 bytes: bank = a[5:3]    serious   Bank = a[5:3] ^ a[8:6] ^ a[11:9] ^      bench ``strides``;
      is constant, every probe and fill of            a[14:12]; a line still spans all        Python model test
      the stream meets on one bank, fills             eight banks.
      never get a free cycle.
O3    A probe whose valid bit is clear      serious   A probe takes its bank only when its    bench ``workload``
      wins its bank each cycle, so the                valid flop is set.                      (fill rate)
      fill that would make it hit is never
      written.
O4    A store the cycle before a fill's     serious   Stores and invalidations are compared   pipeline Murphi model;
      write: the poison comes too late and            with fills in every state, the write    bench ``races``
      the clear and the set meet on one               cycle included; a clear beats a set.
      valid flop.
O5    A load's stride changes between       serious   2-bit usefulness per slot, released at  bench ``anchoring``
      calls. Re-anchoring fixes an offset,            zero; the slot restrides itself from
      not a stride, and the slot is never             its PC's retiring instances (C4).
      released.
O6    24 strided loads on 16 slots: each    serious   Claims take only a free slot; a         bench ``slots`` and
      claim evicts the stream that rename             refused claim ages the least recently   ``eachslot`` (27 loads)
      reaches next.                                   matched slot, and ages none while
                                                      every slot has been matched since the
                                                      hand last passed.
O7    40 instances are renamed between the  moderate  Claim unanchored, with no fills and no  bench ``anchoring``
      retiring load and the claim.                    store counting until the first tagged
                                                      AGU result anchors the slot.
O8    A loop-invariant load rereads its     moderate  Window in elements; a stride-0 slot     bench ``strides``
      word on every fill cycle.                       fetches once, and again after a store
                                                      on its word or a tagged miss.
O9    Three matches move the pointer to     moderate  Each slot holds stride, 2x and 3x;      placement timing of the
      ptr+3s, and the next group needs                the loop selects one and adds it.       rename loop (``runs/``)
      ptr+4s to ptr+6s.
O10   Wrong-path loads advance the          moderate  None in the interface, which has no     bench ``workload``
      pointer.                                        squash input; the first mismatch of     (hit rate with
                                                      the generation re-anchors the slot.     wrong-path loads)
====  ====================================  ========  ======================================  ==========================

Limits, errors and mode changes
-------------------------------

====  ====================================  ========  ======================================  ==========================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==========================
L1    A request is accepted, the core       serious   After a core reset, returns are         bench ``resets``;
      resets, the ID is reused and the old            dropped and no request is sent until    message Murphi model
      return is written as the new word.              ``fill_idle`` has been seen.
L2    A toggle crossing misses a one-sided  serious   Four-phase handshakes on held levels;   bench ``resets``
      reset: after an even number of ring             each domain asks for or sends an
      writes the core keeps its old                   update after its own reset; the
      configuration.                                  snapshot word changes only inside a
                                                      handshake.
L3    A run-ahead read past a mapped page   serious   ``fill_rsp_error`` frees the entry      bench ``l1errors``
      cannot be served: the entry never               without a valid bit; the L1 answers
      frees, or garbage is written valid.             every accepted request once; no issue
                                                      across address wrap.
L4    Valid flops behind a closed clock     serious   The synchronized reset is part of       four-state reset
      gate keep old words through reset.              every clock gate's enable.              simulation
L5    A registered ``fill_req_ready``       serious   Two-entry skid buffer on the request    bench ``l1errors``
      loses or repeats a request.                     port.                                   (random ready)
L6    Table macros cannot be reset, so a    moderate  Sweep every row invalid after each      four-state reset
      retire in the first cycle reads X.              core reset; no training meanwhile.      simulation
L7    Negative strides run away; large      moderate  Window in elements; a pick whose bank   bench ``strides``
      power-of-two strides put a window's             already has the same row in flight is
      words on one bank and row.                      cancelled.
====  ====================================  ========  ======================================  ==========================

Budgets
-------

====  ====================================  ========  ======================================  ==========================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==========================
B1    A channel of about 290 um2 beside a   serious   Only macro-facing logic in the          floorplan and placement
      43.2 um macro stack must hold about             channel; fill entries in the south      run, density map
      390 um2 of bank logic.                          band; an ECO pocket per bank.           (``runs/``)
B2    53,000 cells from synthesis at 16     serious   Budget placed cells with the buffer     first synthesis and
      slots plus about 6,500 buffers is               allowance and set ``STREAM_SLOTS``      placement count
      about 59,500 placed.                            from the first synthesis; no function   (``runs/``)
                                                      is cut or padded.
B3    Macro inputs need 50 ps of hold at    serious   Each bank's macros are clocked about    hold at FF after the
      FF against about 32 ps from a flop.             40 to 50 ps early on their own leaf.    clock tree; r07 misses
                                                                                              by 11 ps at bank 3;
                                                                                              r10 meets it (+9.5 ps,
                                                                                              placement parasitics)
B4    Per-entry wait counters and the new   moderate  The wait counters are in the base       ECO run, frozen cell
      grant exceed the 300 cells of the               revision; the ECO rewrites only the     count
      ECO.                                            grant cones.
B5    14,500 um2 in 340 by 85 um is 50.2%.  moderate  The core is sized from the synthesis    utilization check
                                                      as (macros + cells) / 0.52, in whole
                                                      rows.
B6    The block's 3% plus the core grid's   moderate  None: the block is one level and the    IR check, integration
      drop exceeds 3% at the bumps.                   3% is its own; the integration notes    notes
                                                      give the drop and current at its M9
                                                      pins.
====  ====================================  ========  ======================================  ==========================

Findings from the specification
-------------------------------

====  ====================================  ========  ======================================  ==========================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==========================
S1    Exact 45-bit compares of four store   moderate  Fill entries compare bank, row and      bench ``races``;
      words and a line with 32 fill                   address bits 20:13; a partial match     pipeline Murphi model
      entries cost about 9,600 cells.                 poisons, which can only lose a word.
S2    A misaligned store touches two        moderate  Each store lane gives up to two words;  bench ``races``
      words, and clearing only the first              both are cleared and compared.
      keeps a stale word.
S3    Two confident retires in one cycle    minor     One claim a cycle, chosen by a turn     bench ``training``
      both ask for a slot.                            register (S4); the other entry
                                                      retries on its next update.
S4    A loop whose loads retire in fixed    serious   A 16-bit shift register with feedback   bench ``training``
      pairs: the lower table bank wins                picks the older or the younger lane's   and ``workload``
      every claim, and one load of each               request. A bit that flips at each       (probes per kcycle)
      pair never gets a slot, so the                  meeting failed the bench: two pairs
      workload probes 1,488 per kcycle.               meeting in alternate cycles each saw
                                                      the same turn every time.
S5    Many loads, two retires a cycle: a    serious   Open. The drop record holds one row a   bench ``workload``
      newer drop in the same table bank               bank; a deeper record or a replay of    (27-load variant)
      overwrites the record before it is              the dropped lane is needed.
      used, so loads learn twice their
      stride again (O1 returns) and slots
      churn.
S6    One fill a cycle cannot supply three  moderate  The engine now picks only slots whose   bench ``workload``
      probes a cycle of distinct words,               row is free in their bank, so no pick
      and the engine's pick has bubbles.              is cancelled. With an L1 that answers
                                                      in order of age, the bench measures
                                                      1,000 fills per kcycle, the goal.
====  ====================================  ========  ======================================  ==========================

Findings of the second review
-----------------------------

A second reading of the plan against the requirements gave five more cases.
Nothing was run for them before the fixes below.

====  ====================================  ========  ======================================  ==========================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ==========================
C1    Words are kept by virtual address     serious   New input ``inv_flush``: clears every   bench ``coherence``;
      with no address-space ID. After a               valid bit and poisons every fill entry  message Murphi model
      context switch or a remap, another              in every state. The L1 keeps a line
      process hits on the old word, and a             under one virtual address and reports
      store through a second mapping                  it on ``inv_*`` before using another.
      leaves it valid.
C2    A store reported on ``st_*`` before   serious   The interface requires ``st_*`` no      bench ``coherence``;
      the L1 write lets a fill requested              earlier than the cycle from which L1    message Murphi model
      in between write the old word as                reads give the new data, and the core
      valid, and no second report clears              forwards the store until then.
      it.
C3    A clean line evicted from the L1      serious   The L1 reports on ``inv_*`` every line  bench ``coherence``
      without a report: later remote                  that leaves it, evictions included,
      writes are filtered, and the word               no later than it stops seeing snoops
      stays stale indefinitely.                       for the line.
C4    A load reached by several paths       serious   A claim for a PC that a slot holds      bench ``anchoring``
                                                                                              (nested loop) and
                                                                                              ``eachslot``
      trains several table entries, each              does nothing. Each slot checks its
      with the stride of one path, while              stride against the differences of its
      rename advances the slot at every               PC's retiring instances, restrides on
      instance of the PC: every                       an unconfirmed mismatch and anchors
      prediction misses.                              only once the stride is confirmed.
C5    A node that forwards a spent hop      serious   Already specified: a node acts only on  bench ``ring`` (the
      count of 0 lets every later node                a received 0 and forwards 127, any      block between two
                                                                                              model nodes)
      repeat the access.                              other count lowered by one.
====  ====================================  ========  ======================================  ==========================

Functional ECO
--------------

The fill age grant revision was reviewed against the requirements, the
specification and the patch alone. The fixes below are in the patch, the
specification and the model. The model tests are in ``tests/model``, and ECO
bench stands for the top-level testbench run on the patched RTL (``make
eco-bench``), whose ``conflicts`` run holds the return order of E1. On the model
before the fix, the random run of
``test_no_unaged_fill_is_written_over_a_probe`` wrote 372 of its 896 fills
unaged over probes, and the two other tests of E1 failed too.

====  ====================================  ========  ======================================  ====================================================================
ID    Failing case                          Severity  Fix                                     Covered by
====  ====================================  ========  ======================================  ====================================================================
E1    Entry 2 returns in cycle R, entry 1   serious   The held candidate register takes the   Python model tests
      in R+3 and entry 0 in R+5, while                entry whose wait counter holds 3, so    ``test_aged_entry_goes_ahead_of_lower_numbered_returned_entries``,
      three pipes probe the bank on valid             an aged entry is written in the cycle   ``test_worst_return_order_leaves_no_fill_waiting_past_four_cycles``,
      rows every cycle. Entry 2 is aged in            in which it ages and an unaged fill     ``test_no_unaged_fill_is_written_over_a_probe``;
      R+6, but the lowest-numbered rule               never takes a bank from a probe. No     ECO bench
      writes entry 1 (wait 1) over the                flop is added.
      probes, entry 0 (wait 0) at R+7 and
      entry 2 only at R+8 (wait 6). With
      entries 3, 2, 1 and 0 returning in R
      to R+3, entry 3 waits 7.
E2    A store on another word of the row    moderate  Both documents count in                 Python model test
      in the write cycle of a fill that is            ``FILLS_WRITTEN`` every write whose     ``test_clear_of_another_word_in_the_write_cycle_beats_the_set``;
      not poisoned. The interface counted             entry was not poisoned, which is what   ECO bench
      the write in ``FILLS_WRITTEN`` only             the base RTL counts.
      with the valid bit set, and the
      specification counted it although
      the bit ends clear.
E3    The mask was ANDed into the grant     moderate  The mask is applied to the port valid   ECO layout run (grant path slack, not yet run);
      after the valid read, and an OR was             ahead of the valid read (``contend``).  ECO bench
      added to ``fill_write``, which                  Grant and ``fill_write`` keep the base
      drives the macro row select and                 revision's gates after the valid read,
      write enable, so the late path to               and the lost flags use the unmasked
      the macro pins gained gates.                    request.
E4    The stated bound let an aged entry    minor     The bound is restated for the new       Python model tests
      wait behind up to three lower-                  rule: a bank loads one return a cycle,  ``test_worst_return_order_leaves_no_fill_waiting_past_four_cycles``,
      numbered entries, seven cycles in               so at most one entry ages in a cycle,   ``test_no_unaged_fill_is_written_over_a_probe``;
      all, and did not meet the four                  and it is the held entry, written at    ECO bench
      cycles of the requirement.                      once. Every fill waits at most four
                                                      cycles (written by R+6).
E5    The ECO pocket beside each bank's     minor     The specification gives the pocket      ``make eco-cost``; ECO layout run
      grant logic had no stated size,                 (6.318 by 1.62 um, 116 whole sites in   r18 (placement only); no model test
      place for the new gates or list of              each of six rows), the added gates
      the nets that reach them, so the                placed in it (25 cells, 2.49 um2 a
      added cells could not be checked                bank) and the nets that reach them.
      against it.
====  ====================================  ========  ======================================  ====================================================================
