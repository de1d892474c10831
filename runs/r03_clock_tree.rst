.. ----------------------------------------------------------------------------
.. r03_clock_tree.rst    First clock tree and its repair
.. ----------------------------------------------------------------------------

===============================
r03 First clock tree and repair
===============================

``flow/cts.tcl`` was run on the placed database of r02 (commit 621d957
scripts, ``make cts`` on 8 threads). It takes the 40 macro clock pins off
``clk``, builds the register tree from a root in the central band, hangs
the macros on it, balances ``clk_ctl`` to ``clk``, reads the constraints
again with propagated clocks and repairs setup and hold at the slow and fast
corners.

::

   Clock: root clkbuf_0_clk at (139.0, 102.5), in the central band
   Clock: clk_ctl delayed by 13 buffers, mean arrival 383.8 ps against 388.8 ps of clk
   [INFO RSZ-0046] Found 9002 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14610 hold buffers.
   [INFO RSZ-0046] Found 549 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 739 hold buffers.
   Clock: slow clk, mean 394.8 ps, 1064 side edge port registers from -5.8 to +22.0 ps
   Clock: side edge port registers within 22.1 ps of the mean arrival
   tns min -13.14

The table compares the placed database with the repaired tree. Slack is the
flow's own estimate from placement parasitics.

==========================  ==========  ==========
Figure                      r02 placed  r03 tree
==========================  ==========  ==========
Setup WNS, slow corner      +35.3 ps    +10.4 ps
Hold TNS                    -15.4 ps    -13.1 ps
Clock skew, ``clk``         ideal       108 ps
Port-register spread        ideal       22.1 ps
Design area                 35,833 um2  37,548 um2
==========================  ==========  ==========

Hold repair inserted 15,349 buffers. A report of a trial tree on the same placement
before repair (4,870 violating endpoints listed) had 2,885 of them on scan
inputs (SI), 1,355 on SRAM inputs and 613 on functional data inputs. The
flow leaves ``scan_en`` free so that shift paths are repaired too, and those
short paths between neighbouring flops see the 108 ps of skew in full. A
tree with less skew would need fewer buffers. The write data bus to bank 7,
the worst path at placement, went to -82 ps with the real tree and was
repaired to +10.8 ps by sizing.

Not checked in this run: routed parasitics, the shift mode on its own, and
whether the remaining 13 ps of hold TNS survives routing.
