.. ----------------------------------------------------------------------------
.. r26_make_signoff.rst    make signoff from a clean checkout of e2d7de9
.. ----------------------------------------------------------------------------

=====================================================
r26 ``make signoff`` from a clean checkout of e2d7de9
=====================================================

Run r26 took a clean clone of commit e2d7de9 with an empty build folder
and ran ``make signoff ECO_THREADS=8 SIGNOFF_ARGS="--record -j 7"``,
started at 21:19, on the machine of run r25 (about twice as fast as that
of r21, record r25, section 1), with no other job beside it. The stages
run on 8 threads and detailed routing on 12.

The base revision passed: the flow to the final database, its views, the
sign-off command and every project check of its line. The scrub
revision's line failed at its first step within seconds, because the two
lines raced on one content hash (section 3); that line was started again
by hand on the same build folder (section 4), so the scrub revision's
result is not part of one ``make signoff``.

1. Base revision flow
=====================

.. list-table:: Stages of the base revision, run r26
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, power grid
     - 3 min
     - 49,381 cells synthesized, as in r21
   * - Placement
     - 9 min
     - target density 0.409
   * - Clock tree
     - 7 min
     - side edge port registers within 24.1 ps of the mean at SS (stage
       bound 30 ps); macros 44.9 to 57.6 ps ahead at SS
   * - Global route and repair
     - 23 min
     - 16 extra iterations, 0 overflow; 246 repair buffers; 3,674 + 17
       hold buffers, as in r20 and r21
   * - Detailed route
     - 73 min
     - router 70.2 min, 0 markers, peak 36.2 GB
   * - Repair
     - 2 min
     - setup miss of 25.0 ps on 16 endpoints met by 51 threshold swaps
   * - Timing ECO
     - 46 min
     - 42 cells added, 90 nets routed in one attempt (router 34.1 min,
       peak 36.6 GB, 15,946 fixed-wire nets); every figure 0 after the ECO
   * - Final
     - 1 min
     - 0 markers left by the detailed router

From the checkout to the final database took 2 hours 43 minutes. The
detailed router repeated r20 and r21 marker for marker (23,749, 3,067 and
1,966 after its first three passes), so the flow is deterministic at this
thread count across machines. Its first three passes took 19.1, 27.3 and
14.4 minutes (r21: 43.4, 64.4 and 41.3).

The timing ECO stage's routing held 15,946 nets beside the guides of the
90 patched nets as fixed wires (commit dc6526a), and its first pass took
17 minutes at 35 GB; the stage took 46 minutes, where r21's, with
special wires only, took 73 minutes on the slower machine. Its check
left 6 markers of single routed nets and none between two nets::

   Route check: attempt 1, 90 routed nets in 18 boxes, 6 markers name a routed net, 0 held nets named with one, 0 markers between two nets

2. Base revision sign-off
=========================

``signoff run signoff/emmett_dir.toml --record -j 7`` took 40 minutes::

   SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Sign-off figures of the base revision, run r26
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +4.3 ps at SS, +223.4 ps at TT, +299.8 ps at FF; hold +19.4
       ps at SS, +11.8 ps at TT, +1.1 ps at FF
   * - equiv, rtl, gatesim
     - 6 of 6, 7 of 7, 22 of 22
   * - clocks
     - ``clk`` port register skew 37.7 ps at SS (at most 50); clock slew
       58.2 ps at TT (at most 60)
   * - electrical
     - worst slew 313.4 ps at SS (at most 320), 0 pins over
   * - ir
     - 1.48% on VDD, 1.39% on VSS (at most 3%)
   * - routing
     - 0 opens of 70,787 signal nets, 0 shorts, 0 rule violations;
       1,107,502 um of wire
   * - drc
     - 0 judged markers on 144 of 720 windows; 78,063 markers in 15 rules
       that stock blocks break too are not judged
   * - power
     - 198.1 mW on the ``workload`` test at TT

The worst setup path at SS::

   setup/func/SS | 0.004314 ns (at least 0), u_dir.candidate[1].terms[1].way_sharers[0]$_DFF_P_/QN to u_bank_3.bank_macro/wd_in[126]

The worst hold path at FF::

   hold/func/FF | 0.001137 ns (at least 0), u_ingress_5.input_data[20]$_DFF_P_/QN to u_ingress_5.queue.register_file/wdata_in[20]

Both end at SRAM pins, whose timing views are typical only, so both
slacks are estimates. The project's checks of the line: ``fourstate`` and
``fourstate-netlist`` 34 of 34 each, ``scan-shift-final`` 65 passed and 0
failed (32 chains of 64 to 465 flops, 14,451 flops), ``check-floorplan``
111 of 111 and SLVT share 11.3% on the placed database, ``check-final``
111 of 111, SLVT share 9.8% of 67,897 cells and every macro clock pin
41.1 to 69.7 ps ahead of the mean ``clk`` register arrival of 436.2 ps at
SS (at least 35, at most 85). The base line ended at about 00:52: 3 hours
32 minutes from the checkout, 49 minutes of it after the final database
(views 4, sign-off command 40, project checks 5).

3. The two lines raced
======================

Once the final database was written, ``make signoff`` starts the base
revision's line and the scrub revision's line side by side, and each
line's first make checked the synthesis stage's content hash at the same
moment. Both wrote ``inputs.sha256.new``; one renamed it into place, the
other's rename found no file, and make deleted the hash on the error::

   mv: cannot stat 'build/emmett_dir/synth/inputs.sha256.new': No such file or directory
   make[1]: *** Deleting file 'build/emmett_dir/synth/inputs.sha256'

The scrub line's first step failed there, and its later steps failed for
want of the first one's results. The base line's first step then found
the hash newer than the netlist and synthesized again; the netlist came
out the same, so no later stage ran again (its views step took 4
minutes).

Commit 9c6f85c writes each hash to a file named with the writing shell's
process number and renames it into place. A makefile that holds only the
hash rule, made by two makes at once 300 times, failed 300 of the 600
makes with the old rule and none with the new one.

4. Scrub revision, line started again
=====================================

The scrub line's four steps (``eco-handoff``, ``eco-signoff-command``,
``eco-fourstate``, ``eco-scan-shift``) were started again by hand at
00:19 on the same build folder, with the hash rule of 9c6f85c and the
synthesis hash written again with its old content, beside the base
line's sign-off command.

.. list-table:: Scrub revision line, started again by hand, run r26
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - ECO synthesis and patch
     - 7 min
     - 76 cells added (8 flops), 0 base cells moved, 368 fill cells under
       them removed; 540 changed endpoints, 0 unchanged endpoints
       differing; the 8 new flops on ``clk`` leaves within 1.4 um and in
       chain 17 (472 flops)
   * - ECO routing, attempt 1
     - 20 min
     - 16 held nets released for M2 beside new cells, 4,556 fixed-wire
       nets; 1 router marker, an M2 short of ``net16536`` and
       ``eco_scrub_read_select_n_hold_0_output``, as in r24's first
       attempt; ``net16536`` released
   * - Attempt 2
     - 19 min
     - 0 router markers; the check found 1 marker between two nets, kept
       out in the next attempt
   * - Attempt 3
     - 20 min
     - 0 router markers; the check found 9 markers of single routed nets
       and none between two nets
   * - Repair
     - 4 min
     - setup miss of 19.6 ps on 5 endpoints met by 33 threshold swaps;
       a hold miss of 7.0 ps at FF left
   * - Timing ECO
     - 19 min
     - 3 hold cells, 6 nets routed in one attempt with 1,722 fixed-wire
       nets, 0 markers naming a routed net; every figure 0 after the ECO
   * - Final and views
     - 8 min
     -

``eco-handoff`` took 97 minutes (00:19 to 01:56) beside the base line's
sign-off command and project checks. ``signoff run
signoff/emmett_dir_eco.toml --record -j 7`` started at 01:56.

The command's verdict, after 40 minutes::

   SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the scrub revision, run r26
   :header-rows: 1

   * - Check
     - Figure
   * - frozen, goals
     - 0 changes to ports, clock tree, placement, pins, pin order and
       outline; 79 cells added or moved (at most 250)
   * - slack
     - setup +4.3 ps at SS; hold +19.4 ps at SS, +11.8 ps at TT, +2.6 ps
       at FF
   * - bench, coverage, mutants, gatesim, rtl
     - 16 of 16, 3 of 3, 2 of 2, 24 of 24, 7 of 7
   * - routing, drc, lvs
     - 0 opens of 70,866 signal nets, 0 shorts, 0 rule violations; drc 3
       of 3; lvs 7 of 7
   * - clocks, electrical, ir
     - port skew 37.7 ps at SS, clock slew 58.2 ps at TT; worst slew
       313.5 ps at SS; 1.48% on VDD
   * - equiv
     - open: 234 of 14,470 registers' next states and 184 of 4,440 macro
       inputs undecided, the same items as in r14, r22a, r22c and r24
       (``signoff/pending``, a limit of the command)

``eco-fourstate`` passed (34 of 34) and ``eco-scan-shift`` passed (32
chains of 64 to 472 flops, 14,459 flops, 65 passed, 0 failed); the line
ended at 02:41. This is the first sign-off of the scrub
revision with ``routing``, ``drc`` and ``lvs`` passing together; every
item but ``equiv`` passes.
