.. ----------------------------------------------------------------------------
.. r31_clean_signoff.rst    Sign-off of both revisions from a clean checkout
.. ----------------------------------------------------------------------------

====================================================
r31 Sign-off of both revisions from a clean checkout
====================================================

Run r31 is ``make signoff ECO_THREADS=8 SIGNOFF_ARGS="--record -j 7"`` in
a clean checkout of commit fcb52a5 with an empty build folder, on the
machine of r29 and r30 (OpenROAD 26Q2, Yosys 0.69, 15 cores, 47 GB).
Commit fcb52a5 has the RTL, patches, constraints, flow and sign-off
configuration of the present tree. The commits after it changed only the
README, the documents, ``runs/`` and the reason text of pending rows.

The make started at 03:10. At 07:16, twelve seconds into its final stage,
it was stopped together with every other process of the machine's session.
At 07:35 the same command was started again in the same checkout and build
folder, with nothing in either changed. A stage is redone when its inputs'
content changes, so the second make kept the databases that the first had
written through the timing ECO stage, redid the final stage, whose outputs
had not been written, and ran every step after it.

1. Stages to the final database
===============================

The first make ran beside the end of run r30 until 03:58. Its stage
times, from the files that each stage wrote:

.. list-table:: Base revision stages, run r31
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (49,381 cells)
     - 2 min
   * - Floorplan and power grid
     - 4 min
   * - Placement
     - 10 min
   * - Clock tree
     - 17 min
   * - Global route (0 overflow after 13 extra iterations)
     - 21 min
   * - Detailed route (0 markers)
     - 79 min
   * - Repair
     - 3 min
   * - Timing ECO (25 hold cells, three routing attempts)
     - 108 min
   * - Final, in the second make (two flavour swaps by the lead step)
     - 4 min

The synthesized netlist and the placement, clock tree, global route,
detailed route, repair and timing ECO databases are equal byte for byte
(sha256) to those of run r29, which r30 reused. The final stage's
database, DEF and netlist are equal byte for byte to r30's, its SPEF
differs only in the date line, and its GDS only in the dates of the
library and of its 183 structures. The lead step made r30's two swaps::

   u_bank_2.bank_macro_clock_buffer BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
   u_bank_2.bank_macro_clock_relay BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL

2. Base revision
================

The base line's steps, from ``build/signoff/steps/base.txt``::

   handoff                 2 min  pass
   signoff-command        42 min  pass  SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   fourstate               0 min  pass
   fourstate-netlist       0 min  pass
   scan-shift-final        3 min  pass
   check-floorplan         0 min  pass
   check-final             2 min  pass

The base line ended at 08:30, 55 minutes after the second start. Of the
94 figures in the command's ``report.json``, only the RTL
simulation time differs from r30's. The worst SRAM paths, from the
command's reports, in ns::

   Startpoint: u_dir.encoded[206]$_DFFE_PN_
   Endpoint: u_bank_3.bank_macro (rising edge-triggered flip-flop clocked by clk)
                       0.0667    0.0076    1.2773 ^ u_bank_3.bank_macro/wd_in[249] (fakeram7_256x256)
                                -0.0550    1.2818   library setup time
                                           0.0045   slack (MET)

   Startpoint: u_egress_3.queue_read_addr[2]$_SDFFE_PP0P_
   Endpoint: u_egress_3.u_queue.register_file
                       0.0302    0.0015    0.3212 v u_egress_3.u_queue.register_file/raddr_in[2] (fakeregfile_64x64)
                                 0.0550    0.3175   library hold time
                                           0.0036   slack (MET)

.. list-table:: Base revision, run r31
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +0.2 ps at SS (into the clock gate
       ``u_ingress_1.slot[2].gate.gate``); worst SRAM setup +4.5 ps;
       hold +18.1, +10.6 and +3.6 ps at SS, TT and FF
   * - ``clocks``
     - ``clk`` port register skew 27.4 ps at SS against 50 ps; clock slew
       58.4 ps at TT against 60 ps
   * - ``ir``
     - 1.48% on VDD, 1.47% on VSS, against 3%
   * - ``electrical``
     - worst slew 300.9 ps at SS against 320 ps
   * - ``routing``, ``drc``, ``lvs``
     - 0 opens of 71,446 signal nets, 0 shorts, 0 rule violations; 0
       judged DRC markers; 7 of 7
   * - ``power``
     - 198.1 mW at TT on the ``workload`` test
   * - Four-state, scan shift
     - 34 of 34 on RTL and on the netlist; 32 chains of 64 to 465 flops,
       14,451 flops, 65 passed
   * - Floorplan, M7, SLVT
     - 111 of 111 on the placed and the final database; 1,536 of 4,567 M7
       tracks (33.6%) reserved; SLVT 9.7% of 68,543 cells (6,671)
   * - Macro clock lead
     - mean ``clk`` register arrival 454.8 ps at SS, every macro clock
       pin 44.3 to 78.0 ps ahead, 0 outside 35 to 85 ps

3. Scrub revision
=================

The scrub revision's line started at 07:39, when the final stage of the
second make had ended, beside the base line. Its steps::

   eco-handoff           152 min  pass
   eco-signoff-command    53 min  pass  SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   eco-fourstate           0 min  pass
   eco-scan-shift          4 min  pass

The hand-off step's 152 minutes hold 74 minutes in which the router of the
scrub revision's timing ECO was held stopped (section 4), so the ECO stage
took about 78 minutes of work (79 minutes in r30).

.. list-table:: Stages of the scrub revision, run r31
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis of the patched RTL
     - 1 min
     - 49,437 cells
   * - Patch
     - 7 min
     - 540 changed endpoints, 0 unchanged endpoints differing; 71 cells
       added, 8 of them flops on ``clk`` leaves, none moved
   * - Routing of the patched nets
     - 40 min
     - two attempts of 20 and 18 minutes; the second left r30's 4 markers
       on the routed net ``_41411_`` in one 8 by 18 nm box on M2, listed
       by the step and left to sign-off
   * - Repair
     - 3 min
     - 64 threshold swaps
   * - Timing ECO
     - 15 min of work
     - 1 hold cell, routed in one attempt with 0 markers
   * - Final and views
     - 9 min
     - 0 flavour swaps by the lead step

The final netlist, DEF and SPEF (but for its date line) are equal to r30's
scrub revision, and so is the GDS but for the dates of the library and of
its 187 structures. The patch database is equal to r30's byte for byte,
but the databases of the routing, repair, timing ECO and final stages are
not, although the final DEF and netlist are; the cause was not looked
into. The synthesized netlist differs in the build folder's name in its
``src`` attributes.

Of the 100 figures in the command's ``report.json``, only the RTL
simulation time differs from r30's. The sign-off command's routing check
found 0 opens, shorts or rule violations, and its DRC deck 0 judged
markers, so the 4 router markers were not confirmed by either.

.. list-table:: Scrub revision, run r31
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - open, 4 of 6 items: ports, outputs, clocks and resets proved;
       registers (234 of 14,470 next states) and macros (184 of 4,440
       inputs) undecided, the items and counts of r30, under the
       ``tool:`` rows ``emmett_dir_eco:equiv:registers`` and
       ``emmett_dir_eco:equiv:macros``
   * - ``slack``
     - setup +0.2 ps at SS; hold +18.1, +10.6 and +3.8 ps at SS, TT and
       FF
   * - ``frozen``, ``goals``
     - 0 changes to ports, clock tree, placement, pins, pin order and
       outline; 79 cells added or moved against at most 250
   * - ``clocks``, ``ir``
     - port register skew 27.4 ps at SS; 1.48% on VDD, 1.47% on VSS
   * - Every other item of the command
     - pass, 28 passed in all
   * - Four-state, scan shift
     - 34 of 34 on the patched RTL and on its netlist; 32 chains of 64 to
       472 flops, 65 passed

4. Run r32
==========

Run r32 is the same command in a clean checkout of commit 5e92366 with an
empty build folder, started at 07:36 beside the second make of r31 to get
one make that runs from start to end. Its synthesized netlist and its
floorplan, power grid, placement, clock tree, detailed route and repair
databases are equal byte for byte to r31's. Its global route database is
not (52 bytes shorter, with the same overflow figures in the log), though
the detailed route made from it is; the cause was not looked into. Its
detailed router took 83 minutes.

The detailed routers of this flow peak at about 36 GB and those of the
scrub revision's ECO stage at 17 to 26 GB, against 47 GB on the machine.
So that two routers would not run together, the router of r31's scrub
timing ECO was held stopped from 08:35 until r32's detailed route ended at
09:50, and r32's first timing ECO routing attempt from 09:56 until r31's
scrub final database was written at 10:05. r31's sign-off command, which
was not held, ran from 10:11 beside that routing attempt. At 10:17 the
kernel ended the router (33 GB) for want of memory::

   Out of memory: Killed process 14602 (openroad.bin) total-vm:34369080kB, anon-rss:33227604kB
   make[1]: *** [flow/backend.mk:91: build/emmett_dir/timing_eco/timing_eco.odb] Error 137
   make final failed: no sign-off step was run

r32 ended there. A run of the whole make from a clean checkout takes about
six hours on this machine, so it was not started again.

5. Outcome
==========

The second make of r31 ended at 11:10 with exit status 0.

- Base revision: SIGNOFF PASS with the 55 ps SRAM checks, and every
  project check passes, by ``make signoff`` from a clean checkout and an
  empty build folder. The make ran in two starts, and the stages through
  the timing ECO come from the first.
- Scrub revision: SIGNOFF OPEN on equiv's registers and macros items
  alone, every other item and project check passing.
- Every figure of both revisions equals r30's but the RTL simulation time,
  so ``runs/signoff.csv`` is unchanged.
- Not done: one make that runs from a clean checkout to both sign-offs in
  a single start. r32 was to be that run, and it was lost to the memory
  limit.
