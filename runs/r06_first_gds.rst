.. ----------------------------------------------------------------------------
.. r06_first_gds.rst    First routed GDS and first full sign-off run
.. ----------------------------------------------------------------------------

======================================
r06 First routed GDS and full sign-off
======================================

The clock-tree database of r03 (commit 621d957, RTL of commit 7e58d60) was
taken through global routing (``flow/grt.tcl``), detailed routing
(``flow/route.tcl``) and the final stage (``flow/final.tcl``) of commit
5948101 with 8 threads, and ``signoff run`` was run in full on the result.

Global routing
==============

Global routing and its repair gave the figures of r04 and r05 again. The
router's first pass left 8,854 overflowing edges and took 27 extra
iterations, 31 minutes in all, to clear them::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1039573        237001           22.80%             7 /  0 / 2186
   M3             1485445        384469           25.88%             0 / 16 / 1257
   M4             1156710        279196           24.14%             8 /  1 / 3198
   M5             1366455        205559           15.04%             1 / 16 / 707
   M6             1277889        399824           31.29%             8 /  0 / 886
   M7              818019         53177            6.50%             0 / 16 / 620

A pass with no extra iterations wrote the congestion map. Its overflow lies
in three places: the central band between the bank rows (y = 100 to 160 um,
over half of it), the west side strip at the height of ports 1 and 2
(x = 0 to 40 um, y = 120 to 140 um), and the top of the band under bank 6.
The nets there are mostly the age matrix of the ordering unit
(``u_order.older``, 6,203 of the edges' net entries), the read buses of
banks 0 and 1, and the input registers of ports 4 and 5.

Hold buffers
============

A census of the 15,349 hold buffers of the clock-tree stage, each followed
to the first cell that is not a hold buffer, gives the table below.

.. list-table:: Loads of the hold buffers of r03
   :header-rows: 1

   * - Load
     - Buffers
   * - SI pin of a scan flop
     - 12,110
   * - Repair or logic buffer
     - 1,747
   * - D pin of a flop
     - 966
   * - Other logic
     - 464
   * - Queue macro input
     - 62

The SI links that need them cross from one clock branch to another. Sampled
paths at the fast corner show the capture clock of such a link 30 to 57 ps
after the launch clock, for example from the gated clock of egress staging
slot 3 to that of slot 7 of port 3 (211.4 against 268.1 ps), against a
clock-to-output of 28 ps and a hold time of 5 ps. Links within one branch
meet hold with 13 ps and more to spare. The macro clock lead of the tree
stage works: only 62 buffers serve macro inputs.

Detailed routing
================

Detailed routing started from the saved global routes and ended with no
violation after 23 iterations and 3 hours 8 minutes, at a peak of 35.9 GB.
The first four iterations took 2 hours 28 minutes. From the tenth on, the
router worked on the last few dozen violations in single-threaded
iterations of up to 8 minutes.

.. list-table:: Detailed routing iterations of r06
   :header-rows: 1

   * - Iterations
     - Minutes
     - Violations after the last
   * - 0
     - 37.7
     - 33,361
   * - 1
     - 54.0
     - 8,810
   * - 2
     - 35.0
     - 7,267
   * - 3
     - 21.3
     - 1,351
   * - 4 to 9
     - 10.9
     - 47
   * - 10 to 21
     - 25.2
     - 3
   * - 22
     - 3.5
     - 0

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:15:36, elapsed time = 03:07:50, memory = 30142.44 (MB), peak = 35906.88 (MB)
   Total wire length = 982341 um.
   Total number of vias = 926074.

The final stage filled every row with plain filler cells, wrote the DEF, the
netlist and the GDS (the macros as empty cells), extracted the parasitics
and drew the layout picture. The views stage wrote the slow, typical and
fast Liberty views and the abstract LEF.

Sign-off
========

``signoff run signoff/emmett_dir.toml --record`` ran in full on the final
database and GDS, in both modes and at SS, TT and FF, in 39 minutes on 10
cores. Its verdict was FAIL. Sixteen checks failed only because the pending
list still named them as not yet run, and every item under them passed:
gate simulation (44 runs on each netlist), equivalence, RTL against the
final netlist, crossings, placement, macros, grid, routing, antenna, power,
IR drop, DRC, LVS, corners, parasitics and clocks. Design, size, bench,
coverage, mutants, sdc, constrained, exceptions and goals passed. Three
checks stay open::

   OPEN  structure    4 of 6 items passed, 50 s
         fail constant_output: 49 constant outputs not listed under [[allow]] ...
         fail unread_input: 14 unread inputs not listed under [[allow]] ...
   OPEN  slack        35 of 42 items passed, 1332 s
         fail setup/func/SS: -0.11198 ns (at least 0), u_error.inject[11]$_SDFFE_PP0P_/QN to
              u_bank_3.bank_macro/wd_in[191]; 563 of 32396 endpoints miss, by 17 ns in all
         fail hold/func/FF: -0.010187 ns (at least 0), scan_in[19] to u_dir.cor_stored[233]$_DFF_P_/SI;
              9 of 32396 endpoints miss, by 0.02315 ns in all
   OPEN  electrical   7 of 13 items passed, 1330 s
         fail slew/func/SS: 98 pins over; worst _49162_/D 0.4247 ns (at most 0.32) ...

The constant outputs are the AXI responses (always OKAY), five read data
bits that no register holds and the five reserved bits of every egress
message. The unread inputs are the write data bits above bit 18 and the top
byte's strobe. All are by design, and the configuration now lists them under
``[[allow]]`` with their reasons. The pending list keeps slack and
electrical with their figures and drops the rows that nothing fails under.

.. list-table:: Main figures of r06 from the sign-off report
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -112.0 / +195.6 / +264.6 ps
   * - Hold slack, func, SS / TT / FF
     - -6.6 / -7.2 / -10.2 ps
   * - Clock skew, port register skew, clock slew
     - 95.9 ps, 24.0 ps, 31.7 ps
   * - Placed cells, cell area, utilization
     - 73,288, 11,229 um2, 55.4%
   * - Wire length, vias
     - 982,342 um, 926,074
   * - Router violations, DRC violations
     - 0, 0 (88,270 markers in rules that stock blocks break too)
   * - Power, of it macros (workload run)
     - 201.2 mW, 174.9 mW
   * - Static IR drop
     - 1.48% (10.4 mV)

Setup
=====

Of the 563 endpoints that miss setup at SS, 524 are write data inputs of
the bank macros, 36 are registers of the ordering unit (age matrix and pick) and 3 are
clock-gate enables of the ingress windows. The worst path starts at the
error-injection register, whose output flips the chosen bits of every
bank's write data, and ends at bank 3. The macro is clocked 131 ps ahead of
that register at SS, where the clock tree stage aimed at 60 ps from
placement estimates, and two stages of the path drive 21 and 42 fF with
slews of 272 and 246 ps::

   406.5  406.5   clock network delay (propagated)
   166.2  572.7 ^ u_error.inject[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    67.3 1072.6 ^ _46801_/Y (AND2x2_ASAP7_75t_SL)
   164.9 1237.5 ^ place12009/Y (BUFx2_ASAP7_75t_L)
    13.4 1322.3 ^ u_bank_3.bank_macro/wd_in[191] (fakeram7_256x256)
   275.4 1275.4   clock network delay (propagated)          (capture, at the macro)
                            -112.0   slack (VIOLATED)

The flow's own extraction in the final stage gave the same worst slack
(-111.98 ps) and a total of -17.0 ns. The estimate after global routing had
been +0.42 ps, so the step from global-route estimates to extracted wires
cost about 110 ps on these paths.

Next
====

- A timing ECO stage on the routed database, which resizes and buffers the
  write data paths and repairs the slew and the scan-input hold misses.
- The macro clock lead to be set from the write data paths as well as the
  hold of the macro inputs, and judged with extracted parasitics.
- The next clock tree, on the frozen RTL, with the scan chains grouped by
  clock gate (commit 1d8eb89), to show the hold buffers that this saves.

The steps of ``make signoff`` were run one at a time, in a checkout of
commit 5948101 with the same build folder (``make final``, ``make views``,
the command with ``--record``, then ``check-final``, ``scan-shift-final``,
``fourstate`` and ``fourstate-netlist``), not as the one target, and the
flow before global routing was not rebuilt from a clean checkout.

Not checked in this run: the frozen RTL (it differs in the reset
synchronizer and the AXI ready logic, and was placed but not routed), and
the hand-off views against the layout, which no check compares.
