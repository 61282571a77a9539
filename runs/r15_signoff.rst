r15: whole sign-off of the release 1.1 layout, recorded
=======================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran at commit
a0323cb on the layout that its flow built: the clock gates' step and the
builder without a skew bound, the reset trees, the port buffers held at
their pins, band B at 150 um and the margins of run r11. The whole sign-off
took 62 minutes on 12 cores (DRC about 31 of them, with CI running beside it
for 11 minutes) and wrote the run's main figures to ``runs/signoff.csv``. The
release run must confirm them.

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures against release 1.0
   :header-rows: 1

   * - Figure
     - r09
     - r15
   * - setup slack, func, ss
     - +2.261 ns
     - +2.037 ns
   * - hold slack, ff
     - +0.058 ns
     - +0.071 ns
   * - clock latency / skew / port skew (clk, ss)
     - 3.937 / 0.445 / 0.157 ns
     - 4.720 / 0.530 / 0.171 ns
   * - clock network power
     - 16.78 mW
     - 17.40 mW
   * - power (SRAMs)
     - 154.2 mW (111.9)
     - 155.0 mW (111.9)
   * - IR drop VDD / VSS
     - 0.73% / 0.68%
     - 0.79% / 0.63%
   * - standard-cell area, placed cells
     - 540,272 um2, 43,161
     - 549,421 um2, 44,168
   * - utilization
     - 48.8%
     - 49.0%
   * - wire length
     - 2.90 m
     - 2.90 m
   * - mutants caught (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.5% / 99.1%
     - 99.5% / 99.3%

Hold rose with the hold margin (0.09 ns, run r11). The clock tree is 0.8 ns
longer than release 1.0's and its skew 0.085 ns larger. Run r11 shows that
release 1.0's short tree came from its placement and that every tree tried
after the port-buffer and reset changes came out at 4.6 to 5.0 ns. The specification (Clock tree)
gives the limits.

The core reset now reaches its clears through its tree: 5.90 ns from the
synchroniser's output to the last clear at ss, against about 7.5 ns through
the repair chain of release 1.0, with a recovery slack of +5.89 ns (+4.1).
Of those 5.90 ns, 3.11 ns lie between the bypass mux and the tree's root,
where the repairs, which that wire was left to, downsized the mux to
``mux2_1`` and strung 13 buffers to the root. A driver
beside the mux would take that out; it is not built.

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
   * - stage margins (``margin_check``)
     - pass; largest losses 0.601, 0.474, 0.116, 0.032 ns, hold 0.022 ns
   * - abstract LEF, and its two failing cases
     - pass; both bad abstracts refused
   * - Liberty comparison, and its failing case
     - pass: 148 figures within 11.6 ps; the slow models against fast
       timing fail in both modes

``make signoff`` ends with ``FAILED: rc_check``, the listed miss
(``signoff/pending``).
