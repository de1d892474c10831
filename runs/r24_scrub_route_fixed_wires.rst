.. ----------------------------------------------------------------------------
.. r24_scrub_route_fixed_wires.rst    Scrub patch routed beside fixed wires
.. ----------------------------------------------------------------------------

=====================================================
r24 Scrub patch of r21 routed beside fixed wires
=====================================================

Run r22c left 5 corner spacing pairs of two nets beside the scrub patch,
which failed sign-off's ``routing`` and ``drc`` checks (record r22,
sections 4 and 7). Run r24 routed the same patch database again with
three changes to the ECO routing step, on 8 threads, from the patch that
run r22e had made (``eco/patch.tcl`` unchanged since), on r21's base
build (``ECO_BASE_BUILD``).

1. Held nets beside the guides as fixed wires (commit dc6526a)
==============================================================

The router keeps corner spacing and end-of-line rules to the wires of
regular nets only, not to special wires. A held net whose wire meets an
unwired net's guide, grown by two GCells (0.57 um each) on each side, now
keeps its wire as a FIXED wire of a regular net. A count on the guides of
r22e's fifth attempt gave 4,066, 4,540, 4,897 and 5,525 such nets of
70,556 at a growth of 0, 1, 2 and 4 GCells; all held nets as fixed wires
(36,295) had taken the router past 18.8 GB in run r22d.

Attempt 1 (make eco-handoff from 14:22)::

   Route: 303 nets without wires, 35830 nets held as fixed shapes, 34730 set aside
   Route: 465 nets set aside lie near the unwired nets' guides and are held as fixed shapes, 34265 stay aside
   Route: 4608 held nets meet an unwired net's guide grown by 2 GCells and keep their wires as fixed wires, 0 such nets without guides stay special wires

The router took 41 minutes (iteration 0: 17 minutes and 331 markers;
iteration 1: 14 minutes) and a peak of 26.4 GB, against about 16 minutes
and 9.8 GB an attempt with special wires (r22c, r22e). It ended its nine
passes with 4 markers, all between the fixed wire of net16536 and the
patched net ``eco_scrub_read_select_n_hold_0_output`` on M2, and the step
released no net, since only held nets were released: the next attempt
would have repeated the first.

2. Named fixed wires released (commit 5e151ef)
==============================================

A fixed-wire net that a router marker names is now routed with the
patched nets in the next attempt, as a held net is. The make run was
stopped after attempt 1, and attempts 2 to 6 were started by hand from
attempt 1's database with net16536 added to ``released.txt``, which is
what the step writes at that commit; the stage's input hash was written
for the new scripts first.

Attempt 2 (4,556 fixed-wire nets) ended with 0 markers of the router's
own after 4 passes. The check then named one held net and found two
corner spacing pairs on M3 at via ends::

   Route check: attempt 2, 154 routed nets in 1 boxes, 16 markers name a routed net, 1 held nets named with one
   Corner Spacing | net:_01294_ net:axi_wdata[0] | (131.6700, 3.4370) - (131.6880, 3.4510) on Layer M3
   Corner Spacing | net:clknet_leaf_169_clk_regs net:_42341_ | (147.6180, 10.1570) - (147.6360, 10.1650) on Layer M3

The other 14 markers belong to single nets (``eco_scrub_read_6_output``,
``_01251_`` and ``eco_scrub_count_next_1_output``: end-of-line keep-out,
metal spacing and end-of-line spacing of a net against itself), of the
kind that sign-off did not name in runs r22a and r22c.

``axi_wdata[0]`` had been a fixed wire in attempt 2 (its wire meets the
grown guides of ``_01294_``), and ``_42341_`` and
``clknet_leaf_169_clk_regs`` are both routed nets: the router's own
checks miss these pairs whatever the partner's form, and since the routed
nets are routed afresh on the same guides in each attempt and come out
the same, the pairs would stay. Making the named net a fixed wire, as the
step did, does not move them.

3. Keep-outs at the markers (commit 9c0c5c1)
============================================

The check lists the box of each marker between two nets that names a
routed net, and the next attempt's detailed route has each box, grown by
its layer's minimum spacing (18 nm on M3), as a routing obstruction on
its layer, which the routed nets keep their spacing to; the obstructions
are removed before anything is written. The check of attempt 2 was run
again with this commit (16:26 to 16:36)::

   Route check: attempt 2, 154 routed nets in 1 boxes, 16 markers name a routed net, 1 held nets named with one, 2 markers between two nets
   Route check: attempt 2 makes 1 held nets fixed wires, releases 0 and keeps 2 marker boxes out in attempt 3

Attempt 3 (16:36 to 17:19, check to 17:32) routed with the two
keep-outs, 4,556 fixed-wire nets and 356 router markers after iteration
0, and ended with 0 markers of the router's own and none between two nets
in the check::

   Route: 2 keep-outs at markers of earlier checks
   Route: 66003 held nets have their own wires back, 0 DRC markers, 0 held nets named
   Route check: attempt 3, 154 routed nets in 1 boxes, 14 markers name a routed net, 0 held nets named with one, 0 markers between two nets
   Route check: WARNING 14 markers that name a routed net are left, listed in build/emmett_dir_eco/route/check_3.rpt

The 14 markers left are those of single nets named above. The detailed
router took 41, 34 and 40 minutes in attempts 1 to 3, with peaks of 26.4,
26.5 and 26.7 GB; the check sessions' memory was not measured.

4. Later stages
===============

``make eco-handoff`` was started again at 17:34 on the routed database
(repair, timing ECO, final and views stages), at commit 9c0c5c1.

The repair stage (17:34 to 17:40) met a setup miss of 17.6 ps on 4
endpoints with 32 threshold swaps; one hold miss of 7.7 ps at FF stayed
(``u_error.inject[3]`` SI, as in r22a and r22c)::

   Figures: input                  -17.6      -26.5      4     -7.7     -7.7      1       0.0      0      0
   Figures: threshold swaps          0.0        0.0      0     -7.7     -7.7      1       0.0      0      0      0       32

The timing ECO stage (17:40 to 18:27) added 3 hold cells and routed their
6 nets in one attempt, with 1,722 fixed-wire nets; its detailed route
took 25 minutes at a peak of 22.4 GB, and the check found no marker
naming a routed net::

   Timing ECO: 3 cells added, 0 resized, 9 fill cells under them removed, 6 nets to route
   Route check: attempt 1, 6 routed nets in 2 boxes, 0 markers name a routed net, 0 held nets named with one, 0 markers between two nets
   Figures: after ECO                0.0        0.0      0      0.0      0.0      0       0.0      0      0

The final and views stages ended at 18:36 (``make eco-handoff`` from
17:34, 62 minutes). ``make eco-signoff-command SIGNOFF_ARGS="--record -j
11"`` started at 18:37, with ``make eco-scan-shift`` and ``make
eco-fourstate`` beside it.

``make eco-scan-shift`` passed (32 chains of 64 to 472 flops, 14,459
flops, 65 checks passed, 0 failed) and ``make eco-fourstate`` passed (34
of 34 on the RTL and 34 of 34 on the netlist).

5. Sign-off cut off
===================

The sign-off command did not finish. Its log, read while it ran, had
reached these items, each with a pass: lock, design, size, structure,
bench (16 of 16), crossings, gatesim (24 of 24), mutants (2 of 2), frozen
(7 of 7), coverage (3 of 3), placement, lvs (7 of 7), grid, rtl (7 of 7),
power, parasitics, electrical (13 of 13), slack (42 of 42), corners,
macros and drc (3 of 3); equiv was open, with the same undecided items
as in r22a, and rebuilt and antenna were not applicable. The machine was
shut down at about 19:28, before the routing, ir, clocks, sdc and goals
items and the verdict, and the build folder, the report and the log were
lost with it. Run r24 therefore has no verdict and no row in
``runs/signoff.csv``, and none of the figures above can be read again.
The scrub revision is not signed off.
