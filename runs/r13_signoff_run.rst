.. ----------------------------------------------------------------------------
.. r13_signoff_run.rst    Second make signoff from an empty build folder
.. ----------------------------------------------------------------------------

=================================================
r13 Sign-off run with the scan enable repaired
=================================================

``make signoff`` was run from a clean clone with an empty build folder on
the 15-core, 48 GB machine, 8 threads for the stages and 12 for detailed
routing, with ``SIGNOFF_ARGS="--record -j 10"``. The steps of the scrub
revision were left out of this run by ``SIGNOFF_STEPS``, since its stage
had not yet run on a repaired base database.

The clone started at commit 54ea3a2. Its first global route stage was
stopped when the hold repair found 13,609 endpoints under a 25 ps margin,
and the clone was moved forward to commit 3f92c27, which lowers the
margin. No input of the stages that had run by then (synthesis to clock
tree) changed between the two commits, so make resumed at global routing
and the result is that of a clean run of commit 3f92c27.

1. Cause and fix
================

Run r11 missed hold by 8.0 ps at FF on 17 scan links and broke the slew
limit on 25 scan enable pins. Both came from the global route stage:

- The functional constraints hold ``scan_en`` low, and the resizer leaves a
  net under case analysis alone, so the scan enable tree was never
  repaired after placement. On the r11 global routes the stage's own
  reports showed the same pins at 362 ps against the 320 ps limit.
- The hold repair reached +12.0 ps at FF, and the incremental reroute of
  its buffers left +2.0 ps at one scan input, which extraction took to
  -8.0 ps at sign-off.

The stage now frees the enable for its repair, with a false path from it
(both sign-off modes hold it constant, and its 1 GHz paths were 232 ps
short at the clock gates' SE pins), and repairs hold to 15 ps in rounds
until the rerouted FF slack is at least 12 ps. The global route figures::

   [INFO RSZ-0034] Found 90 slew violations.
   [INFO RSZ-0038] Inserted 142 buffers in 88 nets.
   [INFO RSZ-0046] Found 3520 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3583 hold buffers.
   hold round 1: worst hold slack at FF 2.04 ps after rerouting
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   hold round 2: worst hold slack at FF 15.00 ps after rerouting

As in r11, rerouting took one endpoint, ``u_dir.history_ways[73]``, from
the margin to 2.04 ps, and the second round mended it and 11 others.

The hold repair took 53 minutes of the stage's 79, against about 30
minutes for the whole stage in r11. A stack sample showed the resizer
rerouting its dirty nets globally after each buffer
(``RepairHold::makeHoldDelay`` to ``GlobalRouter::updateDirtyRoutes``),
so its time grows with the number of buffers.

2. Stage times
==============

The stage times below are read from the build folder's file times. The
stages up to the clock tree gave the same figures as in r11: 6,683 hold
buffers at the clock tree stage, macros 45.2 to 80.1 ps ahead of the mean
register arrival at SS, side edge port registers within 21.7 ps of it.

.. list-table:: Stage times, run r13
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - Synthesis, floorplan, power grid
     - 5 min
     - 
   * - Placement
     - 15 min
     - 
   * - Clock tree
     - 9 min
     - 6,683 hold buffers
   * - Global route and repair
     - 79 min
     - 0 overflow after 9 extra iterations, 3,596 hold buffers in two rounds
   * - Detailed route
     - 3 h 49 min
     - 12 threads, section 3
   * - Repair and final
     - 6 min
     - 51 threshold swaps
   * - Views
     - 10 min
     - three corners, one session each
   * - ``signoff run``
     - 63 min
     - ``-j 10``

3. Detailed routing
===================

Each of the router's first iterations took about 1.4 times as long as in
r11, with about 1.4 times the CPU time (10 h 35 min against 7 h 28 min for
iteration 0), on a database with 3,600 more hold buffers.

.. list-table:: Detailed routing, runs r11 and r13
   :header-rows: 1

   * - Iteration
     - r11 time
     - r11 violations after
     - r13 time
     - r13 violations after
     - r13 peak memory
   * - 0
     - 40.1 min
     - 26,210
     - 58.5 min
     - 26,684
     - 33.6 GB
   * - 1
     - 55.3 min
     - 4,649
     - 74.7 min
     - 4,350
     - 37.1 GB
   * - 2
     - 41.9 min
     - 3,145
     - 45.3 min
     - 3,192
     - 37.1 GB
   * - 3
     - 17 min
     - 78
     - 24.1 min
     - 75
     - 37.1 GB
   * - 4 to 7
     - 6 min
     - 0
     - 20.1 min
     - 24, 11, 11, 0
     - 39.1 GB

The router's whole run took 3 h 42 min (38 h 35 min of CPU time) against
2 h 41 min in r11, and the stage 3 h 49 min. Its first two iterations
alone took 2 h 13 min. The extra CPU time comes with 3,600 more hold
buffers and about the same count of violations after each iteration, and
has not been traced further.

4. Repair stage
===============

With extracted parasitics, the repair stage read setup 12.2 ps short on 11
endpoints and mended it with 51 threshold swaps. Hold and slew were left
as they are, since the stage adds no cell::

   Step                Setup ps     TNS ps   Ends  Hold ps   TNS ps   Ends   SS hold   Slew    Cap  Added  Resized
   input                  -12.2      -62.2     11     -3.7    -11.3      6      -5.7      1      0
   threshold swaps          0.0        0.0      0     -3.7    -11.3      6      -5.7      1      0      0       51

Against r11 the FF hold miss fell from 8.0 to 3.7 ps and from 17 to 6
endpoints, and the slew misses from 25 pins to one (``_49915_/A2``,
355 ps), which is not on the scan enable tree. The hold misses left are
the path from ``scan_in[14]`` to a scan input (-3.7 ps) and functional
paths from ``u_multicast.egress_victim_op[22]`` to the ``entry[57]``
registers of ``u_egress_5``'s staging slots (-3.0 to -0.6 ps), whose
clock gates clock them late. These need cells added after routing, which
the flow's stages after global routing do not do.

5. Project checks on the final database
=======================================

``make check-final`` ran on the r13 final database beside the sign-off
run. The floorplan and M7 checks passed 111 of 111 and the SLVT share is
9.8% of 67,432 cells. The macro clock lead check failed as on the r11
database: the banks lie from 45.6 to 77.7 ps ahead of the mean register
arrival at SS and the queue register files from 43.4 to 87.3 ps, with the
``u_egress_4`` register file outside the window::

   Lead: u_egress_4.u_queue.register_file/wclk        86.4 ps  OUTSIDE
   Lead: u_egress_4.u_queue.register_file/rclk        87.3 ps  OUTSIDE
   Lead: mean clk register arrival 430.7 ps at SS, 2 macro clock pins outside 35 to 85 ps

The clock tree stage placed every macro from 45.2 to 80.1 ps ahead on
placement estimates, so routing and extraction moved this one by about
7 ps.

6. Sign-off
===========

The command ran from 22:36 to 23:39 and compared the lock. Its verdict::

   SIGNOFF OPEN emmett_dir (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Sign-off items of run r13 against run r11
   :header-rows: 1

   * - Item
     - r11
     - r13
   * - lock
     - not compared
     - pass, 2 of 2
   * - lvs
     - fail, 17 wires missing from the GDS
     - pass, 7 of 7
   * - drc
     - fail, 27,057 markers
     - pass, 3 of 3; 74,735 markers in 15 rules that stock blocks break too are not judged
   * - slack
     - hold -8.0 ps at FF on 17 endpoints, -2.6 ps at TT
     - setup +3.8 ps at SS; hold +7.3 ps at SS, +5.8 ps at TT, -3.0 ps at FF on 5 endpoints
   * - electrical
     - 25 pins over the slew limit
     - 1 pin over the slew limit (355 ps)
   * - ir
     - pass, 1.48%
     - pass, 1.48% on VDD
   * - routing
     - fail, corner spacing markers on wires without patches
     - pass, 6 of 6
   * - design, size, structure, equiv, bench, coverage, crossings, grid, gatesim, placement, mutants, rtl, macros, power, parasitics, corners, clocks, sdc, constrained, exceptions, goals, faults
     - pass
     - pass

The worst hold path at FF, from the command's report::

   u_multicast.egress_victim_op[22]$_SDFF_PP0_/CLK    0.2282 ^  (leaf clkbuf_leaf_153_clk_regs)
   u_multicast.egress_victim_op[22]$_SDFF_PP0_/QN     0.2638 ^
   _55874_/Y (INVx1)                                  0.2728 v
   _56531_/Y (OA21x2)                                 0.2945 v
   u_egress_5.staging_slot[5].entry[57]$_DFF_P_/D     0.2950 v   data arrival
   u_egress_5.staging_slot[5].u_gate.gate/GCLK        0.2393 ^  (after delaybuf_1_clk, delaybuf_2_clk)
   u_egress_5.staging_slot[5].entry[57]$_DFF_P_/CLK   0.2836 ^
   clock uncertainty 0.0100, library hold time 0.0043 0.2979     data required
   slack (VIOLATED)                                  -0.0030

The slew pin ``_49915_/A2`` (OA211x2) is fed by ``_49913_`` (XOR2x1), about
76 um away, on a net of two pins. Both misses need a cell added or resized
after detailed routing: a delay buffer on the ``entry[57]`` data inputs of
``u_egress_5`` and a stronger driver or a buffer on the slew net, routed
incrementally with every other net held, as the scrub ECO's routing step
does.

``make scan-shift-final`` on the r13 final netlist passed 65 of 65 (32
chains, 14,451 flops).
