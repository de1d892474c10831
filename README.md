# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Routed layout, run r17](doc/layout.png)

The picture is the routed block of run r17 (commit 5b42e53): M3 green, M4 blue, M5 red, M6
orange and M7 purple, with the 24 SRAM macros drawn as grey boxes. It is
written by the final stage (`flow/final.tcl`).

## Status

The design is not signed off. The RTL is frozen at commit d90fee1, with the
outline fixed from its synthesis (specification, section 6.1): core
290.142 x 234.090 um, die 292.302 x 236.250 um (69,056.3 um2).

Run r13 is the second `make signoff` of the frozen RTL from a clean clone
with an empty build folder (commit 3f92c27, record r13_signoff_run in
`runs/`). It missed hold by 3.0 ps at FF on 5 endpoints, and one pin broke
the slew limit, because no stage after detailed routing could add a cell.
Run r17 (commit 5b42e53, record r17_timing_eco_on_r13) took the r13
databases through the new timing ECO stage (`flow/timing_eco.tcl`), which
adds 29 hold buffers and 4 slew buffers on the extracted parasitics of the
repair stage and routes their nets with every other net held, then through
the final and view stages and the sign-off command. Its verdict was
`SIGNOFF FAIL emmett_dir (not signed off): 25 passed; failed: routing,
drc, slack, electrical`. Slack and electrical failed only because their
pending rows had nothing left under them, and the rows are removed. The
table below gives each check. Run r20 (commit 8361622, record
r20_clean_flow_to_timing_eco) took a clean checkout through detailed
routing and the timing ECO stage (42 cells, 90 nets routed, every
timing and slew figure met on extracted parasitics after its routing),
and ended there without a sign-off verdict; the figures of the table are
still those of run r17. Run r21 (a clean checkout of c39c104, record
r21_eco_route_check) repeated r20 to the repair stage marker for marker,
with detailed routing in 2 hours 53 minutes, and then ran the rewritten
ECO routing step of the timing ECO stage (commit 4e4257c): 3 attempts,
every figure met after routing, and `signoff run --only routing,drc` on
its final database found no routing or deck marker (both pending rows
removed). The other checks were not run on r21.

On r20's final database `signoff run --only routing,drc` found 10
corner spacing pairs and one M6 short at the timing ECO stage's routes,
and one M3.S.6 deck marker (record r20, section 4). The short comes from
the stage's own code: a held net far from the unwired nets' pin boxes was
given no shapes, and a routed net crossed one. The ECO routing step
(`eco/route_nets.tcl`, `eco/check_routes.tcl`) now sets nets aside by
the unwired nets' global route guides, and after each attempt runs the
router's checker round the routed nets. A held net that a marker names
beside a routed net keeps its wire as regular routing in the next
attempt, where the router checks every rule to it. On the ORFS example
gcd (one cell's nets rerouted) the markers naming a routed net went from
6 to 3, 1 and 0 in four attempts. Keeping every net within 1 um of the
unwired nets' guides as regular routing (16,172 nets) took 28.6 GB in the
first fifth of the router's first pass on this block and was stopped
(run r21).

| Check | State at run r17 |
|---|---|
| lock | pass, 2 of 2 (compared) |
| design, size, structure, bench, coverage, mutants | pass; the `[[allow]]` entries of `structure` (49 constant outputs, 14 unread inputs) all stand |
| equiv, rtl, gatesim, crossings | pass |
| placement, grid, macros, power, corners, parasitics | pass |
| lvs | pass, 7 of 7 |
| ir | pass, 2 of 2; 1.48% on VDD (the tool's log) |
| clocks, sdc, constrained, exceptions, goals, faults | pass |
| slack | pass but for the stale pending row: setup +3.8 ps at SS; hold +11.9 ps at SS, +10.3 ps at TT, +5.1 ps at FF (r13: -3.0 ps at FF) |
| electrical | pass but for the stale pending row: worst slew 298.8 ps at SS against 320 ps (r13: one pin at 355 ps) |
| routing | fail: 5 corner spacing markers of the router's rules, each between a net that the timing ECO routed and a held net (r13: pass) |
| drc | fail: 2 M3.S.6 markers at two of those pairs; 74,729 markers in 15 rules that stock blocks break too are not judged (r13: pass) |

The detailed router takes the held nets as special wires and keeps no
corner spacing to them, so the stage's routing ended with 0 markers of its
own. A spacing rule on the routed nets did not converge, and the router's
own checker reports hundreds of markers on base routes that its detailed
route left clean, so it cannot name the pairs in the flow (record r17,
section 4). The routing of the ECO's nets is therefore the open item of
the base revision.

The project's own checks on the r17 final database: the scan shift through
all 32 chains, the four-state simulation of the RTL and the synthesized
netlist, the floorplan and M7 checks (111 of 111) and the SLVT share
(9.8%) pass, and the macro clock lead check fails (below).

The bench's pick order sweep (`+test=age_order`) picks every one of the
2,744 ordered pairs of window entries of different ports while the other
entry of the pair is the next oldest, in 108 rounds, and fails if a pair is
left. A request ordered after a fatal one is known by its returned credit
and must complete by the reference model. The `[[fault]]` entry of
`signoff/emmett_dir.toml` silences those requests, and the `errors` run
fails on it. These results come from `signoff run signoff/emmett_dir.toml
--only lock,design,bench,coverage,mutants` and `--only faults` at commit
9a144bb.

The open items are these, the first ones also in `signoff/pending`:

- The timing ECO's routes leave 5 corner spacing markers and 2 deck
  markers beside held wires (run r17), above.
- The macro clock lead does not hold its window after routing: the
  `u_egress_4` register file is 86.4 ps (write clock) and 87.3 ps (read
  clock) ahead of the mean register arrival at SS on the r17 final
  database, which keeps the clock trees of r13, against the
  specification's 35 to 85 ps and the 45.2 to 80.1 ps that the clock tree
  stage placed every macro at (`scripts/macro_lead.tcl`). The banks lie
  from 45.6 to 77.7 ps. Since commit 22243a9 the clock tree stage aims
  every macro at 52 ps and holds it between 41 and 63 ps, the window less
  the step that routing made in r13 (run r15: 44.9 to 57.6 ps at that
  stage, 41.8 to 68.2 ps on the global routes). No routed database of that
  flow has been checked.
- `make signoff` takes far longer than the 4.5-hour target. In r13 the
  global route stage took 79 minutes, 53 of them in hold repair, which
  rerouted globally after each of its 3,596 buffers, and detailed routing
  3 hours 42 minutes (r11: 2 hours 41 minutes). Since commit 703f169 the
  first hold round reroutes its buffers once as a batch, and the hold
  repair took 6 minutes on the r13 routes with 3,621 buffers (run r15).
  Run r18 took part of r13's detailed routing time for the load of other
  jobs; run r20, alone on the machine, took 175 minutes for the first
  three iterations against 178.5 in r13, so the load was not the cause,
  and the cause is open. Since commit 284987f the global route holds back more of
  M2 and M3, which left fewer detailed routing markers in windows of the
  central band (run r18). Run r19 took these changes together from the
  floorplan to the global route: the global route stage took 48 minutes
  (26 of them global routing, with 16 extra iterations and no overflow),
  the clock tree stage placed the macros 44.9 to 57.6 ps ahead, and hold
  was +15.0 ps at FF on the global routes. Run r20 (commit 8361622, a
  clean checkout with an empty build folder) repeated these figures and
  routed them in 3 hours 25 minutes with 0 markers at 37.1 GB: 2 hours 5
  minutes from the checkout to the global route, so about 5.5 hours to the
  detailed route's end and the timing ECO stage, before the views and
  `signoff run`. On its routes setup missed by 25.0 ps on 16 endpoints
  (closed by 51 threshold swaps), hold at FF by 0.8 ps on 3 and slew on
  13 pins, and the timing ECO stage added 42 cells and routed 90 nets in
  18 minutes; the run ended there, without sign-off figures. Run r21
  (c39c104, clean checkout) reached the end of the repair stage in 4
  hours 24 minutes, with the router's iterations 0 to 2 in 149 minutes
  against 175 in r20 on the same markers.
- A marked directory way that takes one more bit flip can decode as
  correctable and lose its mark, a limit of the SEC-DED code.
- The scrub revision is not signed off; section "Scrub revision" below
  gives its state.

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
| Routing of the patched nets on the r13 final database | 0 markers after the second attempt, 33 min 43 s on 4 threads at 7.4 GB, once the patched nets were routed globally with every other net held (the incremental global route had given the 76 new nets no guides) | 8994f10, r16 |
| Repair, final and views stages, four-state and scan shift on the r13-based ECO database | done; four-state 34 of 34 on the patched RTL and its netlist, scan shift 65 of 65 | 8994f10, r16 |
| Timing ECO stage on the ECO database | stopped in legalization (DPL-0036) on the r17-based ECO database, since the base fill blocked the new cells; fill is now taken out and put back around them (commit df55113), not run again | r17 |
| Full `signoff run signoff/emmett_dir_eco.toml` | run in groups on the r16 database and not finished when this was written; slack and electrical fail there as on its r13 base, which has no timing ECO | r16 |

## Targets and results

The figures below come from the runs named beside them. Every figure that
rests on a path through an SRAM macro is an estimate, because the macros
have a typical timing view only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz, slack at least 0 | +3.8 ps | run r17, sign-off |
| Hold at SS, TT and FF | slack at least 0 | +11.9, +10.3, +5.1 ps | run r17, sign-off |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, run r11 |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, run r11 |
| SLVT share | at most 32% | 9.8% of 67,465 cells | run r17, final database |
| Starting utilization | 50% | 50.0% (49.96%) | frozen RTL, commit d90fee1 |
| Outline | rectangle, aspect 1:1 to 1.25:1 | core 290.142 x 234.090 um, aspect 1.239 | frozen RTL |
| Cells | about 50,000 | 49,381 synthesized, 64,752 placed | run r11 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r11 |
| Port registers on the side edges | within 50 ps of the mean | port skew 41.0 ps | runs r13 and r17, sign-off `clocks` |
| Static IR drop | at most 3% | 1.48% | runs r11, r13 and r17, sign-off |
| M7 reservation | a third of the tracks free | 33.6% of the tracks in bands, no block metal in them | run r11, final database |
| Global-route overflow | none | 0, after 9 extra iterations | run r11 |
| SRAM pins and DRC | every pin reached, no violation | run r13: 0 router violations, `drc` and `lvs` pass; run r17: `lvs` passes, 5 router and 2 deck markers at the timing ECO's routes | runs r13, r17 |
| `make signoff` run time | about 4.5 hours | 5 h 37 min in r11, of which detailed routing 2 h 41 min and `signoff run` 1 h 31 min; in r13 about 7 hours to the sign-off verdict, of which global routing 79 min, detailed routing 3 h 49 min and `signoff run` 63 min; in r20 5 h 30 min from a clean checkout to the detailed route's end (global route stage 45 min, detailed routing 3 h 25 min), not run to the verdict; in r21 4 h 24 min to the end of the repair stage (detailed routing 2 h 59 min) | runs r11, r13, r20, r21 |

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
| `make signoff` | The flow and both hand-off folders, the full `signoff run`, and the project's own checks (four-state, scan shift on the final netlist, floorplan, M7 and SLVT checks on the placed and final databases, macro clock lead on the final database), then the ECO stage, its `signoff run` and its scan shift and four-state simulation; 5 hours 37 minutes for the base revision in run r11 (8 threads, 12 for detailed routing, which took 2 hours 41 minutes, and 3 hours 49 minutes in r13); the ECO steps were part of neither run |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make eco-src`, `eco-synth` | The scrub revision: a patched copy of `rtl/`, `models/`, `tb/` and `doc/` with its own `design.json` in `build/emmett_dir_eco/src`, and its synthesis with the base settings in `build/emmett_dir_eco/synth` |
| `make eco-patch`, `eco-route`, `eco-repair`, `eco-timing-eco`, `eco-final`, `eco-views` | The ECO stage on the base revision's final database, netlist and chain report (from `ECO_BASE_BUILD`, by default `build/emmett_dir`): netlist patch with placement, clock leaves and scan chains, routing of the patched nets with every other net held, then the base repair, timing ECO, final and view stages on `build/emmett_dir_eco` |
| `make eco-scan-shift`, `eco-fourstate`, `eco-signoff-command` | Scan shift on the ECO's final netlist and chains, four-state simulation of the patched RTL and its synthesized netlist, and `signoff run signoff/emmett_dir_eco.toml` |
| `make fourstate`, `scan-shift`, `scan-shift-final`, `check-floorplan`, `check-final` | The project's own checks one at a time |

`build/` holds every result. It is not committed and may be a link to a
scratch disk. `runs/signoff.csv` is written by `signoff run --record` and
`doc/layout.png` by the final stage.
