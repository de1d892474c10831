.. ----------------------------------------------------------------------------
.. r27_release.rst    Release run, make signoff from a clean checkout of 4c0d800
.. ----------------------------------------------------------------------------

==================================================================
r27 Release run, ``make signoff`` from a clean checkout of 4c0d800
==================================================================

Run r27 took a clean clone of commit 4c0d800 with an empty build folder
and ran ``make signoff ECO_THREADS=8 SIGNOFF_ARGS="--record -j 7"``,
started at 02:57, on the machine of runs r25 and r26, with no other job
beside it apart from run r28 (6 minutes on 2 threads during synthesis and
placement). The stages run on 8 threads and detailed routing on 12. It is
the first run in which both revisions' lines of ``make signoff`` ran to
their end in one make, and it is the release run of release 1.0.

The make ended at 08:17 with exit status 0, 5 hours 21 minutes after the
checkout: the base revision signed off (SIGNOFF PASS emmett_dir) and the
scrub revision ended SIGNOFF OPEN emmett_dir_eco with equiv alone open, as
in run r26, and every project check of both lines passed.

1. Base revision flow
=====================

.. list-table:: Stages of the base revision, run r27
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, power grid
     - 3 min
     - 49,381 cells synthesized
   * - Placement
     - 9 min
     -
   * - Clock tree
     - 6 min
     - side edge port registers within 24.1 ps of the mean at FF
       estimate (stage bound 30 ps); macros 23.6 to 38.1 ps ahead at FF
   * - Global route and repair
     - 22 min
     - 16 extra iterations, 0 overflow; 3,674 + 17 hold buffers
   * - Detailed route
     - 75 min
     - router 72.3 min, 0 markers (23,749, 3,067, 1,966, 34 and 6 after
       its passes), peak 36.9 GB
   * - Repair
     - 3 min
     - 51 threshold swaps
   * - Timing ECO
     - 49 min
     - 42 cells added, 90 nets routed in one attempt (router 40.1 min,
       peak 38.0 GB, 15,946 fixed-wire nets); 6 markers of single routed
       nets and none between two nets left by its check
   * - Final
     - 6 min
     - GDS, DEF, netlist, SPEF, layout picture

From the checkout to the final database took 2 hours 53 minutes. Every
stage repeated run r26 figure for figure, the router's markers after each
pass included, and the layout picture came out byte for byte the same.
The timing ECO's router took 40.1 minutes against r26's 34.1 on the same
machine, with the same result.

2. Base revision sign-off
=========================

The base line (hand-off folder, sign-off command, project checks) ran from
05:52 to 06:49. ``signoff run signoff/emmett_dir.toml --record -j 7``
took 45 minutes, beside the scrub revision's ECO stage::

   SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its 94 figures in ``report.json`` equal r26's, apart from the RTL
simulation time (2.2 s against 1.8 s), so ``runs/signoff.csv`` was written
again with the same content and the figures of record r26, section 2,
stand for r27: setup +4.3 ps at SS; hold +19.4, +11.8 and +1.1 ps at SS,
TT and FF; port skew 37.7 ps; clock slew 58.2 ps; worst slew 313.4 ps;
IR drop 1.48% on VDD; 0 opens, shorts and rule violations; 198.1 mW. The
worst setup path ends at ``u_bank_3.bank_macro/wd_in[126]`` and the worst
hold path at ``u_ingress_5.queue.register_file/wdata_in[20]``, both SRAM
pins with typical-only views, so both slacks are estimates.

.. list-table:: Project checks of the base line, run r27
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``handoff``
     - 3 min
     - pass
   * - ``fourstate``, ``fourstate-netlist``
     - 0 min
     - 34 passed, 0 failed, each
   * - ``scan-shift-final``
     - 4 min
     - 32 chains of at most 465 flops, 65 passed, 0 failed
   * - ``check-floorplan``
     - 0 min
     - 111 passed, 0 failed; SLVT share 11.3% of 54,631 cells
   * - ``check-final``
     - 2 min
     - 111 passed, 0 failed; SLVT share 9.8% of 67,897 cells; every
       macro clock pin 41.1 to 69.7 ps ahead of the mean ``clk`` register
       arrival of 436.2 ps at SS

3. Scrub revision
=================

The scrub revision's line started at 05:52 beside the base line. Its
steps, as ``build/signoff/steps/eco.txt`` gives them::

   eco-handoff           104 min  pass
   eco-signoff-command    36 min  pass  SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   eco-fourstate           0 min  pass
   eco-scan-shift          3 min  pass

.. list-table:: ECO stage of the scrub revision, run r27
   :header-rows: 1

   * - Step
     - Figures
   * - Patch
     - 71 cells added, 8 of them flops, 0 base cells moved; 540 changed
       endpoints, 0 unchanged endpoints differing; the 8 flops on ``clk``
       leaves within 1.4 um
   * - Routing, attempt 1
     - router 19.4 min; 1 marker, a held net released to attempt 2
   * - Attempt 2
     - router 16.3 min, 0 markers; the check found 1 marker between two
       nets, kept out in attempt 3
   * - Attempt 3
     - router 14.1 min, 0 markers; the check found 9 markers of single
       routed nets and none between two nets
   * - Repair
     - 33 threshold swaps; a hold miss of 7.0 ps at FF left
   * - Timing ECO
     - 3 hold cells, 6 nets routed in one attempt, 0 markers naming a
       routed net

.. list-table:: Sign-off figures of the scrub revision, run r27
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
     - 16 of 16, 3 of 3, 2 of 2, 24 of 24, 7 of 7 (378 of 48,568 compare
       points rest on 20,000 random cycles)
   * - routing, drc, lvs
     - 0 opens of 70,866 signal nets, 0 shorts, 0 rule violations; drc 3
       of 3; lvs 7 of 7
   * - clocks, electrical, ir
     - port skew 37.7 ps at SS, clock slew 58.2 ps at TT; worst slew
       313.5 ps at SS; 1.48% on VDD, 1.39% on VSS
   * - equiv
     - open: ports, outputs (569 of 569), clocks and resets proved; 234
       of 14,470 registers' next states and 184 of 4,440 macro inputs
       undecided, the same items as in runs r14 to r26

Every figure equals run r26's scrub revision, whose line was started by
hand. ``runs/signoff.csv`` was written again with the same content.
``eco-fourstate`` passed 34 of 34 on the patched RTL and on its netlist,
and ``eco-scan-shift`` 65 of 65 (32 chains of 64 to 472 flops, 14,459
flops).

4. Run time
===========

.. list-table:: Run time of run r27
   :header-rows: 1

   * - Part
     - Time
   * - Checkout to the base revision's final database
     - 2 h 53 min (02:57 to 05:50)
   * - Base line: hand-off folder, sign-off command, project checks
     - 57 min (05:52 to 06:49)
   * - Scrub line: ECO stage and views, sign-off command, simulations
     - 2 h 25 min (05:52 to 08:17)
   * - Whole ``make signoff``
     - 5 h 21 min

The base revision alone meets the run time target of about 4.5 hours
(3 hours 52 minutes); both revisions together do not, and the scrub line
is on the critical path for 1 hour 28 minutes after the base line ends.
Not measured in this run: the run time on another machine type, and a
run with the ECO stage's routing on fewer or more threads.
