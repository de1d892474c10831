.. ----------------------------------------------------------------------------
.. r10_frozen_route.rst    Spread placement and clustered clock tree, lost in routing
.. ----------------------------------------------------------------------------

=================================================
r10 Spread placement and clustered clock tree
=================================================

The frozen RTL (commit d90fee1) was taken through placement, the clock
tree, global routing and three iterations of detailed routing with the
flow of commit ff7a007, which was committed while the run went on. The
machine was shut down in the fourth detailed routing iteration, and the
build folder went with it, so the run has no routed database and no
sign-off. Its figures below come from the stage logs as they were read
during the run. The release run r11 repeats the same flow from an empty
build folder.

Placement
=========

Run r06 placed at a target density of 0.60 while the standard cells filled
about 27% of the core outside the macros, so the ordering unit's age
matrix was packed into the middle of the central band, where the read
buses of the eight banks meet. Global routing then started with 8,854
overflowing edges. The placement stage now sets its density from the
measured cell area with 20% growth allowed for the tree and repairs, and
places in routability mode with the global router's layer adjustments.
The density came out at 0.409, and the placer's last congestion estimate
was 1.102. A global route with no rip-up iterations, run on the placed
database only to read the map, left 3,400 overflowing edges against
8,854 in r06, none of them in the central band. The rest lay at the pin
faces of the queue macros and in the south channel beside banks 1 and 2.

Clock tree
==========

With the builder's default spacing the register tree spread over 141 ps
at SS, with side edge port registers up to 38 ps after the mean. Builds of
the tree alone on the placed database compared the variants below. The
stage keeps clusters of up to 30 registers within 60 um, buffers every
100 um and branch buffers 50 um from the branch point.

.. list-table:: Register arrivals at SS, tree only, run r10 placement
   :header-rows: 1

   * - Variant
     - All registers from the mean
     - Side edge port registers
     - Standard deviation
   * - Builder defaults
     - -62.5 to +78.4 ps
     - -21.3 to +38.2 ps
     - 26.1 ps
   * - Clusters and spacing (kept)
     - -34.5 to +41.8 ps
     - -17.8 to +19.9 ps
     - 14.2 ps

A probe that read the side edge registers after each step of the stage
showed that their arrivals no longer move once the tree is built. The
move of r07 came from the leaf fix of that stage, which hung up to 22
loads (58.8 fF, a 77 ps stage) on single upper buffers.

.. list-table:: Clock tree stage, run r10, against r07
   :header-rows: 1

   * - Figure
     - r07
     - r10
   * - Side edge port registers from the mean (SS)
     - -2.9 to +33.1 ps
     - -17.3 to +20.6 ps
   * - Side edge port registers from the mean (FF)
     - not recorded
     - -14.2 to +21.7 ps
   * - Macros ahead of the registers (SS)
     - -0.1 to 81.0 ps
     - 45.2 to 80.1 ps
   * - Mean insertion delay, SS and FF
     - not recorded
     - 458.9 and 277.3 ps
   * - Hold endpoints before repair (FF)
     - 2,393
     - 2,979
   * - Hold buffers
     - 6,019
     - 6,683

Every macro lies inside the window of 35 to 85 ps that the specification
derives, and every side edge port register within the 30 ps of the
stage's own check.

Routing
=======

Global routing started with far fewer overflowing edges than r06 and
cleared them in 9 extra iterations (7 min 50 s of routing, 26 minutes for
the stage with its repair). The repair after global routing inserted 136
slew buffers and 922 hold buffers and ended at +10.05 ps of setup slack at
SS and +2.04 ps of hold slack at FF, both placement estimates.

Detailed routing ran on 12 threads. The run was lost in the fourth
iteration, before any database was saved.

.. list-table:: Detailed routing of run r10
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after
     - Peak memory
   * - 0
     - 25.8 min
     - 26,210
     - 33.0 GB
   * - 1
     - 35.4 min
     - 4,649
     - 36.4 GB
   * - 2
     - 14.3 min
     - 3,145
     - not read

Not run or not seen
===================

The fourth and later routing iterations, the repair and final stages,
extraction and every sign-off check. The three iterations took 75.5
minutes, the target for the whole detailed route, with 3,145 violations
left, so detailed routing still runs long. The two slowest iterations
came while the congestion of the queue macro pin faces was still in the
map, which the placement changes did not address.
