# Gaillardia-RTR

Gaillardia-RTR is one tile of a 4x4 mesh in an ADAS central-compute SoC: a five-port, input-buffered virtual-channel router with 128-bit flits, credit flow control, lookahead XY routing and (64,56) SEC-DED on every flit. Its allocators, crossbar and output registers exist twice and are compared every cycle one stage before the pins, with retry from the last committed state and a fatal fault to the safety island after three failed retries. It is hardened flat on ASAP7 at 800 MHz with automotive margins (aged slow corner, 5% OCV plus 7% aging).

**Status: not signed off.** The RTL, bench, models, constraints and the flow to GDS are in place. The RTL changed at 6173463 for three faults against the interface specification (replayed configuration reads, the error summary and `safe_error`, and the `INJECT` read-back), the monitor keep-out now sits at the die's north-east corner and is open on M1 to M4 to the die edges, and the tree stage keeps clock nets under the 50 ps clock transition limit at SS on its estimate (runs/22_config_repairs.rst). These need a new layout from synthesis. Run G, `make gds` from synthesis at this flow, reached detailed routing: its global route ended with no overflow (1,022,722 um), setup -32.6 ps at SS (TNS -0.39 ns, SRAM write inputs of `u_input_l` and `u_input_n`) and hold +8.5 ps, and its detailed route was at 196 markers after 1 h 35 min when this commit was made, so no routed database of this RTL exists and none has been signed off (runs/22_config_repairs.rst). The figures below marked run E come from the last routed run, on the RTL and floorplan before 6173463 (runs/21_gate_taps.rst, commit 3c5bc94's flow). On run E's final database the whole sign-off run (signoff 1.6d, `--record`) ended SIGNOFF OPEN: 24 checks passed; slack and electrical stayed open, and power and IR stayed open because the command refuses the locked SRAM power (`signoff/pending`). Run E missed setup by 45.7 ps at SS on SRAM read paths of `u_input_l`, hold by 16.4 ps at FF on SRAM write inputs, had 330 pins over the slew limit at SS, and had clock nets above the leaves with wire below M6. Its clock-net transition at SS was never measured.

**RTL freeze** is at commit 6173463, the last change to `rtl/`. The RTL was first frozen at 4999eeb, changed at 300fbfd for review rows R3-5, R3-4 and R2-2 (runs/10_rtl_faults.rst), and changed again at 6173463: a replayed configuration response now carries the data of its request's first execution, the error summary applies a pending counter clear and reaches `safe_error` through a level held 16 cycles, and `INJECT` keeps mode 1 until the injection armed by its value has acted. Each new bench step fails on the RTL before the change and passes on it (doc/spec.rst, section RTL freeze; runs/22_config_repairs.rst).

![Routed layout of run E, the ten SRAMs on the edges and the keep-out in the north-east corner, drawn by flow/layout_image.py from the finish stage's DEF (make route-image, runs/21_gate_taps.rst)](runs/route_layout_21.png)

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
| No gate shared by the lockstep copies | none | none in the synthesised netlist (copy A 17,173 cells, copy B 16,908, RTL 300fbfd), on every placed database, and on run E's final database (copy A 19,337 cells, copy B 18,868), with clock-tree buffers counted as part of the shared clock input | `make check-synth`, `make check`, CI, runs/21_gate_taps.rst |
| Synthesised cells (NUM_VCS 3) | at most 1.5 x 96,000 | 69,413 (RTL 300fbfd) | `make synth`, runs/09_copies_north_south.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV and 7% aging, placed | WNS at least -62 ps (placement target) | met after the first repair round (RTL 300fbfd, estimated wires, ideal clocks) | `make repair`, runs/09_copies_north_south.rst |
| Compare-to-stall path in one cycle, with the clock-gate setup | slack at least 0 | +36.4 ps, gate enables +259.7 ps on run E's final database and extraction at SS (+40.3 ps and +464.0 ps placed with ideal clocks, RTL 300fbfd) | the ECO stage's checks (`make eco`), runs/21_gate_taps.rst, runs/09_copies_north_south.rst |
| Setup after the clock tree, SS aged, placement parasitics | WNS at least 0 | met (RTL 300fbfd, commit bb75227) | `make cts`, runs/16_fence_spread.rst |
| Hold after the clock tree, placement parasitics | WNS at least 0 | +0.11 ps at SS after 1,815 buffers; -0.09 ps at FF after 577 more (commit bb75227): not met at FF by 0.09 ps | `make cts`, `make hold`, runs/16_fence_spread.rst |
| Clock skew at the slow corner | within 5% of the period or 30 ps of the mean at port registers | run E's final database in sign-off: port registers within 30.98 ps of the mean (376.3 ps) at SS, against the command's 62.5 ps; the tree stage's estimate clocks the registers 377.2 to 440.8 ps after the pin (run C: 327.6 to 475.9 ps) | `signoff run ... --record`, `make cts`, runs/21_gate_taps.rst |
| Global route overflow, signals on M2 to M7 | none | none left after each of the stage's three routes in run G (1,022,722 um at the end), and in run E | `make global_route`, runs/22_config_repairs.rst, runs/21_gate_taps.rst |
| Detailed routing markers | none | none after 14 iterations with no bound in 72.5 minutes on twelve threads (run E, commit 3c5bc94's flow, 822,018 um of wire, 34.9 GB); none in run C (65.7 minutes) | `make route`, runs/21_gate_taps.rst, runs/20_scan_hold_margin.rst |
| Setup and hold after routing | WNS at least 0 | run E's final database, the project's aged-corner report on its extraction: setup -45.7 ps at SS (36 endpoints, SRAM read paths of `u_input_l` into `read_flit`); hold +1.7 ps at SS and -16.4 ps at FF (80 endpoints, SRAM write inputs), both modes: not met. Run C: setup -60.8 ps, hold -14.7 ps at FF | `make timing-report`, runs/21_gate_taps.rst, runs/20_scan_hold_margin.rst |
| Max transition, data nets | 90 ps | run E: 330 pins over at SS, 150 at TT, 112 at FF (worst 464 ps, a BUFx3 net routed 218 um for a half-perimeter of 47.6 um): not met | `make timing-report`, runs/21_gate_taps.rst |
| Max transition, clock nets at SS | 50 ps | not measured on a routed database: run G's tree stage reads 47.9 ps at worst over 14,913 clock pins on placement parasitics, and run G has not been routed; run E was never measured at SS (the sign-off command's clock slew, 42.16 ps, is at TT and at register clock pins only) | `make clock-transition`, runs/22_config_repairs.rst |
| Clock nets above the leaves on M6 and M7 | no trunk below M6 | 78 findings on the 309 upper nets of run E's final database, with 1,015 um on M2 to M5 away from their pins against 9,855 um on M6 and M7 (run C: 80 of 261): not met | `make check-clock`, runs/21_gate_taps.rst |
| Scan shift through eight chains, safety outputs low in shift | every bit, both low | pass on run E's final netlist (9,986 flops on chains of 1,248 and 1,249) | `make scan-shift`, runs/21_gate_taps.rst |
| SLVT share | at most 32% of cells | 14.5% of 99,627 cells on run E's final database (run C: 14.0% of 100,492) | `make check`, runs/21_gate_taps.rst |
| Starting utilisation, square outline | 46% | 47.34% of the synthesis of RTL 6173463 in the outline sized at 46.06% for RTL 300fbfd (155.25 um core), which the locked die area (25,463 um2) holds: not met, a listed miss of `make check` (`signoff/pending`) | `make floorplan`, `make check`, CI (runs/22_config_repairs.rst) |
| North-east keep-out, 25 um, no cells, no routing on M1 to M4 | empty, open to the die edges | at the die corner, (134.57, 134.57) to (159.57, 159.57) um, empty and open on M1 to M4 to the north and east edges on a placed database of the new floorplan and in the abstract written from it | `make check`, `make views-check` |
| Static IR drop, each rail, SRAMs at 2 mW | at most 3% | run E's final database with its SPEF: 15.30 mV (2.43%) on VDD and 17.50 mV (2.78%) on VSS, cells at 56.88 mW | `make ir-check`, runs/21_gate_taps.rst; the command gives no figure (`signoff/pending`) |
| DRC and LVS | no error beyond a stock block's | run E: DRC (52 of 256 windows), LVS, grid and routing pass in sign-off; run C failed LVS, grid and routing on one hold buffer in the other row's orientation | `signoff run ... --record`, runs/21_gate_taps.rst, runs/20_scan_hold_margin.rst |

## Use

The test command, which CI runs, is `make ci`. It runs three parts side by side: `signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage` (coverage since RTL freeze); the four-state reset check, the fault-injection bench and the proof of the surviving mutant, each with its bad case; and the flow from synthesis through global placement, with the check that no gate of one lockstep copy drives the other, `signoff run --early` on the placed database, and the floorplan checks with their bad cases. CI places without the timing-driven passes. A clean-clone run of `.ci/run` with an empty HOME passed in 14.6 minutes at commit ee5ea36 while a detailed route shared the machine, and in 12.0 minutes at 75b29dd, before the proof joined it.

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

The `signoff` command's power and IR checks give no figure for this block. On the first routed database the command refused the specification's SRAM power, which the locked limits give as `macro_mw = -2.43` for `fakeregfile_64x64`, and signoff 1.6d refused it again with the same line on a routed database of the second pass (the detailed router's first iteration, written only for this try, runs/11_routed_fixed_rtl.rst), so both rows stand in `signoff/pending` as faults of the command. Our own static IR check stands in: `make ir-check` analyses both rails of the final database and its SPEF with OpenROAD's grid analysis at the slow corner, with each SRAM at 2 mW, the cells at the workload's input activity and the bump plan's pads as feed points, and fails above 3% of 0.63 V (`make ir-check-case` must fail with one bump a rail). With the grid of commit 97fd61f (M5 straps at 1.8 um) it reads 2.37% on VDD and 2.73% on VSS on the hold stage's database, with its newer cells put on the supply nets in the session; the sparser grid before it read 6.22% and 6.95% (doc/flow.rst, section Static IR drop). On the ECO stage's routed database of that flow, with its SPEF, it reads 2.43% and 2.79% (runs/18_eco_reroute.rst). On run E's final database and SPEF it reads 2.43% and 2.78% (runs/21_gate_taps.rst), where the command refused the SRAM power once more.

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
