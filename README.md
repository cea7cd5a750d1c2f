# Gaillardia-RTR

Gaillardia-RTR is one tile of a 4x4 mesh in an ADAS central-compute SoC: a five-port, input-buffered virtual-channel router with 128-bit flits, credit flow control, lookahead XY routing and (64,56) SEC-DED on every flit. Its allocators, crossbar and output registers exist twice and are compared every cycle one stage before the pins, with retry from the last committed state and a fatal fault to the safety island after three failed retries. It is hardened flat on ASAP7 at 800 MHz with automotive margins (aged slow corner, 5% OCV plus 7% aging).

**Status: not signed off.** The RTL, bench, models, constraints and the flow to GDS are in place. Run J is the layout of RTL 6173463 at this flow, rebuilt from the committed files on a new machine with an empty `build` folder (run I) and taken from the ECO database through the register stage's second form: an outline at 46% of the synthesis (a 157.41 um core in a 161.73 um die), the clock gates of the port registers on the free mean, an ECO round that buffers the fast corner's hold endpoints and routes again the clock nets that keep wire below M6, and a last stage that makes RVT the receive registers with under 2 ps of hold at the fast corner where setup and transition allow (runs/24_rebuild.rst). Up to the ECO the rebuild repeats run H figure for figure. Its detailed routes ended without markers. On its final database setup and hold are met at every corner, in the project's report and in the sign-off run (setup +19.4 ps at SS, hold +0.1 ps at FF), and the port registers lie within 55.0 ps of their mean at SS. The whole sign-off run (signoff 1.6d, `--record`) ends SIGNOFF OPEN: 25 checks pass, slack and clocks among them; electrical stays open on 188 pins over the transition limits at SS (run H: 190), and power and IR stay open because the command refuses the locked SRAM power. Run J also misses the 50 ps clock transition at 29 clock pins (62.8 ps) and keeps clock wire below M6 above the leaves (78 findings, as many as run E's; run H had 90). Every miss stands in `signoff/pending` with its figure.

**RTL freeze** is at commit 6173463, the last change to `rtl/`. A later RTL change needs a reason from a report, a review or a failing test, and a bench step that fails on the RTL before the change and passes on it (doc/spec.rst, section RTL freeze).

![Routed layout of runs I and J, the ten SRAMs on the edges and the keep-out at the north-east corner of the die, drawn by flow/layout_image.py from the finish stage's DEF (make route-image, runs/24_rebuild.rst)](runs/route_layout_24.png)

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, permutation traffic, lowest of five outputs | at least 1000 flits per 1000 cycles | 1000 | `make bench` (signoff bench, `+test=workload`) |
| Pin-to-pin latency without contention | at most 9 cycles | 8 | `make bench` (signoff bench, `+test=workload`) |
| Bench runs on RTL | all pass | 12 of 12 on RTL 6173463 | `make bench`, runs/22_config_repairs.rst |
| Line and branch coverage of the RTL | at least 90% each | 100% and 100% (652 lines, 283 branches, RTL 6173463) | `signoff run ... --only coverage` (doc/verification.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (95%) on RTL 6173463; the survivor is proved equivalent on its unit | `make bench`, `make formal` (doc/verification.rst) |
| Control outputs known after reset (four-state) | none unknown | none unknown | `scripts/xcheck.sh` |
| Murphi models, link, retry pipeline and configuration writes | no error or deadlock | pass, each bad variant fails | `make model` (doc/models.rst) |
| No gate shared by the lockstep copies | none | none in the synthesised netlist (copy A 17,111 cells, copy B 16,806, RTL 6173463), on every placed database, and on run J's final database (copy A 19,139 cells, copy B 18,522), with clock-tree buffers counted as part of the shared clock input | `make check-synth`, `make check`, CI, runs/24_rebuild.rst |
| Synthesised cells (NUM_VCS 3) | at most 1.5 x 96,000 | 71,892 (RTL 6173463) | `make synth`, runs/22_config_repairs.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV and 7% aging, placed | WNS at least -62 ps (placement target) | met after the first repair round (RTL 300fbfd, estimated wires, ideal clocks) | `make repair`, runs/09_copies_north_south.rst |
| Compare-to-stall path in one cycle, with the clock-gate setup | slack at least 0 | +178.2 ps, gate enables +191.1 ps on run I's ECO database and extraction at SS (+40.3 ps and +464.0 ps placed with ideal clocks, RTL 300fbfd) | the ECO stage's checks (`make eco`), runs/24_rebuild.rst, runs/09_copies_north_south.rst |
| Setup after the clock tree, SS aged, placement parasitics | WNS at least 0 | met (RTL 300fbfd, commit bb75227) | `make cts`, runs/16_fence_spread.rst |
| Hold after the clock tree, placement parasitics | WNS at least 0 | +0.11 ps at SS after 1,815 buffers; -0.09 ps at FF after 577 more (commit bb75227): not met at FF by 0.09 ps | `make cts`, `make hold`, runs/16_fence_spread.rst |
| Clock skew at the slow corner | within 5% of the period or 30 ps of the mean at port registers | run J's final database in sign-off: port registers within 55.0 ps of their mean (362.0 ps) at SS, 0 of 1,353 over the command's 62.5 ps; 41.3 ps at TT and 35.1 ps at FF: met (5% of the period, the command's 62.5 ps) | `signoff run ... --record`, runs/24_rebuild.rst |
| Global route overflow, signals on M2 to M7 | none | none left after each of the stage's three routes in run I, as in run H (978,709 um at the end) | `make global_route`, runs/24_rebuild.rst |
| Detailed routing markers | none | none after 30 iterations in 85.1 minutes on twelve threads (run I, 810,084 um of wire, 35.3 GB); the ECO's routing of its hold buffers and of 90 clock nets, none after 6 iterations in 27.6 minutes | `make route`, `make eco`, runs/24_rebuild.rst |
| Setup and hold after routing | WNS at least 0 | run J's final database, the project's aged-corner report on its extraction and the sign-off run alike: setup +19.4 ps at SS; hold +9.7 ps at SS and +0.1 ps at FF, both modes: met | `make timing-report`, `signoff run ... --record`, runs/24_rebuild.rst |
| Max transition, data nets | 90 ps | run J: 188 pins over the transition limits at SS, 63 at TT, 36 at FF (worst 254.5 ps, at `u_switch_a/place39049/A`): not met, a listed miss (`signoff/pending`). Run H: 190, 63 and 36 | `make timing-report`, runs/24_rebuild.rst |
| Max transition, clock nets at SS | 50 ps | run J's final database and extraction: 62.8 ps at worst, 29 of 14,935 clock pins over, all inputs of tree buffers (19) and clock gates (10); register clock pins 46.4 ps and SRAM clock pins 27.5 ps at worst: not met, a listed miss (`signoff/pending`). Run H: 68.3 ps, 29 pins | `make clock-transition`, runs/24_rebuild.rst |
| Clock nets above the leaves on M6 and M7 | no trunk below M6 | 78 findings on the 348 upper nets of run J's final database, with 1,250 um on M2 to M5 away from their pins against 9,366 um on M6 and M7, after the ECO routed the listed nets again (run E: 78 of 309, run H: 90 of 348): not met, a listed miss (`signoff/pending`) | `make check-clock`, runs/24_rebuild.rst |
| Scan shift through eight chains, safety outputs low in shift | every bit, both low | pass on run J's final netlist (10,480 flops on eight chains of 1,310) | `make scan-shift`, runs/24_rebuild.rst |
| SLVT share | at most 32% of cells | 13.4% of 102,001 cells on run J's final database | `make check`, runs/24_rebuild.rst |
| Starting utilisation, square outline | 46% | 46.05% of the synthesis of RTL 6173463 in a 157.41 um core (583 rows) and a 161.73 um die; the check fails on any other figure | `make floorplan`, `make check`, CI, runs/23_outline_port_skew.rst |
| North-east keep-out, 25 um, no cells, no routing on M1 to M4 | empty, open to the die edges | at the die corner, (136.73, 136.73) to (161.73, 161.73) um, empty and open on M1 to M4 to the north and east edges on run J's final database and in the abstract written from it | `make check`, `make views-check`, runs/24_rebuild.rst |
| Static IR drop, each rail, SRAMs at 2 mW | at most 3% | run J's final database with its SPEF: 17.00 mV (2.70%) on VDD and 16.30 mV (2.59%) on VSS, cells at 59.66 mW | `make ir-check`, runs/24_rebuild.rst; the command gives no figure (`signoff/pending`) |
| DRC and LVS | no error beyond a stock block's | run J: DRC, LVS, grid and routing pass in sign-off | `signoff run ... --record`, runs/24_rebuild.rst |

## Use

The test command, which CI runs, is `make ci`. It runs three parts side by side: `signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage` (coverage since RTL freeze); the four-state reset check, the fault-injection bench and the proof of the surviving mutant, each with its bad case; and the flow from synthesis through global placement, with the check that no gate of one lockstep copy drives the other, `signoff run --early` on the placed database, and the floorplan checks with their bad cases. CI places without the timing-driven passes. A clean-clone run of `.ci/run` with an empty HOME passed in 9.7 minutes at commit 98045fc on a new machine.

| Command | What it does |
|---|---|
| `make bench` | the bench, mutant and coverage checks through `signoff` |
| `make model` | both Murphi models and their variants (needs Debian's `rumur`; outside CI, about four minutes) |
| `make synth`, `make floorplan` ... `make repair`, `make cts` ... `make finish` | each flow stage, redone when its inputs' content changes |
| `make route-image` | the routed layout of the README from the finish stage's DEF |
| `make views` | hand-off views: GDS, LEF, aged slow-corner Liberty, netlist, SPEF and SDC |
| `make scan-shift` | shifts patterns through the eight chains of the final netlist |
| `make check-clock` | clock nets above the leaves on M6 and M7 only |
| `make clock-transition` | worst transition of every clock pin at SS on the final database and its SPEF, against 50 ps |
| `make ir-check` | static IR drop of both rails on the final database, SRAMs at 2 mW |
| `make formal` | equivalence of the one surviving mutant on its unit |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | the CI test command |
| `make check` | floorplan, scan and lockstep-separation checks on the placed database |
| `scripts/xcheck.sh` | four-state Icarus simulation of reset |
| `make signoff` | the whole flow and the whole `signoff` run (outside CI) |

Build outputs go under `build/`, which may be a link to a cache folder.

## Sign-off

The `signoff` command's power and IR checks give no figure for this block. On the first routed database the command refused the specification's SRAM power, which the locked limits give as `macro_mw = -2.43` for `fakeregfile_64x64`, and signoff 1.6d refused it again with the same line on a routed database of the second pass (the detailed router's first iteration, written only for this try, runs/11_routed_fixed_rtl.rst), so both rows stand in `signoff/pending` as faults of the command. Our own static IR check stands in: `make ir-check` analyses both rails of the final database and its SPEF with OpenROAD's grid analysis at the slow corner, with each SRAM at 2 mW, the cells at the workload's input activity and the bump plan's pads as feed points, and fails above 3% of 0.63 V (`make ir-check-case` must fail with one bump a rail). With the grid of commit 97fd61f (M5 straps at 1.8 um) it reads 2.37% on VDD and 2.73% on VSS on the hold stage's database, with its newer cells put on the supply nets in the session; the sparser grid before it read 6.22% and 6.95% (doc/flow.rst, section Static IR drop). On the ECO stage's routed database of that flow, with its SPEF, it reads 2.43% and 2.79% (runs/18_eco_reroute.rst). On run E's final database and SPEF it read 2.43% and 2.78% (runs/21_gate_taps.rst), on run G's it read 2.54% and 2.71% (runs/22_config_repairs.rst), on run H's 2.70% and 2.59% (runs/23_outline_port_skew.rst), and on runs I and J it reads 2.70% and 2.59% (runs/24_rebuild.rst). The command refused the SRAM power on each.

## Tools

The project needs the `signoff` command, which is the project's sign-off and is not part of this repository, together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and, for `make model`, Debian's `rumur`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derived budgets
- `doc/interface.rst`: ports, flit format, error code, registers and the outcome where requests meet
- `doc/design_review.rst`: the review cases and what covers each
- `doc/verification.rst`, `doc/models.rst`: the bench runs and the Murphi models
- `doc/flow.rst`: synthesis, floorplan, power grid, placement, clocking and routing
- `doc/integration.rst`: notes for the chip team (outline, pins, mesh abutment, clock, resets, scan, power and the timing model)
- `doc/release_notes.rst`: draft release notes, contents, state and known limits
- `runs/`: the runs table and a record of each run that decided something
