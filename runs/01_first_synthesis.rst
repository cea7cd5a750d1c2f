First synthesis of the full RTL
===============================

The first synthesis of the full RTL gave 76,627 cells, half again the 48,000 placed instances
that the plan expected. The two copies of the switch take most of the difference.

.. list-table::
   :header-rows: 1

   * - Hierarchy
     - Cells
     - Area (um2, Liberty)
   * - ``gaillardia_rtr`` (with SRAMs)
     - 76,627
     - 11,700
   * - ``u_switch_a``
     - 21,176
     - 2,520
   * - ``u_switch_b``
     - 20,542
     - 2,430
   * - ``u_lockstep``
     - 2,276
     - 276

There are 10,107 ``clk_noc`` flops, 62 clock gates and four reset-synchroniser flops. SLVT is
23.5% of the cells. With the LEF areas the cells take 9,446 um2 and the SRAMs 2,341 um2, so the
core at 46% is 160.11 um square and the die 164.43 um.

The regions stage then stopped::

    Error: regions.tcl, 54 regions: the copies do not fit in the middle

Each fence was sized for 40% fill, about 6,300 um2, and the middle between the SRAM pairs is
only 113 by 76 um. We gave the copies the whole middle instead, split by the 10 um channel for
the compare, so each fence is 52.7 by 76 um.

.. list-table::
   :header-rows: 1

   * - Fence
     - Before
     - After
   * - copy A fill
     - 40% (did not fit)
     - 66.7%
   * - copy B fill
     - 40% (did not fit)
     - 64.5%
   * - placement density
     - 0.60
     - 0.83, from the fill and the placer's padding

A denser middle is a congestion risk, which the placement run measures. The decoders and read
registers of the input units sit outside the middle, beside their SRAM pairs, as the plan has it.
