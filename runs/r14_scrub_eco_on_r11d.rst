.. ----------------------------------------------------------------------------
.. r14_scrub_eco_on_r11d.rst    Scrub ECO stage on the repaired r11 database
.. ----------------------------------------------------------------------------

===================================================
r14 Scrub ECO stage on the repaired r11 database
===================================================

Run r14 ran the scrub revision's ECO stage up to routing on the r11 final
database that the repair stage of commit f7e850e wrote again, with the
router's patches kept (the r11d database below). The synthesized netlist
and the chain report are those of r11. The stage ran from a clone of
commit 54ea3a2 on branch ``eco_r11d``, with ``build/r11d`` holding links
to the three r11 files::

   make eco-src eco-synth THREADS=4
   make eco-patch ECO_BASE_BUILD=build/r11d ECO_THREADS=4

The patch gave the same cells, places and signatures as in run r12::

   Patch: 76 cells added, 0 base cells moved, 370 fill cells under new cells removed, 880443 put back
   Check: 540 changed endpoints, 0 wrong after the patch, 0 of the 0 that differed before the patch still differ
   Patch: worst max slack at the slow corner through the new cells 20.4 ps at u_dir.encoded[34]$_DFF_P_/D
   Patch: worst min slack at the fast corner through the new cells 8.6 ps at u_error.scrub_count[0]$_SDFFE_PP0P_/D

The resynthesized netlist equals that of run r12 but for its source
attributes.

1. Markers left by the detailed router
======================================

A trial of the routing step of commit 54ea3a2 on 4 threads, with a DRC
report after every pass and at most 9 passes, ended as r12 had::

   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   Route: 67431 held nets have their own wires back, 3 DRC markers, 3 held nets named

The three markers are M2 shorts at the input pins of
``eco_scrub_clear_address_low``, an AND5x1 placed in the first row of the
core beside the AXI4-Lite registers::

   violation type: Short
           srcs: net:_01266_ net:net25219
           bbox = (139.6390, 2.7720) - (139.6850, 2.7900) on Layer M2
   violation type: Short
           srcs: net:_01271_ net:net25046
           bbox = (139.4590, 2.8800) - (139.5230, 2.8980) on Layer M2
   violation type: Short
           srcs: net:_01270_ net:net25074
           bbox = (139.5490, 2.8440) - (139.5950, 2.8620) on Layer M2

Each pairs a patched net with a held hold-buffer net. In the first passes
the other markers also paired patched nets with held ones (clock leaves,
port buffers), at the new cells and along the new wires, and the router
cleared those by detours.

The base router ran these held nets on M2 straight over the fill that the
patch took out, and six held M2 wires now cover all six tracks between the
rails of that cell. The other new cells kept at least one free track, and
their markers cleared in the first passes. No marker involved fill, and
none was between two patched nets.

The routing step now counts, for each new cell, the M2 tracks between its
rails that no held wire or via covers. Held nets over a cell with none
left lose their wires in the first attempt and are routed with the
patched nets, 6 nets over ``eco_scrub_clear_address_low`` on this
database, the three that the markers named among them. An attempt that
may still hand on stops after 9 passes, since a marker against held
shapes cannot clear in its attempt, and the held nets that its markers
name are released to the next one. Markers left in the third attempt stop
the stage.

The machine allowed 7 GB a process from 17:30 to 20:30, and the router
grew past that. A first form of the change, which released every held
net with M2 over any new cell (96 nets), reached 8.5 GB in its first pass
at 3 threads. Two changes cut its memory. The base fill (880,443 of
957,296 instances) is taken out for the detailed route and put back under
its own names, and held nets whose pin box lies more than 10 um from that
of every routed net are set aside without shapes (33,826 of
67,425). The router then held 4.9 GB after track assignment, against
6.3 GB before. Its stubborn-tile pass still passed 7 GB, at 2 threads and
at 1, and those runs were stopped there. Their first passes ended as
follows (1 thread)::

   Route: 1 new cells have no free M2 track, 6 held nets over them are routed with the patched nets
   Route: 293 nets without wires, 33599 nets held as fixed shapes, 33826 set aside
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.

A copy of that step stopped after these five passes at 2 threads, under
7 GB. None of its 9 markers lies at ``eco_scrub_clear_address_low`` any
more. Four are those that the stubborn-tile passes of the first trial
cleared (at two ``clk`` leaves and at ``eco_scrub_read_address_high``),
and five are spacing and line-end markers of one patched net against the
held net ``net25080`` at ``eco_scrub_clear_address_high``, in the same
crowded first row.

The step of commit e9d9a7a was then run through make on 4 threads at
20:30, while the base flow's detailed route of run r13 still held 36 GB.
Its first five passes gave the same counts (152, 7, 10, 9, 9), with a
peak of 6.8 GB. It was stopped at 20:41 in its stubborn-tile pass, at
7.7 GB, when the machine had 3.2 GB left, to keep the base run safe. The
routing of the scrub revision on this database has therefore not
finished. The next step would have ended that attempt after 9 passes and
handed the held nets that its markers name to a second attempt.

2. Equivalence of the patched netlist
=====================================

``signoff run signoff/emmett_dir_eco.toml --only equiv`` ran on the
netlist of the patched database before routing, whose function the later
steps keep::

   OPEN  equiv        4 of 6 items passed, 1360 s
           error registers: 234 of 14470 registers' next states are undecided: u_dir.candidate[0].terms[0].way_owned, ...
           error macros: 184 of 4440 macro inputs are undecided: u_bank_7.bank_macro/wd_in[57], ...

The undecided registers are every bit of the UPD stage's read set (228,
under the names ``source_ways`` and ``candidate``), its four marks and the
two read error flags, that is, every register that the four SEC-DED
decoders feed. The undecided macro inputs are 23 of the 28 check bits of
the write data, the same 23 in each of the 8 banks, which the encoder
gives. Both rest on trees of 2-input XOR gates, and each check bit covers
31 data bits.

The cause is in the synthesis. Both netlists come from the same RTL for
the encoder and decoders, but ABC maps the whole block at once, and in the
resynthesized netlist it groups the parity trees differently. The table
below counts, in the fan-in of a few points, the gates whose inputs come
from a given set of registers, and how many such sets both netlists
share. The patched netlist keeps the base netlist's trees.

.. list-table:: Parity tree gates with the same register inputs in two netlists (r14)
   :header-rows: 1

   * - Point
     - Gate input sets
     - Shared with the r11 final netlist, resynthesized netlist
     - Shared with the r11 final netlist, r11 synthesized netlist
   * - ``wd_in[57]`` (check bit)
     - 42
     - 12
     - 42
   * - ``wd_in[63]`` (check bit, proved)
     - 42
     - 21
     - 42
   * - ``source_ways[228]`` (read set)
     - 166
     - 47
     - 163 of 163
   * - ``upd_read_correctable``
     - 534
     - 80
     - 541 of 541

With so few inner points in common, the command's prover must show each
31-input parity equal as a whole. Its log in the check's folder shows its
second effort ending at the time-out, 10 minutes times ``patience``, 20
minutes here, in both r12 and r14, which leaves every point of that effort
undecided. A sign-off run at a higher ``patience`` has not been tried.
Neither the patch nor the ECO synthesis can change the grouping in a
well-founded way. The patch must keep the base gates (at most 250 cells
added or moved), and the synthesis has no setting that reproduces the base
revision's mapping of logic that the change does not touch. The pending
row therefore starts with ``tool:``. The ``rtl`` check and the patch's
signatures stand in for these points, and neither finds a difference.

3. Other checks
===============

The four-state simulation passed 34 of 34 on the patched RTL and 34 of 34
on its synthesized netlist (``make eco-fourstate``).

4. What failed or was not run
=============================

- The routing of the patched nets has not finished on the r11d database
  (section 1). Every run of the changed step was stopped for memory, at
  or before its stubborn-tile pass, so it is not shown that the step ends
  with 0 markers. The repair, final and view steps, the scan shift on the
  final netlist and ``signoff run --only frozen,routing,drc,lvs,antenna``
  have not run in this record.
- ``equiv`` ran on the netlist of the patched database before routing,
  not on a final database.
- ``equiv`` stays undecided on 234 registers and 184 macro inputs, a limit
  of the command (section 2).
