r38: release 1.6
================

Release run of commit 3c0b3a8 from a clean checkout with an empty build
folder: ``make all``, ``make views`` (manifest names 3c0b3a8), then
``make signoff SIGNOFF_FLAGS=--record``. The flow is release 1.5.1's with
the stage margins of run r37 (0.46, 0.37, 0.22 and 0.10 ns, derived on
sign-off's extraction), the repair target at the release goal (2.04 ns)
and the ECO's repairs on OpenROAD's extraction with 0.05 ns of hold. The
RTL, the bench, the outline, the SDCs and the pin order are release
1.5.1's. The record is ``runs/signoff.csv``. The layout is trial A of run
r37 exactly (the same ``final.def``). The build took 10 minutes, the views
half a minute and the sign-off with the project's checks 31 minutes.

Verdict
-------

``SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Every goal of ``signoff/hsp_engine.toml`` is met.

``make signoff`` ended ``FAILED: rc_check clock_check``, both listed in
``signoff/pending``. ``make margin_check`` passes:

::

   stage     margin  uncert  largest    mean    95th  over  worst endpoint
   place      0.460   0.810    0.206  -0.798  -0.042     0  u_extender.u_extend_control.right_query_q[0]$_DFF_P_/D
   cts        0.370   0.720    0.178  -0.825  -0.113     0  u_extender.u_extend_control.right_query_q[0]$_DFF_P_/D
   groute     0.220   0.570    0.194  -0.099   0.075     0  u_extender.u_subject_fill.port0_address_q[7]$_DFF_P_/D
   droute     0.100   0.450    0.001  -0.000   0.000     0  subj_ready
   hold       0.090   0.140    0.038  -0.030   0.016     0  u_extender.u_right_unit.sum8_q[9]$_DFF_P_/D
   hold_eco   0.050   0.100    0.001   0.000   0.000     0  u_ingress.writeback_half$_DFF_P_/SCD
   MARGIN CHECK PASS

The uncertainty column is what each stage times with: the SDC's 0.35 ns
of setup uncertainty plus the stage margin, stepping down to 0.45 ns at
detailed route and to sign-off's 0.35 ns. The ECO's hold view loses at
most 0.001 ns to sign-off at ff, where release 1.5.1's ECO, on the layout
tool's own extraction, lost up to 0.029 ns (run r37).

The failing checks:

* RC table: 63.0% of nets within 10%, against 90% (r34: 62.7%).
* Clock check: tree-stage spread 0.698 ns (aim 0.25), mean insertion
  3.865 ns (aim 3.8), 1,939 clock cells (bar 1,300).

::

   clock tree stage, spread (ns)                    0.698     0.250  over
   routed database, mean insertion (ns)             3.865     3.800  over
   routed database, clock cells                      1939      1300  over
   routed database, spread (ns)                     0.293         -
   global route, spread (ns)                        0.581         -

Clock ECO
---------

From ``9_clock.log``::

   clock ECO round 1, extracted: clk arrival 3.797 to 4.455 ns (5% 3.970, 95% 4.200), spread 0.658 ns
   clock ECO round 1: 152 cells resized, 172 delay cells added, 0 taken out, 0 split, 552 nets to route again
   clock ECO round 2, extracted: clk arrival 4.028 to 4.356 ns (5% 4.054, 95% 4.212), spread 0.328 ns
   clock ECO round 2: 9 cells resized, 3 delay cells added, 0 taken out, 0 split, 23 nets to route again
   clock ECO round 3: 0 cells resized, 1 delay cells added, 0 taken out, 0 split, 2 nets to route again
   clock ECO, extracted: clk arrival 4.046 to 4.356 ns (5% 4.056, 95% 4.213), spread 0.310 ns

The ECO stage after it found no setup endpoint under its aim of 2.14 ns
and resized one cell for hold (``ECO: 0 cells added, 1 resized``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r28 (1.4)
     - r34 (1.5.1)
     - r38 (1.6)
   * - clock network power (goal 13.0 mW)
     - 14.28
     - 12.81
     - 12.79
   * - block power (goal 149.0 mW)
     - 150.76
     - 144.44
     - 144.39
   * - register power (mW)
     - 18.78
     - 13.90
     - 13.88
   * - sign-off clock skew (goal 0.40 ns)
     - 0.395
     - 0.296
     - 0.296
   * - port skew (goal 0.25 ns)
     - 0.154
     - 0.112
     - 0.150
   * - skew, port skew, clock power at seed 3
     - 0.496, 0.273, 14.10
     - 0.295, 0.111, 12.55
     - 0.306, 0.102, 12.90
   * - setup slack at ss (goal +2.037 ns)
     - +2.354
     - +2.351
     - +2.520 (seed 3: +3.125)
   * - hold slack at ff (ns)
     - +0.070
     - +0.054
     - +0.059 (seed 3: +0.067)
   * - clock-pin slew at tt (aim 140 ps)
     - 149.3
     - 145.3
     - 145.4 (seed 3: 141.5)
   * - ``s_axi_aclk`` mean against ``clk`` at ss (aim 0.1 ns)
     - 0.24 early
     - 0.018 late
     - 0.077 early
   * - mean ``clk`` insertion at ss, routed (aim 3.8 ns)
     - 3.745
     - 3.811
     - 3.865
   * - clock cells on ``clk`` (bar 1,300)
     - 1,651
     - 1,923
     - 1,939
   * - hold repair cells
     - 286
     - 302
     - 379
   * - placed cells (goal 44,298)
     - 42,178
     - 42,326
     - 42,430
   * - cell area (um2)
     - 539,559
     - 541,807
     - 541,074
   * - IR drop
     - 0.77%
     - 0.76%
     - 0.76% (13.6 mV)
   * - ``make margin_check``
     - n/a
     - fails: 1, 2, 6, 8 endpoints short
     - passes, and at seed 3

Power by group (``make power_groups``, mW): clock network 12.792 (buffers
11.214, gates 1.578), registers 13.881, combinational logic 1.973, repair
and hold buffers 3.816, SRAMs 31.925 and 80.0 for the macros' 8 mW each
(r34: 12.815, 13.895, 1.972, 3.832, 31.922). Clock power by level (``make
clock_power_levels``, ``clk``): root 0.083, trunk 0.099, branches 0.393,
taps 2.200, gates 1.573, mid buffers 1.192, leaves 6.426, delay cells 0.709
(446 cells, 350 of them in front of gated leaves drawing 0.329 mW; r34:
0.080, 0.097, 0.386, 2.218, 1.555, 1.244, 6.468, 0.649). The hold repair
cells are the clock-tree stage's 310, the global route's 5 and 64 and none
in the ECO. Hold repair draws 0.017 mW.

The workload
------------

Run r35 found that the workload reads only the diagonal of the identity
matrix, so the X-drop units' scores and decisions do not toggle. The fix
is in the locked testbench and was not applied (``signoff/pending``,
``workload_matrix``). On r38's layout a trial workload with varied scores
and mismatches (trial B) gives 145.20 against 144.39 mW over the whole
run, with the clock network unchanged at 12.79 mW. Over the throughput
window the locked workload draws 171.28 mW, with 18.61 mW in the clock
network, and trial B 173.34 mW (run r35; r34 gave 145.25, 171.29 and
173.35 mW).

Worst setup paths
-----------------

Sign-off's func report at ss (``timing/func/ss_100C_1v60/setup.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ns)
     - Start
     - End
   * - +2.520
     - ``u_bank3.decision_trigger``
     - ``u_ingress.credit_ok``
   * - +2.535
     - ``u_extender.u_matrix1.p0_rdata[0]``
     - ``u_extender.u_right_unit.prefix1_q[3][8]``
   * - +2.538
     - ``u_regs.query_length[0]``
     - ``u_extender.u_extend_control.right_query_q[7]``
   * - +2.549
     - ``u_ingress.steer_count[1]``
     - ``u_ingress.pending[4]``

Other checks
------------

* Views from the clean tree, Liberty comparison of 204 figures within
  10.7 ps, LVS of the netlist with supplies clean, hand-off tables, the
  clock report repeat and the abstract as written, with their bad cases,
  pass. Sign-off's LVS compared 323,934 instances, 43,548 nets and 350
  ports. DRC is clean.
* The lockup latch ``scan_lockup_7_0`` has 0.128 ns of hold at D at ff in
  func mode, from the margin check's dump of the final layout on
  OpenROAD's extraction (r34: 0.088 ns in both modes, on sign-off's
  parasitics). Shift mode was not read again.
* Second seed: the same flow at placement seed 3 (trial A of run r37),
  sign-off subset of slack, clocks, power and electrical, all passing, and
  ``make margin_check`` passing. Its clock ECO took 0.580 to 0.322 ns with
  488 delay cells.
* The clock gate proofs (``make gate_proofs``, run r36) came after the
  release commit and were not part of this run. They read only the RTL,
  which this run shares.
* The layout picture ``doc/images/layout.png`` is drawn from this run
  (``make final_picture``).

Not run: a whole sign-off at seed 3, and the clock check and IR drop at
seed 3.
