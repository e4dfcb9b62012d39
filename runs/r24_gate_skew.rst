r24 to r28: clock gates delayed at their enables' cost, and the repair at global route taken further
=================================================================================================

The flow ran again from synthesis on a new machine (all stages at 8 threads).
Placement, the tree and the first global route came out the same as r21's:
135,106 instances placed, 144,098 after the tree (setup -12.40 ps, hold
+9.81 ps on placement parasitics), and on the first route setup -291.72 ps,
TNS -89.46 ns. Each run below is the repair stage (``flow/grt_repair.tcl``,
``make grt``) on that first route (``6_1_grt.odb``), at 8 threads, about 25
minutes each; r25 and r26 ran side by side on copies of the build folder.

Where r23 stopped
-----------------

On the first route, 1,457 endpoints missed setup. By kind (the script that
counted them is not committed; it groups ``find_timing_paths`` endpoints by
name with the slot and bit indices taken out):

::

    413  u_slots/g_slot[*].ptr[*] D        213  u_slots/g_slot[*].faddr[*] D
    131  g_bank[*] entry tag[*] D           113  u_slots/g_slot[*].stride3[*] D
     69  u_slots/ren_pred_addr[*] D          65  u_slots/g_slot[*].stride[*] D
     55  bank word clock-gate enables        69  slot claim and stride clock-gate enables
     49  g_pipe[*] prq_row[*] D              45  u_runahead/picked_word[*] D

r23's repair ended at -102.5 ps with a slot's stride clock-gate enable worst. A
clock gate's enable is captured at the gate's own clock pin, which the tree
reaches one gate delay and the gated cluster's wire ahead of the flops that it
drives; the flops that launch the enable are free flops, clocked at the tree's
common latency. The flops behind the claim and word gates, on the other hand,
launch paths with 140 to 700 ps of slack.

The step: ``flow/gate_skew.tcl``
--------------------------------

After ``repair_design`` and before ``repair_timing``, each clock gate whose
enable misses gets BUFx2 buffers on its clock pin, one at a time and at most
four, placed beside it. A buffer stays only if the worse of the enable's slack
and the slack of every path launched by the gate's flops gains; the enable's
paths from the gate's own flops launch and capture on the same delayed clock.
The parasitics are estimated again once at the end (estimating after each
buffer took two minutes a gate in a trial on the floorplan's database).

In each of r24 and r25 it delayed 97 gates with 308 buffers, and 19 stopped
where the gate's own flops ran out of slack (the stride gates, whose flops feed
the restride compare, and a few bank word gates). Examples from the log:
slot 4's claim gate, leaf 3, enable -106.5 to +11.4 ps with four buffers and
443 ps left on its flops' paths; slot 11's stride gate, -202.7 to -102.3 ps
with three, where its flops were down to 4.0 ps.

r24: the step alone
-------------------

The repair reached -97.7 ps after some 380 moves, then one buffer removal
(``UnbufferMove``) left the net from ``u_slots/_062001_`` (x 90 um) to slot 0's
``after_bank[1]`` register (x 263 um) without a buffer: 95 fF, 529 ps of slew
and 358 ps of wire delay, worst slack -334.7 ps, which the repair never won
back (-227.0 ps at its end). Hold repair then inserted 2,405 buffers. On the
incremental second route: setup -226.99 ps, TNS -20.14 ns, 147,120 instances,
1,735,013 um. Not kept.

r25: the step, with buffer removal off and a second slew repair (kept)
---------------------------------------------------------------------

``repair_timing -skip_buffer_removal``, and ``repair_design`` once more after
the hold repair, before legalization:

::

    gate skew: 97 gates delayed by 308 buffers, 19 stopped at the guard
    repair_timing -setup: -54.409 ps at its end (TNS -2.25 ns), 143 buffers, 1,506 resized, 7 clones
    repair_timing -hold: 50 hold buffers, -14.4 ps left on u_runahead/stw_word[11] D
    incremental route: no overflow; 1,734,026 um of wire
    setup WNS -48.86 ps, TNS -3.33 ns (SS); worst hold -14.00 ps; 147,152 instances

Read again from the saved database in a session of its own, setup is the same
(-48.86 ps, TNS -2.31 ns, 164 endpoints), and hold reads worse: -46.38 ps at FF
on ``u_runahead/stw_word[11]`` D (an ``st_addr`` input path) and -42.35 ps at SS
on a bank tag register's scan input behind a delayed word gate (four buffers,
153 ps at SS). The session that repairs and the one that reads the saved
database rebuild the global routes differently; which one the router sees is
not yet known, and hold goes to the repair on the routed database in any case.

The worst path into a slot's ``ptr`` register (``g_slot[4].ptr[46]``, -32.6 ps)
starts at ``lane1_match[4]`` and carries a hold buffer of 130.8 ps; the worst
into the rename lanes' ``ren_pred_addr[94]`` (-27.8 ps) starts at slot 2's
stride register, which its delayed gate clocks 157 ps later than the capturing
register.

The 164 failing endpoints of r25:

::

    71  u_slots/g_slot[*].ptr[*] D         28  u_slots/ren_pred_addr[*] D
    19  u_runahead/picked_word[*] D        10  u_slots/g_slot[*].stride3[*] D
     7  u_slots/g_slot[*].faddr[*] D        7  u_runahead/picked_row[*] D
     6  slot stride clock-gate enables      4  u_slots/g_slot[*].stride[*] D
    12  others

Setup is 48.9 ps short, within the 5% of the period (58.8 ps) at which detailed
routing may start, for the first time on this floorplan; TNS is 3.3 ns against
r23's 12.1.

r26: the same stage without the step
------------------------------------

Buffer removal off and the second slew repair, no clock gate delayed:
repair end -113.5 ps on slot 0's stride gate, leaf 1; on the second route setup
-158.82 ps, TNS -9.20 ns, hold -11.86 ps, 146,985 instances, 1,736,723 um. So
the step, not the repair settings, takes the enables out: 110 ps on the final
figure against r26.

r25's detailed route, stopped after its first pass
--------------------------------------------------

``make route`` on r25's database (fillers without decap, 20 passes allowed,
10 threads) was started, to measure the first pass on this placement, and
stopped once that pass had ended, since the whole route (about three hours on
r16's evidence) did not fit the session:

::

    pin access:   11.0 min
    pass 0:       33.6 min, 58,967 violations, peak 45.3 GB (no swap used)
                  1,443,539 um of wire (global route: 1,734,026 um, 17% more)
    by kind:      eolKeepOut 24,231 (M2 18,171), Recheck 15,647, Short 7,822,
                  Metal Spacing 5,346, EOL 4,415, CutSpcTbl 1,506

r16's first pass, on r12's route, left 52,754 violations. The first pass is
well under the hour at which the placement would be judged not ready. No
timing was read on the partial route.

Hold buffers on setup paths
---------------------------

On r25's database, 83 of the 164 endpoints that miss setup have hold buffers
(HB cells) on their worst path, 16,985 ps of them in all (205 ps a path), and
each of the 83 would meet setup without them; the slot ``ptr`` path above
carries one of 130.8 ps. The stage after the tree inserted 631 and 333 hold
buffers on placement parasitics, where those paths still had setup slack to
give. (Counted by a script of 25 lines walking each failing endpoint's worst
path, not committed.)

r27: a second setup round and hold repair with a setup margin (kept)
--------------------------------------------------------------------

r25's stage, and then, after the setup repair: every hold buffer on the worst
path of an endpoint that still misses setup is bypassed
(``flow/hold_unbuffer.tcl``), the setup repair takes another 100 moves, and
the hold repair keeps a setup margin of 20 ps (``-setup_margin 20``). Run on a
copy of the build folder at 8 threads, with the stage files of the commit that
adds this section, which differ from the run's only in comments:

::

    gate skew: 97 gates delayed by 308 buffers, 19 stopped at the guard
    repair_timing -setup (300 moves): -54.409 ps, as in r25
    hold unbuffer: no hold buffer on the repair session's failing paths, none removed
    repair_timing -setup (100 more moves): -20.355 ps at its end, 28 buffers, 655 resized, 2 clones
    repair_timing -hold: 644 hold buffers, +10.0 ps at its end (its margin)
    incremental route: no overflow; 1,733,802 um of wire
    setup WNS -22.74 ps, TNS -0.57 ns (SS); worst hold +2.97 ps; 147,187 instances

So the gain over r25 comes from the second setup round and from the hold
repair's setup margin, not from the bypass, which found nothing in the repair
session: the 83 hold buffers above were counted on the saved database read in
a session of its own, whose worst paths differ from the repair session's.

Read again from the saved database: setup -22.74 ps, TNS -0.50 ns, 53
endpoints (``ren_pred_addr`` 15, slot ``ptr`` 12, ``picked_word`` 7,
``picked_row`` 7, others 12); hold -29.41 ps at FF on
``g_pipe[1].u_pipe/p2_agu_addr[18]`` D (from the ``agu_addr`` port) and
-42.35 ps at SS on the bank tag register's scan input of r25, where the repair
session read +2.97 ps. The two worst at each corner start at input ports
(``agu_addr``, ``scan_in``), whose delays count from the port registers' clock
pins; why the two sessions differ there is not yet found.

r27 is the first global route of this floorplan with setup within 2% of the
period. Its database has not been routed.

r28: hold repair after the tree with a setup margin (working copy, not committed)
-------------------------------------------------------------------------------

r27's stage scripts, and in ``flow/cts.tcl`` both hold repairs with
``-setup_margin 100``, from the placed database (copy of the build folder, 8
threads):

::

    cts:        97 and 105 hold buffers (r21: 631 and 333); setup -7.26 ps, TNS -0.016 ns;
                hold +8.54 ps; 144,104 instances
    grt-first:  overflow 22 tracks (max H 3), 1,771,683 um; setup -372.38 ps, TNS -190.71 ns
    grt:        gate skew: 104 gates delayed by 347 buffers, 20 stopped at the guard
                repair_timing -setup: -37.6 ps after 300 moves, -13.0 ps after 100 more
                hold unbuffer: none removed
                repair_timing -hold: 390 hold buffers
                incremental route: no overflow; 1,754,644 um of wire
                setup WNS -23.33 ps, TNS -0.29 ns (SS); worst hold -7.08 ps; 147,462 instances

With far fewer hold buffers after the tree, the first route came out worse
(-372.4 against -291.7 ps, TNS twice r21's, 22 tracks of overflow against 26
and 25,656 um more wire), and the repair at global route then went further
than r27's (-13.0 against -20.4 ps on its own figures), to end within 0.6 ps
of r27's setup with half its TNS, worse hold (-7.08 against +2.97 ps) and
20,842 um more wire. That decides nothing either way, so the setup margin
after the tree stays out of the committed flow; the saved database was not
read again in a session of its own.

What was not run: the placement picture (the placement is r21's) and the
trial global route on the placed database (r21's figures stand: overflow 5,
route wire over half-perimeter 1.54).
