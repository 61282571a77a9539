r49: release 1.8.2
==================

Release 1.8.2 is release 1.8.1 with the RC table of run r47 (run r08's
per-layer values and, for each layer, the capacitance of an isolated and
of a dense wire, which the router prices by the neighbours in the global
route) and with the stage margins derived from run r48's losses: 0.48 ns
at the clock tree stage and 0.33 ns at global route, against 0.37 and
0.22 ns. Run r49 is a clean clone of commit 7ebfd0d with an empty build
folder (``make all``), then ``make signoff SIGNOFF_FLAGS=--record`` on the
same checkout. ``5_place.def`` equals r45's and r48's, and the clock tree
stage builds r45's tree. Every step ran at its pinned thread count.

Verdict
-------

::

   SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAILED: rc_check clock_check

Every goal passes (``goals``, 10 of 10), and ``electrical`` passes. ``make
rc_check`` (66.2% against 90%) and ``make clock_check`` (tree-stage spread
0.677 ns against 0.25 ns, 1,909 clock cells against 1,300) fail as
listed in ``signoff/pending``. ``make margin_check`` passes again, and
every other project check passes, with each bad case refused as it must
be (``make lane_toggles_bad`` fails release 1.6's workload with 32 rows
below their floor).

The RC table's fit
------------------

::

   nets over 100 um compared: 8628 (0 without an estimate)
   estimate within 10% of extraction: 66.2% of nets (10.9% below, 22.9% above)
   estimate / extraction, 5th 50th 95th percentile: 0.869 1.006 1.276
   100 worst setup endpoints: largest slack difference 0.231 ns, 0 beyond 0.4 ns, mean estimate minus extracted -0.019 ns

.. list-table:: ``make rc_check`` on the release runs
   :header-rows: 1

   * - Run
     - Nets over 100 um within 10%
   * - r41 (1.7)
     - 63.0%
   * - r43 (1.8)
     - 63.2%
   * - r45 (1.8.1)
     - 62.3%
   * - r48
     - 66.7%
   * - r49 (1.8.2)
     - 66.2%

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17 17

   * - Figure
     - Goal or aim
     - r41 (1.7)
     - r45 (1.8.1)
     - r48
     - r49 (1.8.2)
   * - setup slack at ss (ns)
     - at least +2.037
     - +2.520
     - +3.079
     - +2.464
     - +2.664
   * - hold slack at ff (ns)
     - at least 0
     - +0.059
     - +0.057
     - +0.062
     - +0.060
   * - clock skew (ns)
     - at most 0.40
     - 0.296
     - 0.335
     - 0.332
     - 0.333
   * - port skew (ns)
     - at most 0.25
     - 0.150
     - 0.120
     - 0.122
     - 0.103
   * - clock power, window (mW)
     - at most 18.9
     - 18.61
     - 18.70
     - 18.56
     - 18.82
   * - power, window (mW)
     - at most 177.8
     - 173.26
     - 173.64
     - 173.36
     - 173.67
   * - static IR drop, VDD
     - 3%
     - 0.83%
     - 0.83%
     - 0.83%
     - 0.83%
   * - clock-pin slew at tt (ps)
     - 140 (release aim), 150
     - 145.4
     - 137.9
     - 138.6
     - 137.7
   * - mean ``clk`` insertion at ss, routed (ns)
     - 3.8 (aim)
     - 3.865
     - 3.693
     - 3.666
     - 3.685
   * - clock cells on ``clk``
     - 1,300 (aim)
     - 1,939
     - 1,894
     - 1,805
     - 1,909
   * - spread at the clock tree stage (ns)
     - 0.25 (aim)
     - 0.698
     - 0.677
     - 0.677
     - 0.677
   * - largest stage-margin loss over its margin (``make margin_check``)
     - none
     - none
     - none
     - 2 endpoints
     - none
   * - placed cells
     - at most 44,298
     - 42,430
     - 43,012
     - 42,482
     - 42,589
   * - hits per cycle, cycles per extension
     - 3.9, 16.5
     - 3.930, 16.281
     - 3.930, 16.281
     - 3.930, 16.281
     - 3.930, 16.281
   * - lines, branches covered
     -
     - 99.47%, 99.29%
     - 99.48%, 99.32%
     - 99.48%, 99.32%
     - 99.48%, 99.32%
   * - mutants killed (all, control)
     -
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The four clock figures that release 1.7 listed are at or below its
figures, and the clock-pin slew meets the release aim of 140 ps. The
surviving mutants are 24 and 92, as in r45.

Clock tree and margins
----------------------

The placement and the clock tree stage are r45's, and the global-route
balance is r48's (round 3 kept at 0.394 ns derated, 252 delay cells),
since the larger margins act only in the repairs after it. The routed
spread before the clock ECO was 0.462 ns (r48: 0.438 ns), and the ECO
added 165 delay cells and took 9 out (r48: 59 and 2). By level (``make
clock_power_levels``) the clock network draws 11.18 mW in its 918 leaves,
2.39 mW in its 466 gates, 0.90 mW in its 408 delay cells and 2.36 mW in
its 36 taps, against 11.15, 2.40, 0.86 and 2.32 mW (918, 457, 402 and 36
cells) in r45. It keeps 0.08 mW to the goal of 18.9 mW.

::

   clock tree stage, spread (ns)                    0.677     0.250  over
   routed database, mean insertion (ns)             3.685     3.800
   routed database, clock cells                      1909      1300  over
   routed database, spread (ns)                     0.349         -
   global route, spread (ns)                        0.379         -

``make margin_check`` passes with the margins derived from r48's losses::

   stage     margin  uncert  largest    mean    95th  over  worst endpoint
   place      0.460   0.810   -0.004  -1.018  -0.114     0  u_extender.u_right_unit.later_q[0][3]$_DFF_P_/D
   cts        0.480   0.830    0.209  -0.624  -0.076     0  u_ingress.steer_entry[96]$_DFF_P_/D
   groute     0.330   0.680    0.094  -0.122   0.042     0  u_ingress.port_base[4]$_DFFE_PN0P_/D
   droute     0.100   0.450    0.000   0.000   0.000     0  u_extender.u_extend_control.right_query_q[4]$_DFF_P_/D
   MARGIN CHECK PASS

The repairs at the clock tree stage and after aim 0.11 ns higher, and
sign-off keeps +2.664 ns against r48's +2.464 ns, for 107 more placed
cells.

Second seed
-----------

Commit 7ebfd0d was laid out at placement seed 3 in a scratch folder
(``placement_seed`` set to 3, ``make all``, then ``make rc_check``, ``make
clock_check`` and ``signoff run ... --only power,clocks,electrical``).
``power``, ``clocks`` and ``electrical`` pass, with skew 0.334 ns, port
skew 0.130 ns and a clock-pin slew of 136.1 ps. The clock network draws
19.32 mW over the window, over the goal of 18.9 mW (block 174.17 mW),
after the clock ECO added 405 delay cells to a routed spread of 0.523 ns.
The clock check gives 0.613 ns at the tree stage, 3.857 ns of mean
insertion (over its 3.8 ns) and 2,068 clock cells, and ``make rc_check``
65.4%. At this seed release 1.8.1's flow drew 19.27 mW and r48's 19.38
mW. Seed 2 is the release layout, and no change was made for seed 3.

Not checked
-----------

* The seed-3 layout was not signed off in full.
* No global-route draws of this layout were made; those of r48's layout
  gave 66.0% and 66.1% against its 66.7%.
* The root net, which drives the two trunks, was measured at 0.69 ns at
  ss in r45 (limit 0.75); the tree is r45's, and the figure was not taken
  again. ``electrical`` passes.
* The integration notes' tables were brought to this run from ``make
  handoff_tables`` on its views; see the notes' header for what was not
  measured again.
