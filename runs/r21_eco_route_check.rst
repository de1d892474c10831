.. ----------------------------------------------------------------------------
.. r21_eco_route_check.rst    Clean checkout and the checked ECO routing
.. ----------------------------------------------------------------------------

==============================================================
r21 Clean checkout and the ECO routing check
==============================================================

Run r21 took a clean clone of commit c39c104 with an empty build folder
through ``make repair``, on 8 threads and 12 for detailed routing, with
no other large job on the machine. The ECO routing step was rewritten
while the run was routing (commits 4cb40ce to 4e4257c), and the clone took
those commits before ``make final``. They change only ``eco/`` and the
timing ECO recipe, so the stages up to the repair are those of c39c104.

1. Stage times
==============

.. list-table:: Stage times, run r21 (database write times)
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - Synthesis, floorplan, power grid
     - 6 min
     - 19:18 to 19:24
   * - Placement
     - 18 min
     -
   * - Clock tree
     - 13 min
     -
   * - Global route and repair
     - 44 min
     - same hold buffers and figures as r19 and r20
   * - Detailed route
     - 2 h 59 min
     - router 2 h 53 min, 0 markers, peak 37.0 GB
   * - Repair
     - 4 min
     - 51 threshold swaps, as in r20

The detailed router repeated r20 marker for marker (23,749, 3,067, 1,966
and 34 after the first four iterations, 0 after the 18th), so the flow is
deterministic at this thread count. Its iterations took less time than in
r20:

.. list-table:: Detailed routing iterations, minutes
   :header-rows: 1

   * - Iteration
     - r20
     - r21
   * - 0
     - 55.1
     - 43.4
   * - 1
     - 77.0
     - 64.4
   * - 2
     - 43.0
     - 41.3
   * - 3
     - 19.9
     - 18.5

Both runs had the machine without another routing job, and r21 also ran
the synthesis of the scrub revision (one thread) during iteration 0, so
the 26 minutes between them are not explained by load. The cause of the
long first iterations is still open.

2. ECO routing beside held nets
===============================

In r20 the timing ECO stage's routes left 10 corner spacing pairs and an
M6 short beside held nets with 0 markers of the router's own. The router
reads held nets as special wires, and its checker applies corner spacing
and end-of-line rules only between polygons of regular nets, so it never
saw those pairs. The short came from the stage: a net whose pin box lay
far from the unwired nets' pin boxes was set aside without shapes, and a
routed net crossed it.

The step now decides which nets are set aside from the extent of each
net's wire, once before the global route from the unwired nets' pin boxes
and again after it from their guides. After each routing attempt,
``eco/check_routes.tcl`` reads the result in a session of its own and runs
the router's checker (``drt::check_drc``) on merged boxes round the routed
nets. A held net that a marker names beside a routed net keeps its wire
as regular routing in the next attempt, where the router sees every rule
to it, and one named a second time is released and routed with the
patched nets. Held nets keep their guides, which the step used to clear
and never restored.

The first form of the change kept every held net with a shape within
1 um of the unwired nets' guides as regular routing. On the ORFS example
gcd that routed the patch with no marker naming a routed net, but on this
block it made 16,172 nets regular, and the router's first pass, in its
incremental mode, behaved as in run r08::

   Route: 240 nets without wires, 64426 nets held as fixed shapes, 6121 set aside
   Route: 16172 held nets within 1 um of the unwired nets' guides keep their wires as regular routing
       Completing 10% with 0 violations.
       elapsed time = 00:06:38, memory = 18770.21 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:40, memory = 28601.71 (MB).

It was stopped at 31 GB, before the machine ran out of memory. Only the
held nets that the check names are regular routing now.

On gcd, with the four nets of one cell rerouted, the check named 6, 3, 1
and 0 markers in four attempts. Given a short written by hand between a
routed net and a held one, the check of commit 4cb40ce named the held net
and handed it on::

   Route check: attempt 1, 4 routed nets in 1 boxes, 7 markers name a routed net, 1 held nets named with one

3. Timing ECO stage on the r21 routes
=====================================

``make final`` at commit 4e4257c ran the timing ECO stage from 00:26 to
01:39 (73 minutes, against 18 in r20) and the final stage to 01:45. The
patch was that of r20, 42 cells and 84 nets. Each routing attempt took
about 17 minutes and its check about 5::

   Route: 240 nets without wires, 64426 nets held as fixed shapes, 6121 set aside
   Route: 2 nets set aside lie near the unwired nets' guides and are held as fixed shapes, 6119 stay aside
   Route check: attempt 1, 90 routed nets in 18 boxes, 16 markers name a routed net, 10 held nets named with one
   Route check: attempt 2, 94 routed nets in 17 boxes, 2 markers name a routed net, 2 held nets named with one
   Route check: attempt 3, 91 routed nets in 18 boxes, 0 markers name a routed net, 0 held nets named with one
   Figures: after ECO                0.0        0.0      0      0.0      0.0      0       0.0      0      0

The first check found the 10 corner spacing pairs that the sign-off
command found on r20's final database (the probe of r20 had missed one
of them) and 6 markers of net31330 alone, and no short. With the 10 held
nets as regular routing, the second attempt left 2 pairs, one of them
with the clock net ``clknet_0_u_egress_4.staging_slot[2].entry_clock``,
and the third none. In the attempts with regular nets the router's first
pass took 5.0 minutes against 3.2 without them. Every timing and slew
figure was met on extracted parasitics after the routing.

.. list-table:: Timing ECO routing, runs r20 and r21
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Attempts
     - 1
     - 3
   * - Router markers at the end
     - 0
     - 0
   * - Checker markers naming a routed net
     - not run (probe: 17)
     - 16, 2, 0
   * - Stage time
     - 18 min
     - 73 min

4. Routing and DRC sign-off
===========================

``signoff run signoff/emmett_dir.toml --only routing,drc -j 10`` on the
r21 final database (20 and 24 minutes) passed every item of both checks
but the pending rows, which had nothing left under them and were removed::

   FAIL  routing      6 of 7 items passed, 1188 s
           fail pending/*: nothing fails under the pending row emmett_dir:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1412 s
           fail pending/*: nothing fails under the pending row emmett_dir:drc: remove the row

No other check of the command was run on this database.
