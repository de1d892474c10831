.. ----------------------------------------------------------------------------
.. r09_scrub_eco.rst    Trial of the scrub ECO stage on the r06 database
.. ----------------------------------------------------------------------------

==============================================
r09 Scrub ECO stage, trial on the r06 database
==============================================

The ECO stage turns the base revision's final database into the scrub
revision's. ``make eco-patch`` copies the base database in as the frozen
start, compares the patched synthesis with the base synthesis, puts the
difference into the database, places the new cells with every base cell
locked, hangs the new flops on clock leaves and inserts them into scan
chains. ``make eco-route``, ``eco-final`` and ``eco-views`` then route the
changed nets incrementally and run the base final and view stages on the
ECO folder.

The frozen RTL had not been routed yet, so the stage was tried on the final
database of run r06, which was built from the RTL before the freeze. The
trial ran ``eco/patch.tcl`` with 4 threads and these settings::

   ECO_BASE_DB      = build/r06/final.odb           (copy of the r06 final database)
   ECO_BASE_CHAINS  = build/r06/scan_chains.txt     (r06 placement chain report)
   ECO_LEAF_ALIASES = u_reset_clk.reset$_DFF_P_/QN u_reset_clk.retimed[3]$_DFF_P_/QN
                      u_reset_ctl.reset$_DFF_P_/QN u_reset_ctl.retimed[1]$_DFF_P_/QN

The aliases give the r06 reset registers the names that the frozen RTL's
synthesis uses, so that logic behind the synchronous resets matches.

1. Method
=========

No tool computes a functional patch, so the stage compares the netlists by
simulation. Every register output, macro output and input port is a leaf
with 4,096 random bits, drawn from its name, so the same register has the
same bits in every netlist. Half of the patterns hold the upper bits of
each bus at 0, because the decoders of small constants, such as the AXI
read address of ``SCRUB_COUNT``, seldom fire on uniform bits. An endpoint
(register input, clock gate enable, macro input or output port) has
changed when the patched netlist gives it other bits than the base
netlist.

The database is simulated the same way, and a net of the patched netlist
is taken as present in the database when a database net carries the same
bits, or their inverse. A match of a net with fewer than 8 ones or zeros
is taken only when both nets depend on the same leaves.

The change to ``take_previous`` in the bypass reaches about 300 registers
through the UPD stage, so copying the cones of the changed registers would
copy most of that stage. The stage therefore first rewires. It looks for a
database net of the old function whose gate reads only matched nets, and
a new cone of at most 8 gates in the patched netlist whose bits are close
to it. A pair is taken when moving all readers of the old net to the new
cone makes changed endpoints right and leaves every other endpoint as it
was. Pairs whose changes do not meet are taken in one round. What is
still wrong after that gets a copy of its cone, cut at matched nets. Gates
whose outputs then drive nothing are removed, back through their cones.

2. Results of the trial
=======================

The table below gives the figures of the patch step (``eco/patch.tcl``,
about 11 minutes on 4 threads).

.. list-table:: Patch of the r06 database
   :header-rows: 1

   * - Figure
     - Trial
     - Goal
   * - Endpoints changed, base against patched synthesis
     - 312 (8 on new registers)
     - 
   * - Unchanged endpoints that differ in the r06 database
     - 9
     - 
   * - Nets rewired
     - 61
     - 
   * - Endpoints left for cone copies
     - 108
     - 
   * - Cells added (gates and 8 flops)
     - 1,069
     - at most 250 added or moved
   * - Dead gates removed
     - 644
     - 
   * - Base cells moved by legalization
     - 0
     - 

The first rewiring took the bypass select of the UPD stage and set 115
endpoints right, the third another 22::

   Patch: _18220_ takes _20336_ inverted as eco__20336__inverted, 115 endpoints right
   Patch: _18212_ takes _29832_ inverted as eco__29832__inverted, 22 endpoints right
   Patch: 61 nets rewired, 108 changed endpoints left for cone copies
   Patch: 1069 cells added, 644 dead gates removed
   Patch: 1069 cells added, 0 base cells moved

The changed endpoints are the ones the change order names: the write and
chip enables of all eight banks, the read data register of the AXI slave
(6 of its 8 low bits were seen to change), the bypass and history write
registers, and the UPD and WR registers behind the bypass select (way
sharers, victim address, encoded write data, marks, event flags).

The nine endpoints that differ in r06 outside the change are the known
difference of the RTL before the freeze, the reset synchronizer's retiming
stages and the AXI ready registers::

   Patch: differs u_reset_clk.retimed[0]$_DFF_P_/D ... retimed[3]$_DFF_P_/D
   Patch: differs u_reset_clk.reset_warning$_DFF_P_/D
   Patch: differs u_reset_ctl.retimed[0]$_DFF_P_/D, retimed[1]$_DFF_P_/D
   Patch: differs u_ctl.axi_arready$_SDFF_PP0_/D, u_ctl.axi_awready$_SDFF_PP0_/D

Every new flop found a clock leaf of ``clk`` within 17.3 um, seven of them
on the leaves of the error counters beside them::

   Patch: u_error.scrub_count\[1\]$_SDFFE_PP0P_ joins clock leaf clknet_leaf_671_clk_regs beside u_error.err_count_value\[18\]$_SDFFE_PP0P_, 6.0 um apart
   Patch: u_error.scrub_count\[7\]$_SDFFE_PP0P_ joins clock leaf clknet_6_16__leaf_clk_regs beside u_error.inject\[5\]$_SDFFE_PP0P_, 17.3 um apart

The step then stopped in its own check of the clock arrival at the new
flops, on a fault of the script (an odb object passed to ``get_pins``)::

   [ERROR STA-0332] object '_f09a450fdb550000_p_odb__dbInst/A' is not a pin.

The fault is mended in the committed script, which has not run since. A
second trial that allowed new cones of up to 24 gates had not finished its
first rewiring round after 15 minutes and was stopped, so the script keeps
the limit of 8.

3. Open items
============

The following steps were not run, so no figure exists for them: the scan
chain insertion and the chain report, incremental global and detailed
routing, fill, GDS, the views, ``signoff run --only equiv,rtl``, the scan
shift through the ECO chains (``make eco-scan-shift``) and the four-state
simulation of the ECO netlist (``make eco-fourstate``).

The patch misses the goal of 250 cells by a factor of four. 108 endpoints,
most of them encoded write data bits, were not set right by rewiring, and
their cone copies need 1,061 gates. The next step is to find which signal
of the encode path the patched netlist replaced, with the endpoints left
printed, and to let the rewiring reach it.

Two of the eight low read data bits of the AXI slave were not seen to
change, so their cones are not copied, and ``equiv`` would fail on them.
The random patterns still miss the read of ``SCRUB_COUNT`` on those bits.

The removed base gates are counted by the ``placement`` item of
``frozen``, and the configuration does not list them under ``except``.
The patch step writes them to ``build/emmett_dir_eco/patch/cells.txt``.

On the r06 database, ``equiv`` and ``rtl`` cannot pass in any case,
because the nine endpoints above come from the older RTL.

4. Method replaced
==================

The rewiring of section 1 was dropped at commit 82d4095. The patch is now
written from the RTL change itself: the store flag takes the place of
``wr_write`` at its readers, and the injection term, the scrub count and
its read are built gate by gate from the registers that hold their
inputs. The signature comparison of section 1 stays as the check of the
result. Run r12 (``r12_scrub_eco_on_r11.rst``) takes that patch through
routing and sign-off on the r11 database.
