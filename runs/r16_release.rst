r16: release 1.1 from a clean checkout
======================================

A clean clone of tag ``v1.1`` (commit 7068543) ran, into an empty build
folder and with the lock in place: ``make all`` (synthesis to GDS, 2
minutes on 8 threads), ``make views``, then ``make signoff
SIGNOFF_JOBS=12`` with ``make views_lvs`` and ``make views_lvs_bad`` beside
it, then ``signoff run -j 12 signoff/hsp_engine.toml --release`` into a
folder of its own, and ``make clock_report``. A second clean clone of the
same tag then ran ``make all`` and ``make views`` again for the GDS
comparison. The layout is the one that run r15 recorded: every figure that
the sign-off reports equals r15's to the last digit written.

A first release run, at commit 3494084, gave the same sign-off verdicts and
view checksums (the GDS aside, whose date is the commit's), but its failing
LVS case passed: the case swapped the data and scan inputs of the first
``sdfxtp_1`` in the netlist, which on this layout is a synchroniser's second
stage, whose two inputs are on one net (its first stage feeds both). The
case now takes the first flop whose two inputs are on different nets
(commit 7068543), and the tag moved to that commit before this run.

Sign-off
--------

``make signoff`` (the whole sign-off, record compared with r15's
``runs/signoff.csv``)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` took 36 minutes on 12 cores, DRC 35 of them with the
other checks beside it. The release run (``--release``, 37 minutes) gave
the same 35 lines in another order, and the same verdict::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Main figures (both runs alike, and equal to r15's):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
   * - setup slack, func, ss / tt / ff
     - +2.037 / +4.436 / +4.644 ns
   * - setup slack, shift, ss
     - +13.194 ns
   * - hold slack, ff / tt / ss
     - +0.076 / +0.095 / +0.071 ns
   * - clock latency / skew / port skew (clk, ss)
     - 4.720 / 0.530 / 0.171 ns
   * - power (clock network, SRAMs)
     - 154.97 mW (17.40, 111.92)
   * - IR drop VDD
     - 0.79% (14.2 mV)
   * - placed cells, standard-cell area, utilization
     - 44,168, 549,421 um2, 49.0%
   * - wire length, vias
     - 2.899 m, 401,737
   * - DRC, router violations
     - 0, 0
   * - coverage, lines / branches
     - 99.5% / 99.3%
   * - mutants caught (all / control)
     - 29 of 30 / 19 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, and its two failing cases
     - pass; both bad cases fail as they must
   * - four-state (RTL and netlist), and its failing case
     - pass; the bad case fails
   * - floorplan check
     - pass
   * - RC table (``rc_check``)
     - FAIL: 63.5% of nets within 10% (90% asked); slacks within 0.334 ns
       (worst setup slack 1.943 ns estimated, 1.960 ns extracted)
   * - stage margins (``margin_check``)
     - pass; largest losses 0.601, 0.474, 0.116, 0.032 ns, hold 0.022 ns
   * - abstract LEF, and its two failing cases
     - pass (VDD 22 straps, VSS 23, ports at both strap ends on met5);
       both bad abstracts refused
   * - Liberty comparison, and its failing case
     - pass: 148 figures within 11.6 ps; the slow models against fast
       timing fail in both modes (27 of 28 and 31 of 32 figures off)
   * - LVS of the netlist with supply pins (``make views_lvs``)
     - ``Final result: Circuits match uniquely.``
   * - its failing case (``make views_lvs_bad``: D and SCD of
       ``u_bank0.decision_address[1]`` swapped)
     - ``Final result: Top level cell failed pin matching.``, so the case
       fails as it must

``make signoff`` ends with ``FAILED: rc_check``, the listed miss
(``signoff/pending``). By the specification's rule the block is therefore
not signed off.

Clock tree
----------

``make clock_report`` on the release database (no derate, rising edge):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - ss min / max (spread)
     - ff min / max (spread)
   * - ``clk``, all
     - 11,504
     - 4.404 / 4.984 (0.580)
     - 1.621 / 1.792 (0.171)
   * - ``clk``, macros
     - 20
     - 4.454 / 4.830 (0.375)
     - 1.635 / 1.752 (0.117)
   * - ``clk``, registers in the spine
     - 10,486
     - 4.480 / 4.984 (0.504)
     - 1.630 / 1.792 (0.162)
   * - ``s_axi_aclk``, all
     - 121
     - 4.682 / 4.709 (0.027)
     - 1.659 / 1.691 (0.032)

The clock network holds 2,552 cells (1,892 ``clkbuf_8``, 210 ``clkbuf_16``,
101 ``clkbuf_4``, 167 ``clkbuf_2``, and 182 clock gates: 45 ``sdlclkp_4``,
59 ``sdlclkp_2``, 78 ``sdlclkp_1``) on 2,554 nets with 287,674 um of routed
wire, as in r15.

Two builds of one commit
------------------------

The two clean clones built every view from synthesis on; their manifests
are equal line for line (``cmp``), each naming the commit and the GDS date
taken from it::

   commit 7068543decfdc6173b5592e6c3fceef63cdb021a
   gds_date 2026-12-21T13:57:59Z

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - View
     - sha256 (both builds)
   * - ``hsp_engine.gds``
     - 92c9f108b895...
   * - ``hsp_engine.lef``
     - 3c9e04cf03f0...
   * - ``hsp_engine_ss_100C_1v60.lib``
     - 3b55bf009b27...
   * - ``hsp_engine_tt_025C_1v80.lib``
     - 75276f153702...
   * - ``hsp_engine_ff_n40C_1v95.lib``
     - bae3159a8b88...
   * - ``hsp_engine_shift_ss_100C_1v60.lib``
     - 57f536a8a3b7...
   * - ``hsp_engine_shift_ff_n40C_1v95.lib``
     - bb563d32a181...
   * - ``hsp_engine_ss_100C_1v60.spef``
     - 14815f493047...
   * - ``hsp_engine_tt_025C_1v80.spef``
     - 06d6ef912215...
   * - ``hsp_engine_ff_n40C_1v95.spef``
     - bc07c9c1321c...
   * - ``hsp_engine.v``
     - 1487ee88f40a...
   * - ``hsp_engine_pg.v``
     - 00da78d22347...
   * - ``hsp_engine_func.sdc``
     - 457264ebf6c3...
   * - ``hsp_engine_shift.sdc``
     - e58de4943045...
   * - ``hsp_engine.pin_order``
     - 8b2c9b3f59ed...

The first release run at 3494084 gave the same checksums for every view
but the GDS, whose header carries that commit's date.

Not checked
-----------

* The reset arcs of the timing models are not compared with the block, and
  the LVS of the netlist with supply pins compares the SRAMs by their pins
  only (``doc/flow_notes.rst``, Open results).
* ``make views_lvs`` is not part of ``make signoff``; this run made it by
  hand beside the sign-off.
