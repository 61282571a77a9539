r45: release 1.8.1
==================

Release 1.8.1 is release 1.8's RTL with the clock tree splits and the
clock ECO's slew step of run r44. Run r45 is a clean clone of commit
32c93f8 with an empty build folder (``make all``), pulled forward to
f74c1e6, which adds documents only, before ``make signoff
SIGNOFF_FLAGS=--record``. The placement is release 1.8's (``5_place.def``
equal to r43's), and ``final.def`` (md5 9a042301...) equals trial i of
r44. Every step ran at its pinned thread count.

Verdict
-------

::

   SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAILED: rc_check clock_check

Every goal passes (``goals``, 10 of 10), and ``electrical`` passes. ``make
rc_check`` (62.3% against 90%) and ``make clock_check`` (tree-stage spread
0.677 ns against 0.25 ns, 1,894 clock cells against 1,300) fail as listed
in ``signoff/pending``. The clock check's insertion now passes (3.693 ns
against 3.8 ns). ``make margin_check`` passes, and every other project
check passes, with each bad case refused as it must be (``make
lane_toggles_bad`` fails release 1.6's workload with 32 rows at 0).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Figure
     - Goal or aim
     - r41 (1.7)
     - r43 (1.8)
     - r45 (1.8.1)
   * - setup slack at ss (ns)
     - at least +2.037
     - +2.520
     - +2.368
     - +3.079
   * - hold slack at ff (ns)
     - at least 0
     - +0.059
     - +0.051
     - +0.057
   * - clock skew (ns)
     - at most 0.40
     - 0.296
     - 0.341
     - 0.335
   * - port skew (ns)
     - at most 0.25
     - 0.150
     - 0.120
     - 0.120
   * - clock power, window (mW)
     - at most 18.9
     - 18.61
     - 18.76
     - 18.70
   * - power, window (mW)
     - at most 177.8
     - 173.26
     - 173.61
     - 173.64
   * - static IR drop, VDD
     - 3%
     - 0.83%
     - 0.83%
     - 0.83%
   * - slew at the loads of ``clock_tap15740`` at ss (ns)
     - at most 0.75
     - ..
     - 0.7501
     - passes (net split)
   * - clock-pin slew at tt (ps)
     - 140 (release aim), 150
     - 145.4
     - 148.4
     - 137.9
   * - mean ``clk`` insertion at ss, routed (ns)
     - 3.8 (aim)
     - 3.865
     - 4.000
     - 3.693
   * - clock cells on ``clk``
     - 1,300 (aim)
     - 1,939
     - 2,007
     - 1,894
   * - spread at the clock tree stage (ns)
     - 0.25 (aim)
     - 0.698
     - 0.838
     - 0.677
   * - placed cells
     - at most 44,298
     - 42,430
     - 42,593
     - 43,012
   * - hits per cycle, cycles per extension
     - 3.9, 16.5
     - 3.930, 16.281
     - 3.930, 16.281
     - 3.930, 16.281
   * - lines, branches covered
     -
     - 99.47%, 99.29%
     - 99.48%, 99.32%
     - 99.48%, 99.32%
   * - mutants killed (all, control)
     -
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The four clock figures that release 1.7 listed are at or below its
figures, and the clock-pin slew meets the release aim of 140 ps. The
surviving mutants are 24 and 92, as in r43. The scan chains hold 1,459
to 1,460 flops each.

The clock check of the routed database::

   clock tree stage, spread (ns)                    0.677     0.250  over
   routed database, mean insertion (ns)             3.693     3.800
   routed database, clock cells                      1894      1300  over
   routed database, spread (ns)                     0.370         -
   global route, spread (ns)                        0.324         -

By level (``make clock_power_levels``) the clock network draws 11.15 mW
in its 918 leaves, 2.40 mW in its 457 gates, 0.86 mW in its 402 delay
cells and 2.32 mW in its 36 taps, against 11.26, 2.41, 1.18 and 2.22 mW
(887, 465, 559 and 30 cells) in r43. The root drives two trunks, which
drive seven branches.

The worst setup path is r43's, from ``u_regs.query_length[0]`` to the
extender's ``right_query_q``. Its data path takes 7.44 ns against 8.38 ns
in r43, after the repairs of the later stages on the new tree, and its
launch and capture clocks arrive 0.22 and 0.34 ns earlier, which gives
+3.079 ns against +2.368 ns. Why the repairs shortened that data path was
not traced.

Second seed
-----------

The same commit was laid out at placement seed 3 in a scratch folder
(``placement_seed`` set to 3, ``make all``, then ``make clock_check`` and
``signoff run ... --only power,electrical,clocks``). ``electrical``,
``clocks`` and ``power`` pass, with a clock-pin slew of 131.4 ps, skew
0.335 ns and port skew 0.148 ns. The clock network draws 19.27 mW over
the window, over the goal of 18.9 mW (block 174.11 mW). There the global
route's balance left a wide middle (5% to 95% of the routed arrivals
3.81 to 4.12 ns before the ECO), and the ECO added 384 delay cells. The
clock check gives 0.613 ns at the tree stage, 3.812 ns of mean insertion
and 2,015 clock cells. Seed 2 is the release layout, and no change was
made for seed 3.

Not checked
-----------

* The seed-3 layout was not signed off in full.
* The root net, which drives the two trunks, sees 0.69 ns at ss at the
  trunks' inputs on sign-off's extraction (limit 0.75). The tree stage
  does not split the root.
* The integration notes' tables were brought to this run from ``make
  handoff_tables`` on its views; see the notes' header for what was not
  measured again. They had never been brought to r43: until this run
  they described release 1.7 (runs r38 and r41).
