.. ----------------------------------------------------------------------------
.. r11_signoff_run.rst    First make signoff from an empty build folder
.. ----------------------------------------------------------------------------

===============================================
r11 Sign-off run of the frozen RTL from empty
===============================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` was run from a clean clone
of commit 66cbf3a (frozen RTL of commit d90fee1) with an empty build
folder, on the 15-core, 48 GB machine, 8 threads for the stages and 12
for detailed routing. The flow is that of run r10, which was lost in
detailed routing. Every stage up to global routing gave the same figures
as r10, to the decimal.

Routing is clean, and setup is met at every corner. Hold misses at FF by
8.0 ps on 17 endpoints, the scan enable net breaks the slew limit on 25
pins, and 17 short M2 wire ends of the database are missing from the GDS,
so the block is not signed off.

Stage times
===========

The stage times below are read from the build folder's file times.

.. list-table:: Stage times, run r11
   :header-rows: 1

   * - Stage
     - Time
     - Note
   * - Synthesis, floorplan, power grid
     - 4 min
     - 49,381 cells in the synthesized netlist
   * - Placement
     - 16 min
     - density 0.409, congestion estimate 1.102
   * - Clock tree
     - 8 min
     - 6,683 hold buffers
   * - Global route and repair
     - 30 min
     - 0 overflow after 9 extra iterations, 922 hold buffers
   * - Detailed route
     - 2 h 41 min
     - 12 threads, peak 36.5 GB, 0 violations
   * - Repair and final
     - 13 min
     - 57 threshold swaps
   * - Views
     - 5 min
     - three corners, one session each
   * - ``signoff run``
     - 1 h 31 min
     - ``-j 10``
   * - Own checks
     - 9 min
     - four-state, scan shift, floorplan, M7 and SLVT checks

``make signoff`` took 5 h 37 min in all (``time``: real 336m38s), against a target of 4.5 hours. Detailed
routing alone took 2 h 41 min, where the same iterations of r10 had run
1.5 times faster on a machine of the same size. The router's own figures:

.. list-table:: Detailed routing, run r11
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after
     - Peak memory
   * - 0
     - 40.1 min
     - 26,210
     - 33.0 GB
   * - 1
     - 55.3 min
     - 4,649
     - 36.5 GB
   * - 2
     - 41.9 min
     - 3,145
     - 36.5 GB
   * - 3
     - 17.4 min
     - 78
     - 36.5 GB
   * - 4 to 6
     - 5.9 min
     - 0
     - 36.5 GB

Clock tree
==========

The clock tree stage ended with the figures of r10. After routing, with
extracted parasitics, the final stage read the trees below.

::

   Final: slow clk, 14394 registers from 385.2 to 472.7 ps, 427.8 ps on average
   Final: fast clk, 14394 registers from 230.3 to 280.9 ps, 255.2 ps on average

Timing
======

The repair stage read -21.4 ps of setup slack at SS on 10 endpoints after
detailed routing, and 57 threshold swaps met it. Sign-off met setup at SS,
TT and FF in both modes. Hold misses at TT and FF::

   fail hold/func/FF: -0.008001 ns (at least 0), u_egress_5.staging_slot[6].entry[45]$_DFF_P_/QN
        to u_egress_5.staging_slot[4].entry[14]$_DFF_P_/SI; 17 of 32399 endpoints miss, by 0.04676 ns in all
   fail hold/func/TT: -0.002597 ns (at least 0), ...; 2 of 32399 endpoints miss, by 0.003204 ns in all

The misses are scan links, an SDFH output wired straight to the next
flop's scan input, and scan inputs fed from the ``scan_in`` ports. On the
worst, the capturing flop is clocked 45 ps after the launching one, and
the global route repair, which held 12 ps of hold margin on placement
estimates, saw less skew there than the routed tree gives.

The scan enable distribution breaks the slew limit::

   fail slew/func/SS: 25 pins over; worst u_egress_6.staging_slot[11].entry[46]$_DFF_P_/SE 0.3659 ns (at most 0.32)
   fail slew/func/FF: 24 pins over; worst u_egress_6.staging_slot[11].entry[46]$_DFF_P_/SE 0.3724 ns (at most 0.32)

The worst net is driven by one BUFx10 (``place18983``) with 36 loads, most
of them BUFx5 to BUFx10 inputs of the next level. The global route repair
aimed at 15% below the limit with placement estimates, and the routed
slew came out above it.

One attempt mended both on the routed database with threshold swaps only:
a slower flavour on the cell nearest the endpoint of each hold path that
kept 25 ps of setup slack, and a faster flavour on each driver of a slow
edge. On this database it met hold at SS by the stage's estimate, which
sign-off had already met, left 19 endpoints at -8.0 ps at FF, with no cell
on 143 of the paths under 8 ps that could be swapped, and swapped one
driver on the slew nets with no gain. It is not part of the flow.

Worst paths
===========

The worst setup path at SS is the error injection decode into the bank
write data, with the clock tree lines cut. Bank 2 is clocked at 330 ps,
134 ps before the launching register and 98 ps before the mean register
arrival of 427.8 ps. At the end of the clock tree stage every macro lay 45
to 80 ps before the mean, so the lead of this one left the specification's
window of 35 to 85 ps after routing. The other macros were not read::

   Startpoint: u_error.inject[4]$_SDFFE_PP0P_
   Endpoint: u_bank_2.bank_macro (rising edge-triggered flip-flop clocked by clk)
     31   20.1128    0.0428    0.0786    0.4597 ^ clkbuf_leaf_168_clk_regs/Y (BUFx8_ASAP7_75t_L)
      6    4.5365    0.0597    0.0905    0.5550 v u_error.inject[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     33   38.5658    0.1086    0.0846    0.7667 ^ place16813/Y (BUFx5_ASAP7_75t_L)
     41   44.5586    0.1261    0.1125    0.8792 ^ place16812/Y (BUFx5_ASAP7_75t_L)
      2   27.5811    0.1252    0.0714    1.2404 ^ place14319/Y (BUFx3_ASAP7_75t_L)
                     0.0951    0.0086    1.2490 ^ u_bank_2.bank_macro/wd_in[91] (fakeram7_256x256)
                     0.0376    0.0032    1.3303 ^ u_bank_2.bank_macro/clk (fakeram7_256x256)
                              -0.0500    1.2503   library setup time
                                         0.0013   slack (MET)

The worst hold path at FF is a scan link between the flops of two clock
gates of one egress staging buffer. The capturing gate's output reaches
its flop 44 ps after the gate, the launching one 38 ps::

   Startpoint: u_egress_5.staging_slot[6].entry[45]$_DFF_P_
   Endpoint: u_egress_5.staging_slot[4].entry[14]$_DFF_P_
      1    1.2175    0.0101    0.0163    0.1993 ^ u_egress_5.staging_slot[6].u_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
                     0.0093    0.0007    0.2371 ^ u_egress_5.staging_slot[6].entry[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      2    5.4575    0.0349    0.0395    0.2765 v u_egress_5.staging_slot[6].entry[45]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                     0.0354    0.0022    0.2788 v u_egress_5.staging_slot[4].entry[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      1    1.5419    0.0120    0.0154    0.2381 ^ u_egress_5.staging_slot[4].u_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
                     0.0108    0.0015    0.2822 ^ u_egress_5.staging_slot[4].entry[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.0046    0.2868   library hold time
                                        -0.0080   slack (VIOLATED)

Deck and GDS
============

The ``lvs`` and ``drc`` checks found 17 wires of the database missing from
the GDS, and the deck found markers in rules that the router keeps and
that r06 passed::

   fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 262.194 7.983 um,
        on M2 at 262.194 61.443 um, on M2 at 9.114 70.083 um, on M2 at 9.114 70.857 um, on M2 at 46.734 77.643 um and 12 more
   fail rule/V1.M2.EN.2: 24924 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rule/M3.S.6: 1792 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/M2.S.6: 326 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

The repair stage, new in this run, extracts the routed wires before it
saves its database, and extraction rewrites each wire without the
router's patches, the small rectangles that give vias their enclosure and
fill notches. The final stage then streamed a layout without them. The
missing wires were wire ends that the rewrite left as 3 nm segments with
no extension, such as on net ``_02949_``, which the DEF reader cut::

   VIA23 ( * 7983 ) VIA23 ( 262200 * ) ( 262197 * 0 )

KLayout warned on 21 such wires while streaming ("Joining path (or parts
of it) because of short-edged begin or end segments"). Streaming with the
reader's joined paths gave the same M2 geometry.

The repair stage now makes its swaps again on a fresh copy of the routed
database and saves that (commit f7e850e). On the routed database of r11,
the repair stage of that commit, the final stage and ``signoff run --only
drc,lvs`` and ``--only routing`` gave the results below. The final stage
streamed with no warning. The command's own router check (``routing``) had found the same
cause in r11::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

.. list-table:: Deck and GDS checks on the r11 routed database
   :header-rows: 1

   * - Check
     - r11, commit 66cbf3a
     - r11 route, repair of commit f7e850e
   * - ``drc``
     - fail, 27,057 markers in 144 windows
     - pass, 0 markers
   * - ``lvs``
     - fail, 17 wires missing from the GDS
     - pass, 7 of 7
   * - ``routing``
     - fail, 5 of 22 items
     - pass, 6 of 6

Sign-off
========

The command's last line, and its figures (``runs/signoff.csv``)::

   SIGNOFF FAIL emmett_dir (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, electrical;
        not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table:: Main figures of the sign-off run, r11
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, TT, FF
     - +1.3, +234.4, +307.7 ps
   * - Hold slack at SS, TT, FF
     - +1.0, -2.6, -8.0 ps
   * - Mean clock arrival at SS, TT, FF
     - 427.8, 317.4, 255.2 ps
   * - Clock skew, port skew
     - 87.5, 39.8 ps
   * - Cells, synthesized and placed
     - 49,381 and 64,752
   * - Utilization
     - 54.3%
   * - Wire length
     - 1,088,330 um
   * - Power, of it the macros
     - 197.9 mW, 174.9 mW
   * - Static IR drop
     - 1.48%
   * - Line, branch and mutant scores
     - 100%, 100%, 100%

The project's own checks all passed: the four-state simulation (34 of 34
on the RTL and on the synthesized netlist), the scan shift through all 32
chains of the final netlist (65 of 65, longest chain 465 flops), the
floorplan checks on the placed and final databases (111 of 111 each, no
M7 shape of the 67,492 routed nets in the reserved bands, 33.6% of the M7
tracks in bands) and the SLVT share (10.2% of 64,752 cells on the final
database).

Not run or not seen
===================

The ``lock`` check found no lock to compare in the clone, where the
project's own CI also runs. The SRAMs have a typical view only, so every
figure that rests on a path through them is an estimate.
