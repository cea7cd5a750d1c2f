Clock gates on taps of their own
================================

Run C of ``runs/20_scan_hold_margin.rst`` ended with setup -60.8 ps at SS on 59 endpoints, all in
``u_input_l``, and hold -14.7 ps at FF on data inputs of ``u_switch_b``'s crossbar. The worst
setup path starts at a register of the unit's gated receive clock, reached 117.6 ps after its
capture register. This record traces both misses to the way the tree stage hung the 62 clock
gates on the register tree, replaces that step, and runs the flow again from the tree stage
(run E). Run D, run C's tree with the hold stage's orientation fix and the resistance-aware second
global route, was stopped in detailed routing for it.

The gates on run C's tree
-------------------------

The tree stage removes the tree that the tree builder gives the gates and hangs each gate's clock
pin on the register tree buffer within 80 um whose arrival brings the gate's registers to the mean
arrival of the free registers (``flow/cts.tcl``, section Gate balance). A session on run C's final
database with its extraction, at SS, measured each gate's registers against the 5,357 free ones
(mean 412.2 ps, 384.3 to 460.8 ps):

.. list-table::
   :header-rows: 1

   * - Gates
     - Tree net of the gate's clock pin
     - Slew at the gate's clock pin
     - Gated registers against the free mean
   * - 23
     - ``clkbuf_2_0_0_clk_noc_regs`` (23 gates and tree buffers on the net)
     - 130 to 181 ps
     - +0.2 to +39.8 ps
   * - 24
     - ``clkbuf_2_3_0_clk_noc_regs`` (24)
     - 132 to 244 ps
     - -4.2 to +73.4 ps
   * - 14
     - ``clkbuf_2_2_0_clk_noc_regs`` (14)
     - 94 to 113 ps
     - -20.9 to +26.3 ps
   * - 13
     - ``clkbuf_2_1_0_clk_noc_regs`` (13)
     - 114 to 181 ps
     - -8.6 to +31.4 ps
   * - 2
     - first-level nets (3 each)
     - 40 and 47 ps
     - -66.0 and +1.3 ps
   * - 3
     - fourth-level nets (5 each)
     - 36 to 51 ps
     - +27.6 to +60.2 ps

(The rows count gates and loads on each net, so some nets hold more loads than gates.) The four
nets of the tree's second level are the earliest buffers within reach of most gates, so they took
13 to 24 loads each, spread over a quarter of the die. On the tree stage's own estimate of run C
(``4_1_cts.odb`` with placement parasitics) those nets already had 84 to 168 ps of slew at the
gates, and the gated registers lay 75.2 ps before to 54.5 ps after the free mean; the stage's log
had reported 49.4 ps at most, measured before its second pass moved the gates again. Routed, the
spread grew to -66.0 to +73.4 ps.

Both of run C's misses lie on those gates. ``u_input_l.u_gate_rx`` (+26.3 ps) clocks
``in_flit[3]``, the launch register of the worst setup path, whose capture register
``slot_port[106]`` hangs on a free leaf. ``u_switch_b``'s crossbar words of output word 1
(``gen_output[0..3].gen_word[1]``, +70.8 to +73.4 ps) capture the data inputs that miss hold at FF.

Gates with a driver of their own
--------------------------------

A limit of three gates to a tree net, with the same choice of buffer, left the gates 37.2 ps from
the free mean on average and 80.6 ps at most on the tree stage's estimate: the levels of the tree
lie about 50 ps apart, most gates want the second level, and the four second-level nets could
then take only twelve. The stage now offers each gate two kinds of connection:

- directly on a tree buffer's net, at most three gates to a net, within 80 um;
- through a BUFx12f driver of its own, placed at the tree buffer, so that the buffer's net carries
  short stubs and each driver one wire to its gate, within 120 um. On the estimate a driver and its
  wire add 33 to 45 ps.

The choice is made in up to six passes from the measured arrivals, a later pass moving only a gate
that misses by more than 10 ps when the move is predicted to gain 5 ps, and a pass that leaves the
largest miss larger is undone. On the tree of the placement of run C (the placement stages are
unchanged), the passes gave:

.. list-table::
   :header-rows: 1

   * - Pass
     - Gates moved
     - Mean miss
     - Largest miss
   * - before (the tree builder's own gate tree)
     - ``-``
     - 19.8 ps
     - 74.0 ps
   * - 1
     - 62
     - 16.4 ps
     - 78.8 ps
   * - 2
     - 40
     - 12.8 ps
     - 42.1 ps
   * - 3
     - 14
     - 12.4 ps
     - 28.6 ps
   * - 4
     - 7
     - 9.8 ps
     - 26.4 ps
   * - 5 (undone)
     - 2
     - 9.7 ps
     - 26.9 ps

Runs D and E
------------

Run D, stopped
~~~~~~~~~~~~~~

Run D reran commit d39bd7d's flow from the hold stage on run C's tree: the hold stage turned one
cell to its row's orientation, and the global-route stage's second route is resistance-aware.

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run E
     - Run D
   * - first global route
     - 109 detoured nets (12,770 um); setup -67.7 ps, hold -24.9 ps at SS
     - 120 detoured nets (14,099 um); setup -66.0 ps, hold -17.7 ps
   * - repair
     - 1,835 slew misses, 3,009 buffers; 260 setup endpoints; 25 hold endpoints under the 20 ps
       margin, 27 buffers
     - 510 hold endpoints in run C's identical stage
   * - incremental global route
     - 37 detoured nets (4,159 um)
     - 38 detoured nets (3,893 um)
   * - second global route (resistance-aware in both)
     - 43 detoured nets (4,889 um), 989,434 um, no overflow left; setup -23.7 ps (TNS -0.41 ns,
       ``u_input_l.read_flit[67]``), hold -3.0 ps at SS; 291 pins over the slew limit; 31.1
       minutes, 5.0 GB
     - 38 detoured nets (4,393 um); setup -5.7 ps (TNS -0.055 ns), hold +10.1 ps at SS

Run D was stopped in its detailed route once the gate taps above were found, so that run E could
be routed in the time left. Its global route came out better than run E's: the worst
setup paths of both are the SRAM read paths and the flit checks of ``u_input_l``, and on run C's
tree the gate of ``u_input_l``'s read registers lay 60.2 ps after the free mean, which gave those
paths a later capture clock. Run E balances that gate to the mean, from the tree's first level.

Run E
~~~~~

``make gds`` at commit 3c5bc94 reran the flow from the tree stage (twelve threads). The tree stage
clocks the registers 377.2 to 440.8 ps after the pin (mean 407.5 ps) on its estimate, against
327.6 to 475.9 ps (410.7 ps) on run C's tree, and added 2,530 hold buffers (run C: 2,771). The
hold stage added 197 buffers at FF (run C: 321) and 3,835 and 24 on scan inputs, and turned no
cell. The SRAMs' clocks lead their launching registers by -2.8 to +19.2 ps at FF (run C: -7.7 to
+18.5 ps). The detailed route ended with no marker after 14 iterations in 72.5 minutes (34.9 GB,
822,018 um, 1,161,294 vias).

The ECO stage's checks on the extraction (func mode; TT and FF hold at the typical and fast
corners):

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Setup at SS
     - Hold SS / TT / FF
     - Slew pins SS / TT / FF
     - Compare to stall, gate enables
   * - routed, before the swaps
     - -57.6 ps (compare to stall); SRAM read paths -55.7 ps
     - -7.5 / -2.0 / -22.4 ps
     - 660 / 170 / 131
     - -57.6 ps, +251.2 ps
   * - after round 1 (317 cells to RVT, 416 to SLVT)
     - -46.0 ps (SRAM read paths)
     - -2.8 / -6.7 / -16.5 ps
     - 337 / 150 / 112
     - +41.7 ps, +257.7 ps
   * - after round 2 (4 cells to SLVT)
     - -45.7 ps (SRAM read paths)
     - -9.9 / +5.5 / -16.4 ps
     - 330 / 150 / 112
     - +36.4 ps, +259.7 ps
   * - run C, final
     - -60.8 ps
     - +10.7 / +5.6 / -14.7 ps
     - 480 / 263 / 205
     - +14.9 ps, +249.9 ps

The project's checks on run E's final database (``make views views-check timing-report check
check-clock scan-shift ir-check route-image``):

- ``make timing-report`` fails with setup -45.7 ps at SS (36 endpoints, TNS -0.472 ns) in func,
  hold +1.7 ps at SS and -16.4 ps at FF (80 endpoints, TNS -0.529 ns) in both modes, and 330 and
  112 pins over the transition limit at SS and FF. ``clk_noc``'s mean register arrival is 376.3 ps
  at SS and 214.9 ps at FF, with 44.2 ps and 22.2 ps of transition at the pin (run C: 51.2 ps at
  SS).
- The worst setup path runs from ``u_input_l.u_sram_word1`` (``rdata_out[27]``, clocked at
  390.3 ps, 255.1 ps of access) through the flit check to ``u_input_l.read_flit[74]``, whose gate
  hangs on ``clkbuf_1_1_0_clk_noc_regs`` of the tree's first level: 1,217 ps of data path against
  the capture clock at 332.3 ps (early). On the global-route database with placement parasitics the launch paths of those
  capture registers have 640 to 810 ps of setup slack and their data inputs 78 to 350 ps of hold
  slack at SS, so a later clock for them would cost nothing; the tree stage aims every gate at
  the free mean and no stage shifts a capture clock by its slack.
- The worst hold misses at FF are SRAM write inputs (``u_input_n.in_flit[104]`` to
  ``u_input_n.u_sram_word1`` ``wdata_in[40]``).
- The worst slew pin, ``u_switch_a/_17671_/A1`` at 464 ps at SS, is on a net of a BUFx3 in the
  compare channel that feeds one cell of copy B and five of copy A: 218 um routed for a
  half-perimeter of 47.6 um.
- ``make check``: floorplan and lockstep pass, SLVT 14.5% of 99,627 cells, copies 19,337 and
  18,868 cells. ``make scan-shift`` passes. ``make ir-check`` passes with 15.30 mV (2.43%) on VDD
  and 17.50 mV (2.78%) on VSS, cells at 56.88 mW. ``make views views-check`` pass.
- The pin centres of every row of the pin table in the integration notes (first and last centre
  and count of each group) were read on the final database and agree with the table.
- ``make check-clock`` fails with 78 findings on 309 nets above the leaf buffers (the gate drivers
  add 48 nets). Their wire below M6 away from pins is 172, 283, 255 and 305 um on M2 to M5, against
  5,051 and 4,804 um on M6 and M7 (run C: 156, 301, 484 and 631 um on 261 nets).

Sign-off
~~~~~~~~

The whole run with ``--record`` (signoff 1.6d, 1,589 s) on run E's final database ended SIGNOFF
FAIL with 20 checks passed. grid, routing, lvs and clocks failed only because their pending rows
found nothing to fail under ("remove the row"): each of their items passed. Clock slew is
42.16 ps at worst at TT (``u_input_l.read_inject``), and port registers lie within 30.98 ps of the
mean at SS against 62.5 ps. slack and electrical are open with the figures above, and power and IR
refuse the locked SRAM power as before. The four rows were removed, and the run was made again:
it ended SIGNOFF OPEN (1,675 s): 24 checks passed, grid, routing, lvs and clocks among them;
open are power, ir, slack and electrical. runs/signoff.csv holds its figures (setup -0.045746 ns,
hold -0.016395 ns, 822,020 um of wire).

Run F: gate offsets, to the global route
----------------------------------------

Run E's worst routed paths are the SRAM read paths into ``u_input_l``'s read registers, which it
clocks early, while run C had that gate 60.2 ps late by chance. The tree stage now aims each gate
off the free mean by half the difference between the worst setup slack of the paths that its
registers launch and of those that they capture, on the stage's estimate before the gates move,
at most 30 ps either way (``flow/cts.tcl``, section Gate offsets). Most gates took the full 30 ps:
the input units' read gates and the copies' communication gates later, the receive gates, the
crossbar words and the link output words earlier. Run F ran the tree, hold and global-route
stages of this flow outside ``make``, in a folder of its own, on eight threads, from run E's
placement; it was not routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F
     - Run E
   * - gates against their aim, after the passes (estimate)
     - 20.2 ps on average, 47.5 ps at most (the fourth pass undone)
     - 9.8 ps and 26.4 ps, against the free mean
   * - register arrivals at the tree stage (estimate)
     - 338.3 to 482.4 ps, mean 415.4 ps
     - 377.2 to 440.8 ps, mean 407.5 ps
   * - hold buffers: tree stage at SS; hold stage at FF and on scan inputs
     - 1,504 and 9; none and 156
     - 2,530 and 7; 197 and 3,859
   * - first global route
     - 103 detoured nets (11,811 um); setup -54.7 ps, hold -24.6 ps at SS
     - 109 (12,770 um); -67.7 ps, -24.9 ps
   * - repair on the global route
     - 1,860 slew misses, 3,067 buffers; 194 setup endpoints; 465 hold endpoints, 476 buffers
     - 1,835, 3,009; 260; 25, 27
   * - second global route
     - 47 detoured nets (5,664 um), 973,068 um, no overflow left; setup -9.35 ps on one endpoint
       (``u_input_l.read_flit[123]``), hold +11.0 ps at SS; 298 pins over the slew limit; 42.9
       minutes on eight threads beside other runs
     - 43 (4,889 um), 989,434 um; -23.7 ps (TNS -0.41 ns), -3.0 ps; 291 pins

The far smaller count of scan-input buffers at the hold stage was not traced to its cause, and the
fast corner's hold after routing is not known for run F. The flow of this commit includes the
offsets, so ``make`` reruns from the tree stage; run E's figures above are those of commit
3c5bc94's flow.

What is left
------------

- Route run F's flow (``make gds``) and judge the gate offsets on the routed block, at FF too.
- Capture clocks by slack for free registers: the slot registers of ``u_input_l`` hang on free
  leaf buffers and launch paths with about 700 ps to spare.
- SRAM write-input hold at FF (-16.4 ps): the SRAM clock leads are aimed at SS.
- Slew: the detoured nets in the compare channel.
- Clock nets above the leaves below M6.
