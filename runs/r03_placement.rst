r03: placement of commit 24a1d59
================================

The flow ran from a clean checkout of 24a1d59 through synthesis, floorplan,
power grid, global placement, scan stitch and placement with repair, as CI
runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 32,198
   * - die
     - 2963.78 x 1863.20 um (core 2943.54 x 1841.44 um at 45%)
   * - utilization after placement
     - 48.3%
   * - worst setup slack at ss, ideal clocks
     - +1.01 ns (scan_out[6], a port path)
   * - worst register endpoint slack at ss, ideal clocks
     - above +1.1 ns
   * - scan chains
     - 8, of 1,450 or 1,451 flops, one lockup latch in chain 7
   * - trial global route overflow
     - 6,382 tracks on 5,431 edges

Placed timing is inside the bound of 5% of the period (WNS no worse than
-0.625 ns) with 1.6 ns to spare. The trial route is higher than the 0
reached with the same seed on an earlier netlist (run r02), so the routing
margin of the spine depends on small netlist changes. The estimate uses the
technology LEF's wire values, since no fitted RC table exists yet.

The placed netlist is proved equal to the RTL with scan_en held at 0, and
the early sign-off on the placed DEF passes sdc, constrained, exceptions and
the tap rule in both modes.
