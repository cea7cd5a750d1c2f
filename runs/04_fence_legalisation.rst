Legalisation with inclusive fences
==================================

The placement record before this one lost 273 ps in the last legalisation, and the legaliser
took 25 minutes. We took the netlist of that record (synthesis at three VCs, before the front
entries) through global placement again without the timing-driven passes, and timed the
legalisation alone on copies of that database. All runs used ``detailed_placement
-max_displacement {80 80}`` and the same 79% target density.

The legaliser keeps every cell outside a group out of every region, whichever type the region
has. The cells that it moved furthest, when nothing had joined a group, were input-unit read
registers and the inverters beside them, which the placer had put between the two crossbars
they feed::

    MOVE 36.451 98.147 79.188 98.226 115.56 - INVx1_ASAP7_75t_R _30217_
    MOVE 35.756 97.19 79.216 97.2 43.47 - SDFHx1_ASAP7_75t_L u_input_e.read_flit[43]

(distance, position before, position after, in um). Each went to the top or bottom edge of the
copy A fence.

.. list-table::
   :header-rows: 1

   * - Regions
     - Cells joined to a fence before legalisation
     - Legalisation time
     - Largest move (um)
   * - exclusive
     - by connection (the previous flow), after timing repair
     - over 25 minutes, stopped
     - ``-``
   * - exclusive
     - by connection and by location, after global placement
     - over 15 minutes, stopped
     - ``-``
   * - inclusive
     - by connection, after global placement
     - about 8 minutes
     - 120.6
   * - inclusive
     - none (no port buffers)
     - under 2 minutes
     - 36.5
   * - inclusive
     - by connection and by location, port buffers added
     - 58 s
     - 91.0

The flow now uses inclusive regions, and ``join_fences`` also adds every cell that stands inside
a fence to that fence's group before each legalisation. Group membership changes no
connection, so the lockstep-separation check, which works on names, is unaffected.

We did not find why the exclusive regions made the legaliser so slow even when every cell in a
fence had joined its group. The two stopped runs were ended by hand.

The same runs timed the global placement without its timing-driven passes at 98 s on six
threads, against about 15 minutes with them, and CI now places that way.
