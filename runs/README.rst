Runs
====

One row per run that decided something. Slack figures are at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) unless a row says otherwise.
"ideal" marks slack with ideal clocks and wire estimates from the technology
LEF. Area is the standard-cell area without fill, in um2.

``signoff.csv`` holds the main figures of run r49 (release 1.8.2) for the
sign-off's record check of ``hsp_engine``. It is written by the sign-off command
(``signoff run ... --record``), not by hand. Runs r15 to r22 recorded and
confirmed the figures of releases 1.1 and 1.2, and the ECO's configuration
``hsp_engine_eco1`` is retired with release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - working tree before 32320d3
     - synthesis
     - -2.62 (no sizing)
     - -59.3
     - n/a
     - n/a
     - n/a
     - 385,425
     - `r01_first_synthesis.rst`_
   * - r02
     - working tree before b180be9
     - placement trials
     - n/a
     - n/a
     - n/a
     - 0 to 16,183
     - n/a
     - n/a
     - `r02_floorplan_trials.rst`_
   * - r03
     - 24a1d59
     - placement
     - +1.01 (ideal)
     - 0
     - n/a
     - 6,382 (trial route)
     - n/a
     - 385,121 (synthesis)
     - `r03_placement.rst`_
   * - r04
     - working tree of 18:43 (scratch layout)
     - sign-off (drc not finished)
     - -0.032
     - -0.032
     - n/a
     - 0
     - 0 (router)
     - n/a
     - `r04_first_route.rst`_
   * - r05
     - 2d5f829
     - sign-off (drc and lvs not finished)
     - -0.033
     - -0.033
     - n/a
     - 0
     - 0 (router)
     - n/a
     - `r05_second_signoff.rst`_
   * - r06
     - 7fcc1f9
     - sign-off
     - +2.084
     - 0
     - +0.108
     - 0
     - 0
     - 546,059 (placed)
     - `r06_final_signoff.rst`_
   * - r07
     - 3b9f63e to 8d1e72a
     - flow trials to GDS
     - +2.204 (flow)
     - 0
     - +0.057 (flow)
     - 0
     - 0 (router)
     - 540,272 (placed)
     - `r07_closure_flow.rst`_
   * - r08
     - ee3dd37 to 4bfc9ec
     - RC table trials
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - `r08_rc_table.rst`_
   * - r09
     - 2ece610
     - sign-off, recorded
     - +2.261
     - 0
     - +0.058
     - 0
     - 0
     - 540,272 (placed)
     - `r09_signoff.rst`_
   * - r10
     - v1.0 (3bbad36)
     - release sign-off, clean checkout
     - +2.261
     - 0
     - +0.058
     - 0
     - 0
     - 540,272 (placed)
     - `r10_release.rst`_
   * - r11
     - 3e8686c to a0323cb
     - clock tree trials, sign-off timing of each
     - +1.66 to +2.12
     - 0
     - +0.017 to +0.048
     - 0
     - n/a
     - n/a
     - `r11_clock_tree.rst`_
   * - r12
     - dd5de56
     - placement trials, three seeds
     - +1.56 (ideal)
     - 0
     - n/a
     - 0 (trial route)
     - n/a
     - 507,887 (placed, no taps)
     - `r12_band_b.rst`_
   * - r13
     - f6fc88a
     - views and LVS of the r09 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r13_views.rst`_
   * - r14
     - 3aaea8b to 74568b2
     - mutant draws on the RTL (seeds 2 and 3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r14_mutant_draws.rst`_
   * - r15
     - a0323cb
     - sign-off, recorded
     - +2.037
     - 0
     - +0.071
     - 0
     - 0
     - 549,421 (placed)
     - `r15_signoff.rst`_
   * - r16
     - v1.1 (7068543)
     - release sign-off, clean checkout
     - +2.037
     - 0
     - +0.071
     - 0
     - 0
     - 549,421 (placed)
     - `r16_release.rst`_
   * - r17
     - after 13d93c8 (layout of r16)
     - views, reset arcs compared
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r17_reset_arcs.rst`_
   * - r18
     - 374aa31 and trials on it
     - clock tree trials; one layout to sign-off timing
     - +1.871 (trial D)
     - 0
     - +0.037 (trial D)
     - n/a
     - n/a
     - n/a
     - `r18_clock_trials.rst`_
   * - r19
     - 2e5b255
     - sign-off on main after 1.1 (layout of r16)
     - +2.037
     - 0
     - +0.071
     - 0
     - 0
     - 549,421 (placed)
     - `r19_signoff.rst`_
   * - r20
     - a47ffa8 and the states before it
     - functional ECO on the release 1.1 layout, routed and filled
     - +1.955 (stage's own)
     - 0
     - +0.087 (stage's own)
     - n/a
     - 0
     - 550,130
     - `r20_functional_eco.rst`_
   * - r21
     - bffcba6
     - sign-off of the ECO (``hsp_engine_eco1``), record written
     - +2.038
     - 0
     - +0.070
     - n/a
     - 0
     - 550,130 (placed)
     - `r21_eco_signoff.rst`_
   * - r22
     - f22995c (``v1.2``)
     - release 1.2 from a clean checkout, both levels and views
     - +2.038
     - 0
     - +0.070
     - n/a
     - 0
     - 550,130 (placed)
     - `r22_release.rst`_
   * - r23
     - working tree, 52eac04 to 1b76b35
     - clock tree trials, whole flow
     - +1.86 to +2.67
     - 0
     - +0.01 to +0.07
     - 0
     - 0 (trial J)
     - about 536,000
     - `r23_clock_tree_design.rst`_
   * - r24
     - 21b177c, clean checkout
     - release 1.3, sign-off, views
     - +2.476
     - 0
     - +0.061
     - 0
     - 0
     - 536,769
     - `r24_release.rst`_

   * - r25
     - efa6f4c (``v1.3``), clean checkout
     - release 1.3 confirmed, sign-off, views
     - +2.476
     - 0
     - +0.061
     - 0
     - 0
     - 536,769
     - `r25_release.rst`_
   * - r26
     - r24's databases, read only
     - clock skew diagnosis at ss, no change to the design
     - +2.475
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r26_skew_diagnosis.rst`_
   * - r27
     - working trees after cf0719a to 0986566
     - clock tree balance trials t1 to t21, each to sign-off subsets
     - +2.35 to +2.67
     - n/a
     - +0.055 to +0.075
     - 0
     - n/a
     - n/a
     - `r27_balanced_clock_tree.rst`_
   * - r28
     - 4bc15ec, clean checkout
     - release 1.4, whole sign-off with ``--record``
     - +2.354
     - 0
     - +0.070
     - 0
     - 0
     - 539,559
     - `r28_release.rst`_
   * - r29
     - b15b1a8 rebuilt, and at placement seed 3; tag v1.3 rebuilt
     - diagnosis: sign-off subsets power, clocks (r28, v1.3); slack, clocks, power, electrical (seed 3)
     - +2.624 (seed 3)
     - 0
     - +0.075 (seed 3)
     - n/a
     - n/a
     - n/a
     - `r29_power_diagnosis.rst`_
   * - r30
     - 2728988 (t1), working tree (t2)
     - clock wire rule trials t1 and t2 to sign-off subsets, DRC on t1
     - +2.401, +2.464
     - 0
     - +0.069, +0.087
     - 0
     - 0 (t1)
     - 540,772 (t1)
     - `r30_clock_wire_rule.rst`_
   * - r31
     - working trees of b15b1a8
     - balance trials t1 to t3 (t3 also at seed 3) to sign-off subsets
     - +2.479 to +2.659
     - 0
     - +0.069 to +0.076
     - n/a
     - n/a
     - n/a
     - `r31_balance_trials.rst`_
   * - r32
     - f9a3c8e, clean checkout
     - release 1.5, whole sign-off with ``--record``; seed 3 subset
     - +2.349
     - 0
     - +0.063
     - 0
     - 0
     - 540,602
     - `r32_release.rst`_
   * - r33
     - 2a6f331 rebuilt, aae7c35 to 7992d47
     - clock ECO trials on the routed layout; sign-off subsets at seeds 2 and 3
     - +2.351
     - 0
     - +0.054
     - 0
     - 0
     - n/a
     - `r33_clock_eco.rst`_
   * - r34
     - 4b9715f, clean checkout
     - release 1.5.1, whole sign-off with ``--record``; seed 3 subset
     - +2.351
     - 0
     - +0.054
     - 0
     - 0
     - 541,807
     - `r34_release.rst`_

   * - r35
     - r34's layout (4b9715f), scratch benches
     - workload activity: RTL against netlist traces, trial workloads, power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r35_workload.rst`_
   * - r36
     - 7aa439c
     - RTL proofs of the clock gates against release 1.4 (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r36_gate_proofs.rst`_
   * - r37
     - 59e03ea, 460cdd7, 827677b
     - stage margin and slew trials at seeds 2 and 3; sign-off subsets
     - +2.520
     - 0
     - +0.059
     - 0
     - 0
     - n/a
     - `r37_stage_margins.rst`_
   * - r38
     - 3c0b3a8, clean checkout
     - release 1.6, whole sign-off with ``--record``; seed 3 subset
     - +2.520
     - 0
     - +0.059
     - 0
     - 0
     - 541,074
     - `r38_release.rst`_
   * - r39
     - 89e44f6 on r38's layout, scratch copies
     - new workload and power window: lane toggles, power both ways, power goals
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r39_power_window.rst`_
   * - r40
     - r38's layout (3c0b3a8), scratch periods
     - timing of 100 and 90 MHz grades, sign-off timing group
     - +0.020 (10 ns), +1.120 (11.1 ns)
     - 0
     - +0.059
     - n/a
     - n/a
     - n/a
     - `r40_grade_study.rst`_
   * - r41
     - 202fc6c, clean checkout
     - release 1.7, whole sign-off with ``--record``; the layout of r38
     - +2.520
     - 0
     - +0.059
     - 0
     - 0
     - 541,074
     - `r41_release.rst`_
   * - r42
     - 5e460e4 to 6c0cac3, and scratch
     - RTL repairs; layout trials a to e
     - +1.03 (a), +2.366 (b, c)
     - 0
     - n/a
     - 0
     - 0
     - n/a
     - `r42_rtl_repairs.rst`_
   * - r43
     - 6c0cac3 (layout) and 4d43fcf (sign-off), clean checkout
     - release 1.8, whole sign-off with ``--record``
     - +2.368
     - 0
     - +0.051
     - 0
     - 0
     - 545,264
     - `r43_release.rst`_
   * - r44
     - f5d15de with scratch changes, then 32c93f8
     - clock tree and clock ECO trials a to i from r43's placement; sign-off
       checks ``power``, ``electrical`` and ``clocks`` only
     - +3.079 (i, by r45 on the same layout)
     - 0
     - +0.057 (i, by r45)
     - 0
     - 0
     - 546,938 (i, by r45)
     - `r44_tree_splits.rst`_
   * - r45
     - 32c93f8 (layout) and f74c1e6 (sign-off), clean checkout
     - release 1.8.1, whole sign-off with ``--record``
     - +3.079
     - 0
     - +0.057
     - 0
     - 0
     - 546,938
     - `r45_release.rst`_
   * - r46
     - 0a68777 pulled to 93dad6c, and f5d15de, clean checkouts; trial p from 541373e
     - RC table's fit of r43 and r45 net by net, global-route draws, refit
       trial; ``make rc_check`` only (r45's layout unchanged)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `r46_rc_fit.rst`_
   * - r47
     - c27623a (trial q), 91164d6 (trial r), clones with r45's synthesis
     - RC table with isolated and dense wires; trials q, q' and r to GDS;
       sign-off checks ``slack``, ``power``, ``electrical`` and ``clocks``
       only
     - +2.464 (r)
     - 0
     - +0.062 (r)
     - 0
     - n/a
     - n/a
     - `r47_wire_density.rst`_
   * - r48
     - 91164d6 (layout and sign-off), clean checkout
     - first whole sign-off of the new RC table with ``--record``;
       ``make margin_check`` fails, margins derived again
     - +2.464
     - 0
     - +0.062
     - 0
     - 0
     - 542,562
     - `r48_release.rst`_
   * - r49
     - 7ebfd0d (layout and sign-off), clean checkout
     - release 1.8.2, whole sign-off with ``--record``
     - +2.664
     - 0
     - +0.060
     - 0
     - 0
     - 544,599
     - `r49_release.rst`_

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_floorplan_trials.rst: r02_floorplan_trials.rst
.. _r03_placement.rst: r03_placement.rst
.. _r04_first_route.rst: r04_first_route.rst
.. _r05_second_signoff.rst: r05_second_signoff.rst
.. _r06_final_signoff.rst: r06_final_signoff.rst
.. _r07_closure_flow.rst: r07_closure_flow.rst
.. _r08_rc_table.rst: r08_rc_table.rst
.. _r09_signoff.rst: r09_signoff.rst
.. _r10_release.rst: r10_release.rst
.. _r11_clock_tree.rst: r11_clock_tree.rst
.. _r12_band_b.rst: r12_band_b.rst
.. _r13_views.rst: r13_views.rst
.. _r14_mutant_draws.rst: r14_mutant_draws.rst
.. _r15_signoff.rst: r15_signoff.rst
.. _r16_release.rst: r16_release.rst
.. _r17_reset_arcs.rst: r17_reset_arcs.rst
.. _r18_clock_trials.rst: r18_clock_trials.rst
.. _r19_signoff.rst: r19_signoff.rst
.. _r20_functional_eco.rst: r20_functional_eco.rst
.. _r21_eco_signoff.rst: r21_eco_signoff.rst
.. _r22_release.rst: r22_release.rst
.. _r23_clock_tree_design.rst: r23_clock_tree_design.rst
.. _r24_release.rst: r24_release.rst
.. _r25_release.rst: r25_release.rst
.. _r26_skew_diagnosis.rst: r26_skew_diagnosis.rst
.. _r27_balanced_clock_tree.rst: r27_balanced_clock_tree.rst
.. _r28_release.rst: r28_release.rst
.. _r29_power_diagnosis.rst: r29_power_diagnosis.rst
.. _r30_clock_wire_rule.rst: r30_clock_wire_rule.rst
.. _r31_balance_trials.rst: r31_balance_trials.rst
.. _r32_release.rst: r32_release.rst
.. _r33_clock_eco.rst: r33_clock_eco.rst
.. _r34_release.rst: r34_release.rst
.. _r35_workload.rst: r35_workload.rst
.. _r36_gate_proofs.rst: r36_gate_proofs.rst
.. _r37_stage_margins.rst: r37_stage_margins.rst
.. _r38_release.rst: r38_release.rst
.. _r39_power_window.rst: r39_power_window.rst
.. _r40_grade_study.rst: r40_grade_study.rst
.. _r41_release.rst: r41_release.rst
.. _r42_rtl_repairs.rst: r42_rtl_repairs.rst
.. _r43_release.rst: r43_release.rst
.. _r44_tree_splits.rst: r44_tree_splits.rst
.. _r45_release.rst: r45_release.rst
.. _r46_rc_fit.rst: r46_rc_fit.rst
.. _r47_wire_density.rst: r47_wire_density.rst
.. _r48_release.rst: r48_release.rst
.. _r49_release.rst: r49_release.rst
