r28: release 1.4
================

Release 1.4 was built and signed off from a clean checkout of commit
4bc15ec with an empty build folder: ``make all``, then ``make views``
(the manifest names 4bc15ec, built before the sign-off touched the tree),
then ``make signoff SIGNOFF_FLAGS=--record``. The final DEF equals that of
trial t20 of run r27 to the byte.

Verdict
-------

::

   SIGNOFF OPEN hsp_engine (not signed off): 27 passed; open: goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record
   goals open: clock_power_mw 14.282 (at most 13), power_mw 150.76 (at most 150)
   FAILED: rc_check clock_check

Both goals that fail are listed in ``signoff/pending``, as are the two
project checks. The record was written to ``runs/signoff.csv``. The lock
check is not applicable in a clone outside the project tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (r24)
     - Target
     - r28
   * - sign-off clock skew (``clock_skew_ns``)
     - 0.822 ns
     - at most 0.40 ns
     - 0.395 ns
   * - port skew (``port_skew_ns``)
     - 0.373 ns
     - at most 0.25 ns
     - 0.154 ns
   * - spread of ``clk`` arrivals at ss, tree stage
     - 0.869 ns
     - at most 0.25 ns
     - 0.634 ns, not met (0.391 at global route, 0.405 routed)
   * - clock network power at the workload
     - 12.96 mW
     - at most 13.0 mW
     - 14.28 mW, not met (14.10 mW on seed 3)
   * - block power at the workload
     - 149.40 mW
     - at most 150.0 mW
     - 150.76 mW, not met
   * - setup slack at ss, func
     - +2.476 ns
     - at least +2.037 ns
     - +2.354 ns
   * - placed cells
     - 42,180
     - at most 44,298
     - 42,178
   * - mean ``clk`` insertion at ss, routed
     - 3.760 ns
     - at most 3.8 ns
     - 3.745 ns
   * - clock cells on ``clk``
     - 1,290
     - at most 1,300
     - 1,651, not met
   * - hold repair cells, clock wire
     - 466, 245 mm
     - reported
     - 286, 227 mm

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (r22)
     - Release 1.3 (r24)
     - Release 1.4 (r28)
   * - ``clk`` insertion at ss, routed
     - 4.40 to 4.98 ns
     - 3.32 to 4.14 ns, mean 3.76
     - 3.56 to 3.96 ns, mean 3.745
   * - ``clk`` insertion at ff, routed
     - 1.62 to 1.79 ns
     - 1.19 to 1.45 ns
     - 1.27 to 1.43 ns, mean 1.339
   * - spread at ss, tree stage and routed
     - 0.340 (builder), 0.580 ns
     - 0.869, 0.815 ns
     - 0.634, 0.405 ns
   * - sign-off skew at ss, tt, ff (nominal spread)
     - 0.533 ns at ss
     - 0.822, 0.397, 0.241 ns
     - 0.395, 0.232, 0.170 ns
   * - worst timed pair with 5% OCV (skew report)
     - n/a
     - 0.924 ns (0.680 nominal, 0.244 variation)
     - 1.203 ns (0.246 nominal, 0.957 variation)
   * - port skew at ss
     - 0.174 ns
     - 0.373 ns
     - 0.154 ns
   * - mean arrival, ``s_axi_aclk`` against ``clk``, ss
     - n/a
     - 3.744 against 3.792 ns
     - 3.555 against 3.794 ns
   * - clock cells, clock wire (``clk``)
     - 2,552, 288 mm
     - 1,290, 245 mm
     - 1,651, 227 mm
   * - clock network power
     - 17.25 mW
     - 12.96 mW
     - 14.28 mW
   * - registers, logic, repair and hold buffers
     - 19.29, 2.00, 3.90 mW
     - 18.77, 2.06, 3.68 mW
     - 18.78, 2.04, 3.73 mW
   * - SRAMs (Liberty, and 8 mW each)
     - 31.92 + 80 mW
     - 31.92 + 80 mW
     - 31.92 + 80 mW
   * - setup at ss, hold at ff
     - +2.038, +0.070 ns
     - +2.476, +0.061 ns
     - +2.354, +0.070 ns
   * - hold repair cells
     - 574
     - 466
     - 286
   * - cells after synthesis, placed
     - 32,322, 44,298
     - 31,920, 42,180
     - 31,920, 42,178
   * - static IR drop
     - 0.79%
     - 0.77%
     - 0.77% (13.9 mV)
   * - clock pin slew at tt
     - n/a
     - 139 ps
     - 149.3 ps (limit 150)
   * - layout picture
     - ``doc/images/layout.png`` of v1.2
     - ``doc/images/layout.png`` of v1.3
     - ``doc/images/layout.png``

The skews at tt and ff are the spreads of the sign-off's own per-corner
arrivals, read from its timing data. The pin order file of the views equals r24's
byte for byte, and the abstract's 350 pins have the same direction, use
and port shapes as r24's (only their antenna figures differ). The die is
2963.78 by 1863.20 um, as in releases 1.2 and 1.3.

The worst timed pair of the skew report is the lockup latch against
``u_core_running.stage1`` on ``s_axi_aclk``, a shift-mode path with 3.3 ns
of slack. Its delay cell brings the latch's falling edge to the registers'
arrival and so puts its rising edge 0.39 ns after them (design review,
row 36). The ``s_axi_aclk`` registers now arrive 0.24 ns before the
``clk`` registers at ss, against the 0.1 ns that the AXI root chain aims
at: the global-route balance moved ``clk`` to its 75% quantile and the
chain was set at the tree stage (design review, row 39). The paths
between the domains meet setup and hold at every corner.

The project's checks
--------------------

* Scan shift through the eight chains, the four-state runs on the RTL and
  the netlist, the floorplan, LEF and Liberty checks (204 figures within
  11.1 ps of the block's own timing), the hand-off tables and the LVS of
  the netlist with supplies pass, and each bad case fails as it should.
* ``make margin_check`` passes: the largest losses are 0.054 ns at
  placement, -0.110 at the clock tree, 0.111 at global route, 0.027 at
  detailed route and 0.024 ns of hold, inside 0.45, 0.25, 0.24, 0.13 and
  0.09 ns.
* ``make rc_check`` fails as listed: 64.1% of nets within 10%, the 100
  worst setup slacks within 0.315 ns.
* ``make clock_check`` fails as listed on the tree-stage spread (0.634
  ns) and the clock cells (1,651); the routed mean insertion (3.745 ns)
  passes.
* ``make skew_report`` with the sign-off's parasitics gives a ``clk``
  spread of 0.395 ns, the sign-off skew.

Second seed
-----------

The release configuration at placement seed 3 (built beside the release
run, sign-off subset of slack, clocks, power and electrical) gave 14.10 mW
of clock power and 150.58 mW in all, but 0.496 ns of skew and 0.273 ns of
port skew, and one leaf with 21 loads against the fanout limit of 20. The
leaves are cut by points, and the two stages of a synchroniser share one
point, so a leaf of 20 points can hold 21 pins. The release layout has no
such leaf. The balance is therefore not robust against the placement, and
the fanout cut is a latent fault of the tree stage.

Not run
-------

A second release build of the tag was not run; t20 and r28 were built
from the same sources and gave the same DEF. CI ran on a clean clone of
the tag (see the release notes).
