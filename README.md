# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Routed layout, run r06](doc/layout.png)

The picture is the routed block of run r06: M3 green, M4 blue, M5 red, M6
orange and M7 purple, with the 24 SRAM macros drawn as grey boxes. It is
written by the final stage (`flow/final.tcl`).

## Status

The design is not signed off. The RTL is frozen at commit d90fee1, with the
outline fixed from its synthesis (specification, section 6.1): core
290.142 x 234.090 um, die 292.302 x 236.250 um (69,056.3 um2).

The first full pass, run r06, took the clock-tree database of the RTL before
the freeze (commit 7e58d60) through routing to GDS, and `signoff run` was run
on it in full at commit 5948101. Routing is clean, and the function, logic,
layout and deck checks pass. Timing and slew do not. The frozen RTL differs
from the routed one only in the reset synchronizer and the AXI ready logic
(a clk reset now enters on the fifth edge and holds the AXI ready outputs
low through it), and has been taken through placement but not yet routed.

The table below gives the verdict of each check of that run (record
r06_first_gds in `runs/`). Sixteen checks failed only because the pending
list still named them as not run; every item under them passed, and those
rows are gone.

| Check | State at run r06 |
|---|---|
| design, size, bench, coverage, mutants | pass; coverage lines 100%, branches 99.2% |
| gatesim, equiv, rtl, crossings | every item passes (44 runs on each netlist) |
| placement, macros, grid, routing, antenna | every item passes; 0 router violations |
| power, ir | pass; 201.2 mW, static drop 1.48% |
| drc, lvs | every item passes; the deck ran on 144 of 720 windows |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| structure | open: 49 constant outputs and 14 unread inputs, all by design; they are now listed under `[[allow]]`, which no run has judged yet |
| slack | open: setup -112.0 ps at SS (563 endpoints), hold -10.2 ps at FF (9 endpoints) |
| electrical | open: slew over 320 ps on 98 pins at SS |

The project's own checks ran on the same database: floorplan and M7 checks
on the placed and final databases (every M7 shape of the 75,477 routed nets
outside the reserved bands), SLVT share, the scan shift through all 32
chains of the final netlist, and the four-state simulation of the RTL and
the synthesized netlist. All pass: 111 of 111 floorplan items on the final
database, SLVT 9.2%, the scan shift 65 of 65 over 14,451 flops, and the
four-state simulation 34 of 34 on each.

On the frozen RTL, the bench (11 runs), mutants (30 of 30), coverage (lines
592 of 592, branches 251 of 251), gate simulation of the synthesized netlist
(44 runs), the four-state simulation, placement with the floorplan checks
(111 of 111), the scan shift (65 of 65) and `signoff --early` pass. Its
clock tree stage (run r07) stopped on the port register check below.

The bench's pick order sweep (`+test=age_order`) picks every one of the
2,744 ordered pairs of window entries of different ports while the other
entry of the pair is the next oldest, in 108 rounds, and fails if a pair is
left. A request ordered after a fatal one is known by its returned credit
and must complete by the reference model. The `[[fault]]` entry of
`signoff/emmett_dir.toml` silences those requests, and the `errors` run
fails on it. These results come from `signoff run signoff/emmett_dir.toml
--only lock,design,bench,coverage,mutants` and `--only faults` at commit
9a144bb, where the longest bench run (`age_order`) took 1.1 s.

The open items are these, the first two also in `signoff/pending`:

- Setup at the slow corner misses by up to 112 ps on 563 endpoints, 524 of
  them the bank macros' write data inputs. The macros are clocked up to
  131 ps ahead of the registers there, against a planned lead of 60 ps, and
  the write data paths carry slews of up to 270 ps (run r06). The timing
  repair stage on the routed database (`flow/repair.tcl`) met setup and
  hold on that database by estimate, but its detailed routing of the
  changes was stopped at 33 GB of memory, so no repaired database exists
  yet (run r08).
- Hold misses on 9 endpoints at the fast corner, by 10 ps at worst, on scan
  inputs fed from the `scan_in` ports (run r06).
- The hold repair after the first clock tree inserted 15,349 buffers,
  12,110 of them on scan links between clock branches (run r06 record).
  With the chains grouped by clock gate, the tree of the frozen RTL needed
  6,019 (run r07), but that stage stopped on its own check: side edge port
  registers lie up to 33.1 ps from the mean arrival, over its bound of
  30 ps.
- Global routing needs 27 extra iterations for overflow in the central band
  and the west side strip, and detailed routing took 3 hours 8 minutes
  (run r06).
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
The `signoff` checks below ran on the patched clock tree database, filled
and written out by the final stage without routing. The table below gives
what is closed and what is open.

| Item | State | Commit, run |
|---|---|---|
| Bench (16 runs), coverage, mutants on the patched sources | pass: 16 of 16, 3 of 3, 2 of 2 | 3ede32c, r12 |
| Four-state simulation, patched RTL and its synthesized netlist | pass: 34 of 34 each | ddf0d5c, r12 |
| Patch on the r11 clock tree database | 76 cells added (8 flops, 5 hold buffers), 0 moved, against at most 250; 540 changed endpoints, 0 wrong by signature | 792f821, r12 |
| New flops on existing clock leaves and scan chains | 8 flops on 2 `clk` leaves, all in chain 17, now 472 flops of at most 500 | 792f821, r12 |
| Scan shift through the patched chains | pass: 65 of 65, 14,459 flops | 19b23d9, r12 |
| `signoff` `gatesim` on the synthesized and the patched netlist | pass: 24 of 24 (12 bench runs each, `scrub` among them, from 4 start states) | 140e1d1, r12 |
| `signoff` `structure`, `crossings` on the patched netlist | pass: 7 of 7, 4 of 4 | 140e1d1, r12 |
| `signoff` `rtl` on the patched netlist | pass, 378 of 48,568 points on random cycles | 792f821, r12 |
| `signoff` `equiv` on the patched netlist | open: 234 registers and 184 macro inputs undecided (`signoff/pending`) | ddf0d5c, r12 |
| Patch of the r11 final database | 76 cells added, 0 moved, 370 fill cells under them removed; 540 changed endpoints, 0 wrong | 37d8f0d, r12 |
| Routing of the patched nets on the r11 final database | 137 nets routed, 67,431 held; first pass 1 minute 5 seconds at 7.3 GB, 3 to 10 markers left from the fourth pass on; not finished when recorded | 37d8f0d, r12 |
| Repair, final and views stages on the ECO folder | not run on a routed database | |
| Full `signoff run signoff/emmett_dir_eco.toml` | not run | |

## Targets and results

The figures below come from the runs named beside them. Every figure that
rests on a path through an SRAM macro is an estimate, because the macros
have a typical timing view only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz, slack at least 0 | -112.0 ps, 563 endpoints | run r06, sign-off |
| Hold at SS, TT and FF | slack at least 0 | -6.6, -7.2, -10.2 ps | run r06, sign-off |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, run r06 |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, run r06 |
| SLVT share | at most 32% | 9.2% of 73,288 cells | run r06, final database |
| Starting utilization | 50% | 50.0% (49.96%) | frozen RTL, commit d90fee1 |
| Outline | rectangle, aspect 1:1 to 1.25:1 | core 290.142 x 234.090 um, aspect 1.239 | frozen RTL |
| Cells | about 50,000 | 49,570 synthesized, 73,288 placed | run r06 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r06 |
| Port registers on the side edges | within 50 ps of the mean | port skew 24.0 ps | run r06, sign-off `clocks` |
| Static IR drop | at most 3% | 1.48% | run r06, sign-off |
| M7 reservation | a third of the tracks free | 33.6% of the tracks in bands, no block metal in them | run r06, final database |
| Global-route overflow | none | 0 | run r06 |
| SRAM pins and DRC | every pin reached, no violation | 0 router violations, 0 DRC violations | run r06, sign-off |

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair`, `final`, `views` | The flow up to the named stage, each stage restarting from the saved database of the one before when its inputs' content has changed |
| `make signoff` | The flow, the full `signoff run`, and the project's own checks (four-state, scan shift on the final netlist, floorplan, M7 and SLVT checks on the placed and final databases), then the ECO stage, its `signoff run` and its scan shift and four-state simulation; about seven hours on 8 threads for the base revision, of which detailed routing took 3 hours 8 minutes in run r06 |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make eco-src`, `eco-synth` | The scrub revision: a patched copy of `rtl/`, `models/`, `tb/` and `doc/` with its own `design.json` in `build/emmett_dir_eco/src`, and its synthesis with the base settings in `build/emmett_dir_eco/synth` |
| `make eco-patch`, `eco-route`, `eco-repair`, `eco-final`, `eco-views` | The ECO stage on the base revision's final database, netlist and chain report (from `ECO_BASE_BUILD`, by default `build/emmett_dir`): netlist patch with placement, clock leaves and scan chains, routing of the patched nets with every other net held, then the base repair, final and view stages on `build/emmett_dir_eco` |
| `make eco-scan-shift`, `eco-fourstate`, `eco-signoff-command` | Scan shift on the ECO's final netlist and chains, four-state simulation of the patched RTL and its synthesized netlist, and `signoff run signoff/emmett_dir_eco.toml` |
| `make fourstate`, `scan-shift`, `scan-shift-final`, `check-floorplan`, `check-final` | The project's own checks one at a time |

`build/` holds every result. It is not committed and may be a link to a
scratch disk. `runs/signoff.csv` is written by `signoff run --record` and
`doc/layout.png` by the final stage.
