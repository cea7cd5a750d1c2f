Clock tree on the placement with front entries
==============================================

``make cts`` built the tree on ``3_3_repair.odb`` in 22.5 minutes on eight threads (1.6 GB).
The stage first removes the copy fences, because copy A's was 85% full after the repair rounds
and the same stage had failed inside it on the earlier netlist::

    [ERROR DPL-0016] cannot place instance u_switch_a/_23681_

Without the fences every legalisation of the stage completed, the last one with cells moved
1.0 um on average and 31 um at most.

Tree
----

The tree starts at the west-edge ``clk_noc`` pin, is built with M6 and M7 wire parasitics, and
runs through the 62 clock gates, whose clock pins are then moved to the tap that brings their
registers nearest the mean arrival. The 20 SRAM clock pins were taken off the net before the tree
and each got its own BUFx12f 3 um away::

    CTS clk_noc register arrival 309.6 to 386.7 ps, mean 342.4
    CTS u_input_e.u_sram_word0.u_macro/wclk arrival 309.9 ps, slew 26.6 ps, leaf buffer 3.0 um away

``report_clock_latency`` gives 248.6 to 386.7 ps, a skew of 138 ps at the slow corner.

Repair after the tree
---------------------

The constraints were read again over the tree, so that the port budgets count from the mean
arrival. Then, at the slow aged corner with the scan enable free:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - electrical repair
     - 1,969 slew violations, 3,665 buffers, 888 cells resized
   * - setup repair
     - 541 endpoints, WNS -31.3 ps and TNS -0.75 ns after it
   * - hold repair at this corner
     - 1,955 endpoints, 3,085 hold buffers, WNS +0.02 ps
   * - legalisation, then setup
     - WNS -168.5 ps, TNS -43.5 ns (``spec_route_vc``, ``spec_route_port``, ``spec_read_ptr``, ``spec_busy`` in copy A)

The design area is now 15,172 um2, 63% of the core. As in placement, the legalisation after the
repair gave back what the repair won, and the stage has no repair round after it yet.

Misses found here
-----------------

- Clock skew is 138 ps, far over what the port-register check of the sign-off command allows
  (5% of the period or 30 ps of the mean). The gate balancing moves a gate only between taps of
  the tree within 60 um.
- 914 pins still break the slew, capacitance or fanout limits after the stage, the worst at
  144 ps against 90 ps.
- Before repair, the scan enable reached the branch buffers of its tree at about 1.1 ns of slew,
  because the two-level tree of ``flow/global_place.tcl`` hangs its 16 branch buffers straight on
  the input port. The tree needs a root buffer.
- Each clock gate drives the first buffer of its tree directly, where the specification wants a
  leaf buffer under every gate (DR-10). The clock slew at the gates' outputs was not reported.

Not run or unchecked
--------------------

Hold at the fast corner, routing and the clock-layer check come in the next stages. The SRAM
clocks arrive 0 to 33 ps before the register mean at this corner; their lead at the fast corner,
which the specification puts at about 20 ps, is measured by the hold stage.
