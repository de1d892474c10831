# EMMETT-DIR

EMMETT-DIR is the directory coherence hub of an eight-socket node controller
and the system's only ordering point. Each socket sends 64-bit coherence
requests over a credit-based link. The hub orders one request a cycle, looks
up and updates the line in eight SEC-DED protected directory banks, and sends
the commit markers, forwards, invalidations and memory notices to all
affected sockets in one cycle, so every socket sees one order. The block is
SystemVerilog RTL, implemented flat in ASAP7 at 1.0 GHz with 24 SRAM macros.

![Placed layout](doc/layout.png)

## Status

The design is not signed off. The RTL, its testbench, the protocol models
and the flow through the clock tree are complete at full size. Routing, GDS
and the full `signoff run` are not done yet, so every check after the clock
tree is open. The picture above is the placed block of run r02.

| Item | State |
|---|---|
| RTL, all units at full size, `WINDOW_DEPTH` = 7 | done |
| Testbench on the RTL (`signoff --only bench`) | passes |
| Mutants (`signoff --only mutants`) | passes: 30 of 30, and 20 of 20 in control logic |
| Murphi models (`make model`) | pass |
| Four-state simulation, RTL and synthesized netlist | passes |
| Scan shift simulation, 32 chains of the placed netlist | passes |
| Floorplan and SLVT checks on the placed database | pass |
| `signoff --early` on the placed database | passes (partial by design) |
| Coverage (`signoff --only coverage`, commit 457b87d) | passes: lines 100%, branches 99.2% (249 of 251) |
| Gate simulation, equivalence, crossings | not run at this commit |
| Clock tree (run r03) | built; port registers within 22.1 ps of the mean arrival |
| Global routing (run r04) | no overflow; detailed routing stopped on a script error |
| Detailed routing, GDS, extracted timing, IR drop, DRC, LVS | not done yet |

Open items beyond the sign-off checks listed in `signoff/pending`:

- There is no `make signoff` target yet, which is to rebuild every result
  and run the full `signoff run`.
- The bench's pair sweep of the pick order covers 1,179 of the 2,744 pairs
  of window entries of different ports.
- The bench check that requests ordered just after a fatal one complete by
  the reference model has not been seen to fail on a faulty design.
- A marked directory way that takes one more bit flip can decode as
  correctable and lose its mark, a limit of the SEC-DED code.
- The hold repair after the first clock tree inserted 15,349 buffers
  against a clock skew of 108 ps, with most violating endpoints on scan
  and SRAM inputs (run r03).

## Targets and results

The figures below come from the runs named beside them. Timing before the
clock tree uses ideal clocks and rests on the SRAMs' typical-only views, so
it is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz | setup slack +35.3 ps at SS, placed | run r02, commit a65860f |
| Sustained rate, random addresses | at least 0.9 a cycle | 1.00 a cycle | bench `workload`, commit c7b1652 |
| Uncontended latency | at most 13 cycles | 10 cycles | bench `latency`, commit c7b1652 |
| SLVT share | at most 32% | 11.6% of 53,921 cells | run r02 |
| Starting utilization | 50% | 50.0%, core 290.14 x 234.09 um | run r02 |
| Aspect ratio | 1:1 to 1.25:1 | 1.239 | run r02 |
| Cells | about 50,000 | 49,594 synthesized, 53,921 placed | runs r01 and r02 |
| Scan chains | at most 500 flops | 32 chains, at most 465 | run r02 |
| Hold, SS and FF | met | flow estimate after the clock tree: -4.4 ps worst, -13.1 ps total; not extracted | run r03 |
| Static IR drop | at most 3% | not measured | |
| Global-route overflow, SRAM pin DRC | none | overflow 0; DRC not measured (detailed routing not run) | run r04 |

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | The flow up to the named stage, each stage restarting from the saved database of the one before; `route` and `final` have not completed a run yet |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make fourstate`, `make scan-shift` | The four-state and scan shift simulations |

`build/` holds every result. It is not committed and may be a link to a
scratch disk.
