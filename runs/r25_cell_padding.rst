.. ----------------------------------------------------------------------------
.. r25_cell_padding.rst    Cell padding against the first detailed route passes
.. ----------------------------------------------------------------------------

==================================================
r25 Cell padding and the first detailed route pass
==================================================

The first three passes of the detailed router took 149 minutes in run r21,
after a first pass that left 23,749 markers, most of them on M2 (records
r18, r20, r21). Run r25 tested whether the pins of abutting cells cause
them: a clean clone of commit a55afb0 with one site kept free on each side
of every cell, in global placement (``-pad_left 1 -pad_right 1``) and in
every legalization (``set_placement_padding -global -left 1 -right 1``
after each stage opens its database). The change was not committed. The
run went through ``make route`` on 8 threads, 12 for detailed routing,
with no other large job on the machine, and was stopped in the second
detailed route pass.

1. Machine
==========

Run r25 ran on another machine than r21, and every stage took about
half of r21's time, with or without the change:

.. list-table:: Stage times, runs r21 and r25
   :header-rows: 1

   * - Stage
     - r21
     - r25
   * - Synthesis, floorplan, power grid
     - 6 min
     - 3 min
   * - Placement
     - 18 min
     - 9 min
   * - Clock tree
     - 13 min
     - 7 min (second try, below)
   * - Global route and repair
     - 44 min
     - 22 min
   * - Detailed route, first pass
     - 43.4 min
     - 20.6 min

Run times of runs on different machines therefore compare only through
such a ratio. Run r26, ``make signoff`` at commit e2d7de9 on the same
machine without padding, gives the direct comparison: its first detailed
route pass took 19.1 minutes and left 23,749 markers, marker for marker
as r20 and r21.

2. Clock tree
=============

With the cells padded, the clock tree stage stopped at its own bound:
side edge port registers up to 52.7 ps after the mean arrival at SS,
against 30 ps::

   Clock: slow clk, mean 480.6 ps, 1064 side edge port registers from +3.5 to +52.7 ps
   Error: cts.tcl, 476 side edge port registers lie up to 52.65856651059539 ps from the mean arrival, over 30 ps

All 73 registers over 30 ps are those of socket 3 in the south-west
corner, on 5 leaves below the repeater ``max_length21490`` that the clock
net repair put on ``clknet_4_1_1_clk_regs``, a level-4 net from
(105.5, 62.6) um to leaves as far west as x = 3.5 um. A second repeater,
``wire21491`` on ``clknet_4_2_1_clk_regs``, left leaves in the south
channel up to +65.4 ps, with no port register among them. The repeaters
cost 45 ps each; taken out, the long nets made the same leaves later still
(+61.4 and +78.1 ps), so the long level-4 nets themselves are the cause.
For the routing test the stage was run again with that one check turned
into a message (a copy of the script outside the repository). A second
clone with the padding in legalization only, and the global placement of
r21, kept the side edge port registers within 29.1 ps and the mean
arrival at 451.7 ps, and was not routed.

3. Global and detailed route
============================

The global route needed 15 extra iterations (r21: 16) and ended with no
overflow, 1,374,890 um of wire. The detailed router's first pass::

   [INFO DRT-0199]   Number of violations = 24434.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      382    229      0    674      0    380      0    302      0    687      0    535
   Recheck             27   3044      0   2078      0   1432      0   1091      0    411      0     69
   Short                0    411     31    115     20    442     95    640    130   1398     34    618
   eolKeepOut           0   3969      0    270      0    843      0    529      0    462      0     72
   [INFO DRT-0267] cpu time = 03:47:27, elapsed time = 00:20:37, memory = 29694.45 (MB), peak = 32753.04 (MB)

.. list-table:: First detailed route pass, runs r20, r21, r26 and r25
   :header-rows: 1

   * - Figure
     - r20, r21 and r26 (abutting cells)
     - r25 (one site each side)
   * - Markers after the pass
     - 23,749
     - 24,434
   * - M2 end-of-line keep-out
     - 4,080 (r20)
     - 3,969
   * - M2 recheck
     - 3,069 (r20)
     - 3,044
   * - Time on the machine of r25
     - 19.1 min (r26)
     - 20.6 min
   * - Peak memory
     - 33.1 GB (r26)
     - 32.8 GB

4. Finding
==========

Padding left the first pass's markers, their layers and kinds, and its
time as they were (r26 on the same machine: 19.1 minutes, r25: 20.6), so the pins of abutting
cells are not the cause of the long first passes, and the change was
dropped. The cause stays open. The marker kinds spread over every layer
from M2 to M7 in about the shares of r20, which points away from pin
access alone. The run was stopped in the second pass, so its total
detailed route time was not measured.

What was not run: a detailed route of the clone with padding in
legalization only.
