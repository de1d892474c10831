.. ----------------------------------------------------------------------------
.. r02_first_placement.rst    First placement at window depth 7
.. ----------------------------------------------------------------------------

=====================================
r02 First placement at window depth 7
=====================================

Commit a65860f was taken through synthesis, floorplan, power grid, scan
stitching and placement with ``make place`` on 8 threads. The floorplan
stage derived the outline from the synthesized netlist at 50% starting
utilization.

::

   Floorplan: cells 7850 um2, macros 26089 um2, core 290.14 x 234.09 um, aspect 1.239
   [INFO IFP-0104] Effective utilization:                0.500
   Floorplan: bank channel 17.61 um, central band 51.09 um
   Design area 35833 um^2 53% utilization.
   wns max 0.00
   wns min -7.11

The four paths that the plan names were timed by name on the placed
database at the slow corner, with scan flops, derates and uncertainty, ideal
clocks and placement parasitics. Each meets the 1.0 ns clock.

===================================  ==============================================  =========
Path                                 Worst endpoint                                  Slack ps
===================================  ==============================================  =========
Pick loop in the ordering unit       ``u_order.pick_set[0]``                         +192.6
Window write to the ordering unit    ``u_order.row[34].column[52].lower_older``      +97.8
Pick to the read-cycle registers     ``u_dir.rdd_addr[11]``                          +146.0
Bank read data to the centre (RDD)   ``u_dir.cor_stored[226]``                       +473.7
UPD loop in the directory pipeline   ``u_dir.encoded[30]``                           +175.2
Write data to the banks (WR)         ``u_bank_7.bank_macro/wd_in[76]``               +35.3
Multicast to both edges (MC)         ``u_egress_5.staging_slot[10].entry[28]``       +205.4
Egress room to the pick              ``u_order.room_registered``                     +469.7
===================================  ==============================================  =========

The worst path of the block is the write data bus from the WR register in
the centre to bank 7 in the north-east corner, at +35.3 ps. It is within the
limit of 5% of the period, so no RTL change was made. If the clock tree or
routing eat the margin, the WR data register can be duplicated for each
bank row without changing the read-to-write distance.

``scripts/check_floorplan.tcl`` passed all 110 items (utilization 50.0% at
the floorplan and 52.8% placed, 12 um channels on every macro pin face, pin
sides, orientations, M7 reservation, 32 chains of at most 465 flops) and
``scripts/slvt_share.tcl`` gave an SLVT share of 11.6% of 53,921 cells.

Not yet checked: anything after placement (clock tree, routing, extracted
parasitics, the fast corner and the shift mode).
