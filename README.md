# Gaillardia-RTR

Gaillardia-RTR is one tile of a 4x4 mesh in an ADAS central-compute SoC: a five-port, input-buffered virtual-channel router with 128-bit flits, credit flow control, lookahead XY routing and (64,56) SEC-DED on every flit. Its allocators, crossbar and output registers exist twice and are compared every cycle one stage before the pins, with retry from the last committed state and a fatal fault to the safety island after three failed retries. It is hardened flat on ASAP7 at 800 MHz with automotive margins (aged slow corner, 5% OCV plus 7% aging).

**Status: not signed off.** The RTL, bench, models, constraints and the flow to GDS are in place, and the RTL changed once after freeze for three review findings. The copies are fenced north and south of a horizontal compare channel. No clean routed database exists yet, so the sign-off run was not repeated after the first routed pass, whose figures stand below and whose misses stand in `signoff/pending`. Earlier passes left the detailed router stalling at the mouths of the north and south pairs' channels, where cell density after the hold stage stood at 80 to 90% (runs/14_route_without_repair.rst, runs/15_placement_density.rst). The cause was found in global placement: its timing-driven passes keep the resizer's buffers in no fence, and 5,558 of them were placed outside their copy's fence and pulled to its edges at legalisation. They now join their fences after the first global placement and a second one spreads each fence; the tree stage also stitches the scan chains again by clock net, which halved its hold buffers. At commit bb75227 the global route after the clock tree ends with no overflow after 7 iterations, with 945,567 um of wire against 1,168,211 um and setup at -46.9 ps against -121.4 ps, and the detailed router ended with no marker after ten iterations (116 minutes on eight threads), where earlier passes stalled at 6,766 and more (runs/16_fence_spread.rst). A sign-off run on that route, before any post-route repair and outside `make`, passed routing, DRC, LVS, gate simulation and the bench, and failed on slack and slew (to be repaired by the ECO stage, whose first routing session stopped on a fault of OpenROAD) and on equivalence: the tree stage's new scan order had moved a shared slew buffer's input, which changed one register's next state; that was corrected at commit 9cf64ca and is not yet run again. The `power` and `ir` checks still refuse the locked SRAM power (`signoff/pending`), and the project's IR check reads 7.79% and 6.11%; a denser grid reads 2.37% and 2.73% and routes globally, and is not yet in the flow (runs/16_fence_spread.rst). Since commit 97fd61f the denser grid is in the flow (the project's IR check reads 2.37% and 2.73% on its hold-stage database), slew, setup and hold are repaired with margins on the global route, and the ECO stage only swaps threshold voltages, because the detailed router run again on a re-read routed database counted over a million markers (runs/17_repair_before_route.rst). That flow routed with no marker after 22 iterations (812,146 um); after the swaps hold is within 18.5 ps and 170 pins miss the slew limit at SS, but setup misses by 86.9 ps at SS on the local input unit's SRAM write data and slot registers, whose cells are all SLVT already. A sign-off run on that database (not recorded) passed equivalence and the RTL comparison, which confirms the scan-order correction of commit 9cf64ca, and failed DRC and LVS: 19,687 V1-in-M2 enclosure markers and other spacing markers, mostly around (80 to 90, 70 to 80) um, and 9 database wires missing from the GDS, where the first clean route was clean (runs/17_repair_before_route.rst).

**RTL freeze** is at commit 300fbfd, the last change to `rtl/`. The RTL was first frozen at 4999eeb and changed once since, for review rows R3-5 (a replayed clear erased the mismatch or UE that caused the replay, so writes now execute only at the first read of their slot), R3-4 (any configuration response armed the injection, so only the `INJECT` write's own response arms it now) and R2-2 (two uncorrectable words found at the buffer read now raise the fatal fault), and so that `INJECT` bit 7 reaches the grant banks, which no test could make mismatch before. Each new bench step fails on the RTL before 300fbfd (runs/10_rtl_faults.rst). Later RTL changes need a reason from a report, a review or a failing test (doc/spec.rst, section RTL freeze).

![Placed design of the fixed RTL, copies fenced north and south of the compare channel, after the repair rounds (runs/09_copies_north_south.rst)](runs/place_layout.png)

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
| No gate shared by the lockstep copies | none | none in the synthesised netlist (copy A 17,173 cells, copy B 16,908, RTL 300fbfd) and on every placed database; on a routed try of the second pass, once clock-tree buffers count as part of the shared clock input (two tree delay buffers named in copy B clock gates of both copies) | `make check-synth`, `make check` (`scripts/lockstep_check.tcl`), CI, runs/11_routed_fixed_rtl.rst |
| Synthesised cells (NUM_VCS 3) | at most 1.5 x 96,000 | 69,413 (RTL 300fbfd) | `make synth`, runs/09_copies_north_south.rst |
| Setup at SS, 0.63 V, 100 C with 5% OCV and 7% aging, placed | WNS at least -62 ps (placement target) | met after the first repair round (RTL 300fbfd, estimated wires, ideal clocks) | `make repair`, runs/09_copies_north_south.rst |
| Compare-to-stall path in one cycle, with the clock-gate setup | slack at least 0 | +40.3 ps, gate enables +464.0 ps (RTL 300fbfd, ideal clocks, placed); not reported after routing | `make report`, runs/09_copies_north_south.rst |
| Setup after the clock tree, SS aged, placement parasitics | WNS at least 0 | met (RTL 300fbfd, commit bb75227) | `make cts`, runs/16_fence_spread.rst |
| Hold after the clock tree, placement parasitics | WNS at least 0 | +0.11 ps at SS after 1,815 buffers; -0.09 ps at FF after 577 more (commit bb75227): not met at FF by 0.09 ps | `make cts`, `make hold`, runs/16_fence_spread.rst |
| Clock skew at the slow corner | within 5% of the period or 30 ps of the mean at port registers | registers clocked 320.7 to 428.0 ps (mean 363.5 ps, placement parasitics, commit bb75227); not judged by the sign-off command on this pass | `make cts`, runs/16_fence_spread.rst |
| Global route overflow, signals on M2 to M7 | none | none after 12 overflow iterations, 965,549 um of wire, and none after the repair's incremental route (commit 97fd61f's flow) | `make global_route`, runs/17_repair_before_route.rst |
| Detailed routing markers | none | none after 22 iterations with no bound (commit 97fd61f's flow, 812,146 um of wire, 121 minutes on twelve threads); at commit bb75227 none after ten; earlier floorplans stalled at 6,766 and more | `make route`, runs/17_repair_before_route.rst, runs/16_fence_spread.rst |
| Setup and hold after routing | WNS at least 0 | after the ECO stage's swaps on the route of commit 97fd61f's flow (project checks on the kit's extraction): setup -86.9 ps at SS (u_input_l SRAM write data); hold +3.3 ps at SS, +2.9 ps at TT, -16.6 ps at FF in func, -18.5 ps at SS in shift: not met. Not yet judged by the sign-off command on this route | `make eco`, runs/17_repair_before_route.rst |
| Max transition, data and clock nets | 90 ps and 50 ps | after the ECO stage on the route of commit 97fd61f's flow: 170 pins over at SS, 77 at TT, 67 at FF (project checks); clock slew not repaired by this flow (66.5 ps at TT on nine pins on the route of bb75227's flow, runs/16): not met | `make eco`, runs/17_repair_before_route.rst |
| Clock nets above the leaves on M6 and M7 | no trunk below M6 | 64 upper nets with wire on M2 to M5 away from their pins, 4 without a routed wire: not met | `make check-clock`, runs/08_fences_at_half.rst |
| Scan shift through eight chains, safety outputs low in shift | every bit, both low | pass on the final netlist (9,967 flops on chains of 1,245 and 1,246, outputs low in 6,250 samples) | `make scan-shift`, runs/08_fences_at_half.rst |
| SLVT share | at most 32% of cells | 14.4% of 83,729 placed cells | `make check` on the placed database, runs/08_fences_at_half.rst |
| Starting utilisation, square outline | 46% | 46.06% (155.25 um core, RTL 300fbfd), 57% placed, 61% after the clock tree | `make floorplan`, `make check`, CI (runs/09_copies_north_south.rst) |
| North-east keep-out, 25 um, no cells, no routing on M1 to M4 | empty | empty on the placed database | `make check` |
| Static IR drop, each rail, SRAMs at 2 mW | at most 3% | 2.37% on VDD, 2.73% on VSS on the hold stage's database of commit 97fd61f's flow (placement parasitics, cells at 52.08 mW); not yet on the routed database and its SPEF | `make ir-check` run by hand on that database (doc/flow.rst, section Static IR drop), runs/17_repair_before_route.rst; the command gives no figure (`signoff/pending`) |
| DRC and LVS | no error beyond a stock block's | on the ECO stage's database of commit 97fd61f's flow: drc fails (19,687 V1.M2.EN.2, 2,017 M3.S.6, 511 M2.S.6 and 13 more markers) and lvs fails on 9 database wires missing from the GDS: not met. The clean route of bb75227's flow passed `drc`, `lvs` and `routing` before post-route repair | `signoff run` (not recorded), runs/17_repair_before_route.rst, runs/16_fence_spread.rst |

## Use

The test command, which CI runs, is `make ci`. It runs three parts side by side: `signoff run signoff/gaillardia_rtr.toml --only lock,design,bench,mutants,coverage` (coverage since RTL freeze); the four-state reset check, the fault-injection bench and the proof of the surviving mutant, each with its bad case; and the flow from synthesis through global placement, with the check that no gate of one lockstep copy drives the other, `signoff run --early` on the placed database, and the floorplan checks with their bad cases. CI places without the timing-driven passes. A clean-clone run of `.ci/run` with an empty HOME passed in 14.6 minutes at commit ee5ea36 while a detailed route shared the machine, and in 12.0 minutes at 75b29dd, before the proof joined it.

| Command | What it does |
|---|---|
| `make bench` | the bench, mutant and coverage checks through `signoff` |
| `make model` | both Murphi models and their variants (needs Debian's `rumur`; outside CI, about four minutes) |
| `make synth`, `make floorplan` ... `make repair`, `make cts` ... `make finish` | each flow stage, redone when its inputs' content changes |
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

The `signoff` command's power and IR checks give no figure for this block. On the first routed database the command refused the specification's SRAM power, which the locked limits give as `macro_mw = -2.43` for `fakeregfile_64x64`, and signoff 1.6d refused it again with the same line on a routed database of the second pass (the detailed router's first iteration, written only for this try, runs/11_routed_fixed_rtl.rst), so both rows stand in `signoff/pending` as faults of the command. Our own static IR check stands in: `make ir-check` analyses both rails of the final database and its SPEF with OpenROAD's grid analysis at the slow corner, with each SRAM at 2 mW, the cells at the workload's input activity and the bump plan's pads as feed points, and fails above 3% of 0.63 V (`make ir-check-case` must fail with one bump a rail). With the grid of commit 97fd61f (M5 straps at 1.8 um) it reads 2.37% on VDD and 2.73% on VSS on the hold stage's database, with its newer cells put on the supply nets in the session; the sparser grid before it read 6.22% and 6.95% (doc/flow.rst, section Static IR drop). It has not yet been run on a routed database with its SPEF.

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
