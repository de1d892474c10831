.. ----------------------------------------------------------------------------
.. r22_scrub_eco_on_r21.rst    Scrub revision on the signed-off r21 database
.. ----------------------------------------------------------------------------

===========================================
r22 Scrub revision on the r21 final database
===========================================

Run r21's final database passed sign-off (record r21, section 5). Run
r22 took it through the ECO stage of the scrub revision three times:
r22a with the code of commit d049afc, r22b with the fix of commit
a1dfb89, and r22c with that of 4810abe. Each used the scrub revision's
synthesis that r21's clone had built (``make eco-synth``) and r21's base
build (``ECO_BASE_BUILD``).

1. Run r22a (commit d049afc, 4 threads)
=======================================

``make eco-handoff`` ran from 03:27 to 05:44 (137 minutes), beside the
base revision's sign-off steps: patch 14 minutes, routing 82, repair 10,
timing ECO 14, final 7 and views 10. The patch was that of the earlier
runs::

   Patch: 540 endpoints changed, 8 of them on new registers
   Patch: 0 unchanged endpoints differ between the database and the patched netlist
   Patch: 76 cells added, 0 base cells moved, 368 fill cells under new cells removed, 872181 put back
   Patch: new cells in bank channels 0, beside error_log 72, elsewhere 4

The 8 flops of ``u_error.scrub_count`` joined two ``clk`` leaves within
1.4 um and chain 17, which grew to 472 flops. The routing step took all
four attempts, and its check named fewer markers after each without
reaching none::

   Route: attempt 1 releases 2 held nets to attempt 2
   Route check: attempt 2, 139 routed nets in 1 boxes, 35 markers name a routed net, 26 held nets named with one
   Route check: attempt 3, 152 routed nets in 1 boxes, 22 markers name a routed net, 12 held nets named with one
   Route check: attempt 4, 146 routed nets in 1 boxes, 9 markers name a routed net, 5 held nets named with one
   Route check: WARNING 9 markers that name a routed net are left, listed in build/emmett_dir_eco/route/check_4.rpt

The repair stage closed a setup miss of 17.3 ps with threshold swaps, and
the timing ECO stage added 4 hold buffers (hold -6.9 ps at
``u_error.inject[3]`` SI), routed their 8 nets in one attempt with no
checker marker, and met every figure.

``signoff run signoff/emmett_dir_eco.toml -j 6`` on that database (92
minutes) gave::

   SIGNOFF FAIL emmett_dir_eco (not signed off): 25 passed; failed: routing, drc, lvs, record; open: equiv; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Sign-off of run r22a
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass; setup +4.5 ps at SS, hold +19.2, +11.7 and +0.7 ps at SS, TT and FF
   * - electrical
     - pass; worst slew 314.0 ps at SS
   * - frozen
     - pass; 0 changes to ports, clock tree, placement, pins, pin order and outline
   * - goals
     - pass; 80 cells added or moved against at most 250; die 69,056 um2
   * - bench, coverage, mutants, gatesim, rtl
     - pass, 16 of 16, 3 of 3, 2 of 2, 24 of 24, 7 of 7
   * - equiv
     - open under its ``tool:`` row: 234 registers and 184 macro inputs undecided, as in r14
   * - lvs
     - fail: net20429 shorted to the inside of ``u_error.scrub_count[4]`` and ``[6]``, and net12988 to net14258
   * - routing
     - fail: corner spacing 2 on M2, 2 on M3, 1 on M5; shorts 2 on M2 (the same flops and net20429) and 1 on M5 (net12988 and net14258)
   * - drc
     - fail: 2 M3.S.6 corner-to-corner markers, at the M3 corner spacing pairs
   * - record
     - error: ``runs/signoff.csv`` has no row for ``emmett_dir_eco`` (the run had no ``--record``)

Every corner spacing pair and the M5 short that sign-off found are
among the 9 markers that the routing step's check had left. The M2
shorts are not: the check boxes only the routed nets, and net20429 was
a held net.

2. Causes
=========

The M5 short: net12988 was a held net named by the check after attempt
2, so it stayed regular routing in attempts 3 and 4, and the router moved
part of it along its guides at x 110 um, where the new cells lie from x
135 to 150 um, onto net14258. That
net had been set aside, without shapes, since it lay far from every
unwired net's pin box and guide. From commit a1dfb89 the guides of the
regular nets choose the held nets too.

The M2 shorts: net20429's M2 wire runs at 11.682 to 11.700 um over
``u_error.scrub_count[4]`` (placed MX at y 11.610 um), on the cell's own M2
obstruction at 0.072 to 0.090 um from its edge, and over
``u_error.scrub_count[6]`` on another. The scan flop
``SDFHx1_ASAP7_75t_L`` has M2 pins and four M2 obstructions. The patch put
the flops where fill stood under base wires, and the routing step, which
holds base wires as fixed shapes, checked them only for free M2 tracks
over the new cells. From commit 4810abe the first attempt also releases
every held net with M2 within the M2 spacing of a new cell's M2 pin or
obstruction. On r22a's patch database that test names 16 nets, net20429
among them. The same commit gives the routing step six attempts in place
of four.

3. Run r22b (commit a1dfb89, 8 threads)
=======================================

With the first fix only, attempt 3 held 37,758 nets as fixed shapes
against 35,220 in r22a, and attempt 4 left no short, but 19 checker
markers. The run was stopped there for the second fix.

4. Run r22c (commit 4810abe, 8 threads)
=======================================

``make eco-handoff ECO_BASE_BUILD=<r21 build> ECO_THREADS=8`` reused the
patch and released the 16 nets in the first attempt::

   Route: 16 held nets have M2 within spacing of a new cell's M2 pin or obstruction and are routed with the patched nets
   Route: 153 patched nets to route
   Route check: attempt 2, 155 routed nets in 1 boxes, 24 markers name a routed net, 18 held nets named with one
   Route check: attempt 3, 158 routed nets in 1 boxes, 16 markers name a routed net, 12 held nets named with one
   Route check: attempt 4, 163 routed nets in 1 boxes, 11 markers name a routed net, 5 held nets named with one

Of the 11 markers after attempt 4, 7 are corner spacing pairs of two
nets and 4 belong to ``eco_scrub_read_6_output`` alone, which the router's
own run left clean and which sign-off did not name in r22a. The last two
attempts::

   Route check: attempt 5, 162 routed nets in 1 boxes, 6 markers name a routed net, 2 held nets named with one
   Route check: attempt 6, 161 routed nets in 1 boxes, 14 markers name a routed net, 5 held nets named with one
   Route check: WARNING 14 markers that name a routed net are left, listed in build/emmett_dir_eco/route/check_6.rpt

After attempt 6, 5 corner spacing pairs of two nets are left (4 on M3
beside the patch, 1 on M5 at x 61.9 um), with 9 markers of single nets
(``eco_scrub_read_6_output`` and ``scan_en``). Each attempt took about 16
minutes on 8 threads with its check, 95 minutes for the six.

The M5 pair shows why the pairs do not clear. net12995 passes the patch
at x 147.9 um, where the check after attempt 4 named it beside a routed
net, so it was regular routing in attempt 5. The router changed it in
that attempt at x 61.9 um, 73 um west of the nearest new cell, where it
ended at a corner of the held net12988. net12988, named for that, was
regular in attempt 6, and the router changed it at the same place, where
it ended at a corner of the held net12982. The router rips up a regular
net wherever its own run finds a marker on it, and its checker finds
markers on base routes that its detailed route left clean (record r17,
section 4); it then routes the net beside special wires, to which it
keeps no corner spacing. A regular net that the router changes is one of
the routed nets, so the check names only its partner, which becomes
regular in turn. The routing step has to hold the nets round the patch
in a form that the router checks fully and never rips up; that change is
not made.

The repair stage closed a setup miss of 14.7 ps with 14 threshold swaps;
the timing ECO stage added 4 hold buffers (hold -7.2 ps at FF), routed
their 8 nets in one attempt with no checker marker, and met every figure::

   Figures: after ECO                0.0        0.0      0      0.0      0.0      0       0.0      0      0

The route stage ended at 07:53, repair at 08:00, timing ECO at 08:13,
final at 08:20 and views at 08:28 (``make eco-handoff`` from 06:48, 100
minutes on 8 threads). ``signoff run signoff/emmett_dir_eco.toml --record
-j 10`` started at 08:30.

5. Run r22d: held nets as fixed wires (commit c15fd9a, reverted)
================================================================

The router checks corner spacing against the wires of regular nets. A
form of the routing step kept the held nets as special wires for the
global route only, and for the detailed route wrote each held net's wire
again as a regular net's FIXED wire, shape for shape (on the ORFS example
gcd, 431 of 431 nets had the same wire after FIXED and back). On gcd the
first attempt then left no checker marker naming a routed net, where
special wires had left 6. On the scrub patch of r21, on 4 threads, pin
access took 11 minutes 20 seconds, and the router's first pass with
36,295 fixed nets passed 18.8 GB, when a watchdog of this run stopped it;
special wires kept the step near 8 GB. Commit bccb6d8 reverts the change.

6. Run r22e: named held nets as fixed wires (commit 639b6e6)
=============================================================

Only the held nets that the check names keep their wires in the next
attempt, as FIXED wires of regular nets in place of regular routing. The
router then checks every rule against them and cannot rip them up, so it
has to move the routed net. On gcd the markers naming a routed net went
6, 1 and 0 in three attempts, against 6, 3, 1 and 0 with regular
routing. r22e ran ``make eco-route`` from r22c's patch on 4 threads from
08:37. Attempts 1 and 2 were those of r22c (no held net named yet; the
router's peak 8.4 GB in attempt 2). The check session of attempt 2 was
stopped at 09:13 by this run's own watchdog, set at 20 GB, which the
router's checker passed on the one merged box round the routed nets; the
check sessions of r22c had not been watched. The check of attempt 2 and
attempts 3 to 6 were started again by hand at 09:18 with the recipe's
settings and a watchdog at 30 GB.

Continued by hand, the check named 24, 15, 10, 8 and 5 markers naming a
routed net after attempts 2 to 6, against 24, 16, 11, 6 and 14 in r22c.
After attempt 6 one corner spacing pair of two nets is left
(``_17887_`` and ``clknet_leaf_169_clk_regs`` on M3) with 4 markers of
``eco_scrub_read_6_output`` alone. r22e was not taken further.

7. Sign-off of r22c
===================

``signoff run signoff/emmett_dir_eco.toml --record -j 10`` (08:30 to
about 10:00)::

   SIGNOFF FAIL emmett_dir_eco (not signed off): 26 passed; failed: routing, drc; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

LVS passes: both shorts of r22a are gone. Routing fails on 5 corner
spacing pairs (4 on M3 beside the patch, 1 on M5 at x 61.9 um) and DRC on
3 M3.S.6 markers at three of them, the pairs that the routing step's
check had left. equiv stays open under its ``tool:`` row. Setup +2.4 ps
at SS and hold +0.7 ps at FF; 80 cells added or moved. The command wrote
the scrub revision's rows of ``runs/signoff.csv``.

8. Not run or not seen
======================

The assertion of r22d and r22e that the router left every fixed wire as
it was has never been seen to fail. r22e's database was not taken
through the later stages or sign-off.
