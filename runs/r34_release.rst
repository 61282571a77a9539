r34: release 1.5.1
==================

Release run of commit 4b9715f from a clean checkout with an empty build
folder: ``make all``, ``make views`` (manifest names 4b9715f), then
``make signoff SIGNOFF_FLAGS=--record``. The flow is release 1.5's with
the clock ECO of run r33 (stage ``9_clock``) and release 1.4's stage
margins. The record is ``runs/signoff.csv``. Tag ``v1.5`` stays at
2a6f331 (run r32), so this release is 1.5.1, with release 1.5's targets.

Verdict
-------

``SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Every goal of ``signoff/hsp_engine.toml`` is met.

``make signoff`` ended ``FAILED: rc_check margin_check clock_check``, all
listed in ``signoff/pending``:

* RC table: 62.7% of nets within 10%, against 90% (unchanged since r32).
* Stage margins: release 1.4's margins are short of 1, 2, 6 and 8
  endpoints at placement, clock tree, global route and detailed route
  (largest losses 0.461, 0.393, 0.292 and 0.226 ns). Margins derived from
  these losses passed the check in trial e of run r33 but cost 0.4 mW of
  clock power, over the goal.
* Clock check: tree-stage spread 0.633 ns (aim 0.25), mean insertion
  3.811 ns (aim 3.8), 1,923 clock cells (bar 1,300).

Excerpt of the clock check::

   clock tree stage, spread (ns)                    0.633     0.250  over
   routed database, mean insertion (ns)             3.811     3.800  over
   routed database, clock cells                      1923      1300  over
   routed database, spread (ns)                     0.364         -
   global route, spread (ns)                        0.494         -

The routed spread of the clock check counts the SRAM clock pins, which
sign-off's skew leaves out (0.296 ns).

Clock ECO
---------

From ``9_clock.log``::

   clock ECO round 1, extracted: clk arrival 3.791 to 4.290 ns (5% 3.888, 95% 4.150), spread 0.498 ns
   clock ECO round 1: 97 cells resized, 153 delay cells added, 0 taken out, 2 split, 421 nets to route again
   clock ECO round 2, extracted: clk arrival 3.938 to 4.262 ns (5% 3.964, 95% 4.155), spread 0.324 ns
   clock ECO round 2: 5 cells resized, 3 delay cells added, 0 taken out, 0 split, 15 nets to route again
   clock ECO round 3, extracted: clk arrival 3.953 to 4.262 ns (5% 3.965, 95% 4.155), spread 0.310 ns

The stage logs give derated arrivals; the nominal spread is sign-off's
0.296 ns. Up to detailed routing the flow is r32's, and its clock figures
are r32's (tree-stage spread 0.633 ns, global-route spread 0.494 ns, 1,765
clock cells); the ECO's log is that of trial c of run r33, line for line.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - r24 (1.3)
     - r28 (1.4)
     - r32 (1.5)
     - r34 (1.5.1)
   * - clock network power (goal 13.0 mW)
     - 12.96
     - 14.28
     - 12.64
     - 12.81
   * - block power (goal 149.0 mW)
     - 149.40
     - 150.76
     - 144.26
     - 144.44
   * - register power (mW)
     - 18.77
     - 18.78
     - 13.90
     - 13.90
   * - sign-off clock skew (goal 0.40 ns)
     - 0.822
     - 0.395
     - 0.475
     - 0.296
   * - port skew (goal 0.25 ns)
     - 0.373
     - 0.154
     - 0.152
     - 0.112
   * - skew, port skew, clock power at seed 3
     - n/a
     - 0.496, 0.273, 14.10
     - 0.455, 0.151, 12.19
     - 0.295, 0.111, 12.55
   * - setup slack at ss (goal +2.037 ns)
     - +2.476
     - +2.354
     - +2.349
     - +2.351
   * - hold slack at ff (ns)
     - n/a
     - +0.070
     - +0.063
     - +0.054
   * - clock-pin slew at tt (aim 140 ps)
     - 139
     - 149.3
     - 145.3
     - 145.3
   * - ``s_axi_aclk`` mean against ``clk`` at ss (aim 0.1 ns)
     - n/a
     - 0.24 early
     - 0.056 late
     - 0.018 late
   * - mean ``clk`` insertion at ss, routed (aim 3.8 ns)
     - 3.760
     - 3.745
     - 3.773
     - 3.811
   * - clock cells on ``clk`` (bar 1,300)
     - 1,290
     - 1,651
     - 1,765
     - 1,923
   * - clock wire, both clocks (mm)
     - 245
     - 230
     - 247
     - 248
   * - hold repair cells
     - 466
     - 286
     - 302
     - 302
   * - placed cells (goal 44,298)
     - 42,180
     - 42,178
     - 42,168
     - 42,326
   * - cell area (um2)
     - n/a
     - 539,559
     - 540,602
     - 541,807
   * - IR drop
     - n/a
     - 0.77%
     - 0.76%
     - 0.76%

Clock power by level (``make clock_power_levels``, ``clk``, mW): root
0.080, trunk 0.097, branches 0.386, taps 2.218, gates 1.555, mid buffers
1.244, leaves 6.468, delay cells 0.649 (428 cells, of which 347 stand in
front of gated leaves and draw 0.300 mW). Against r32 the delay cells
rise by 0.17 mW and the rest is within 0.03 mW. Power groups (``make
power_groups``): clock network 12.815 mW, registers 13.895, combinational
logic 1.972, repair and hold buffers 3.832, SRAMs 31.922 and 80.0 for the
macros' 8 mW each. The clock wire is the sum of ``make
clock_power_levels``' routed lengths, 245.5 mm on ``clk`` and 2.7 mm on
``s_axi_aclk``.

Worst setup paths
-----------------

Sign-off's func report at ss (``timing/func/ss_100C_1v60/setup.rpt``),
worst path of each of the first endpoints of group ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ns)
     - Start
     - End
   * - +2.351
     - ``u_ingress.main_qpos[1]``
     - ``u_ingress.steer_entry[6]``
   * - +2.542
     - ``u_extender.u_matrix0.p0_rdata[0]``
     - ``u_extender.u_right_unit.prefix1_q[3][8]``
   * - +2.546
     - ``hsp_ready`` (port)
     - ``u_extender.u_hsp_output.hsp_data[39]``
   * - +2.560
     - ``hsp_ready`` (port)
     - ``u_extender.u_hsp_output.hsp_data[31]``

Other checks
------------

* Views from the clean tree, Liberty comparison of 204 figures within
  10.6 ps, LVS of the netlist with supplies clean, hand-off tables and
  their bad case pass. Sign-off's LVS compared 323,926 instances, 43,444
  nets and 350 ports.
* The pin order file is byte for byte that of a rebuild of tag ``v1.4``
  (618bc08), and the abstract has the same size (2963.78 x 1863.20 um)
  and its 350 pins equal those of that rebuild shape for shape.
* The lockup latch ``scan_lockup_7_0`` hangs on ``clock_delay18034``
  (``clkdlybuf4s25_2``) behind ``clock_leaf15077``. Its hold slack at D
  at ff is 0.088 ns in both modes (release 1.4: 0.126 ns), timed on
  sign-off's parasitics with the flow's SDCs.
* Second seed: the release commit at placement seed 3 (a clone with
  ``placement_seed 3``), sign-off subset of slack, clocks, power and
  electrical, all passing: skew 0.295 ns, port skew 0.111 ns, clock power
  12.55 mW, block power 144.05 mW, setup +2.384 ns, hold +0.040 ns,
  clock-pin slew 143.4 ps at tt. Its clock ECO took 0.477 to 0.310 ns
  (derated) with 195 delay cells in three rounds.
* The layout picture ``doc/images/layout.png`` is drawn from this run.

Integration items measured later
--------------------------------

Four items of the integration notes stood at release 1.4's figures at the
release. They were measured later on this run's views, sign-off report and
routed database, read in place from a build folder of their own, with
``make handoff_tables``, ``make clock_report_repeat`` and ``make
lef_check_written``. The three ``_bad`` targets failed each of their cases
as they should.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Release 1.4 (r28)
     - Release 1.5.1 (r34)
   * - input load of the four unread address bits
     - 0.1 to 0.2 fF
     - 0.1 fF at ss, tt and ff (least other input 3.4 fF)
   * - clock reports written a second time, ss and ff
     - equal to the first
     - equal byte for byte, with their extracted parasitics
   * - abstract as written, abstract check
     - refused, 88 VDD and 92 VSS port shapes covered
     - refused for that alone, 88 of 88 and 92 of 92 covered
   * - shift mode, ``rst_n`` against ``clk``, worst endpoint
     - ``u_regs.ack`` (D)
     - ``u_regs.matrix_busy`` (D) at ss and tt, ``u_regs.matrix_byte[1]``
       (D) at ff
   * - shift mode, ``s_axi_aresetn`` against ``s_axi_aclk``, worst endpoint
     - ``u_regs.req`` (D)
     - ``u_regs.req`` (D) at every corner

Not met or not run
------------------

* Clock-pin slew 145.3 ps at tt against the aim of 140 ps. Seven
  ``clkbuf_16`` leaves over 16 queue registers each read 136 to 145 ps.
  A slew limit of 0.17 ns at ss in the clock ECO (trial d of run r33)
  split 115 drivers and broke the balance, so it is not in the flow.
* Mean insertion 3.811 ns against 3.8 ns, from the clock ECO's delay
  cells at the early end. A window of 0.34 ns met the aim at seed 2 but
  not at seed 3 (run r33, trial f).
* No second release build of the tag, and no whole sign-off at seed 3.
