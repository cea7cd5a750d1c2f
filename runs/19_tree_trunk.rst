Clock gates on the register tree, and detours of the incremental global route
=============================================================================

The worst setup paths of the route of commit 97fd61f's flow (``runs/18_eco_reroute.rst``) start at
registers of a gated clock and end at registers or SRAMs of the free register tree: setup -86.9
ps at SS, from ``u_input_l.in_flit[41]`` into ``u_input_l.u_sram_word0`` write data. This record
moves the clock gates onto the register tree, and finds why the global-route stage's repair
loses its gains in the incremental route.

Where the two trees part
------------------------

A session outside ``make`` walked the ``clk_noc`` tree of that route's final database (signoff
SPEF, SS with the derates). The tree builder takes the 62 clock gates for macros (its log:
"Clock net clk_noc for macros has 62 sinks", "clk_noc_regs for registers has 5357 sinks"). The
port drives two trees: ``clkbuf_0_clk_noc``, which feeds 54 of the gates through delay buffers
of its own, and a trunk of five delay buffers (``delaybuf_32`` to ``delaybuf_36``) into
``clkbuf_regs_0_clk_noc``, the register tree, which the tree stage's gate balance had given the
other 8 gates. In the worst path the launch clock runs through ``clkbuf_0_clk_noc`` (394.5 ps
late at the register) and the capture clock through the trunk to an SRAM leaf buffer (289.1 ps
early), so the only common point is the port and the clock reconvergence credit is 0. With
the derates on both whole insertion delays the path loses about 85 ps to the split alone.

The tree stage (``flow/cts.tcl``) now takes its taps from the register tree and its trunk only.
Before the change, a session on that route's tree stage database (placement parasitics, SS)
compared, for each gate, the register tap nearest its target arrival:

.. list-table::
   :header-rows: 1

   * - Reach of the tap search
     - Gates without a tap
     - Mean miss of the target
     - Largest miss
   * - 60 um
     - 0 of 62
     - 9.6 ps
     - 58.5 ps
   * - 80 um
     - 0 of 62
     - 6.2 ps
     - 21.2 ps
   * - 100 um
     - 0 of 62
     - 5.5 ps
     - 18.9 ps

The stage moves each gate to a tap within 80 um, in two passes since the gates load the taps
that they join, and removes the gates' old tree (37 buffers, its delay buffers included).

Run A: the tree with two hold margins
-------------------------------------

Run A (``make gds`` with ``LATE_THREADS`` 12, stopped after the global-route stage) had the tree
change and two hold margins besides: link inputs 15 ps earlier in the flow's constraints, for
the 13 ps by which sign-off read their hold worse than the flow did, and 30 ps of hold
uncertainty at the SRAM clock pins in the fast-corner hold stage, for the 16.6 ps that their
write data lost after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A (tree change and hold margins)
     - Commit 97fd61f's flow (``runs/17_repair_before_route.rst``)
   * - tree: gate balance
     - gated registers 19.8 ps off the free mean on average after the first pass (74.0 at most),
       19.3 ps (49.4 at most) after the second
     - ``-``
   * - tree: register clock arrivals, SS, placement parasitics
     - 327.6 to 475.9 ps, mean 410.7 ps
     - 329.4 to 400.5 ps, mean 360.2 ps
   * - tree: hold buffers at SS
     - 3,097
     - 1,840
   * - hold stage (FF): hold buffers; SRAM clock lead
     - 1,076; -7.7 to +18.5 ps
     - 364; +0.7 to +20.5 ps
   * - global route, before repair
     - no overflow; setup -71.0 ps, hold -31.0 ps at SS
     - no overflow; setup -99.7 ps, hold -75.2 ps at SS
   * - repair on the global route
     - 1,841 slew misses, 3,108 buffers in 1,553 nets; setup to within the 30 ps margin
       (+27.3 ps with it); 578 hold buffers, hold +20.0 ps
     - 1,805 slew misses, 3,015 buffers; setup -11.2 ps with the margin; 30 hold buffers
   * - legalisation of the new and resized cells
     - 4,557 cells, 0.1 um mean and 23.7 um largest move
     - 4,594 cells, 0.1 um mean and 22.5 um largest move
   * - incremental global route
     - setup -290.3 ps (TNS -31.27 ns), hold +20.0 ps
     - setup -64.2 ps (TNS -2.21 ns), hold +9.9 ps

Before the repair, run A's global route read setup 28.7 ps and hold 44.2 ps better than that of
commit 97fd61f's flow; the hold figure includes the buffers of the two margins. The worst path after the incremental route, read in a
session on the stage's database, still starts at ``u_input_l.in_flit[41]`` (through the gate
``u_input_l.u_gate_rx``, now on ``clkbuf_2_2_0_clk_noc_regs``) and ends at
``u_input_l.slot_port[13]``. Its clock reconvergence credit is now 48.9 ps, but the register's
output net carries 28.1 fF with a 365 ps transition (202.3 ps through the SDFHx1), and the
buffer after it takes 110.9 ps. With placement parasitics the same path reads -135.4 ps.

Detours of the incremental route
--------------------------------

The guides of that net (``_04701_``, from ``u_input_l.in_flit[41]`` at (2.3, 117.5) um to a
repair buffer at (25.2, 118.8) um) run down to y = 81 um on M4 and M5 and up to y = 143 um on
M5 to M7 before they come back: 156 um of guide for a half-perimeter of 24.5 um. A count over
the stage's database found 65 signal nets whose guides on M2 and above exceed twice their
half-perimeter plus 40 um, 7,253 um in all, up to 214 um more than a half-perimeter of 23 um,
all of them nets that the repair made or changed. The global route before the repair had no
overflow after its iterations, so these are the incremental route's: it routes each changed net
into the capacity that the other nets leave, and goes round full spots however far.

The worst slew misses of the routed block in ``runs/18`` look the same: the four worst nets
span 25 to 36 um between the driver and its loads (Manhattan distance of the cell origins), yet
``u_switch_a/wire51410``, a BUFx3, gives its two loads 415.7 ps. Their guides were not measured,
so that they are detours is likely, not shown.

A second repair on the incremental route's parasitics was tried in a stage of its own, on run
A's database: its ``repair_design`` found 235 slew misses and added 605 buffers, setup then read
-534.5 ps at the start of ``repair_timing``, and the incremental route inside it stopped with
GRT-0183 (heap underflow in the 3D maze route of a data net). The stage was dropped.

Run B
-----

The global-route stage now routes the whole block globally once more after the incremental
route of its repair, and counts the detoured nets after each of its three routes. Run B
(commit 567efb9's flow, ``make global_route`` and then ``make gds`` with ``LATE_THREADS`` 12) has
the tree change and this second route, and neither hold margin, so that the tree's effect is seen
against commit 97fd61f's flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run B
     - Commit 97fd61f's flow (``runs/17_repair_before_route.rst``)
   * - tree: register clock arrivals, SS, placement parasitics
     - 327.6 to 475.9 ps, mean 410.7 ps (the same tree as run A)
     - 329.4 to 400.5 ps, mean 360.2 ps
   * - tree: hold buffers at SS
     - 2,771 and 3 more at the end of the stage
     - 1,840
   * - hold stage (FF): hold buffers; SRAM clock lead
     - 321; -7.7 to +18.5 ps
     - 364; +0.7 to +20.5 ps
   * - first global route
     - no overflow, 973,117 um; 103 detoured nets (11,682 um); setup -31.4 ps, hold -65.9 ps at SS
     - no overflow, 965,549 um; setup -99.7 ps, hold -75.2 ps at SS
   * - repair
     - 1,825 slew misses, 558 cells resized, 2,987 buffers in 1,537 nets; setup within the 30 ps
       margin (+30.3 ps with it; 28 buffers, 299 cells resized, 262 of them by threshold
       voltage); 652 hold endpoints under the 20 ps margin, 330 buffers, +20.1 ps
     - 1,805 slew misses, 3,015 buffers; setup -11.2 ps with the margin; 30 hold buffers
   * - legalisation of the new and resized cells
     - 4,539 cells, 0.1 um mean and 22.2 um largest move
     - 4,594 cells, 0.1 um mean and 22.5 um largest move
   * - incremental global route
     - 33 detoured nets (3,445 um); not timed
     - setup -64.2 ps (TNS -2.21 ns), hold +9.9 ps
   * - second global route
     - no overflow, 985,981 um; 56 detoured nets (6,446 um); setup -4.6 ps (TNS -0.03 ns), hold
       -1.8 ps at SS; cells 14,925 um2 (62%)
     - ``-``

At the first global route, before any repair, the new tree reads 68.3 ps better setup and 9.3 ps
better hold than the old one; after the repair the stage ends at -4.6 ps where the old flow
ended at -64.2 ps. The detour counts show that the full global route makes detours too (103 nets
in the first route, 56 in the second), so the count does not show the second route to be better
than the incremental one, and the incremental route's timing was not read in run B. What the
second route is shown to give is only that the stage no longer ends on the incremental route,
which in run A gave -290.3 ps.

Run B's detailed route and ECO stage
------------------------------------

The routing stage (twelve threads) ended with no router marker after its iterations, in 121.5
minutes, with 817,907 um of wire (commit 97fd61f's flow: none after 22 iterations, 812,146 um,
121 minutes). The ECO stage's checks on the extracted route, before any swap (round 0), and
after its first round of threshold-voltage swaps (432 cells to SLVT, 225 to RVT):

.. list-table::
   :header-rows: 1

   * - Check (ECO stage, func)
     - Run B, before the swaps
     - Run B, after round 1
     - Commit 97fd61f's flow, before / after its swaps (``runs/17``)
   * - setup, SS
     - -37.4 ps
     - -21.0 ps (``u_input_l.slot_port[79]``)
     - -97.9 / -86.9 ps
   * - hold, SS / TT / FF
     - -9.7 / -18.3 / -29.3 ps
     - -9.7 / -18.3 / -29.3 ps
     - -3.2 / -1.0 / -21.3 ps; +3.3 / +2.9 / -16.6 ps
   * - pins over the slew limit, SS / TT / FF
     - 913 / 322 / 256
     - 490 / 294 / 244
     - 495 / 83 / 69; 170 / 77 / 67
   * - SRAM write inputs: hold at FF; setup at SS
     - -10.9 ps; -35.7 ps
     - -7.4 ps; +4.1 ps
     - ``-``
   * - compare to stall, SS
     - +60.8 ps
     - +57.2 ps
     - -78.4 / +46.9 ps

Shift mode reads the same hold figures. The worst hold endpoints at every corner are scan
inputs of ``u_switch_a`` registers (``gen_comm_output[0].busy_q[2]``, ``committed[95]``,
``committed[254]``), which have no data cell to swap; the worst slew pins (356.6 ps at
``u_switch_a/_28322_/A2``) are again on nets of the switch copies. So the tree change took setup
from -86.9 to -21.0 ps after the first swap round, while hold at FF and the slew misses are
worse than on the old flow's route. Whether that comes from the wider spread of the tree's
arrivals or from the second global route, which re-routed the nets that the repair had sized
on the first, was not separated. The stage's second round, the finish stage, the sign-off run
and the project's checks on this database were still running or not yet run when this record
was written.

Power and IR tried again
------------------------

``signoff run ... --only power,ir`` (signoff 1.6d, ``-j 4``) on the ECO stage's database of
``runs/18`` refused the locked SRAM power again with the same line ("fakeregfile_64x64 must be a
macro of the layout, with a power above zero") after 486 s. Both rows stay as ``tool:`` rows.
