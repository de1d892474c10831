.. ----------------------------------------------------------------------------
.. r12_scrub_eco_on_r11.rst    Scrub ECO stage on the r11 databases
.. ----------------------------------------------------------------------------

=======================================
r12 Scrub ECO stage on the r11 databases
=======================================

Run r12 took the change order (scrub on correction) through the ECO stage
on the databases of run r11, the base revision's full flow at commit
66cbf3a. The stage was first run on the r11 clock tree database, while
r11 was still routing, and then on the r11 final database. On the final
database the patch and the routing ran; the repair, final and view steps,
the full sign-off and the scan shift on the final netlist had not run when
this record was written. The stage ran with these settings::

   make eco-src eco-synth
   make eco-patch ECO_BASE_BUILD=build/r11 ECO_BASE_DB=build/r11/cts/cts.odb ECO_THREADS=3
   make eco-patch eco-route eco-repair eco-final ECO_BASE_BUILD=build/r11 ECO_THREADS=6

``build/r11`` held copies of the r11 synthesized netlist, the chain report
of its placement, its clock tree database and its final database. The
runs on the final database started at commit 37d8f0d, whose scripts are
those of commit 792f821.

1. Cause and fix
================

Run r09 had left the stage unfinished. This run's commits mend what it
found on the way.

The patch named each new gate and its output net alike (``eco_NAME``). The
netlist written from the patched database then declares both, and Icarus
stopped on it::

   build/trial_scan/emmett_dir_scan.v:190153: error: 'eco_event_fatal' has already been declared in this scope.

Such a net also loses its parasitics when its SPEF is read (run r08). The
nets are now named ``eco_NAME_output`` (commit 19b23d9).

The signatures drew every register bit on its own, so the bypass matches,
which compare the bank and set of two stages, fired in about 8 of 16,384
patterns. In a quarter of the patterns each stage's bank and set now take
one shared value half the time (commit 792f821). The bypass matches then
fire in about 1,100 patterns, and 540 endpoints are seen to change, where
346 were seen before::

   Check: 540 changed endpoints, 0 wrong after the patch, 0 of the 0 that differed before the patch still differ
   Check: of 16384 patterns, 6 clear the scrub count and 95 read it
   Check: COR matches UPD on bank and set in 1158 patterns, WR in 1081

A plain detailed route of the patched block reroutes the whole die from
its routed wires, which took over 30 GB and about 95 minutes a pass in run
r08. The routing step (``eco/route.tcl``, ``eco/route_nets.tcl``) now
routes the patched nets globally with ``global_route -start_incremental``
and ``-end_incremental``, holds every net that kept its wires as special
wires, which the detailed router takes as fixed shapes, routes the nets
without wires, and gives the held nets their own wires back. The path
shapes of a wire leave out the router's patches (``RECT`` in the DEF), so
these are read from the raw wire stream and held too. The router crashed
on the access points kept in the database for the held nets' pins::

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

so they are cleared before it runs. A held net that DRT-1231 or a marker
names is released to the next attempt, in a new session, because a second
detailed route in one session stopped with DRT-0218 on the released net.
This step was run only on the ORFS example ``gcd`` with one buffer added
to a routed net. There the held wires came back unchanged in the DEF, the
two changed nets routed with 0 markers, and a DRT-1231 forced on a held
pin released that net to a second attempt, which routed it.

2. Patch of the r11 clock tree database
=======================================

The patch step took 11 minutes 44 seconds on 3 threads and 3.4 GB. It
adds 76 cells and moves none. The eight scrub count flops join two
existing ``clk`` leaves and scan chain 17, and five hold buffers delay the
two terms that start at ``clk_ctl`` registers::

   Patch: 540 endpoints changed, 8 of them on new registers
   Patch: 0 unchanged endpoints differ between the database and the patched netlist
   Patch: 5 readers of wr_write move to wr_store
   Patch: u_error.scrub_count\[0\]$_SDFFE_PP0P_ clocked at 478.9 ps, leaf clknet_leaf_169_clk_regs from 477.6 to 478.9 ps
   Patch: eco_scrub_clear takes 3 hold buffers
   Patch: eco_scrub_read_select_n takes 2 hold buffers
   Patch: worst max slack at the slow corner through the new cells 21.8 ps at u_dir.encoded[34]$_DFF_P_/D
   Patch: worst min slack at the fast corner through the new cells 8.6 ps at u_error.scrub_count[0]$_SDFFE_PP0P_/D
   Patch: u_error.scrub_count\[7\]$_SDFFE_PP0P_ joins chain 17 after u_error.scrub_count\[2\]$_SDFFE_PP0P_, now 472 flops
   Patch: new cells in bank channels 0, beside error_log 72, elsewhere 4

The slacks rest on placement parasitics. No new cell stands in a bank
channel. The store term is formed once, beside the ``wr_write`` register,
and takes the place of ``wr_write`` at its five readers, which feed the
bypass selects, the history flag and the bank write enables, and through
these the chip enables, so the channels need no gate of their own. The
four cells elsewhere (the bank match of the injection term) stand in the
gap between banks 1 and 2, beside bank 1.

The table below compares the database before and after the patch.

.. list-table:: r11 clock tree database before and after the patch (r12)
   :header-rows: 1

   * - Figure
     - r11 clock tree database
     - After the patch
   * - Cells, without taps
     - 63,718
     - 63,794
   * - Cells added, moved (``signoff --only frozen``)
     - 
     - 76, 0 (at most 250)
   * - Scan flops, longest chain
     - 14,451, 465
     - 14,459, 472
   * - Nets whose pins changed
     - 
     - 137
   * - Scan shift (``tests/scan``)
     - 
     - 65 of 65 passed

3. Patch and routing of the r11 final database
==============================================

On the final database the patch gave the same cells and places as on the
clock tree database, and took out the fill under the new cells. It took
12 minutes on 6 threads::

   Patch: worst max slack at the slow corner through the new cells 20.4 ps at u_dir.encoded[34]$_DFF_P_/D
   Patch: worst min slack at the fast corner through the new cells 8.6 ps at u_error.scrub_count[0]$_SDFFE_PP0P_/D
   Patch: 76 cells added, 0 base cells moved, 370 fill cells under new cells removed, 880443 put back
   Check: 540 changed endpoints, 0 wrong after the patch, 0 of the 0 that differed before the patch still differ

The routing step routed the 137 patched nets globally and held every
other routed net::

   Route: 137 patched nets routed globally
   Route: 287 nets without wires, 67431 nets held as fixed shapes

The detailed router's pin access took 2 minutes 9 seconds, and its first
pass 1 minute 5 seconds at 7.3 GB on 6 threads, against about 40 minutes
at up to 36 GB on 12 threads for the first pass of the r11 route::

   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0267] cpu time = 00:05:35, elapsed time = 00:01:05, memory = 7307.92 (MB), peak = 7913.70 (MB)
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 7.

From the fourth pass on, 3 to 10 markers stayed, and each pass took about
25 seconds at first and up to two minutes later. When this record was
written the first attempt was in its 55th pass of at most 64. The stage
then releases the held nets that the markers name to a second attempt
(section 1), which has not run on the design.

4. Checks that ran
==================

The sign-off's function checks ran on the patched sources with
``signoff run signoff/emmett_dir_eco.toml --only lock,design,bench,coverage,mutants -j 3``
at commit 3ede32c. Design (14 of 14), bench (16 of 16), coverage (3 of 3)
and mutants (2 of 2) passed. The lock was not compared, as that run's
checkout had no lock folder beside it.

The four-state simulation passed 34 of 34 on the patched RTL and 34 of 34
on its synthesized netlist (``make eco-fourstate``). On the netlist of a
layout, filled and written by the final stage from the patched clock tree
database, it failed only on ``scan_out``::

   FAIL  scan_out                         368 of 368 samples unknown, the first at 5.25 ns

``scan_out`` shows the last flop of each chain, which no reset reaches, so
the target runs on the synthesized netlist, as for the base revision.

The logic checks ran on that layout, whose netlist is the patched one,
``equiv`` at commit ddf0d5c and ``rtl`` and ``frozen`` at commit
792f821::

   ERROR equiv        4 of 6 items passed, 1350 s
         error registers: 234 of 14470 registers' next states are undecided: u_dir.candidate[0].terms[0].way_owned, ...
         error macros: 184 of 4440 macro inputs are undecided: u_bank_7.bank_macro/wd_in[57], ...
   PASS  rtl          7 of 7 items passed, 574 s
         note: not a full proof: 378 of 48568 compare points rest on 20000 random cycles (u_bank_7.bank_macro/wd_in[57], ...)
   FAIL  frozen       6 of 7 items passed, 82 s
         fail listed: 1 frozen.except names that match no change: eco_*
         note: clock_tree: frozen.except allows 8 changes

Gate simulation, structure and crossings ran on the same layout with the
configuration of commit 140e1d1 and passed. Gate simulation ran the 12 bench runs, the
``scrub`` run among them, on the synthesized and on the patched netlist,
each from four start states::

   PASS  gatesim      24 of 24 items passed, 1153 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  crossings    4 of 4 items passed, 140 s

The undecided registers are the UPD stage's read set and the terms taken
from it (``source_ways``, 192 bits, and ``candidate``), with the read
error flags and marks, and the undecided macro inputs are check bits of
the write data (bits 57 to 62 of each way). The resynthesized netlist maps
the whole block afresh, while the patched one keeps the base revision's
gates. Where both map the same SEC-DED logic into different XOR trees,
the prover may find no common points inside them. That is the likely
reason, and it has not been traced. No compare point was found to differ. The
``frozen`` run used the patched database before fill, and ``eco_*`` has
since left the exceptions, since new cells need none (commit 140e1d1).

The signature check was seen to fail once. A copy of ``eco/patch.tcl``
that left out the read term of bit 7 stopped with::

   Check: wrong u_ctl.axi_rdata[7]$_SDFFCE_PN0P_/D
   Error: patch_bad.tcl, 793 1 endpoints of the patched database differ from the patched netlist

5. What failed or was not run
=============================

- ``equiv`` fails on 234 registers and 184 macro inputs that it leaves
  undecided, so the ECO netlist is not proved equivalent to the changed
  RTL. ``rtl`` and the patch's own signatures (540 changed endpoints, 0
  wrong) find no difference.
- The r11 final database came at 13:59, and the routing of the patched
  nets had not ended when this record was written (section 3). The
  repair, final and view stages on the ECO folder, the full sign-off run
  (``signoff run signoff/emmett_dir_eco.toml``) and the scan shift on the
  ECO's final netlist have not run on it, so the routed scrub revision has
  no DRC, LVS, timing or ``frozen`` result. The sign-off checks of section
  4 ran on the patched clock tree database, filled and written by the
  final stage without routing.
- The removal of base fill under new cells has run (370 fill cells), but
  the ``frozen`` items that it touches have not.
- Timing through the new cells rests on placement parasitics.
