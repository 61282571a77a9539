r39: the new workload and the power window on release 1.6's layout
==================================================================

Release 1.7 changes the sign-off workload so that it reaches every X-drop
lane, and takes power over the throughput window (verification notes,
Workload). This run measures both changes on release 1.6's layout (r38)
before the release run, and gives the figures from which the power goals
were restated.

Set-up
------

Each case ran as ``signoff run -j 4 signoff/hsp_engine.toml --only power
--out DIR`` in a scratch copy of the working tree at 89e44f6 (the new
testbench), whose ``build/`` linked to r38's routed DEF, GDS, netlists,
synthesized netlist and technology files. For the whole-run case the
``[power]`` window was taken out of the scratch copy of
``signoff/hsp_engine.toml``. Release 1.6's workload over the window is the
power run of ``make lane_toggles_bad``, which patches the workload back in
a copy of the project (``tests/cases/lane_toggles/workload_v16.patch``).
Release 1.6's whole-run case is r38's own sign-off.

The bench runs of both workloads end alike, apart from the window's
FIGURE lines, which only the new one prints::

   [111383000] window: cycles 5975 to 8369, 9408 hits, 147 HSPs
   FIGURE window_start_ns 74693.750
   FIGURE window_end_ns 104618.750
   FIGURE hits_per_cycle 3.930
   FIGURE cycles_per_extension 16.281
   [111631000] workload ends after 8930 cycles with 0 errors
   BENCH PASS

Sign-off notes the window::

   note: activity is counted from 74693.8 to 104619 ns of the run's 111631

The window is 29,925 ns (2,394 cycles), 26.8% of the run.

Lane toggles
------------

``make lane_toggles`` on each power run, counts in the window:

.. list-table::
   :header-rows: 1
   :widths: 44 8 16 16 16

   * - Row
     - Bits
     - Release 1.6 workload
     - New workload
     - Floor
   * - left lane 0: score, best, drop, read (``u_matrix0.dout1``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 8,559, 651, 6,279, 7,310
     - 2,500, 300, 300, 3,500
   * - left lane 1: score, best, drop, read (``u_matrix1.dout1``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 5,377, 702, 5,253, 7,355
     - as lane 0
   * - left lane 2: score, best, drop, read (``u_matrix2.dout1``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 6,017, 670, 7,221, 7,421
     - as lane 0
   * - left lane 3: score, best, drop (``drop_q``), read (``u_matrix3.dout1``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 5,970, 670, 724, 7,392
     - as lane 0
   * - left unit ``best_q``
     - 15
     - 8,235
     - 9,115
     - 4,500
   * - right lane 0: score, best, drop, read (``u_matrix0.dout0``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 8,626, 651, 6,114, 7,354
     - as lane 0
   * - right lane 1: score, best, drop, read (``u_matrix1.dout0``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 5,302, 704, 5,298, 7,410
     - as lane 0
   * - right lane 2: score, best, drop, read (``u_matrix2.dout0``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 6,165, 662, 7,306, 7,372
     - as lane 0
   * - right lane 3: score, best, drop (``drop_q``), read (``u_matrix3.dout0``)
     - 10, 2, 8, 8
     - 0, 0, 0, 0
     - 5,984, 680, 728, 7,392
     - as lane 0
   * - right unit ``best_q``
     - 15
     - 8,235
     - 9,295
     - 4,500

With release 1.6's workload every lane row reads 0 in the window, and only
the units' best scores move, since they still climb from 0 in each
extension. ``make lane_toggles_bad`` ends ``FAIL: 32 rows below their
floor``. The new workload passes every row, each with at least twice its
floor, and the two ports of each copy toggle within 1% of each other.
Synthesis keeps 8 of
the 11 bits of ``fall2_q``, so the drop rows have 8 bits.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (mW)
     - Release 1.6 workload, whole run (r38)
     - Release 1.6 workload, window
     - New workload, whole run
     - New workload, window
   * - block (``power_mw``)
     - 144.39
     - 171.28
     - 145.16
     - 173.26
   * - clock network (``clock_power_mw``)
     - 12.792
     - 18.609
     - 12.792
     - 18.609
   * - registers
     - 13.881
     - 26.011
     - 14.186
     - 26.798
   * - combinational logic
     - 1.973
     - 5.062
     - 2.159
     - 5.545
   * - repair and hold buffers
     - 3.816
     - 9.608
     - 4.089
     - 10.286
   * - SRAMs, Liberty
     - 31.925
     - 31.988
     - 31.936
     - 32.018
   * - ``u_left_unit`` registers
     - 0.833
     - 1.679
     - 0.966
     - 2.027
   * - ``u_right_unit`` registers
     - 0.835
     - 1.681
     - 0.959
     - 2.006

The groups come from ``make power_groups`` and the units from ``make
register_groups`` on each run. Each column adds 80 mW for the ten macros.
The new workload adds 0.78 mW over the whole run and 1.98 mW over the
window, most of it in registers, repair buffers and logic of the extender.
The X-drop units' registers draw 0.35 mW more in the window (r35's trial B
gave 0.36 mW). The clock network does not move, because the gates open on
valid groups and not on data.

By level (``make clock_power_levels``), the window raises the leaves from
6.47 to 10.95 mW, the gates from 1.58 to 2.42 mW and the delay cells from
0.71 to 1.21 mW, and leaves the root, trunk, branches, taps and mid
buffers as they are, since those drive free-running clocks. Both workloads
give the same levels.

The power goals on the window
-----------------------------

The goals of releases 1.5 and 1.6 (149.0 and 13.0 mW) are whole-run
figures. Each is scaled by the ratio of the new workload's window figure
to its whole-run figure on this layout, and rounded down to 0.1 mW:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Goal
     - Whole run, mW
     - Window, mW
     - Ratio
     - Old goal, mW
     - New goal, mW
   * - ``power_mw``
     - 145.163
     - 173.256
     - 1.1935
     - 149.0
     - 177.8
   * - ``clock_power_mw``
     - 12.792
     - 18.609
     - 1.4547
     - 13.0
     - 18.9

The layout's margins under the goals stay as they were: 2.6% for the
block on both definitions (4.54 mW in the window, 3.84 mW over the whole
run) and 1.6% over the whole run and 1.5% in the window for the clock
network (0.208 and 0.291 mW).

Not run
-------

* Static IR drop at the window's power, which the release run gives.
* Coverage, mutants and gate-level runs of the new bench here. The bench,
  coverage and mutant checks ran on 89e44f6 through ``signoff run
  --only lock,design,bench,coverage,mutants`` (lines 99.47%, branches
  99.29%, mutants 28 of 30 and 19 of 20, as at release 1.6), and the
  release run repeats them.
* Power at corners other than tt, and glitch power, which sign-off leaves
  out.
