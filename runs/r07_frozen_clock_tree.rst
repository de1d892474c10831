.. ----------------------------------------------------------------------------
.. r07_frozen_clock_tree.rst    Clock tree of the frozen RTL, grouped chains
.. ----------------------------------------------------------------------------

================================
r07 Clock tree of the frozen RTL
================================

The frozen RTL (commit d90fee1) was synthesized, floorplanned on the fixed
outline, placed with the scan chains grouped by clock gate (commit 1d8eb89)
and taken through ``flow/cts.tcl`` with 4 threads. Placement passed the
floorplan checks (111 of 111), the scan shift (65 of 65) and
``signoff --early``.

The grouped chains cut the hold work of the tree stage by more than half.
One round of hold repair met every endpoint, where r03 needed two::

   r03   [INFO RSZ-0046] Found 9002 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 14610 hold buffers.
         [INFO RSZ-0032] Inserted 739 hold buffers.
   r07   [INFO RSZ-0046] Found 2393 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 6019 hold buffers.
         [INFO RSZ-0033] No hold violations found.

.. list-table:: Clock tree stage of r03 and r07
   :header-rows: 1

   * - Figure
     - r03
     - r07
   * - Hold endpoints before repair (FF)
     - 9,002
     - 2,393
   * - Hold buffers
     - 15,349
     - 6,019
   * - Setup before repair (SS, estimate)
     - not recorded
     - -109.9 ps, bank 4 write data
   * - Setup after repair (SS, estimate)
     - +10.4 ps
     - +10.4 ps
   * - Macros ahead of the registers (SS)
     - 4.5 to 96.8 ps
     - -0.1 to 81.0 ps
   * - Side edge port registers from the mean (SS)
     - -5.8 to +22.0 ps
     - -2.9 to +33.1 ps

The stage then stopped on its own check of the port registers, which holds
the side edges to 30 ps, the sign-off command's bound for ASAP7 and tighter
than the specification's 50 ps::

   Clock: side edge port registers within 33.1 ps of the mean arrival
   Error: cts.tcl, 407 side edge port registers lie up to 33.0681195898286 ps from the mean arrival, over 30 ps

The stage saved no database. The setup misses before repair are the bank
write data paths of r06 again, seen here with placement estimates.

Three further runs of the stage tried to pull the late registers in
before the repair: on each leaf, the side edge port registers more than
12 ps after the mean moved to a buffer of their own, hung on a nearby tree
buffer whose arrival should meet the mean (649 registers on 87 buffers).
Each made the spread wider at the stage's final check, so the change was
not kept.

.. list-table:: Side edge port registers at SS after the tried fixes
   :header-rows: 1

   * - Attempt
     - Spread from the mean
   * - None (r07)
     - -2.9 to +33.1 ps
   * - Buffer hung by an estimated delay, within 150 um
     - -7.0 to +54.3 ps
   * - Within 60 um, two passes with the measured delay
     - -22.8 to +83.2 ps
   * - As above, with a relay beside the tree buffer
     - -47.6 to +76.5 ps

The arrivals that the stage measured while it hung the buffers did not
hold at its end, after hold repair, legalization and the constraints read
again, and the cause was not found.

Next: find why those arrivals moved, then balance the side edge port
registers in the tree stage, and set the macro clock lead from the write
data paths as well as from the macros' hold.
