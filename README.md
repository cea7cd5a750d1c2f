# Gaillardia-RTR

Gaillardia-RTR is one tile of a 4x4 mesh in an ADAS central-compute SoC: a five-port, input-buffered virtual-channel router with 128-bit flits, credit flow control, lookahead XY routing and (64,56) SEC-DED on every flit. Its allocators, crossbar and output registers exist twice and are compared every cycle one stage before the pins, with retry from the last committed state and a fatal fault to the safety island after three failed retries. It is hardened flat on ASAP7 at 800 MHz with automotive margins (aged slow corner, 5% OCV plus 7% aging).

**Status: not signed off.** The RTL, bench, models, constraints and the flow to GDS are in place, and the RTL changed once after freeze for three review findings. The copies are fenced north and south of a horizontal compare channel. With the denser power grid and repair with margins on the global route (commit 97fd61f), the flow routes with no router marker after 22 iterations (812,146 um, runs/17_repair_before_route.rst). The ECO stage had written its database after the kit's extraction, which drops the router's patches; that made the sign-off routing, DRC and LVS checks fail and the detailed router, run again, count over a million markers. With the database written first (commit 6c804c9), a sign-off run on the ECO stage's database (signoff 1.6d, not recorded) passes routing, DRC and LVS, as well as equivalence and the RTL comparison of the run before, and the project's lockstep, floorplan and static IR checks pass on it (2.43% and 2.79%). Still open on that database: setup -86.9 ps at SS on the local input unit (a register of its gated receive clock against the register tree, with no common clock buffer to take the derates off), hold -9.4 ps at SS and -16.6 ps at FF, 170 pins over the slew limit at SS, one clock pin at 53.25 ps at TT, clock nets above the leaves with wire below M6, and the command's `power` and `ir` checks, which refuse the locked SRAM power (all in `signoff/pending`). A round of repair with routing before the swaps is in the ECO stage but off by default (`ECO_REPAIR=1`): its detailed router stopped on a pin without an access point, and run again in the same session it left 5,132 markers, 2,536 of them shorts (runs/18_eco_reroute.rst). The whole sign-off run with `--record` was repeated on run C's database (below).

The flow changed after those figures: the tree stage now hangs the clock gates and the SRAM leaf buffers on the register tree, so that gated and free registers share the tree's trunk and upper levels (the tree builder had given the gates a tree of their own from the clock port, which took about 85 ps from the worst setup paths), and the global-route stage routes the whole block again after its repair, since the incremental route of the repaired nets sent 65 of them on detours of up to 214 um (runs/19_tree_trunk.rst). On the new tree the global route reads setup -31.4 ps and hold -65.9 ps at SS before the stage's repair, against -99.7 ps and -75.2 ps on the old tree, and the stage ends at setup -4.6 ps and hold -1.8 ps, against -64.2 ps and +9.9 ps (run B of runs/19_tree_trunk.rst, commit 567efb9's flow). Its detailed route ends with no router marker, and after the ECO stage's first round of swaps the project's checks on the extracted route read setup -21.0 ps at SS (against -86.9 ps on the old tree), hold -9.7, -18.3 and -29.3 ps at SS, TT and FF (scan inputs in `u_switch_a`), and 490, 294 and 244 pins over the slew limit; the sign-off run on this flow's database has not been made. Run C (runs/20_scan_hold_margin.rst, commit e9a8551's flow, rebuilt from synthesis on a new machine) gives the scan inputs a 15 ps hold margin at the fast-corner hold stage, since they were the worst hold endpoints of run B's route; a margin for every endpoint had put 1,180 buffers on data paths and SRAM inputs and was dropped. Its global-route stage ends at setup -20.4 ps and hold +10.5 ps at SS, with 449 pins over the slew limit on the second global route's estimate, whose worst nets run along guides of about three times their half-perimeter. It routes with no router marker in 65.7 minutes, and after the ECO stage's swaps the project's checks on the extracted route read setup -60.8 ps at SS (a gated launch register of `u_input_l` clocked 117.6 ps after its capture register), hold +10.7, +5.6 and -14.7 ps at SS, TT and FF (data inputs of `u_switch_b`'s crossbar at FF), and 480, 263 and 205 pins over the slew limit. One hold buffer of the hold stage stands in the orientation of the other row, so its supply pins short VDD to VSS: sign-off's grid and LVS checks and the project's IR check fail on it, and the hold stage now turns every cell to its row's orientation (not yet run). The whole sign-off run with `--record` on run C's final database (signoff 1.6d) ends SIGNOFF FAIL: 20 checks pass, DRC among them; routing fails and grid and LVS are open on that one cell; slack, electrical and clocks are open with the figures above and a clock slew of 115.34 ps at TT on 3 of 9,994 register clock pins; and power and IR refuse the locked SRAM power as before. The hand-off views of that database are written and pass their read-back (`make views-check`). On the same global-route database a resistance-aware second global route reads setup +5.2 ps and 346 slew pins, and the global-route stage now routes so; no detailed route has been made with it. The figures in the table below come from the flow of commit 1608298 unless a row says otherwise.

**RTL freeze** is at commit 300fbfd, the last change to `rtl/`. The RTL was first frozen at 4999eeb and changed once since, for review rows R3-5 (a replayed clear erased the mismatch or UE that caused the replay, so writes now execute only at the first read of their slot), R3-4 (any configuration response armed the injection, so only the `INJECT` write's own response arms it now) and R2-2 (two uncorrectable words found at the buffer read now raise the fatal fault), and so that `INJECT` bit 7 reaches the grant banks, which no test could make mismatch before. Each new bench step fails on the RTL before 300fbfd (runs/10_rtl_faults.rst). Later RTL changes need a reason from a report, a review or a failing test (doc/spec.rst, section RTL freeze).

![Routed layout of run C, the ten SRAMs on the edges and the keep-out in the north-east corner, drawn by flow/layout_image.py from the finish stage's DEF (make route-image, runs/20_scan_hold_margin.rst)](runs/route_layout_20.png)

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Throughput, permutation traffic, lowest of five outputs | at least 1000 flits per 1000 cycles | 1000 | `make bench` (signoff bench, `+test=workload`) |
| Pin-to-pin latency without contention | at most 9 cycles | 8 | `make bench` (signoff bench, `+test=workload`) |
| Bench runs on RTL | all pass | 12 of 12 on RTL 300fbfd | `make bench`, runs/10_rtl_faults.rst |
| Line and branch coverage of the RTL | at least 90% each | 100% and 100% (634 lines, 274 branches, RTL 300fbfd) | `signoff run ... --only coverage` (doc/verification.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (95%) on RTL 300fbfd; the survivor is proved equivalent on its unit | `make bench`, `make formal` (doc/verification.rst) |
| Control outputs known after reset (four-state) | none unknown | none unknown | `scripts/xcheck.sh` |
| Murphi models, link, retry pipeline and configuration writes | no error or deadlock | pass, each bad variant fails | `make model` (doc/models.rst) |
| No gate shared by the lockstep copies | none | none in the synthesised netlist (copy A 17,173 cells, copy B 16,908, RTL 300fbfd), on every placed database, on run C's final database (copy A 19,345 cells, copy B 18,857, runs/20_scan_hold_margin.rst), and on the ECO stage's routed database of commit 97fd61f's flow with the patches kept (copy A 19,309 cells, copy B 18,878), with clock-tree buffers counted as part of the shared clock input | `make check-synth`, `scripts/lockstep_check.tcl` (the command of `make check`) by hand, CI, runs/18_eco_reroute.rst, runs/11_routed_fixed_rtl.rst |
| Synthesised cells (NUM_VCS 3) | at most 1.5 x 96,000 | 69,413 (RTL 300fbfd) | `make synth`, runs/09_copies_north_south.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV and 7% aging, placed | WNS at least -62 ps (placement target) | met after the first repair round (RTL 300fbfd, estimated wires, ideal clocks) | `make repair`, runs/09_copies_north_south.rst |
| Compare-to-stall path in one cycle, with the clock-gate setup | slack at least 0 | +40.3 ps, gate enables +464.0 ps (RTL 300fbfd, ideal clocks, placed); not reported after routing | `make report`, runs/09_copies_north_south.rst |
| Setup after the clock tree, SS aged, placement parasitics | WNS at least 0 | met (RTL 300fbfd, commit bb75227) | `make cts`, runs/16_fence_spread.rst |
| Hold after the clock tree, placement parasitics | WNS at least 0 | +0.11 ps at SS after 1,815 buffers; -0.09 ps at FF after 577 more (commit bb75227): not met at FF by 0.09 ps | `make cts`, `make hold`, runs/16_fence_spread.rst |
| Clock skew at the slow corner | within 5% of the period or 30 ps of the mean at port registers | registers clocked 320.7 to 428.0 ps (mean 363.5 ps, placement parasitics, commit bb75227); not judged by the sign-off command on this pass | `make cts`, runs/16_fence_spread.rst |
| Global route overflow, signals on M2 to M7 | none | none left after each of the stage's three routes in run C (998,166 um at the end; its first and second routes needed overflow iterations, runs/20_scan_hold_margin.rst); none after each route of run B (985,981 um, commit 567efb9's flow) | `make global_route`, runs/20_scan_hold_margin.rst, runs/19_tree_trunk.rst |
| Detailed routing markers | none | none after 17 iterations with no bound in 65.7 minutes on twelve threads (run C, commit e9a8551's flow, 831,484 um of wire); none after 22 iterations (commit 97fd61f's flow, 812,146 um, 121 minutes); earlier floorplans stalled at 6,766 and more | `make route`, runs/20_scan_hold_margin.rst, runs/17_repair_before_route.rst |
| Setup and hold after routing | WNS at least 0 | run C's final database (commit e9a8551's flow), the project's aged-corner report on its extraction: setup -60.8 ps at SS (59 endpoints, `u_input_l.slot_port`, launched by a register of the unit's gated receive clock); hold +17.1 ps at SS and -14.7 ps at FF (119 endpoints, `u_switch_b` crossbar words), both modes: not met. The old tree's route (commit 97fd61f's flow): setup -86.9 ps, hold -9.4 ps at SS and -16.6 ps at FF in sign-off | `make timing-report`, runs/20_scan_hold_margin.rst, runs/18_eco_reroute.rst |
| Max transition, data and clock nets | 90 ps and 50 ps | run C: 480 pins over at SS, 263 at TT, 205 at FF (worst 323.2 ps, on nets routed along detoured guides); clock slew 115.34 ps at TT on 3 of 9,994 register clock pins (the old route: 53.25 ps on 1): not met | `make timing-report`, runs/20_scan_hold_margin.rst, runs/18_eco_reroute.rst |
| Clock nets above the leaves on M6 and M7 | no trunk below M6 | 80 of 261 upper nets with wire on M2 to M5 away from their pins on run C's final database (79 of 298 on the old route): not met | `make check-clock`, runs/20_scan_hold_margin.rst |
| Scan shift through eight chains, safety outputs low in shift | every bit, both low | pass on run C's final netlist (9,986 flops on chains of 1,248 and 1,249, outputs low in 6,265 samples) | `make scan-shift`, runs/20_scan_hold_margin.rst |
| SLVT share | at most 32% of cells | 14.0% of 100,492 cells on run C's final database; 15.1% of 95,797 on the old route | `make check`, runs/20_scan_hold_margin.rst, runs/18_eco_reroute.rst |
| Starting utilisation, square outline | 46% | 46.06% (155.25 um core, RTL 300fbfd), 57% placed, 61% after the clock tree | `make floorplan`, `make check`, CI (runs/09_copies_north_south.rst) |
| North-east keep-out, 25 um, no cells, no routing on M1 to M4 | empty | empty on the placed database | `make check` |
| Static IR drop, each rail, SRAMs at 2 mW | at most 3% | run C's final database: no figure, the check stopped on one cell whose supply pins lie on the other rails (runs/20_scan_hold_margin.rst); 2.43% on VDD, 2.79% on VSS on the ECO stage's routed database of commit 97fd61f's flow with its SPEF (76.30 mW); 2.37% and 2.73% on its hold stage's database | `scripts/ir_check.tcl` (the command of `make ir-check`) by hand, runs/18_eco_reroute.rst, runs/17_repair_before_route.rst; the command gives no figure (`signoff/pending`) |
| DRC and LVS | no error beyond a stock block's | run C: LVS fails on one hold buffer left in the other row's orientation (two shorts of VDD to VSS, its supply pins open; sign-off's grid check fails on the same cell), DRC passes; routing fails on the same cell's short; the old route passed DRC, LVS and the routing check | `signoff run ... --record`, runs/20_scan_hold_margin.rst, runs/18_eco_reroute.rst |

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
| `make ir-check` | static IR drop of both rails on the final database, SRAMs at 2 mW |
| `make formal` | equivalence of the one surviving mutant on its unit |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | the CI test command |
| `make check` | floorplan, scan and lockstep-separation checks on the placed database |
| `scripts/xcheck.sh` | four-state Icarus simulation of reset |
| `make signoff` | the whole flow and the whole `signoff` run (outside CI) |

Build outputs go under `build/`, which may be a link to a cache folder.

## Sign-off

The `signoff` command's power and IR checks give no figure for this block. On the first routed database the command refused the specification's SRAM power, which the locked limits give as `macro_mw = -2.43` for `fakeregfile_64x64`, and signoff 1.6d refused it again with the same line on a routed database of the second pass (the detailed router's first iteration, written only for this try, runs/11_routed_fixed_rtl.rst), so both rows stand in `signoff/pending` as faults of the command. Our own static IR check stands in: `make ir-check` analyses both rails of the final database and its SPEF with OpenROAD's grid analysis at the slow corner, with each SRAM at 2 mW, the cells at the workload's input activity and the bump plan's pads as feed points, and fails above 3% of 0.63 V (`make ir-check-case` must fail with one bump a rail). With the grid of commit 97fd61f (M5 straps at 1.8 um) it reads 2.37% on VDD and 2.73% on VSS on the hold stage's database, with its newer cells put on the supply nets in the session; the sparser grid before it read 6.22% and 6.95% (doc/flow.rst, section Static IR drop). On the ECO stage's routed database of that flow, with its SPEF, it reads 2.43% and 2.79% (runs/18_eco_reroute.rst).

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
