.. ----------------------------------------------------------------------------
.. r20_clean_flow_to_timing_eco.rst    Clean checkout through detailed route
.. ----------------------------------------------------------------------------

==============================================================
r20 Clean checkout from synthesis to the timing ECO stage
==============================================================

Run r20 took a clean clone of commit 8361622 with an empty build folder
through ``make route`` and then ``make timing_eco``, on 8 threads and 12
for detailed routing, with no other job on the machine. It is the first
detailed route of the flow with the clock tree of run r15, the batch hold
repair of the global route stage and the layer shares of run r18. The run
was made through the timing ECO stage only: the final stage, the views
and ``signoff run`` were not reached in the session, so no sign-off figure
below comes from it.

1. Stage times
==============

.. list-table:: Stage times, run r20 (database write times)
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - Synthesis, floorplan, power grid
     - 7 min
     - 11:26 to 11:33
   * - Placement
     - 19 min
     -
   * - Clock tree
     - 14 min
     - macros 44.9 to 57.6 ps ahead at SS
   * - Global route and repair
     - 45 min
     - 0 overflow after 16 extra iterations; 246 repair buffers; 3,674 + 17
       hold buffers, FF hold 8.04 ps after round 1, 15.00 ps after round 2
   * - Detailed route
     - 3 h 25 min
     - 12 threads, 0 markers, peak 37.1 GB; router's own time 3 h 20 min
   * - Repair
     - about 10 min
     - 51 threshold swaps
   * - Timing ECO
     - 18 min (16:44 to 17:02)
     - 42 cells added, 90 nets routed in one attempt, 0 router markers

The global route stage gave the same figures as run r19 (3,674 and 17 hold
buffers, 8.04 and 15.00 ps), so the stages to global route repeat exactly
at 8 threads.

2. Detailed routing by iteration
================================

.. list-table:: Detailed routing by iteration, runs r13 and r20
   :header-rows: 1

   * - Iteration
     - r13 minutes
     - r13 markers after it
     - r20 minutes
     - r20 markers after it
   * - 0
     - 58.5
     - 26,684
     - 55.1
     - 23,749
   * - 1
     - 74.7
     - 4,350
     - 77.0
     - 3,067
   * - 2
     - 45.3
     - 3,192
     - 43.0
     - 1,966
   * - 3
     - 24.1
     - 75
     - 19.9
     - 34
   * - 4 and later
     - 19.9
     - 0
     - 5.5
     - 0 (after iteration 17)

Run r18 took part of r13's detailed routing time for the load of other
jobs on the machine. Run r20 had the machine to itself and its first three
iterations took 175 minutes against 178.5 in r13, so that explanation does
not hold: the load was not the cause. The layer shares of run r18 left
11% fewer markers after iteration 0 and 30 to 40% fewer after iterations 1
and 2, but iterations 0 to 2 rip up every net in every worker that holds a
marker, and after iteration 0 nearly every worker holds one, so the time
did not fall. After iteration 0 the markers were mostly on M2 (4,080
end-of-line keep-out, 3,069 recheck, 541 end-of-line, 518 short) and on
M3 (2,274 recheck, 728 metal spacing). The cause of the long first
iterations is still open.

3. Timing on the routes
=======================

Figures of the repair stage, read with extracted parasitics (columns of
``flow/timing.tcl``: setup at SS, hold at FF, hold at SS, slew and
capacitance misses):

::

  Figures: input                  -25.0     -183.8     16     -0.8     -2.0      3       0.0     13      0
  Figures: threshold swaps          0.0        0.0      0     -0.8     -2.0      3       0.0     13      0      0       51
  Timing ECO: 42 cells added, 0 resized, 0 fill cells under them removed, 84 nets to route
  Figures: before routing           0.0        0.0      0      0.0      0.0      0       0.0      0      0     42        0
  Route: 1 new cells have no free M2 track, 6 held nets over them are routed with the patched nets
  Route: 90 patched nets to route
  Route: 70547 held nets have their own wires back, 0 DRC markers, 0 held nets named
  Figures: after ECO                0.0        0.0      0      0.0      0.0      0       0.0      0      0

The routed database missed setup by 25.0 ps on 16 endpoints, which 51
threshold swaps closed, hold at FF by 0.8 ps on 3 endpoints, and the slew
limit on 13 pins. The timing ECO stage then added 42 cells with every
figure met on placement estimates for the new nets, routed 90 nets with 0
router markers, and met every figure again on extracted parasitics after
routing. With the clock tree and hold repair of r15, hold after routing
came within 1 ps, against -3.0 ps at sign-off in run r13. The stage's
routes beside held nets are what left the corner spacing markers of run
r17, and no checker has read this run's routes for them.

4. Routing of the timing ECO stage
==================================

After the final stage, ``signoff run signoff/emmett_dir.toml --only
routing,drc -j 10`` read the final database (35 and 32 minutes)::

  fail rules/Corner_Spacing/M2: 3 ... _20783_ and net31332 at 120.690 106.551 um, _29500_ and _29501_ at 144.673 104.859 um, net1028 and net31350 at 144.240 1.215 um
  fail rules/Corner_Spacing/M3: 7 ... _01399_ and net31363 at 261.351 190.411 um, _02504_ and net31329 at 148.167 113.065 um, _06213_ and u_ingress_3.window_data[60] at 37.647 46.699 um and 4 more
  fail rules/Short/M6: 2 ... net14416 and net31333 at 72.249 161.680 um, net14416 and net31333 at 72.252 161.680 um
  fail shorts: 1 shorts: net14416 to net31333 on M6 at 72.252 161.680 um
  fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (203.00, 121.42) in emmett_dir
  SIGNOFF PARTIAL emmett_dir (not signed off): 0 passed; open: routing, drc; ...

Ten corner spacing pairs, against five in run r17, each at a net that the
stage routed or released beside a net that it held, and one short on M6
over 9.4 um between net31333, a net of the patch, and net14416. The
short has a cause in the stage's own code: ``eco/route_nets.tcl`` gives a
held net no shapes ("set aside") when its pin box lies more than 10 um
from the pin box of every unwired net, but a routed net may leave its
own pin box, and net31333's M6 wire ran over the wire of net14416, which
the router did not see. The set-aside test must use the global route
guides of the unwired nets, with a margin, instead of their pin boxes.

The probe ``flow/probe_eco_routes.tcl`` (commit of this record), run by
hand on the stage's routed database, ran the router's checker on a box
around each of the 90 routed nets (about 10 s a box, 15 minutes in all)
and listed 17 markers that name a routed net: 9 of the 10 corner spacing
pairs of the command and the M6 short, and 6 markers on net31330 alone
(end-of-line and spacing on M3 at 199.51 61.53 um) that the command did
not report. It missed the pair of ``_21813_`` and
``u_dir.wr_marks[2]``, whose nets neither list names. Over all boxes the
checker gave 273 distinct markers, most of them in base routes that the
command passes (177 end-of-line keep-out, 39 metal spacing), so only the
markers that name a routed net can steer the stage.

5. What was not run
===================

- The views, the project's checks and the other checks of ``signoff run``
  on this run's databases.
- The scrub revision's stages.
