Legalisation inside the copy fences
===================================

The first placement of the full RTL reached detailed placement after 4,526 repair buffers and
then made no progress for fifteen minutes::

    [INFO RSZ-0038] Inserted 4526 buffers in 2509 nets.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

The resizer puts its new buffers in no group. Those on nets inside a copy had been placed inside
its exclusive fence, and the legaliser had to push each of them out of the fence, up to 500
sites away. The floorplan check on the global placement found the same cause from the other
side: a buffer of the placer's own repair stood in the keep-out, where no row exists::

    FLOORPLAN FAIL place34388 lies in the keep-out

We stopped the run and added ``join_fences`` to ``flow/setup.tcl``. Before each legalisation it
puts a new cell into the fence of its copy when its name carries the copy's hierarchy, or, for a
buffer or inverter, when every fenced cell on its nets lies in one fence. The global placement
stage now also legalises before it writes its database, so the checks see every cell on a row.

A first version of ``join_fences`` looked at every cell and every net, clock included. It took
over five minutes and joined 39,721 cells, input-unit flops among them, whose only fenced
neighbours were in one copy. That would have overfilled the fences, so that run was stopped too,
and the rule now applies to buffers and inverters only and skips nets of more than 64 pins.

With that rule 9,688 new cells joined their fence, and legalisation failed on 151 others::

    [INFO DPL-0034] Detailed placement failed on the following 151 instances:
    [INFO DPL-0035]  place31257
    [ERROR DPL-0036] Detailed placement failed.

These are buffers of the placer's repair that connect a copy to the logic outside it, so they
belong to no fence. The placer had left them inside a fence, and the way out is up to half the
fence's width (25 um), while the legaliser reaches only 500 sites (27 um) and 100 rows from where
a cell stands and then needs a free site too. The legaliser now reaches 1,500 sites and 300 rows.

The global placement stage had also become too slow for continuous integration, at 42 minutes
with its second, timing-driven pass. SE and SI of the scan flops are now joined only after
global placement, so one timing-driven pass can run without the ten-thousand-pin ``scan_en``, and
that pass updates timing twice instead of six times.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells joined
     - Detailed placement
   * - no joining
     - 0
     - no progress after 15 minutes, stopped
   * - every cell and net
     - 39,721
     - stopped before legalisation
   * - buffers and inverters, nets up to 64 pins
     - 9,688
     - 151 cells failed (DPL-0036)
   * - the same, legaliser reach 1,500 sites and 300 rows
     - see the placement record
     - see the placement record
