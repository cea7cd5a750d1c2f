# Gaillardia-RTR

Gaillardia-RTR is one tile of a 4x4 mesh in an ADAS central-compute SoC: a five-port, input-buffered virtual-channel router with 128-bit flits, credit flow control, lookahead XY routing and (64,56) SEC-DED on every flit. Its allocators, crossbar and output registers exist twice and are compared every cycle one stage before the pins, with retry from the last committed state and a fatal fault to the safety island after three failed retries. It is hardened flat on ASAP7 at 800 MHz with automotive margins (aged slow corner, 5% OCV plus 7% aging).

**Status: not signed off.** The RTL, bench, models, constraints and the flow through placement exist; the clock tree, routing, GDS and the whole sign-off run are the next stage, so most sign-off checks stand in `signoff/pending`.

![Placed design, before the clock tree](runs/place_layout.png)

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, permutation traffic, lowest of five outputs | at least 1000 flits per 1000 cycles | 1000 | `make bench` (signoff bench, `+test=workload`) |
| Pin-to-pin latency without contention | at most 9 cycles | 8 | `make bench` (signoff bench, `+test=workload`) |
| Bench runs on RTL | all pass | 11 of 11 | `make bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%) | `make bench` (signoff mutants, NUM_VCS 3) |
| Control outputs known after reset (four-state) | none unknown | none unknown | `scripts/xcheck.sh` |
| Murphi models, link and retry pipeline | no error or deadlock | pass | `make model` |
| No gate shared by the lockstep copies (synthesised netlist) | none | none: copy A 16,857 cells, copy B 16,655 cells, 2,028 registers each | `make check-synth` (`scripts/lockstep_check.tcl`) |
| Synthesised cells (NUM_VCS 3) | at most 1.5 x 96,000 | 68,816 | `make synth`, runs/01_first_synthesis.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV and 7% aging | WNS at least 0 | -520.2 ps (TNS -400.7 ns), estimated wires, ideal clocks: not met | `make place report`, runs/03_placement.rst |
| Hold at SS aged and at FF | WNS at least 0 | not run yet | needs the clock tree |
| Max transition, data and clock nets | 90 ps and 50 ps | not run yet | needs the clock tree |
| Clock nets above the leaves on M6 and M7 | no trunk below M6 | not run yet | needs the clock tree |
| SLVT share | at most 32% of cells | 18.9% placed (24.6% at synthesis) | `make check` on the placed database |
| Starting utilisation, square outline | 46% | 46% by construction | `make floorplan` (doc/flow.rst) |
| North-east keep-out, 25 um, no cells, no routing on M1 to M4 | empty | empty on the placed database | `make check` |
| Static IR drop, each rail, SRAMs at 2 mW | at most 3% | not run yet | needs routing |
| DRC and LVS | no error beyond a stock block's | not run yet | needs GDS |

## Use

The test command, which CI runs, is `make ci`. It runs `signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants`, the four-state reset check, and synthesis followed by the check that no gate of one lockstep copy drives the other, with its bad case. The flow through global placement, `signoff run --early` on the placed database and the floorplan and lockstep-separation checks with their bad cases are in `make ci-flow`, which is not yet part of CI: global placement and legalisation inside the fences for the two copies take about 70 minutes together (runs/03_placement.rst), too long for CI.

| Command | What it does |
|---|---|
| `make bench` | the bench and the mutant check through `signoff` |
| `make model` | both Murphi models (needs Debian's `rumur`; outside CI, about two minutes) |
| `make synth`, `make floorplan` ... `make place` | each flow stage, redone when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check` | floorplan, scan and lockstep-separation checks on the placed database |
| `scripts/xcheck.sh` | four-state Icarus simulation of reset |
| `make signoff` | the whole flow and the whole `signoff` run (outside CI) |

Build outputs go under `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command, which is the project's sign-off and is not part of this repository, together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and, for `make model`, Debian's `rumur`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, flit format, error code, registers and the outcome where requests meet
- `doc/design_review.rst`: the review cases and what covers each
- `doc/verification.rst`, `doc/models.rst`: the bench runs and the Murphi models
- `doc/flow.rst`: synthesis, floorplan, power grid and placement
- `runs/`: the runs table and a record of each run that decided something
