# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Routed layout, run r31](doc/layout.png)

The picture is the routed base revision of run r31 (commit fcb52a5): M3
green, M4 blue, M5 red, M6 orange and M7 purple, with
the 24 SRAM macros drawn as grey boxes. It is written by the final stage
(`flow/final.tcl`).

## Status

Figures in this README come from run r31 (record r31_clean_signoff in
`runs/`) unless a row names another run. Run r31 is `make signoff
ECO_THREADS=8 SIGNOFF_ARGS="--record -j 7"` in a clean checkout of commit
fcb52a5 with an empty build folder, with the SRAM setup and hold checks at
55 ps (the views' 50 ps with the 10% derate of a typical-only view,
specification section 6.4). Later commits changed only documents, run
records and the reason text of pending rows. The make was stopped by the machine 12 seconds into its final
stage and started again in the same checkout and build folder, where it
kept the databases written through the timing ECO stage and ran the final
stage and every step after it, for both revisions:

| Revision | Verdict of `signoff run` | Project checks |
|---|---|---|
| Base, `emmett_dir` | `SIGNOFF PASS emmett_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` | all pass |
| Scrub, `emmett_dir_eco` | `SIGNOFF OPEN emmett_dir_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record` | all pass |

Closed:

- The base revision is signed off: a `make signoff` from a clean checkout
  of the present design, flow and configuration gives SIGNOFF PASS with
  the 55 ps SRAM checks, and every project check passes, the macro clock
  lead among them after the final stage's flavour swap on
  `u_bank_2.bank_macro` (29.2 to 50.2 ps, no wire changed).

Open:

- The scrub revision is not signed off: equiv's items `registers` (234 of
  14,470 next states) and `macros` (184 of 4,440 inputs) stay undecided
  under their `tool:` rows in `signoff/pending`; its ports, outputs,
  clocks and resets are proved, and every other item passes.
- No make has yet run from a clean checkout to both sign-offs in a single
  start. A second clean run (r32, commit 5e92366) made the same detailed
  route and repair databases and was then lost when the kernel stopped its
  timing ECO router for want of memory (record r31, section 4).

Every figure of both revisions in r31 but the RTL simulation time equals
that of run r30, which reused r29's stages through the timing ECO.
The sign-off command's figures for both revisions in run r31:

| Check | Base revision | Scrub revision |
|---|---|---|
| lock | pass, 2 of 2 (compared) | pass, 1 of 1 |
| design, size, structure | pass | pass |
| bench, coverage, mutants | pass, 15 of 15, 3 of 3, 2 of 2 | pass, 16 of 16 (`scrub` among them), 3 of 3, 2 of 2 |
| equiv | pass, 6 of 6 | open: ports, outputs (569 of 569), clocks and resets proved; 234 of 14,470 registers' next states and 184 of 4,440 macro inputs undecided (`tool:` rows) |
| rtl, gatesim, crossings | pass, 7 of 7, 22 of 22, 4 of 4 | pass, 7 of 7, 24 of 24, 4 of 4 |
| frozen, goals | not applicable (nothing frozen); goals pass | pass; 0 changes to ports, clock tree, placement, pins, pin order and outline; 79 cells added or moved against at most 250 |
| placement, grid, macros, power, corners, parasitics | pass; 198.1 mW on the `workload` test at TT | pass; 198.1 mW |
| lvs, routing, drc | pass; 0 opens of 71,446 signal nets, 0 shorts, 0 rule violations; 0 judged DRC markers | pass; 0 opens of 71,525 signal nets, 0 shorts, 0 rule violations |
| ir | pass; 1.48% on VDD and 1.47% on VSS against 3% | pass; 1.48% and 1.47% |
| clocks | pass; `clk` port register skew 27.4 ps at SS against 50 ps, clock slew 58.4 ps at TT against 60 ps | pass; 27.4 ps, 58.4 ps |
| slack | pass; setup +0.2 ps at SS; hold +18.1 ps at SS, +10.6 ps at TT, +3.6 ps at FF | pass; setup +0.2 ps at SS; hold +18.1, +10.6 and +3.8 ps |
| electrical | pass; worst slew 300.9 ps at SS against 320 ps | pass; 300.9 ps |
| sdc, constrained, exceptions, faults | pass | pass (faults not applicable) |

The project's own checks, base revision: four-state simulation of the RTL
and of the synthesized netlist (34 of 34 each), scan shift through every
chain of the final netlist (32 chains of 64 to 465 flops, 65 passed),
floorplan and M7 checks (111 of 111 on the placed and on the final
database), SLVT share (9.7% of 68,543 cells) and macro clock lead (every
macro clock pin 44.3 to 78.0 ps ahead of the mean `clk` register arrival
at SS with the final SPEF, inside 35 to 85 ps). Scrub revision: four-state
simulation of the patched RTL and its netlist (34 of 34 each) and scan
shift through its final netlist (32 chains of 64 to 472 flops, 65 passed).

The worst setup path (+0.2 ps at SS) ends at the enable of a clock gate in
an ingress unit. The worst path into an SRAM has +4.5 ps of setup at SS
(into `u_bank_3.bank_macro/wd_in[249]`), and the worst hold path (+3.6 ps
at FF) ends at a queue macro's read address pin; the command's reports
show `-0.0550` and `0.0550` as their library setup and hold times. The
SRAM timing views are typical only, so slacks through the macros are
estimates.

The bench's pick order sweep (`+test=age_order`) picks every one of the
2,744 ordered pairs of window entries of different ports while the other
entry of the pair is the next oldest, in 108 rounds, and fails if a pair is
left. A request ordered after a fatal one is known by its returned credit
and must complete by the reference model. The `[[fault]]` entry of
`signoff/emmett_dir.toml` silences those requests, and the `errors` run
fails on it. Both passed in the r31 sign-off.

## Release 1.0

Release 1.0 is commit 4c0d800, whose base revision was signed off in run r27 (record r27_release)
by one `make signoff` from a clean checkout. Its SRAM setup and hold checks
were taken at 50 ps, and its worst setup and hold paths both end at SRAM
pins with less than 5 ps of slack (+4.3 ps and +1.1 ps), so it does not
meet the present constraints. The RTL is frozen at commit d90fee1, with
the outline fixed from its synthesis (specification, section 6.1): core
290.142 x 234.090 um, die 292.302 x 236.250 um (69,056.3 um2).

## Scrub revision

The change order (scrub on correction) is a second revision of the same
block. Its RTL, bench and document changes are patches in `eco/`, which
`make eco-src` applies to a copy, and the ECO stage turns the base
revision's final database into the scrub revision's (`make eco-patch` to
`eco-views`): the patched RTL is synthesized, the changed cones are
brought into the frozen database, the new cells are placed on the base
placement, and only the patched nets are routed, with every other net
held. In r31 the patch added 71 cells (8 flops, on `clk` leaves within
2.0 um of a base register), moved no base cell, and left 0 unchanged
endpoints differing from the patched netlist; the repair made 64 threshold
swaps and the timing ECO added 1 hold cell, 79 cells added or moved in all.
The routing step needed two attempts (20 and 18 minutes): the first left
one held net named by a marker and two markers between two nets, which the
second held and kept out; the second left 4 router markers in one 8 by 18
nm box on the routed net `_41411_` (M2 spacing and end-of-line), which the
step lists and which neither the command's routing check nor its DRC deck
reported.

Runs r12 to r26 took the ECO stage to this point; records r22, r24 and
r26 give the causes and fixes of the routing step's shorts and spacing
pairs. Equiv has stayed open on the same undecided items since run r14,
r31 included,
on every database and at patience 2 and 6: 234 of 14,470 registers' next
states and 184 of 4,440 macro inputs, every register that the SEC-DED
decoders feed and 23 check bits of the write data. The resynthesized
netlist groups these parity trees otherwise than the patched one, and
the prover's second effort ends at its time-out. `rtl`, which compares the
same final netlist with the patched RTL, passes with 378 of 48,568 compare points resting on 20,000 random cycles, and
the patch's signatures (540 changed endpoints, 0 unchanged endpoints
differing) stand in.

## Open items

- No make has run from a clean checkout to both sign-offs in one start
  (see Status). r31 was stopped by the machine in its final stage and
  finished by a second start on its own build folder; r32 was lost to the
  memory limit when two runs' routers overlapped.
- The scrub revision is not signed off: equiv's `registers` and `macros`
  items stay undecided under their `tool:` rows in `signoff/pending`.
- The macro clock lead of `u_bank_2.bank_macro` fell from the clock tree
  stage's estimate of 48.9 ps to 29.2 ps with the extracted wires in r29,
  because the mean register arrival fell 21.1 ps from its estimate while
  this branch kept its estimated arrival. Why the branch did not follow
  was not isolated; the final stage's flavour swap corrects it on the
  routed database (record r30, section 1).
- Run time. Run r27 took 5 hours 21 minutes for both revisions in one
  `make signoff` from a clean checkout, over the target of about 4.5 hours.
  On the machine of r29 to r31, r31 took 4 hours 6 minutes from the
  checkout to its final stage, with the detailed router (79 minutes) and
  the timing ECO's three routing attempts (108 minutes for the stage) the
  longest, and then 55 minutes for the base revision's final stage and
  sign-off line; the scrub revision's line took about 2 hours 15 minutes
  of work beside it, so a whole make takes about 6 hours 25 minutes there
  (record r31, sections 1 to 3). The same flow took
  about twice as long on the machine of r21 (record r25, section 1), so
  the figure depends on the machine. The cause of the detailed router's
  long first passes is still open: padding every cell by one site changed
  neither their markers nor their time (record r25). The global route
  still needs 13 extra iterations to clear its overflow.
- The hold margin at FF is 3.6 ps in run r31 against the 55 ps SRAM hold
  time, on a path into a queue macro whose timing view is typical only.
- A marked directory way that takes one more bit flip can decode as
  correctable and lose its mark, a limit of the SEC-DED code.
- The timing ECO stage's routing step holds the nets beside the patched
  nets' guides as fixed wires: 15,946 nets for the base revision's 90
  patched nets, whose one routing attempt took 40 minutes at 38.0 GB on 8
  threads in r27.
- The routing step's checks that the router left every fixed wire as it
  was and wrote no wire on a held net were seen to fail in run r28 (`make
  eco-route-faults`, three cases with a router that breaks one wire, on
  r26's patch database). A fault that moves one shape of a fixed wire was
  not tried.

## Targets and results

The figures below come from the runs named beside them. Every figure that
rests on a path through an SRAM macro is an estimate, because the macros
have a typical timing view only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS | 1.0 GHz, slack at least 0 | +0.2 ps; worst SRAM path +4.5 ps against 55 ps | run r31, sign-off |
| Hold at SS, TT and FF | slack at least 0 | +18.1, +10.6, +3.6 ps (55 ps SRAM hold) | run r31, sign-off |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, run r31 sign-off |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, run r31 sign-off |
| SLVT share | at most 32% | 9.7% of 68,543 cells | run r31, final database |
| Starting utilization | 50% | 50.0% (49.96%) | frozen RTL, commit d90fee1 |
| Outline | rectangle, aspect 1:1 to 1.25:1 | core 290.142 x 234.090 um, aspect 1.239 | frozen RTL |
| Cells | about 50,000 | 49,381 synthesized, 68,543 in the final database (taps, fill and decap left out) | run r31 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r31, final netlist |
| Port registers on the side edges | within 50 ps of the mean | port skew 27.4 ps at SS | run r31, sign-off `clocks` |
| Macro clock lead | 35 to 85 ps ahead of the mean register arrival at SS | 44.3 to 78.0 ps, final SPEF (`u_bank_2` 50.2 ps after the final stage's flavour swap) | run r31, `scripts/macro_lead.tcl` |
| Static IR drop | at most 3% | 1.48% on VDD, 1.47% on VSS | run r31, sign-off |
| M7 reservation | a third of the tracks free | 1,536 of 4,567 tracks (33.6%) in 48 bands, no block metal in them | run r31, final database |
| Global-route overflow | none | 0, after 13 extra iterations | run r31 |
| SRAM pins and DRC | every pin reached, no violation | 0 opens, shorts and rule violations; `drc` and `lvs` pass | run r31, sign-off |
| `make signoff` run time | about 4.5 hours | 4 h 6 min from the checkout to the final stage, then 55 min for the base revision's final stage, views, `signoff run` (42 min) and project checks; the scrub revision's line beside it about 2 h 15 min of work (ECO stage about 78 min, `signoff run` 53 min beside another run's router), about 6 h 25 min for the whole make. Run r27 on another machine: 5 h 21 min | run r31 (two starts), run r27 |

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
| `make signoff` | The flow to the base revision's final database, then side by side the base revision's hand-off folder, full `signoff run` and project checks (four-state, scan shift on the final netlist, floorplan, M7 and SLVT checks on the placed and final databases, macro clock lead on the final database), and the scrub revision's ECO stage, hand-off folder, `signoff run`, scan shift and four-state simulation; each step's verdict and minutes in `build/signoff/steps`. Run r31: both lines ran to their end, the base revision passing and the scrub revision open on equiv's registers and macros alone |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make eco-src`, `eco-synth` | The scrub revision: a patched copy of `rtl/`, `models/`, `tb/` and `doc/` with its own `design.json` in `build/emmett_dir_eco/src`, and its synthesis with the base settings in `build/emmett_dir_eco/synth` |
| `make eco-patch`, `eco-route`, `eco-repair`, `eco-timing-eco`, `eco-final`, `eco-views` | The ECO stage on the base revision's final database, netlist and chain report (from `ECO_BASE_BUILD`, by default `build/emmett_dir`): netlist patch with placement, clock leaves and scan chains, routing of the patched nets with every other net held, then the base repair, timing ECO, final and view stages on `build/emmett_dir_eco` |
| `make eco-route-faults` | The ECO routing step on `build/emmett_dir_eco/patch/patch.odb` with a router that breaks one wire in each of three ways (`tests/cases/route_fixed_wire_fault.tcl`); passes when the step's wire checks stop it each time, about 6 minutes |
| `make eco-scan-shift`, `eco-fourstate`, `eco-signoff-command` | Scan shift on the ECO's final netlist and chains, four-state simulation of the patched RTL and its synthesized netlist, and `signoff run signoff/emmett_dir_eco.toml` |
| `make fourstate`, `scan-shift`, `scan-shift-final`, `check-floorplan`, `check-final` | The project's own checks one at a time |

`build/` holds every result. It is not committed and may be a link to a
scratch disk. The detailed router of the base revision needs about 36 GB
on 8 threads and that of the scrub revision's ECO stage about 26 GB, so
two `make signoff` runs fit side by side in 47 GB only while their
routing stages do not overlap (record r31, section 4). `runs/signoff.csv` is written by `signoff run --record` and
`doc/layout.png` by the final stage.
