.. ----------------------------------------------------------------------------
.. r21_eco_route_check.rst    Clean checkout and the checked ECO routing
.. ----------------------------------------------------------------------------

==============================================================
r21 Clean checkout and the ECO routing check
==============================================================

Run r21 took a clean clone of commit c39c104 with an empty build folder
through ``make repair``, on 8 threads and 12 for detailed routing, with
no other large job on the machine. The ECO routing step was rewritten
while the run was routing (commits 4cb40ce to 4e4257c), and the clone took
those commits before ``make final``. They change only ``eco/`` and the
timing ECO recipe, so the stages up to the repair are those of c39c104.

1. Stage times
==============

.. list-table:: Stage times, run r21 (database write times)
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - Synthesis, floorplan, power grid
     - 6 min
     - 19:18 to 19:24
   * - Placement
     - 18 min
     -
   * - Clock tree
     - 13 min
     -
   * - Global route and repair
     - 44 min
     - same hold buffers and figures as r19 and r20
   * - Detailed route
     - 2 h 59 min
     - router 2 h 53 min, 0 markers, peak 37.0 GB
   * - Repair
     - 4 min
     - 51 threshold swaps, as in r20

The detailed router repeated r20 marker for marker (23,749, 3,067, 1,966
and 34 after the first four iterations, 0 after the 18th), so the flow is
deterministic at this thread count. Its iterations took less time than in
r20:

.. list-table:: Detailed routing iterations, minutes
   :header-rows: 1

   * - Iteration
     - r20
     - r21
   * - 0
     - 55.1
     - 43.4
   * - 1
     - 77.0
     - 64.4
   * - 2
     - 43.0
     - 41.3
   * - 3
     - 19.9
     - 18.5

Both runs had the machine without another routing job, and r21 also ran
the synthesis of the scrub revision (one thread) during iteration 0, so
the 26 minutes between them are not explained by load. The cause of the
long first iterations is still open.

2. ECO routing beside held nets
===============================

In r20 the timing ECO stage's routes left 10 corner spacing pairs and an
M6 short beside held nets with 0 markers of the router's own. The router
reads held nets as special wires, and its checker applies corner spacing
and end-of-line rules only between polygons of regular nets, so it never
saw those pairs. The short came from the stage: a net whose pin box lay
far from the unwired nets' pin boxes was set aside without shapes, and a
routed net crossed it.

The step now decides which nets are set aside from the extent of each
net's wire, once before the global route from the unwired nets' pin boxes
and again after it from their guides. After each routing attempt,
``eco/check_routes.tcl`` reads the result in a session of its own and runs
the router's checker (``drt::check_drc``) on merged boxes round the routed
nets. A held net that a marker names beside a routed net keeps its wire
as regular routing in the next attempt, where the router sees every rule
to it, and one named a second time is released and routed with the
patched nets. Held nets keep their guides, which the step used to clear
and never restored.

The first form of the change kept every held net with a shape within
1 um of the unwired nets' guides as regular routing. On the ORFS example
gcd that routed the patch with no marker naming a routed net, but on this
block it made 16,172 nets regular, and the router's first pass, in its
incremental mode, behaved as in run r08::

   Route: 240 nets without wires, 64426 nets held as fixed shapes, 6121 set aside
   Route: 16172 held nets within 1 um of the unwired nets' guides keep their wires as regular routing
       Completing 10% with 0 violations.
       elapsed time = 00:06:38, memory = 18770.21 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:40, memory = 28601.71 (MB).

It was stopped at 31 GB, before the machine ran out of memory. Only the
held nets that the check names are regular routing now.

On gcd, with the four nets of one cell rerouted, the check named 6, 3, 1
and 0 markers in four attempts. Given a short written by hand between a
routed net and a held one, the check of commit 4cb40ce named the held net
and handed it on::

   Route check: attempt 1, 4 routed nets in 1 boxes, 7 markers name a routed net, 1 held nets named with one

3. Timing ECO stage on the r21 routes
=====================================

``make final`` at commit 4e4257c ran the timing ECO stage from 00:26 to
01:39 (73 minutes, against 18 in r20) and the final stage to 01:45. The
patch was that of r20, 42 cells and 84 nets. Each routing attempt took
about 17 minutes and its check about 5::

   Route: 240 nets without wires, 64426 nets held as fixed shapes, 6121 set aside
   Route: 2 nets set aside lie near the unwired nets' guides and are held as fixed shapes, 6119 stay aside
   Route check: attempt 1, 90 routed nets in 18 boxes, 16 markers name a routed net, 10 held nets named with one
   Route check: attempt 2, 94 routed nets in 17 boxes, 2 markers name a routed net, 2 held nets named with one
   Route check: attempt 3, 91 routed nets in 18 boxes, 0 markers name a routed net, 0 held nets named with one
   Figures: after ECO                0.0        0.0      0      0.0      0.0      0       0.0      0      0

The first check found the 10 corner spacing pairs that the sign-off
command found on r20's final database (the probe of r20 had missed one
of them) and 6 markers of net31330 alone, and no short. With the 10 held
nets as regular routing, the second attempt left 2 pairs, one of them
with the clock net ``clknet_0_u_egress_4.staging_slot[2].entry_clock``,
and the third none. In the attempts with regular nets the router's first
pass took 5.0 minutes against 3.2 without them. Every timing and slew
figure was met on extracted parasitics after the routing.

.. list-table:: Timing ECO routing, runs r20 and r21
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Attempts
     - 1
     - 3
   * - Router markers at the end
     - 0
     - 0
   * - Checker markers naming a routed net
     - not run (probe: 17)
     - 16, 2, 0
   * - Stage time
     - 18 min
     - 73 min

4. Routing and DRC sign-off
===========================

``signoff run signoff/emmett_dir.toml --only routing,drc -j 10`` on the
r21 final database (20 and 24 minutes) passed every item of both checks
but the pending rows, which had nothing left under them and were removed::

   FAIL  routing      6 of 7 items passed, 1188 s
           fail pending/*: nothing fails under the pending row emmett_dir:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1412 s
           fail pending/*: nothing fails under the pending row emmett_dir:drc: remove the row

No other check of the command was run on this database.

5. Full sign-off of the final database
======================================

At commit d049afc, whose flow files are those of 4e4257c, the steps of
``make signoff`` for the base revision ran one after another on the r21
databases, beside the scrub revision's ECO stage (record r22): ``make
handoff`` (6 minutes), ``make signoff-command SIGNOFF_ARGS="--record -j
8"`` (84 minutes), ``fourstate``, ``fourstate-netlist``,
``scan-shift-final`` (7 minutes), ``check-floorplan`` and
``check-final`` (5 minutes). Every step passed. This is not one
``make signoff`` from a clean checkout: the flow ran to the repair stage at
commit c39c104, the timing ECO and final stages at 4e4257c, and the
sign-off steps at d049afc. The command's verdict::

   SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Main figures of the sign-off command on the r21 final database
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS
     - +4.5 ps, ``u_dir.candidate[1].terms[1].way_sharers[0]`` to ``u_bank_3.bank_macro/wd_in[126]``
   * - Setup, func, TT and FF
     - +222.6 and +299.0 ps, ``sock4_tx_credit`` to ``u_egress_4.credit_count[5]``
   * - Hold, func, SS and TT
     - +19.2 and +11.7 ps, scan paths into SI pins
   * - Hold, func, FF
     - +1.1 ps, ``u_ingress_5.input_data[20]`` to ``u_ingress_5.queue.register_file/wdata_in[20]``
   * - Slew, SS
     - 0 pins over; worst 313.4 ps against 320 ps
   * - Capacitance, FF
     - 0 pins over; worst 21.39 fF against 23.04 fF
   * - Port register skew, ``clk``
     - 37.9 ps at SS against 50 ps; 0 of 1,112 port registers over
   * - Clock slew, TT
     - 58.2 ps against 60 ps
   * - Routing
     - 0 opens of 70,787 signal nets, 0 shorts, 0 rule violations
   * - DRC deck
     - 0 judged markers on 144 of 720 windows; 78,064 markers in 15 rules that stock blocks break too are not judged
   * - Static IR drop
     - 1.48% on VDD, 1.39% on VSS, against 3%
   * - Power
     - 198.1 mW on the ``workload`` test at TT
   * - LVS, equivalence, gate simulation, mutants, coverage
     - 7 of 7, 6 of 6, 22 of 22, 2 of 2, 3 of 3

The project's own checks on the same databases: the four-state simulation
passed 34 of 34 on the RTL and on the synthesized netlist, the scan shift
through every chain of the final netlist passed, the floorplan and M7
checks passed 111 of 111, the SLVT share was 9.8% of 67,897 cells against
32%, and every macro clock pin lay 41.0 to 69.6 ps ahead of the mean
``clk`` register arrival at SS (436.3 ps) with the final SPEF, inside the
specification's window of 35 to 85 ps (``scripts/macro_lead.tcl``). The
``macro_lead`` pending row is removed.

The worst setup path at SS, from the command's report (clock tree
buffers between ``clkbuf_1_1_1_clk_regs`` and the leaf left out)::

   Startpoint: u_dir.candidate[1].terms[1].way_sharers[0]$_DFF_P_
   Endpoint: u_bank_3.bank_macro (rising edge-triggered flip-flop clocked by clk)
        2   17.7026    0.0653    0.0370    0.0370 ^ clk (in)
       30   22.8828    0.0457    0.0813    0.4663 ^ clkbuf_leaf_171_clk_regs/Y (BUFx8_ASAP7_75t_L)
        4   18.4729    0.2396    0.1602    0.6282 ^ u_dir.candidate[1].terms[1].way_sharers[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.8695    0.0257    0.1190    0.7471 v _47057_/Y (XNOR2x2_ASAP7_75t_R)
        2    4.3010    0.0413    0.0608    0.8080 ^ _47058_/Y (XNOR2x2_ASAP7_75t_R)
        1    0.8854    0.0159    0.0657    0.8736 v _47062_/Y (XNOR2x2_ASAP7_75t_R)
        2    2.3054    0.0214    0.0318    0.9054 ^ _47063_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.9115    0.0128    0.0345    0.9399 v _47093_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.9728    0.0129    0.0245    0.9644 v _47094_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.6208    0.0116    0.0270    0.9914 ^ _47095_/Y (XNOR2x2_ASAP7_75t_SL)
        2   37.7405    0.2162    0.0842    1.0756 ^ _47096_/Y (AND2x2_ASAP7_75t_SL)
        2   16.6808    0.0584    0.0818    1.1574 ^ place12970/Y (BUFx5_ASAP7_75t_L)
        2   28.2099    0.1268    0.0699    1.2273 ^ place12968/Y (BUFx3_ASAP7_75t_L)
                       0.1479    0.0540    1.2813 ^ u_bank_3.bank_macro/wd_in[126] (fakeram7_256x256)
        1   25.2230    0.0704    0.0568    1.3635 ^ u_bank_3.bank_macro_clock_buffer/Y (BUFx5_ASAP7_75t_L)
                       0.0530    0.0023    1.3658 ^ u_bank_3.bank_macro/clk (fakeram7_256x256)
                                -0.0300    1.3358   clock uncertainty
                                -0.0500    1.2858   library setup time
                                           0.0045   slack (MET)

The worst hold path at FF::

   Startpoint: u_ingress_5.input_data[20]$_DFF_P_
   Endpoint: u_ingress_5.queue.register_file
                       0.0192    0.0012    0.2330 ^ u_ingress_5.input_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.8786    0.0234    0.0365    0.2695 ^ u_ingress_5.input_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5918    0.0057    0.0158    0.2853 ^ hold23277/Y (BUFx2_ASAP7_75t_R)
        1    0.5571    0.0047    0.0043    0.2896 v _59319_/Y (INVx1_ASAP7_75t_R)
        2    8.9150    0.0255    0.0172    0.3067 v place17114/Y (BUFx2_ASAP7_75t_L)
                       0.0201    0.0030    0.3097 v u_ingress_5.queue.register_file/wdata_in[20] (fakeregfile_64x64)
                       0.0351    0.0057    0.2486 ^ u_ingress_5.queue.register_file/wclk (fakeregfile_64x64)
                                 0.0100    0.2586   clock uncertainty
                                 0.0500    0.3086   library hold time
                                           0.0011   slack (MET)

Both worst paths end at SRAM macro pins, whose timing views are typical
only, so both slacks are estimates. The hold margin at FF is 1.1 ps.

Run time from the checkout: 4 hours 24 minutes to the repair stage, 73
minutes of timing ECO and 6 minutes of final stage, then 6 minutes of
views, 84 minutes of the command (with the scrub revision's ECO stage on
4 threads beside it) and 12 minutes of the project's checks: about 7
hours 25 minutes of run time for the base revision, against the target
of about 4.5 hours for the whole ``make signoff``.
