.. ----------------------------------------------------------------------------
.. r01_window_depth.rst    First synthesis and the window depth
.. ----------------------------------------------------------------------------

====================================
r01 First synthesis and window depth
====================================

The full RTL of commit a9216e9 was synthesized with ORFS and the settings of
``flow/config.mk`` at the planned window depth of 4, and again at 6, 7 and 8
by setting ``VERILOG_TOP_PARAMS`` on the command line. The statement of work
asks for the depth that comes nearest the estimate of 50,000 cells, within 2
to 8. Yosys reported the following (``synth_stat.txt``).

::

   depth 4    40895 3.21E+04 cells   Chip area for module '\emmett_dir': 32070.477540
   depth 6    44470 3.29E+04 cells   Chip area for module '\emmett_dir': 32870.219700
   depth 7    49594 3.35E+04 cells   Chip area for module '\emmett_dir': 33534.440760
   depth 8    50579 3.39E+04 cells   Chip area for module '\emmett_dir': 33919.761000

The cell counts include the 24 macros. The flip-flops counted in the
netlists were 11,730, 13,483, 14,455 and 15,491.

Depth 7 is 406 cells from the estimate and depth 8 is 579 cells from it.
Depth 8 would also leave the ``clk`` domain with 15,427 flops against the
15,500 that its 31 scan chains of 500 hold. ``WINDOW_DEPTH`` was set to 7 in
commit b441182.

Not checked in this run: timing, which synthesis does not judge here.
