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

Next: balance the side edge port registers in the tree stage (the tree
builder placed them up to 33 ps late), and set the macro clock lead from
the write data paths as well as from the macros' hold.
