r09: whole sign-off of the closure layout, recorded
===================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran at commit
2ece610 on the layout of the flow of 8d1e72a (the flow and constraints did
not change between the two; the layout was built twice with the same DEF,
run r07). The whole sign-off run took 56 minutes on 12 cores, DRC most of
it, and wrote the run's main figures to ``runs/signoff.csv``. The next
whole run must confirm them (run r10).

Sign-off
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals now include the outline goal of the frozen netlist: the die is
5,522,115 um2 against 5,450,000 to 5,530,000.

.. list-table:: Main figures against r06
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - setup slack, func, ss
     - +2.084 ns
     - +2.261 ns
   * - setup slack, shift, ss
     - +12.74 ns
     - +12.25 ns
   * - hold slack, ff
     - +0.108 ns
     - +0.058 ns
   * - clock skew / port skew (clk, ss)
     - 0.367 / 0.184 ns
     - 0.445 / 0.157 ns
   * - power (SRAMs)
     - 154.3 mW (111.9)
     - 154.2 mW (111.9)
   * - IR drop VDD / VSS
     - 0.74% / 0.68%
     - 0.73% / 0.68%
   * - standard-cell area, placed cells
     - 546,059 um2, 44,766
     - 540,272 um2, 43,161
   * - utilization
     - 48.9%
     - 48.8%
   * - wire length
     - 2.92 m
     - 2.90 m
   * - mutants caught (all / control)
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

Hold is thinner than in r06 because the flow no longer pads endpoints that
already meet the hold margin (run r07). The flow repaired hold to 0.05 ns
before routing, and sign-off measures +0.058 ns at ff. The clock skew rose
with the new placement, and the port skew fell.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of the routed netlist, eight chains
     - pass; crossed chains and a wrong length fail as they must
   * - four-state simulation of RTL and synthesized netlist
     - pass; the copy without the reset of ``hsp_valid`` fails
   * - floorplan check of the placed DEF
     - pass
   * - RC table (make rc_check)
     - fail: 66.1% of 8,113 nets within 10% (11.4% below, 22.5% above),
       against 90%; 100 worst setup slacks within 0.377 ns (pass)
   * - stage margins (make margin_check)
     - pass at every stage, hold included (table below)
   * - abstract LEF (make lef_check)
     - pass: VDD 22 and VSS 23 straps with ports at both ends; both bad
       abstracts fail
   * - Liberty against the block (make liberty_compare)
     - pass: 56 figures within 11.5 ps; the slow model against fast timing
       fails as it must

::

   stage     margin  largest    mean    95th  over  worst endpoint
   place      0.970    0.675  -0.408   0.259     0  u_extender.u_extend_control.right_query_q[9]$_DFF_P_/D
   cts        0.750    0.599   0.156   0.530     0  u_regs.hit_count[31]$_DFF_PN0_/D
   groute     0.210    0.129  -0.080   0.056     0  u_regs.subject_count[31]$_DFF_PN0_/D
   droute     0.160    0.038   0.012   0.024     0  u_bank3.decision_word[4]$_DFF_P_/D
   hold       0.050    0.013  -0.011   0.007     0  u_bank2.decision_coord[4]$_DFF_P_/D

``make signoff`` therefore ends with ``FAILED: rc_check``: the sign-off
passes, and the RC table, one of the project's own flow measurements,
stays open in signoff/pending.

Not checked
-----------

* The record check could not compare in this run, since it wrote the
  figures; run r10 compares them.
* The two surviving mutants of the default draw (24 and 91) rest on the
  written arguments of ``doc/verification.rst``, not on a proof.
