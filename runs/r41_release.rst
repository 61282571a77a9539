r41: release 1.7
================

Release run of commit 202fc6c from a clean checkout with an empty build
folder: ``make all``, ``make views`` (manifest names 202fc6c with no
changed file), then ``make signoff SIGNOFF_FLAGS=--record``. Against
release 1.6 only the testbench's workload, the power window in
``signoff/hsp_engine.toml``, the power goals and the project's lane
toggle check changed. The record is ``runs/signoff.csv``. The build took
12.4 minutes, the views half a minute and the sign-off with the project's
checks 38.8 minutes.

Verdict
-------

``SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. All ten goals are met, the power goals on their
new definition.

``make signoff`` ended ``FAILED: rc_check clock_check``, both listed in
``signoff/pending`` with the same figures as r38 (63.0% of nets within
10%; tree-stage spread 0.698 ns, mean insertion 3.865 ns, 1,939 clock
cells). ``make margin_check``, ``make lane_toggles`` and ``make
lane_toggles_bad`` pass. The margin check gives r38's table line for line
(three of its six rows)::

   stage     margin  uncert  largest    mean    95th  over  worst endpoint
   place      0.460   0.810    0.206  -0.798  -0.042     0  u_extender.u_extend_control.right_query_q[0]$_DFF_P_/D
   groute     0.220   0.570    0.194  -0.099   0.075     0  u_extender.u_subject_fill.port0_address_q[7]$_DFF_P_/D
   hold_eco   0.050   0.100    0.001   0.000   0.000     0  u_ingress.writeback_half$_DFF_P_/SCD
   MARGIN CHECK PASS

The layout is release 1.6's
---------------------------

The RTL, SDCs, flow, block values, outline and pins are those of v1.6, and
the flow is deterministic at its pinned thread count. ``final.def`` of this
run is byte-identical to r38's (md5 e839de19729ed2d0b11fcc7cc9771220).
Every view of ``build/views`` is byte-identical to r38's except two. The
GDS differs only in its BGNLIB and BGNSTR records, which hold the date that
the views take from the commit time. The manifest names the commit and
those checksums. ``make final_picture`` gives ``doc/images/layout.png``
byte for byte. Setup (+2.520 ns), hold (+0.059 ns), skew (0.296 ns), port
skew (0.150 ns), clock-pin slew (145.4 ps), placed cells (42,430) and cell
area (541,074 um2) are r38's.

Testbench changes
-----------------

``git diff v1.6 -- tb/`` has four hunks, all in the workload run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hunk
     - Change and reason
   * - ``hsp_tb_common.svh`` @@ -105 +105
     - New task ``program_workload_matrix``, the matrix by the rule of the
       verification notes (Workload), so that reads return scores of both
       signs that depend on the residues.
   * - ``hsp_tb_stimulus.svh`` @@ -123 +123
     - New function ``substitute_subject``, which replaces every seventh
       subject residue in the model's subject before it is streamed, so
       that each lane of both directions meets mismatches.
   * - ``hsp_tb_tests.svh`` @@ -37 +37
     - ``test_workload`` programs the workload matrix in place of
       ``setup_engine``'s identity matrix (the other steps of
       ``setup_engine`` are kept in order) and calls
       ``substitute_subject`` for each subject. Other runs still call
       ``setup_engine``.
   * - ``hsp_tb_tests.svh`` @@ -66 +72
     - Asserts that every HSP taken in the throughput window has both edge
       flags, and prints ``FIGURE window_start_ns`` and ``FIGURE
       window_end_ns``, which sign-off's ``[power]`` window names.

No other run's stimulus or check changed, and no check was removed or
made conditional. The stimulus check that the model's extension reaches
both edges stays as it was. The new assertion was seen to fail: in a
scratch copy with XDROP set to 3 and the stimulus check switched off, the
workload run ended ``BENCH FAIL`` with 124 errors such as::

   ERROR workload HSP {q_start 117 s_start 823 length 34 score 241 subject 1 edges L0 R0 top 0} in the window does not reach both edges

Bench figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r38 (1.6)
     - r41 (1.7)
   * - hits per cycle (at least 3.9)
     - 3.930
     - 3.930
   * - cycles per extension (at most 16.5)
     - 16.281
     - 16.281
   * - throughput window
     - cycles 5,975 to 8,369
     - 74,693.75 to 104,618.75 ns
   * - lines covered
     - 99.47%
     - 99.47%
   * - branches covered
     - 99.29%
     - 99.29%
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - longest RTL run
     - core_reset, 0.94 s
     - core_reset, 1.25 s

The survivors are those of release 1.6 (24, 29 and 92), so no new
survivor needs a test. Every RTL run takes under 1.3 s and every gate-level
run under 7 s, against sign-off's 40 s. The window holds 9,408 hits and
147 HSPs over 2,394 cycles (29,925 ns).

Lane toggles
------------

``make lane_toggles`` on this run gives exactly the counts of run r39's
window run on r38's layout, every row above its floor (least: score 5,302
against 2,500, best 651 against 300, drop 724 against 300, read 7,310
against 3,500, unit best 9,115 against 4,500). ``make lane_toggles_bad``
ran release 1.6's workload through sign-off's power check on this layout
and failed as it must::

   FAIL: 32 rows below their floor

The per-lane table of both workloads is in ``runs/r39_power_window.rst``.

Power under both definitions
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (mW)
     - 1.6 workload, whole run (r38)
     - 1.6 workload, window (r39)
     - 1.7 workload, whole run (r39)
     - 1.7 workload, window (r41)
   * - block (goal 177.8 from 1.7)
     - 144.39
     - 171.28
     - 145.16
     - 173.26
   * - clock network (goal 18.9 from 1.7)
     - 12.79
     - 18.61
     - 12.79
     - 18.61
   * - registers
     - 13.88
     - 26.01
     - 14.19
     - 26.80
   * - combinational logic
     - 1.97
     - 5.06
     - 2.16
     - 5.55
   * - repair and hold buffers
     - 3.82
     - 9.61
     - 4.09
     - 10.29
   * - SRAMs, Liberty
     - 31.93
     - 31.99
     - 31.94
     - 32.02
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

Each column adds 80 mW for the ten macros. The r41 column is this run's
``make power_groups`` and ``make register_groups``, and equals r39's
window run on r38's layout to the last digit. By level (``make
clock_power_levels``) the clock network in the window has 10.95 mW in its
leaves, 2.42 mW in its gates, 1.21 mW in its delay cells and 2.22 mW in its
taps, against 6.47, 1.58, 0.71 and 2.22 mW over the whole run. The goal
items of ``report.json``::

   clock_power_mw   18.609 (at most 18.9)
   power_mw         173.26 (at most 177.8)
   setup_slack_ns   2.5197 (at least 2.037)
   clock_skew_ns    0.29556 (at most 0.4)
   placed_cells     42430 (at most 44298)
   port_skew_ns     0.15043 (at most 0.25)

Static IR drop
--------------

At the window's power the drop is 15.0 mV (0.83%) on ``VDD`` and 12.1 mV
(0.67%) on ``VSS``, at the same macros as in r38
(``u_bank2.u_table.u_macro`` and ``u_extender.u_window_loader.u_query.u_macro``),
against 13.6 and 11.0 mV at r38's whole-run power. The limit is 3%.

Not run
-------

* A whole sign-off at placement seed 3 (the layout is r38's, whose seed 3
  figures are in run r37).
* Power at corners other than tt, and glitch power.
* The lane toggle floors hold the window's counts only; the whole-run
  counts were read in r39 and are not held by a check.
