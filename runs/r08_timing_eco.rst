.. ----------------------------------------------------------------------------
.. r08_timing_eco.rst    Timing repair stage tried on the r06 database
.. ----------------------------------------------------------------------------

=========================================
r08 Timing repair on the routed database
=========================================

The repair stage (``flow/repair.tcl`` of commit e2a2ece) was run once on
the routed database of r06 (route stage of commit 5948101, RTL of commit
7e58d60) with 4 threads. It extracts the routed wires, repairs slew,
setup and hold at both corners, legalizes the new and resized cells, and
routes the changed nets again. The first round's repair met setup and
hold by estimate, but its detailed routing was stopped in the first
iteration, when it held 33 GB of memory, so the stage saved no database.
A second try of the routing step alone, with the global route guides of
the unchanged nets removed, behaved the same. No sign-off was run.

Extraction and correlation
==========================

The stage extracts the routed wires with OpenROAD's ``extract_parasitics``
and the platform's rules (``rcx_patterns.rules``), with the cut
resistances that the final stage also sets, and reads the SPEF at the slow
and the fast corner. The first read of the r06 database gave a setup
slack of -144.7 ps against the sign-off's -112.0 ps. The clock tree of r06
named each macro clock relay's output net after the relay, and the SPEF
reader takes such a net's internal nodes for pins of the instance::

   [WARNING STA-1652] build/emmett_dir/repair/repair.spef line 365629, pin u_bank_6.bank_macro_clock_relay:16 not found.

The 21 relay nets then timed with no wire, so each macro was clocked about
30 ps earlier still. The final stage of r06 had renamed these nets, and
the clock tree stage has named them apart since commit a78a29b. The trial
renamed them after reading the database, as that final stage did. The
stage itself now stops when a routed net is left unannotated, and it did
so on the r06 database without the renaming::

   Error: repair.tcl, 254 21 drivers are only partly annotated from the extracted SPEF

With the renaming, the stage's figures agree with the sign-off's for
setup. The table below compares them.

.. list-table:: Stage extraction against sign-off, r06 database
   :header-rows: 1

   * - Figure
     - Repair stage
     - Sign-off
   * - Setup slack at SS
     - -112.0 ps
     - -112.0 ps
   * - Setup, failing endpoints and total at SS
     - 563, -17.0 ns
     - 563, -17.0 ns
   * - Hold slack at FF
     - -6.5 ps
     - -10.2 ps
   * - Hold slack at SS
     - -0.8 ps
     - -6.6 ps
   * - Pins over the slew limit
     - 100 (both corners)
     - 98 at SS, 16 at FF

The hold difference lies on paths from the ports. On the worst one, from
``scan_in[19]`` to ``u_dir.cor_stored[233]/SI``, the input delay counts
from a reference register clocked at 209.2 ps at FF in the stage's
session, where the sign-off, with one corner in its session, takes one at
205.5 ps. Register-to-register hold agrees to 0.1 ps, for example -3.8 ps
on both for ``u_egress_7.staging_slot[7].entry[12]``. The stage's hold
margin of 8 ps covers this gap of up to 7 ps at SS.

Repair
======

The resizer estimates the nets it changes from placement, because the
global route guides kept in the database do not reach every pin of some
nets::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_order.entry_set\[7\]$_DFFE_PP_/QN'
   and net '_00205_' at grid (108585, 149055): found route to 2 pins, expected 3

Every other net keeps its extracted parasitics. The margins are 10% for
slew and capacitance, 10 ps for setup and 8 ps for hold. The first round
repaired the following::

   [INFO RSZ-0034] Found 86 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 74 buffers in 86 nets.
   [INFO RSZ-0094] Found 628 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -105.491 | ...
       final |       1 |      34 |       28 |      0 |     0 |    +0.0% |   10.138 | ...
   [INFO RSZ-0051] Resized 34 instances: 11 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0046] Found 224 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 88 hold buffers.

In the database this came to 315 new cells, 43 resized cells and one
removed buffer. Of the new cells, 74 are slew and wire buffers, 28 setup
buffers and 213 hold buffers, although the hold repair reported 88. The write data paths were met with few cells, because most of
their delay sat on a few shared drivers. The error-injection register
``u_error.inject[13]``, for example, now drives 9.2 fF with a slew of
100 ps, where ``u_error.inject[11]`` drove 21.0 fF with 272 ps in r06.

With every other cell locked, legalization moved only the 358 new and
resized cells, by 17.8 um at most::

   Total cells:                     358
   max displacement           17.8 u
   delta HPWL                    0 %

The wires of 412 nets whose pins had changed or moved were destroyed, and
727 nets, new ones included, were left to the incremental global router.
That router also reroutes nets that cross its congested cells and
destroys their wires, so 733 nets were left without wires in all.

Routing of the changes
======================

The detailed router started from a database in which about 75,000 nets
keep their wires. Its pin access took 10 minutes, and the first iteration
then ran in the router's incremental mode, which skips the routed nets.
It took 9.5 minutes for the first tenth of the die, against 2 minutes in
the full route of r06 on 8 threads, and its memory grew by about 1.5 GB
every half minute::

   [INFO DRT-0184] Done with 377598 vertical wires in 11 frboxes and 299473 horizontal wires in 9 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:09:33, memory = 22190.93 (MB).

The run was stopped at 33.7 GB, with 10 GB of the machine left. A second
try routed from the same database with the guides of the unchanged nets
removed, so that only the changed nets had guides. Track assignment then
took 11,600 wires in place of 677,000, but the first iteration was no
lighter (10% after 9 minutes 57 seconds, 21.4 GB), so the router's time
and memory come from the routed wires of the whole block, not from the
guides. At that pace the first iteration alone would take about 95
minutes on 4 threads and pass 35 GB.

Figures
=======

The routed nets of the repaired database, before its detailed routing,
were extracted again and read together with estimates of the 733 nets
that had no wires. The table below gives those figures beside the input.
They rest on estimates for the changed nets and are not sign-off figures.

.. list-table:: Figures before and after the first repair round (r06 database)
   :header-rows: 1

   * - Figure
     - Input, extracted
     - After repair, estimate
   * - Setup slack at SS, failing endpoints
     - -112.0 ps, 563
     - +14.3 ps, 0 (+9.5 ps with global route estimates)
   * - Setup total negative slack at SS
     - -17.0 ns
     - 0
   * - Hold slack at FF, failing endpoints
     - -6.5 ps, 7
     - +7.1 ps, 0
   * - Hold slack at SS
     - -0.8 ps
     - +15.2 ps
   * - Pins over the slew limit
     - 100
     - 11
   * - Pins over the capacitance limit
     - 0
     - 0
   * - Cells added, resized, removed
     - 
     - 315, 43, 1

The worst setup path is now the pick loop, from
``u_order.entry_blocked[7]`` to ``u_order.pick_set[4]`` at +14.3 ps, where
an AO32x1 drives 18.5 fF with a slew of 297 ps. The bank write data paths
follow at +21 ps and more. Of the 11 pins still over the slew limit, nine
are scan enable pins of ``u_dir.cor_stored`` registers (322 to 330 ps) and
two share one net at 353 ps (``_78103_/B``, ``place14475/A``). Why the
repair left them has not been traced.

Run times
=========

The table below gives the steps of the first round on 4 threads.

.. list-table:: Step times of r08
   :header-rows: 1

   * - Step
     - Time
     - Memory after it
   * - Database, libraries and constraints
     - 0.6 min
     - 1.4 GB
   * - Extraction, SPEF written and read at two corners
     - 1.8 min
     - 2.4 GB
   * - Figures and annotation check
     - 0.3 min
     - 2.9 GB
   * - ``repair_design``, ``repair_timing`` setup and hold
     - 1.2 min
     - 3.6 GB
   * - Legalization, change list, incremental global route
     - 0.8 min
     - 4.0 GB
   * - Detailed route, pin access and track assignment
     - 13.8 min
     - 5.9 GB
   * - Detailed route, first tenth of iteration 0
     - 9.5 min
     - 22.2 GB, then 33.7 GB when stopped

What failed or was not checked
==============================

- The detailed routing of the changes did not finish, so the stage saved
  no database, and the checks after it (antennas, unrouted nets, router
  markers, no figure worse than the input) did not run. The final stage
  was not run on a repaired database.
- The figures after the repair are estimates for the 733 rerouted nets,
  read over extracted parasitics for the rest. No extraction of routed
  repairs and no sign-off exists.
- Only one round ran. The loop over rounds, the retry on pins without
  access points (DRT-1231) and the check against a worse result have not
  been seen to run.
- The trial renamed the 21 relay nets of r06 outside the stage. The
  stage's annotation check was seen to fail without the renaming.
- The trial used r06's database, whose RTL predates the freeze. The
  frozen RTL has no routed database yet.

Threshold swaps only
====================

Because the routing of the changes does not fit beside the main flow, the
stage was changed (commit ff7a007) to make only threshold swaps. A cell of
another flavour has the same outline and pins, so the routed wires stay
valid and no router runs. The resizer's own move for this,
``repair_timing -sequence vt_swap``, crashed on the routed database, also
in a session with only the database, the slow corner and placement
estimates::

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

A plain ``swapMaster`` on the same database did not crash, so the stage
swaps the cells itself. Each pass takes every endpoint that misses setup
at SS, and moves every cell on its worst path that is neither a macro nor
on a clock net one flavour faster (RVT to LVT, LVT to SLVT). On the r06
database, with the relay nets renamed as above, two passes gave::

   Repair: input          -112.0   -16999.5    563     -6.5    -16.4      7      -0.8    100      0
   Repair: pass 1, 563 failing endpoints, 1259 cells one flavour faster
   Repair: pass 2, 1 failing endpoints, 1 cells one flavour faster
   Repair: threshold swaps  -17.4      -17.4      1     -6.5    -16.4      7      -0.8     97      0      0     1259

Setup went from -112.0 ps on 563 endpoints to -17.4 ps on one, whose path
has no cell left to swap. Hold and slew are unchanged, as expected, since
the swaps add no delay and no buffer. The stage leaves hold, slew and all
buffering to the repair after global routing, which now takes margins for
the step to extracted wires (``flow/grt.tcl``). No sign-off was run on
this database.

Next
====

- Should hold or slew need buffers after routing, route the changed nets
  in a session where the unchanged nets are held as special nets, so that
  the router sees them as fixed shapes, and copy the new wires back.
- Set the macro clock lead of the clock tree stage from the write data
  paths, judged with extracted parasitics. The lead came out at 131 ps at
  SS in r06 against the 60 ps aimed at from placement estimates.
- Buffer or duplicate the error-injection register's fanout to the eight
  banks at placement, where the setup repair of this run found most of
  the 112 ps.
- Give the clock tree stage's hold repair at least 7 ps more on paths from
  the ports, which the flow's two-corner sessions read better than the
  sign-off.
