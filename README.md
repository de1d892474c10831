# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Routed layout, run r13](doc/layout.png)

The picture is the routed block of run r13 (commit 3f92c27): M3 green, M4 blue, M5 red, M6
orange and M7 purple, with the 24 SRAM macros drawn as grey boxes. It is
written by the final stage (`flow/final.tcl`).

## Status

The design is not signed off. The RTL is frozen at commit d90fee1, with the
outline fixed from its synthesis (specification, section 6.1): core
290.142 x 234.090 um, die 292.302 x 236.250 um (69,056.3 um2).

Run r11 is the first `make signoff` of the frozen RTL from a clean clone
with an empty build folder, at commit 66cbf3a (record r11_signoff_run in
`runs/`). It took 5 hours 37 minutes on this 15-core, 48 GB machine, against a
target of 4.5 hours, of which detailed routing took 2 hours 41 minutes at a
peak of 36.5 GB. Global routing ended with no overflow after 9 extra
iterations and detailed routing with no violation. Setup is met at every
corner. The table below gives the verdict of each check of that run.

| Check | State at run r11 |
|---|---|
| design, size, structure, bench, coverage, mutants | pass; the `[[allow]]` entries of `structure` (49 constant outputs, 14 unread inputs) all stand |
| equiv, rtl, gatesim, crossings | pass |
| placement, grid, macros, power, corners, parasitics | pass |
| clocks, sdc, constrained, exceptions, ir, goals, faults | pass; static drop 1.48%, port skew 39.8 ps, 197.9 mW |
| routing | fail: 754 M2, 4,797 M3, 2,029 M4 and 769 M5 corner spacing markers and others from the command's own router check, which notes that no wire has a patch |
| slack | open: setup met at SS (+1.3 ps), TT and FF; hold met at SS (+1.0 ps), -8.0 ps at FF on 17 endpoints, -2.6 ps at TT on 2 |
| electrical | open: the scan enable distribution breaks the 320 ps slew limit on 25 pins at SS, 24 at FF |
| drc | fail: 27,057 markers in the deck's 144 of 720 windows (24,924 of them V1 enclosure by M2), and the 17 missing wires below |
| lvs | fail: 17 M2 wire ends of the database are missing from the GDS |
| lock | not compared in the clone, which has no lock beside it |

The project's own checks of the same run all pass: the four-state
simulation (34 of 34 on the RTL and on the synthesized netlist), the scan
shift through all 32 chains of the final netlist (65 of 65), the floorplan
and M7 checks on the placed and final databases (111 of 111 each) and the
SLVT share (10.2%).

The command's verdict was `SIGNOFF FAIL emmett_dir (not signed off): 23
passed; failed: routing, drc, lvs; open: slack, electrical`. The routing,
deck and GDS failures came from the repair stage, which was new in this
run. It extracts the routed wires, and extraction rewrites each wire
without the router's patches, so the database that it saved had lost
them. The repair stage now makes its threshold swaps again on a fresh copy
of the routed database and saves that (commit f7e850e). On the routed
database of r11, the repair and final stages of that commit and `signoff
run --only drc,lvs` and `--only routing` then passed, with 0 deck markers,
no wire missing from the GDS and 6 of 6 router check items. The full
sign-off has not been run again with the change.

The bench's pick order sweep (`+test=age_order`) picks every one of the
2,744 ordered pairs of window entries of different ports while the other
entry of the pair is the next oldest, in 108 rounds, and fails if a pair is
left. A request ordered after a fatal one is known by its returned credit
and must complete by the reference model. The `[[fault]]` entry of
`signoff/emmett_dir.toml` silences those requests, and the `errors` run
fails on it. These results come from `signoff run signoff/emmett_dir.toml
--only lock,design,bench,coverage,mutants` and `--only faults` at commit
9a144bb.

Two changes of the global route stage answer the hold and slew misses of
r11 (commits 54ea3a2 and 3f92c27, record r13_signoff_run). The scan enable
is freed from its case analysis for the repair, with a false path from it,
since the resizer leaves a held net alone and never repaired its tree. Hold
is repaired to 15 ps in rounds until the rerouted FF slack is at least
12 ps, where r11 repaired to 12 ps once and rerouting left 2.0 ps. On the
global routes of run r13 the repair fixed 90 slew violations and inserted
3,583 hold buffers, and the second round left +15.0 ps at FF. After
detailed routing (0 violations) the final stage of r13 read, with its own
extraction, setup +3.8 ps at SS, hold -5.7 ps at SS and -3.7 ps at FF on 6
endpoints, and one pin over the slew limit (355 ps, off the scan enable
tree), against -8.0 ps on 17 endpoints and 25 pins in r11. The misses
left are the path from `scan_in[14]` and functional paths into the
staging slots of `u_egress_5`, whose clock gates clock them late. They
need cells added after routing, which no stage after global routing does
yet. The global route stage took 79 minutes, 53 of them in hold repair,
which reroutes globally after each buffer, and detailed routing 3 hours
42 minutes, so `make signoff` runs well over the 4.5-hour target on this
machine. The sign-off of r13 was running when this was written.

The final checks now read the macro clock lead with the final SPEF at SS
(`scripts/macro_lead.tcl`, commit 6ab1851). On the r11 routed database
repaired by commit f7e850e the banks lie from 45.2 to 76.8 ps ahead of the
mean register arrival and the queue register files from 44.4 to 86.1 ps,
so the `u_egress_4` register file is 0.2 and 1.1 ps outside the
specification's 35 to 85 ps window and the check fails.

The open items are these, the first ones also in `signoff/pending`:

- Hold at FF misses by up to 8.0 ps on 17 endpoints (run r11): scan links
  from an SDFH output straight to the next flop's scan input, and scan
  inputs fed from the `scan_in` ports, where the routed tree clocks the
  capturing flop up to 45 ps after the launching one. The global route
  repair holds 12 ps of hold margin on placement estimates. A trial of
  hold-driven threshold swaps on the routed database (branch
  `repair_swaps`) did not reach them, since no cell on those paths could
  take a slower flavour and keep 25 ps of setup slack.
- The scan enable distribution breaks the slew limit on 25 pins (run r11),
  where one BUFx10 drives 36 buffer inputs; the repair after global
  routing aimed 15% below the limit on placement estimates.
- The routing, deck and GDS checks, above, until a full run confirms the
  fix of the repair stage.
- The macro clock lead does not hold its window after routing: the
  `u_egress_4` register file is 85.2 ps (write clock) and 86.1 ps (read
  clock) ahead at SS on the repaired r11 final database, against the
  specification's 35 to 85 ps and the 45 to 80 ps that the clock tree
  stage measured. Bank 2, which carries the worst setup path of r11
  (+1.3 ps, error injection into the write data), is 76.8 ps ahead. The
  98 ps that the r11 setup report shows for it includes the 5% early
  derate of the capturing clock.
- `make signoff` takes longer than the 4.5-hour target; detailed routing
  alone took 2 hours 41 minutes in r11, and its first two iterations
  1 hour 35 minutes.
- A marked directory way that takes one more bit flip can decode as
  correctable and lose its mark, a limit of the SEC-DED code.
- The scrub revision is not signed off; section "Scrub revision" below
  gives its state. Its routing on the repaired r11 final database has not
  finished (run r14), so its repair, final and view steps and its layout
  checks have not run on a routed database.

## Scrub revision

The change order (scrub on correction) is a second revision of the same
block. Its RTL, bench and document changes are patches in `eco/`, which
`make eco-src` applies to a copy, and the ECO stage turns the base
revision's final database into the scrub revision's (`make eco-patch` to
`eco-views`). The stage was run on the clock tree database of run r11,
the base flow at commit 66cbf3a, and then on its final database, whose
routing had not ended when it was recorded (record r12_scrub_eco_on_r11).
Run r14 took it again on the r11 final database that the repair stage of
commit f7e850e wrote with the router's patches (record
r14_scrub_eco_on_r11d). The table below gives what is closed and what is
open.

| Item | State | Commit, run |
|---|---|---|
| Bench (16 runs), coverage, mutants on the patched sources | pass: 16 of 16, 3 of 3, 2 of 2 | 3ede32c, r12 |
| Four-state simulation, patched RTL and its synthesized netlist | pass: 34 of 34 each | ddf0d5c, r12; a7e742c, r14 |
| Patch on the r11 clock tree database | 76 cells added (8 flops, 5 hold buffers), 0 moved, against at most 250; 540 changed endpoints, 0 wrong by signature | 792f821, r12 |
| New flops on existing clock leaves and scan chains | 8 flops on 2 `clk` leaves, all in chain 17, now 472 flops of at most 500 | 792f821, r12 |
| Scan shift through the patched chains | pass: 65 of 65, 14,459 flops | 19b23d9, r12 |
| `signoff` `gatesim` on the synthesized and the patched netlist | pass: 24 of 24 (12 bench runs each, `scrub` among them, from 4 start states) | 140e1d1, r12 |
| `signoff` `structure`, `crossings` on the patched netlist | pass: 7 of 7, 4 of 4 | 140e1d1, r12 |
| `signoff` `rtl` on the patched netlist | pass, 378 of 48,568 points on random cycles | 792f821, r12 |
| `signoff` `equiv` on the patched netlist | open, a limit of the command: 234 registers and 184 macro inputs undecided, all behind the SEC-DED parity trees, which the resynthesized netlist groups otherwise; the prover's second effort ends at its time-out (`signoff/pending`) | a7e742c, r14 |
| Patch of the r11 final database | 76 cells added, 0 moved, 370 fill cells under them removed; 540 changed endpoints, 0 wrong | 37d8f0d, r12; 54ea3a2, r14 on the repaired database |
| Routing of the patched nets on the r11 final database | 137 nets routed, 67,431 held; first pass 1 minute 5 seconds at 7.3 GB, 3 to 10 markers left from the fourth pass on; not finished when recorded | 37d8f0d, r12 |
| Routing of the patched nets on the repaired r11 final database | the 3 stuck markers were M2 shorts at `eco_scrub_clear_address_low`, whose 6 M2 tracks held wires covered; those 6 nets are now routed with the patched ones, and 9 markers were left after 5 passes; every run was stopped for memory at or before the stubborn-tile pass, so not finished | e9d9a7a, r14 |
| Repair, final and views stages on the ECO folder | not run on a routed database | |
| Full `signoff run signoff/emmett_dir_eco.toml` | not run | |

## Targets and results

The figures below come from the runs named beside them. Every figure that
rests on a path through an SRAM macro is an estimate, because the macros
have a typical timing view only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz, slack at least 0 | +1.3 ps | run r11, sign-off |
| Hold at SS, TT and FF | slack at least 0 | +1.0, -2.6, -8.0 ps | run r11, sign-off |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, run r11 |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, run r11 |
| SLVT share | at most 32% | 10.2% of 64,752 cells | run r11, final database |
| Starting utilization | 50% | 50.0% (49.96%) | frozen RTL, commit d90fee1 |
| Outline | rectangle, aspect 1:1 to 1.25:1 | core 290.142 x 234.090 um, aspect 1.239 | frozen RTL |
| Cells | about 50,000 | 49,381 synthesized, 64,752 placed | run r11 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r11 |
| Port registers on the side edges | within 50 ps of the mean | port skew 39.8 ps | run r11, sign-off `clocks` |
| Static IR drop | at most 3% | 1.48% | run r11, sign-off |
| M7 reservation | a third of the tracks free | 33.6% of the tracks in bands, no block metal in them | run r11, final database |
| Global-route overflow | none | 0, after 9 extra iterations | run r11 |
| SRAM pins and DRC | every pin reached, no violation | 0 router violations; 27,057 deck markers in r11, 0 with the repair stage of commit f7e850e on the r11 routed database (`drc`, `lvs` and `routing` only) | run r11 |
| `make signoff` run time | about 4.5 hours | 5 h 37 min, of which detailed routing 2 h 41 min and `signoff run` 1 h 31 min | run r11 |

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `views` | The flow up to the named stage, each stage restarting from the saved database of the one before when its inputs' content has changed |
| `make signoff` | The flow and both hand-off folders, the full `signoff run`, and the project's own checks (four-state, scan shift on the final netlist, floorplan, M7 and SLVT checks on the placed and final databases, macro clock lead on the final database), then the ECO stage, its `signoff run` and its scan shift and four-state simulation; 5 hours 37 minutes for the base revision in run r11 (8 threads, 12 for detailed routing, which took 2 hours 41 minutes); the ECO steps were not part of that run |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make eco-src`, `eco-synth` | The scrub revision: a patched copy of `rtl/`, `models/`, `tb/` and `doc/` with its own `design.json` in `build/emmett_dir_eco/src`, and its synthesis with the base settings in `build/emmett_dir_eco/synth` |
| `make eco-patch`, `eco-route`, `eco-repair`, `eco-final`, `eco-views` | The ECO stage on the base revision's final database, netlist and chain report (from `ECO_BASE_BUILD`, by default `build/emmett_dir`): netlist patch with placement, clock leaves and scan chains, routing of the patched nets with every other net held, then the base repair, final and view stages on `build/emmett_dir_eco` |
| `make eco-scan-shift`, `eco-fourstate`, `eco-signoff-command` | Scan shift on the ECO's final netlist and chains, four-state simulation of the patched RTL and its synthesized netlist, and `signoff run signoff/emmett_dir_eco.toml` |
| `make fourstate`, `scan-shift`, `scan-shift-final`, `check-floorplan`, `check-final` | The project's own checks one at a time |

`build/` holds every result. It is not committed and may be a link to a
scratch disk. `runs/signoff.csv` is written by `signoff run --record` and
`doc/layout.png` by the final stage.
