.. ----------------------------------------------------------------------------
.. r30_lead_trim.rst    Macro clock lead trim and sign-off of both revisions
.. ----------------------------------------------------------------------------

=========================================================
r30 Macro clock lead trim and sign-off of both revisions
=========================================================

Run r30 is ``make signoff ECO_THREADS=8 SIGNOFF_ARGS="--record -j 7"`` at
commit c59d6d1, started at 01:50 on the build folder of run r29, on the
same machine (OpenROAD 26Q2, Yosys 0.69). The stages are redone when
their inputs' content changes. Since r29 (commit 0fe4106) only the final
stage's inputs changed (``flow/final.tcl``, the new ``flow/lead.tcl`` and
the two make files that name them), so synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, repair and timing ECO
kept r29's databases, and the make redid the final stage and everything
after it: the base revision's views and checks, and the whole of the
scrub revision's line.

1. Macro clock lead
===================

r29's macro clock lead check (``scripts/macro_lead.tcl`` on the final
SPEF) found ``u_bank_2.bank_macro/clk`` 29.2 ps ahead of the mean ``clk``
register arrival at SS, against the specification's 35 to 85 ps (section
6.4). The clock tree stage's closing report had estimated 48.9 ps. A timing report on r29's final database and SPEF gives
its clock path::

   clkbuf_2_3_1_clk/Y (BUFx12_ASAP7_75t_L)                    1200.4
   delaybuf_2_clk/Y (BUFx12_ASAP7_75t_L)                      1236.9
   delaybuf_3_clk/Y (BUFx12_ASAP7_75t_L)     fanout 7, 47.3 fF 1273.2
   u_bank_2.bank_macro_clock_relay/Y (BUFx12_ASAP7_75t_L)      1312.9
   u_bank_2.bank_macro_clock_buffer/Y (BUFx5_ASAP7_75t_L)      1398.9
   u_bank_2.bank_macro/clk (fakeram7_256x256)                 1401.2

The macro's clock arrives at 425.6 ps, 1.4 ps before the clock tree
stage's estimate of 427.0 ps, while the mean register arrival fell from
the estimate's 475.9 ps to 454.8 ps. So the lead fell with the registers'
step, which this branch did not share. The relay drives a wire of 104 um
(24.8 fF, 1,487 ohm in the SPEF, 14 ohm/um, below the 19 ohm/um of the
estimate), and the pin buffer drives the macro's 25.5 fF clock pin in
86.0 ps. Why the branch kept its estimated arrival while most others
followed the registers was not isolated.

The same session tried the threshold flavours of the two buffers that
serve this macro alone, which change no wire:

.. list-table:: Lead of ``u_bank_2.bank_macro/clk`` at SS, r29 final database and SPEF
   :header-rows: 1

   * - Pin buffer (BUFx5)
     - Relay L (BUFx12)
     - Relay SL
     - Relay R
   * - L
     - 29.2 ps
     - 37.5 ps
     - 14.8 ps
   * - SL
     - 42.1 ps
     - 50.2 ps
     - 27.9 ps
   * - R
     - 7.9 ps
     - 16.4 ps
     - -7.0 ps

Larger pin buffers of L flavour gave 17.9 to 42.9 ps, but a larger cell
has another outline and would need its wires routed again. The paths
through this macro have room: at SS its worst input setup slack was
+67.9 ps, and at FF its worst input hold slack +25.2 ps and its worst
output hold slack +136.8 ps.

Commit c59d6d1 makes this a step of the final stage, before fill
(``flow/lead.tcl``). It reads the parasitics of the routed database (the
timing ECO stage's SPEF when that stage routed, else the repair stage's),
and every macro with a clock pin outside 35 to 85 ps has the flavours of
its branch's own buffers tried among L, SL and R at the same size; the
combination nearest 52 ps with every clock pin of the macro inside the
window is kept. The stage stops if a setup or hold figure got worse.

In r30 the step found one macro outside and made two swaps::

   Lead: u_bank_2.bank_macro 29.2 to 29.2 ps, outside 35 to 85 ps; branch u_bank_2.bank_macro_clock_buffer (BUFx5_ASAP7_75t_L), u_bank_2.bank_macro_clock_relay (BUFx12_ASAP7_75t_L)
   Lead: u_bank_2.bank_macro now 50.2 ps
   Lead: 2 flavour swaps, 0 macros left outside the window

The check on the final SPEF then gave::

   Lead: mean clk register arrival 454.8 ps at SS, 0 macro clock pins outside 35 to 85 ps
   Lead: PASS

with every macro clock pin from 44.3 to 78.0 ps ahead. In the scrub
revision's final stage the step found no macro outside the window (0
swaps).

2. Base revision
================

The final stage took 4.6 minutes. The base line's steps then ran::

   handoff                 3 min  pass
   signoff-command        45 min  pass  SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   fourstate               0 min  pass
   fourstate-netlist       0 min  pass
   scan-shift-final        4 min  pass
   check-floorplan         0 min  pass
   check-final             2 min  pass

The four-state simulations' compiled benches were current from r29, so
those steps only ran them.

.. list-table:: Base revision, run r30
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +0.2 ps at SS (into the clock gate
       ``u_ingress_1.slot[2].gate.gate``); hold +18.1, +10.6 and +3.6 ps
       at SS, TT and FF, in both modes
   * - Worst SRAM paths
     - setup +4.5 ps at SS into ``u_bank_3.bank_macro/wd_in[249]`` and
       hold +3.6 ps at FF into ``u_egress_3.u_queue.register_file/raddr_in[2]``,
       both against 55 ps (lines below)
   * - ``clocks``
     - ``clk`` port register skew 27.4 ps at SS against 50 ps; clock slew
       58.4 ps at TT against 60 ps
   * - ``ir``
     - 1.48% on VDD, 1.47% on VSS, against 3%
   * - ``electrical``
     - worst slew 300.9 ps at SS against 320 ps
   * - ``routing``, ``drc``
     - 0 opens of 71,446 signal nets, 0 shorts, 0 rule violations; 0
       judged DRC markers
   * - ``power``
     - 198.1 mW at TT on the ``workload`` test
   * - Four-state, scan shift
     - 34 of 34 on RTL and netlist; 32 chains of 64 to 465 flops, 65
       passed
   * - Floorplan, SLVT, macro clock lead
     - 111 of 111 on the placed and the final database; SLVT 9.7% of
       68,543 cells (6,671); every macro clock pin 44.3 to 78.0 ps ahead

The worst SRAM paths, from the command's reports, in ns::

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

Of the figures that ``--record`` writes to ``runs/signoff.csv``, only the
power differs from r29's (198.065 against 198.062 mW). r29's record did
not take the port skew, IR drop or slew from its report, so those were
not compared.

3. Scrub revision
=================

The scrub revision's line started at 01:50, beside the base line.

Its steps ran::

   eco-handoff            79 min  pass
   eco-signoff-command    41 min  pass  SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   eco-fourstate           0 min  pass
   eco-scan-shift          4 min  pass

.. list-table:: Stages of the scrub revision, run r30
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis of the patched RTL
     - 2 min
     - 49,437 cells (the sign-off command's count)
   * - Patch
     - 7 min
     - 540 changed endpoints, 0 unchanged endpoints differing between the
       database and the patched netlist; 71 cells added, 8 of them flops
       on ``clk`` leaves within 2.0 um of a base register, none moved
   * - Routing of the patched nets
     - 43 min
     - 150 patched nets, two attempts of 19 and 21 minutes: the first
       left one held net named by a marker and two markers between two
       nets, which the second held as a fixed wire and kept out; the
       second left 4 markers that name only the routed net ``_41411_``
       (one M2 metal spacing and three end-of-line markers in one 8 by
       18 nm box), which the step lists and leaves to sign-off
   * - Repair
     - 3 min
     - setup -28.2 ps at 25 endpoints before, 64 threshold swaps
   * - Timing ECO
     - 17 min
     - 1 hold cell, 2 nets routed in one attempt with 0 markers
   * - Final and views
     - 7 min
     - 0 flavour swaps by the lead step

The sign-off command's routing check found 0 rule violations, 0 shorts and
0 opens of 71,525 signal nets, and its DRC deck 0 judged markers, so the
4 router markers left by the routing step were not confirmed by either.

.. list-table:: Scrub revision, run r30
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - open, 4 of 6 items: ports, outputs (569 of 569), clocks (14,470)
       and resets (14,470) proved; registers (234 of 14,470 next states)
       and macros (184 of 4,440 inputs) undecided, the items and counts
       of r27. Both are the ``tool:`` rows
       ``emmett_dir_eco:equiv:registers`` and ``emmett_dir_eco:equiv:macros``
       of ``signoff/pending``, which name no other item, so a regression
       of a proved item is not covered by a pending row (not tried)
   * - ``slack``
     - pass; setup +0.2 ps at SS; hold +18.1, +10.6 and +3.8 ps at SS,
       TT and FF, the FF path into ``u_egress_3.u_queue.register_file``
       against 55 ps
   * - ``frozen``, ``goals``
     - 0 changes to ports, clock tree, placement, pins, pin order and
       outline; 79 cells added or moved against at most 250
   * - ``clocks``, ``ir``, ``electrical``
     - port skew 27.4 ps at SS; 1.48% on VDD and 1.47% on VSS; worst
       slew 300.9 ps at SS
   * - ``routing``, ``drc``, ``lvs``
     - 0 opens of 71,525 signal nets, 0 shorts, 0 rule violations; 3 of 3;
       7 of 7
   * - Every other item of the command
     - pass (28 passed in all)
   * - Four-state, scan shift
     - 34 of 34 on the patched RTL and on its netlist; 32 chains of 64 to
       472 flops, 14,459 flops, 65 passed

4. Outcome
==========

The make ended at 03:58, 2 hours 8 minutes after its start, with exit
status 0: the base revision's line passed every step, and the scrub
revision's line passed every step with its command's verdict OPEN on
equiv alone. ``--record`` wrote both revisions' rows of
``runs/signoff.csv``.

- Base revision, SRAM checks at 55 ps: SIGNOFF PASS and every project
  check passes. This is signed off for the database of this build folder.
- Scrub revision: not signed off; equiv's registers and macros items stay
  open under their ``tool:`` rows, every other item passes.
- The run did not start from a clean checkout and an empty build folder:
  the stages through the timing ECO are r29's (started at 32588c2 and
  again at 0fe4106), kept because their inputs' content has not changed
  since. A ``make signoff`` from a clean checkout of commit fcb52a5 was
  started at 03:10 in another folder on this machine beside the end of
  this run (run r31). By 05:32 it had written the synthesized netlist and
  the placement, clock tree, global route, detailed route and repair
  databases, each equal byte for byte (sha256) to r29's, and the repair
  stage's SPEF equal but for its date line; its detailed router took 76.6
  minutes, with r29's marker counts after each pass. Its timing ECO
  stage then added the same 25 hold cells, took the same three routing
  attempts and wrote a database equal byte for byte to r29's, which r30's
  final stage started from. Its final stage and sign-off had not ended
  when this record was written, and are not part of this record.
