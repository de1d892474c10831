# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Routed layout, run r26](doc/layout.png)

The picture is the routed block of run r26 (commit e2d7de9): M3 green, M4
blue, M5 red, M6 orange and M7 purple, with the 24 SRAM macros drawn as
grey boxes. It is written by the final stage (`flow/final.tcl`).

## Status

The base revision passes sign-off from a clean checkout. Run r26 (record
r26_make_signoff in `runs/`) ran `make signoff` on a clean clone of
commit e2d7de9 with an empty build folder, and the base revision's line
ended with `SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record` and every project check of the line
passing. The scrub revision's line of the same run failed at its first
step, because the two lines raced on a content hash (fixed by commit
9c6f85c), so that run is not a release run. That line, started again by
hand on the same build folder, ended with `SIGNOFF OPEN emmett_dir_eco`:
every item passes but equiv, which the command cannot decide (a `tool:`
row in `signoff/pending`). The scrub revision is therefore not signed off,
and release 1.0 is not made.

The RTL is frozen at commit d90fee1, with the outline fixed from its
synthesis (specification, section 6.1): core 290.142 x 234.090 um, die
292.302 x 236.250 um (69,056.3 um2). The sign-off command's figures on the
final database of run r26:

| Check | State at run r26 |
|---|---|
| lock | pass, 2 of 2 (compared) |
| design, size, structure, bench, coverage, mutants | pass; the `[[allow]]` entries of `structure` (49 constant outputs, 14 unread inputs) all stand |
| equiv, rtl, gatesim, crossings | pass, 6 of 6, 7 of 7, 22 of 22, 4 of 4 |
| placement, grid, macros, power, corners, parasitics | pass; 198.1 mW on the `workload` test at TT |
| lvs | pass, 7 of 7 |
| ir | pass; 1.48% on VDD and 1.39% on VSS against 3% |
| clocks | pass; `clk` port register skew 37.7 ps at SS against 50 ps, clock slew 58.2 ps at TT against 60 ps |
| sdc, constrained, exceptions, goals, faults | pass |
| slack | pass; setup +4.3 ps at SS; hold +19.4 ps at SS, +11.8 ps at TT, +1.1 ps at FF |
| electrical | pass; worst slew 313.4 ps at SS against 320 ps, 0 pins over |
| routing | pass; 0 opens of 70,787 signal nets, 0 shorts, 0 rule violations |
| drc | pass; 0 judged markers on 144 of 720 windows, 78,063 markers in 15 rules that stock blocks break too are not judged |

The project's own checks in the base revision's line of r26 all pass: the
four-state simulation of the RTL and of the synthesized netlist (34 of 34
each), the scan shift through every chain of the final netlist (32 chains
of 64 to 465 flops, 65 passed), the floorplan and M7 checks (111 of 111 on
the placed and on the final database), the SLVT share (9.8% of 67,897
cells) and the macro clock lead (every macro clock pin 41.1 to 69.7 ps
ahead of the mean `clk` register arrival at SS with the final SPEF, inside
the specification's 35 to 85 ps).

The worst setup path (+4.3 ps at SS) runs from a directory pipeline
register through the sharer compare to a bank macro's write data pin, and
the worst hold path (+1.1 ps at FF) from an ingress register to a queue
macro's write data pin. Both end at SRAM pins, whose timing views are
typical only, so both slacks are estimates; record r26, section 2, has
both paths.

The bench's pick order sweep (`+test=age_order`) picks every one of the
2,744 ordered pairs of window entries of different ports while the other
entry of the pair is the next oldest, in 108 rounds, and fails if a pair is
left. A request ordered after a fatal one is known by its returned credit
and must complete by the reference model. The `[[fault]]` entry of
`signoff/emmett_dir.toml` silences those requests, and the `errors` run
fails on it. Both passed in the r26 sign-off.

The open items are these:

- Run time. On the machine of runs r25 and r26, the base revision took
  2 hours 43 minutes from the checkout to the final database (detailed
  routing 73 minutes, timing ECO 46 minutes) and 44 minutes of views and
  sign-off command, inside the target of about 4.5 hours. The same flow
  took about 7 hours 25 minutes on the machine of r21, about twice as
  slow on every stage (record r25, section 1), so the figure depends on
  the machine. The scrub revision's line, run by hand after the hash
  race, took 2 hours 22 minutes more (ECO stage 97 minutes, sign-off
  command 40, simulations 5), so one whole `make signoff` of both
  revisions would take about 5 hours 5 minutes on this machine; it has not
  been timed as one run. The cause of the detailed router's long first three passes
  (60.8 minutes in r26) is still open: padding every cell by one site
  changed neither their markers nor their time (record r25). The global
  route still needs 16 extra iterations to clear its overflow.
- The hold margin at FF is 1.1 ps (r21 and r26), on a path into a queue macro
  whose timing view is typical only.
- A marked directory way that takes one more bit flip can decode as
  correctable and lose its mark, a limit of the SEC-DED code.
- The scrub revision is not signed off: equiv stays open under its
  `tool:` row, every other item passed in run r26; section "Scrub
  revision" below gives its state.
- The timing ECO stage's routing step holds the nets beside the patched
  nets' guides as fixed wires since commit dc6526a: 15,946 nets for the
  base revision's 90 patched nets in r26, whose one routing attempt took
  34 minutes at 36.6 GB on 8 threads.
- The routing step's checks that the router left every fixed wire as it
  was and wrote no wire on a held net were seen to fail in run r28 (`make
  eco-route-faults`, three cases with a router that breaks one wire, on
  r26's patch database). A fault that moves one shape of a fixed wire was
  not tried.
- Release 1.0 needs one `make signoff` from a clean checkout that signs off
  both revisions. Run r26 was one, and its scrub revision's line failed on
  the hash race that commit 9c6f85c fixes.

## Scrub revision

The change order (scrub on correction) is a second revision of the same
block. Its RTL, bench and document changes are patches in `eco/`, which
`make eco-src` applies to a copy, and the ECO stage turns the base
revision's final database into the scrub revision's (`make eco-patch` to
`eco-views`). It is not signed off. Run r22 (record r22_scrub_eco_on_r21)
took the signed-off r21 database through the ECO stage. Its first form,
r22a at commit d049afc, ran every step and the sign-off command:

`SIGNOFF FAIL emmett_dir_eco (not signed off): 25 passed; failed:
routing, drc, lvs, record; open: equiv`

| Item | State at run r22a |
|---|---|
| Patch | 76 cells added (8 flops, 5 hold buffers), 0 moved, 368 fill cells under them removed; 540 changed endpoints, 0 wrong by signature; the timing ECO stage added 4 hold buffers, so 80 cells added or moved against at most 250 |
| New flops on clock leaves and scan chains | 8 flops on 2 `clk` leaves within 1.4 um, all in chain 17, now 472 flops of at most 500 |
| `frozen`, `goals` | pass: no change to ports, clock tree, placement, pins or outline |
| bench (16 runs, `scrub` among them), coverage, mutants, gatesim, rtl | pass: 16 of 16, 3 of 3, 2 of 2, 24 of 24, 7 of 7 |
| slack, electrical | pass: setup +4.5 ps at SS, hold +0.7 ps at FF, worst slew 314.0 ps |
| equiv | open, a limit of the command: 234 registers and 184 macro inputs undecided, all behind the SEC-DED parity trees, which the resynthesized netlist groups otherwise; the prover's second effort ends at its time-out (`signoff/pending`, as in run r14; the same items on run r22c's database, retried alone in run r24) |
| lvs, routing, drc | fail: a base net's M2 wire over the internal M2 of two new scan flops, a short on M5 where the routing step moved a held net it had made regular onto a net set aside, and 5 corner spacing pairs beside the patched nets |
| record | fail: `runs/signoff.csv` has no row of the scrub revision yet |

Commits a1dfb89 and 4810abe fix the two shorts at their cause in the
routing step (record r22, section 2). Run r22c, with both, passed LVS but
left 5 corner spacing pairs of two nets beside held nets' special wires,
which failed `routing` and `drc`: `SIGNOFF FAIL emmett_dir_eco (not
signed off): 26 passed; failed: routing, drc; open: equiv`.

Run r24 (record r24_scrub_route_fixed_wires) routed the same patch with
three changes to the routing step. Held nets whose wires meet an unwired
net's guide grown by two GCells keep their wires as FIXED wires of
regular nets, which the router checks every rule against (4,556 of about
40,000 held nets; commit dc6526a); a fixed-wire net that a router marker
names is routed with the patched nets in the next attempt (5e151ef); and
the box of each checker marker between two nets that names a routed net
is a routing obstruction in the next attempt (9c0c5c1), because the
router's own checks missed two M3 corner spacing pairs at via ends, one
beside a fixed wire and one between two routed nets. Attempt 3 left no
checker marker between two nets (14 markers of single nets, of the kind
that sign-off did not name in r22a and r22c). Attempts 2 and later of
r24 were started by hand from attempt 1's database at the later commits,
so r24 is not one `make` run. Each attempt's detailed route took 34 to
41 minutes at 26.5 GB on 8 threads, against about 16 minutes and 9.8 GB
with special wires only; the fixed wires cost that time in every attempt,
also in the timing ECO stage's routing of 6 nets.

The repair stage met a setup miss of 17.6 ps with 32 threshold swaps,
and the timing ECO stage added 3 hold cells for a 7.7 ps hold miss at FF
and met every figure of the stage. `signoff run
signoff/emmett_dir_eco.toml --record` on r24's final database passed
every item that it reached, drc and lvs among them, with equiv open, but
the machine was shut down before the routing, ir, clocks, sdc and goals
items and the verdict, and the database and report were lost with it
(record r24, section 5). The scrub revision therefore has no verdict on
the routing step of commit 9c0c5c1; the scan shift and four-state
simulations of r24's netlist passed.

Run r26 (record r26_make_signoff) made the scrub revision's line of `make
signoff` on a new base database, the first at a commit with every change
of the routing step: it failed at its first step on the hash race, within
seconds, and was started again by hand on the same build folder beside
the base revision's sign-off command. Record r26, section 4, gives how
far it went: `eco-handoff` in 97 minutes (three routing attempts of
about 20 minutes each, the third with no checker marker between two
nets), then `SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed;
open: equiv; not applicable: antenna, rebuilt, levels, faults, record`.
Every item but equiv passes, routing, drc and lvs among them, with setup
+4.3 ps at SS, hold +2.6 ps at FF and 79 cells added or moved against at
most 250; equiv stays open on the same undecided items, a limit of the
command (`signoff/pending`). The four-state and scan shift simulations
of its netlist passed.

## Targets and results

The figures below come from the runs named beside them. Every figure that
rests on a path through an SRAM macro is an estimate, because the macros
have a typical timing view only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz, slack at least 0 | +4.3 ps | run r26, sign-off |
| Hold at SS, TT and FF | slack at least 0 | +19.4, +11.8, +1.1 ps | run r26, sign-off |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, run r26 sign-off |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, run r26 sign-off |
| SLVT share | at most 32% | 9.8% of 67,897 cells | run r26, final database |
| Starting utilization | 50% | 50.0% (49.96%) | frozen RTL, commit d90fee1 |
| Outline | rectangle, aspect 1:1 to 1.25:1 | core 290.142 x 234.090 um, aspect 1.239 | frozen RTL |
| Cells | about 50,000 | 49,381 synthesized, 67,897 in the final database (taps, fill and decap left out) | run r26 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r26, final netlist |
| Port registers on the side edges | within 50 ps of the mean | port skew 37.7 ps at SS | run r26, sign-off `clocks` |
| Macro clock lead | 35 to 85 ps ahead of the mean register arrival at SS | 41.1 to 69.7 ps, final SPEF | run r26, `scripts/macro_lead.tcl` |
| Static IR drop | at most 3% | 1.48% on VDD | run r26, sign-off |
| M7 reservation | a third of the tracks free | 1,536 of 4,567 tracks (33.6%) in 48 bands, no block metal in them | run r26, final database |
| Global-route overflow | none | 0, after 16 extra iterations | run r26 |
| SRAM pins and DRC | every pin reached, no violation | 0 opens, shorts and rule violations; `drc` and `lvs` pass | run r26, sign-off |
| `make signoff` run time | about 4.5 hours | base revision: 2 h 43 min from the checkout to the final database (detailed routing 73 min, timing ECO 46 min), views 4 min, `signoff run` 40 min, project checks 5 min, about 3 h 32 min in all; the scrub revision's line not timed (it failed at once on the hash race); on r21's machine, about twice as slow, the base revision took about 7 h 25 min | run r26 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `emmett_dir.sv` is the top |
| `models/` | The project's own simulation models of the two SRAM macros |
| `tb/` | Self-checking top-level testbench and reference model |
| `model/` | Murphi models of the message protocol and the directory pipeline |
| `constraints/` | SDC for the functional (`func`) and scan shift (`shift`) modes |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `scripts/` | Project checks that `signoff` does not make |
| `tests/` | Four-state and scan shift simulations |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `eco/` | Patches of the scrub revision and the make rules that apply them |
| `doc/` | Specification, interface datasheet, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator 5,
Icarus Verilog, KLayout, and the Debian package `rumur` for `make model`.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants by `signoff`, the four-state simulation, the flow through placement with its checks, `signoff --early` on the placed database |
| `make` | The flow through the hand-off views: GDS, DEF, netlist and SPEF in `build/emmett_dir/final`, Liberty for SS, TT and FF and the abstract LEF in `build/emmett_dir/views` |
| `make handoff`, `eco-handoff` | The hand-off folder of each revision, `build/emmett_dir/handoff` and `build/emmett_dir_eco/handoff`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, DEF, SPEF and the SDC of both modes, with checksums |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `timing_eco`, `final`, `views` | The flow up to the named stage, each stage restarting from the saved database of the one before when its inputs' content has changed |
| `make signoff` | The flow to the base revision's final database, then side by side the base revision's hand-off folder, full `signoff run` and project checks (four-state, scan shift on the final netlist, floorplan, M7 and SLVT checks on the placed and final databases, macro clock lead on the final database), and the scrub revision's ECO stage, hand-off folder, `signoff run`, scan shift and four-state simulation; each step's verdict and minutes in `build/signoff/steps`. Run r26: the base revision's line passed, the scrub revision's line failed at its first step on a race since fixed (9c6f85c) |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make eco-src`, `eco-synth` | The scrub revision: a patched copy of `rtl/`, `models/`, `tb/` and `doc/` with its own `design.json` in `build/emmett_dir_eco/src`, and its synthesis with the base settings in `build/emmett_dir_eco/synth` |
| `make eco-patch`, `eco-route`, `eco-repair`, `eco-timing-eco`, `eco-final`, `eco-views` | The ECO stage on the base revision's final database, netlist and chain report (from `ECO_BASE_BUILD`, by default `build/emmett_dir`): netlist patch with placement, clock leaves and scan chains, routing of the patched nets with every other net held, then the base repair, timing ECO, final and view stages on `build/emmett_dir_eco` |
| `make eco-route-faults` | The ECO routing step on `build/emmett_dir_eco/patch/patch.odb` with a router that breaks one wire in each of three ways (`tests/cases/route_fixed_wire_fault.tcl`); passes when the step's wire checks stop it each time, about 6 minutes |
| `make eco-scan-shift`, `eco-fourstate`, `eco-signoff-command` | Scan shift on the ECO's final netlist and chains, four-state simulation of the patched RTL and its synthesized netlist, and `signoff run signoff/emmett_dir_eco.toml` |
| `make fourstate`, `scan-shift`, `scan-shift-final`, `check-floorplan`, `check-final` | The project's own checks one at a time |

`build/` holds every result. It is not committed and may be a link to a
scratch disk. `runs/signoff.csv` is written by `signoff run --record` and
`doc/layout.png` by the final stage.
