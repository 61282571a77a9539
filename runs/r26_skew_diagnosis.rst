r26: where the clock skew of release 1.3 comes from
===================================================

Release 1.3 (run r24) failed one goal, the sign-off clock skew of 0.822 ns
against 0.40 ns, with a port skew of 0.373 ns. This run changes nothing in
the design or the flow. It reads r24's databases with
``scripts/skew_report.tcl`` at ss, with the SDC's derates and CRPR on, and
splits the skew of every timed register pair into the nominal imbalance of
the tree and the variation that the derates add::

   make skew_report_cts skew_report_groute FLOW_RUN=<r24>/pnr
   make skew_report FLOW_RUN=<r24>/pnr SKEW_SPEF=<r24>/signoff/hsp_engine/parasitics/ss_100C_1v60.spef
   make skew_report_bad FLOW_RUN=<r24>/pnr

The routed database is timed on sign-off's own SPEF. Each report takes
about 5 s. The skew of a pair is counted against its check: launch late
minus capture early for setup, capture late minus launch early for hold,
less CRPR. The worst setup and the worst hold path of every endpoint are
taken, 46,215 pairs on the routed database.

Worst pairs
-----------

Every one of the 20 worst pairs (routed, sign-off SPEF) diverges at the
trunk, so the two registers share only the root and the trunk (1.35 ns of
about 3.8 ns).

.. list-table::
   :header-rows: 1
   :widths: 4 7 33 33 8 8 7

   * - #
     - Check
     - Launch
     - Capture
     - Skew (ns)
     - Nominal
     - Variation
   * - 1
     - hold
     - ``u_ingress.slot_subject[21]``
     - ``u_queue.g_entry[16].stored[51]``
     - 0.924
     - 0.680
     - 0.244
   * - 2
     - hold
     - ``u_ingress.slot_subject[19]``
     - ``u_queue.g_entry[16].stored[49]``
     - 0.921
     - 0.677
     - 0.244
   * - 3
     - hold
     - ``u_ingress.slot_subject[16]``
     - ``u_queue.g_entry[28].stored[46]``
     - 0.919
     - 0.675
     - 0.244
   * - 4
     - hold
     - ``u_ingress.g_fifo[0]...g_entry[1].stored[40]``
     - ``u_bank0.issue_spos[8]``
     - 0.914
     - 0.671
     - 0.243
   * - 5
     - hold
     - ``u_ingress.g_fifo[0]...g_entry[1].stored[42]``
     - ``u_bank0.issue_spos[8]``
     - 0.913
     - 0.670
     - 0.243
   * - 6
     - hold
     - ``u_ingress.slot_subject[29]``
     - ``u_queue.g_entry[28].stored[59]``
     - 0.913
     - 0.669
     - 0.244
   * - 7
     - hold
     - ``u_ingress.g_fifo[0]...g_entry[1].stored[24]``
     - ``u_bank0.issue_qpos[0]``
     - 0.913
     - 0.669
     - 0.243
   * - 8
     - hold
     - ``u_bank3.decision_address[0]``
     - ``u_queue.g_entry[7].stored[38]``
     - 0.907
     - 0.657
     - 0.250
   * - 9
     - setup
     - ``u_bank0.issue_spos[8]``
     - ``u_bank0.issue_spos[6]``
     - 0.906
     - 0.663
     - 0.243
   * - 10
     - hold
     - ``u_bank3.decision_coord[3]``
     - ``u_queue.g_entry[7].stored[23]``
     - 0.906
     - 0.656
     - 0.250
   * - 11
     - hold
     - ``u_ingress.slot_subject[31]``
     - ``u_queue.g_entry[16].stored[61]``
     - 0.905
     - 0.659
     - 0.245
   * - 12
     - hold
     - ``u_ingress.slot_subject[24]``
     - ``u_queue.g_entry[16].stored[54]``
     - 0.904
     - 0.659
     - 0.245
   * - 13
     - hold
     - ``u_ingress.slot_subject[25]``
     - ``u_queue.g_entry[16].stored[55]``
     - 0.900
     - 0.655
     - 0.245
   * - 14
     - hold
     - ``u_ingress.slot_subject[22]``
     - ``u_queue.g_entry[28].stored[52]``
     - 0.898
     - 0.653
     - 0.245
   * - 15
     - hold
     - ``u_ingress.slot_subject[18]``
     - ``u_queue.g_entry[28].stored[48]``
     - 0.897
     - 0.652
     - 0.245
   * - 16
     - hold
     - ``u_ingress.slot_subject[28]``
     - ``u_queue.g_entry[28].stored[58]``
     - 0.895
     - 0.651
     - 0.245
   * - 17
     - hold
     - ``u_ingress.slot_subject[26]``
     - ``u_queue.g_entry[28].stored[56]``
     - 0.893
     - 0.649
     - 0.245
   * - 18
     - hold
     - ``u_ingress.slot_subject[27]``
     - ``u_queue.g_entry[28].stored[57]``
     - 0.892
     - 0.647
     - 0.245
   * - 19
     - hold
     - ``u_ingress.slot_subject[17]``
     - ``u_queue.g_entry[28].stored[47]``
     - 0.891
     - 0.646
     - 0.245
   * - 20
     - setup
     - ``u_bank0.issue_qpos[6]``
     - ``u_bank0.read_qpos[6]``
     - 0.887
     - 0.643
     - 0.244

The first pair as the report gives it::

    1 hold  skew 0.924 = nominal 0.680 + variation 0.244  crpr 0.135  slack 1.194  diverge at trunk
      launch  u_ingress.slot_subject[21]$_DFFE_PP_   clk  arrival 3.281 nominal 3.454 unshared 2.101
              branch15420/tap15411/clockgate$_2_copy2/leaf15189
      capture u_queue.g_entry[16].stored[51]$_DFF_P_ clk  arrival 4.341 nominal 4.134 unshared 2.781
              branch15394/tap15393/u_queue.g_entry[16].u_gate.gate/leaf14299
      common  clock_branch15434 1.421/1.286 (late/early)

The slot stage of the ingress hangs on an early gate under one branch of
the trunk and the queue entries that it writes on late gates under
another. The bank stages and the ingress FIFOs repeat the pattern, as the
specification (Clock tree, Targets) expected of the trunk's cuts.

Of the worst 200 pairs, 165 diverge at the trunk, 32 at a branch, 2 at a
tap, none at a gate, mid buffer or leaf, and one joins the two clocks.
They carry 0.48 to 0.70 ns of nominal imbalance. Their variation is 0.24
to 0.25 ns where they diverge at the trunk.

Against sign-off's figure
-------------------------

Our worst figures on the routed database with sign-off's SPEF:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - ns
   * - worst setup skew (derated, less CRPR)
     - 0.906
   * - worst hold skew (derated, less CRPR)
     - 0.924
   * - nominal launch minus capture, most positive
     - +0.711
   * - nominal launch minus capture, most negative
     - -0.694
   * - ``clk`` spread of nominal arrivals (late, early)
     - 0.804 (0.844, 0.764)
   * - ``clk`` port skew, nominal against the mean of 3.792
     - 0.373

The port skew agrees with sign-off's 0.3726 ns, so its arrivals and the
mean of 3.792 ns are nominal ones. The nominal extremes agree with
sign-off's own per-corner data (``u_ingress.steer_entry[125]`` to
``u_ingress.g_fifo[2].u_fifo.g_entry[1].stored[35]`` at +0.711,
``u_queue.g_entry[12].stored[61]`` to ``u_queue.g_entry[16].stored[61]``
at -0.694), and the worst setup slack (+2.475 ns) to 1 ps.

The clock skew of 0.822 ns was not reproduced. It lies between the
nominal worst (0.711) and the derated worst (0.906 and 0.924), and none of
these definitions gives it to within 1 ps:

* setup or hold alone, signed or absolute, with and without CRPR
* the skew with uncertainty (the router's own clock skew report gives
  1.870 ns, since it includes the clock gates' enable checks)
* register pairs only, D pins only, without scan data pins, without clock
  gate or SRAM clock pins, recovery checks alone (0.805)
* spreads of the sink arrivals, nominal, late or early
* the same figures at tt and ff

Correction (run r27). The sign-off clock skew is not a figure of
register pairs. It is the spread of the nominal arrivals at a clock's
register and latch clock pins, without the SRAM pins, with the lockup
latch counted by its falling edge: in r24's sign-off data at ss, from
``scan_lockup_7_0/GATE_N`` at 3.360 ns to
``u_queue.g_entry[7].stored[24]`` at 4.182 ns, 0.822068 ns. The spreads
tried above took the latch by its rising edge. The split that follows
describes the pairs, and sets no bound on the sign-off figure.

Sign-off's pair set or its derating must differ from the SDC's as the
router reads it. The split below does not hang on that, because the
pairs within 10 ps of 0.822 ns (38 of them) are of the same kind as the
worst ones: 0.56 to 0.66 ns nominal and 0.17 to 0.25 ns variation.

What each part needs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Part of the skew
     - ns
     - Mechanism
   * - nominal imbalance between subtrees
     - 0.57 to 0.68
     - (i) clock delay cells in front of the early gates and mid buffers,
       so that every subtree arrives at the late end
   * - variation across the trunk's cut
     - 0.24 to 0.25
     - (ii) less unshared path: a trunk split by data flow, so that the
       ingress, the queue and the banks share a branch, or a deeper
       common point
   * - port registers off the mean
     - 0.373
     - (iii) port registers on leaves of their own at the mean arrival

With every subtree at one nominal arrival, variation alone leaves at most
0.277 ns on one clock (trunk divergence, mean 0.246), 0.207 at a branch,
0.146 at a tap, 0.087 at a gate or mid buffer and 0.047 at a leaf. Pairs
across ``clk`` and ``s_axi_aclk`` share no cell, since each tree starts at
its own port, and reach 0.391 ns. So (i) alone brings the worst pair
under the 0.40 ns goal, but with only 0.12 ns left for nominal imbalance
across the trunk. Of the 46,215 pairs, 4,058 are over 0.40 ns today (2,069
across the trunk, 1,454 across a branch, 391 across a tap, 144 across the
clocks), and none has over 0.40 ns of variation.

Subtree ends
------------

The taps and gates at either end of ``clk`` (routed, nominal):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Subtree
     - Sinks
     - Mean (ns)
     - Why
   * - gate ``u_extender.g_pair[2].u_right_lane.u_gate.u_cell_copy3``
       at (1977, 1663)
     - 9
     - 3.379
     - ``sdlclkp_1`` on one light leaf (7 um of wire) takes 0.356 ns
       against 0.574 for the mean gate
   * - tap ``clock_tap15401`` at (869, 1054)
     - 369
     - 3.557
     - ``clkbuf_8`` on 16 loads, 0.673 ns, with its branch at 0.703 ns
   * - tap ``clock_tap15387`` at (858, 755)
     - 510
     - 4.040
     - ``clkbuf_4`` on 16 loads takes 0.780 ns against 0.688 for the mean
       tap, under the branch with seven taps
   * - gate ``u_queue.g_entry[7].u_gate.u_cell`` at (1143, 709)
     - 16
     - 4.164
     - ``sdlclkp_2`` on two leaves over 221 um takes 0.783 ns, below a
       ``clkbuf_4`` tap (``clock_tap15391``) at 0.840 ns

The late end is the branch ``clock_branch15394`` (seven taps), whose taps
``clock_tap15387`` and ``clock_tap15391`` are ``clkbuf_4`` cells and carry
``u_bank0``'s issue stage and the queue entries. The early end is gate copies on one leaf, as
run r23 found. The 433 subtrees of ``clk`` are listed in the report.

Port registers
--------------

The port registers are the registers that a data port reaches, or that
drive one, within one cycle. The earliest are the subject slots of the
ingress under one gate.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - Ports
     - Registers
     - Offset (ns)
     - Taps, gates
     - Where
   * - ``hit_valid``
     - 21
     - -0.373 to +0.019
     - 3, 3
     - ``u_ingress.port_subject[*]`` on ``clockgate$_7`` (sdlclkp_1),
       tap ``clock_tap15411``, leaf ``clock_leaf15155``, near (1285, 870)
   * - ``hit_spos``, ``hit_qpos``
     - 160
     - -0.359 to +0.166
     - 5, 17
     - ingress main and slot stages
   * - ``hit_last``, ``hit_mask``
     - 10
     - -0.219 to +0.106
     - 3, 4
     - ingress
   * - ``subj_data``, ``subj_last``, ``subj_valid``
     - 134
     - -0.316 to -0.111
     - 2, 9
     - subject fill, all early
   * - ``hsp_ready``, ``subj_ready``
     - 526
     - -0.182 to +0.231
     - 4, 11
     - HSP output and the registers that its ready holds, all on mid
       buffers
   * - ``s_axi_*``
     - 104
     - -0.202 to +0.049
     - 1, 5
     - ``u_regs``, the write data on copies of ``u_regs.u_w_gate``

The 955 port registers hang on the gates and mid buffers of the logic
behind them. The worst, ``u_ingress.port_subject[*]``, are the 16 sinks of
``clockgate$_7``, a gate on one leaf, and all arrive 0.37 ns before the
mean. Sign-off's port skew is set by that one gate.

By stage
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Clock tree
     - Global route
     - Routed
   * - worst setup skew
     - 1.000
     - 0.917
     - 0.906
   * - worst hold skew
     - 0.894
     - 0.939
     - 0.924
   * - nominal, most positive and most negative
     - +0.767, -0.661
     - +0.695, -0.694
     - +0.711, -0.694
   * - variation alone, one clock
     - 0.266
     - 0.280
     - 0.277
   * - ``clk`` spread
     - 0.869
     - 0.789
     - 0.804
   * - ``clk`` port skew
     - 0.396
     - 0.412
     - 0.373
   * - worst 200: trunk, branch, tap
     - 64, 136, 0
     - 177, 21, 0
     - 165, 32, 2

The clock tree stage already shows the skew of the routed layout within
0.1 ns, so a fix can be judged at that stage.

Not run
-------

* The routed figures rest on sign-off's SPEF of r24. The earlier stages
  use the flow's own estimates. Only ss was reported. The ff corner, where
  hold is signed off, was not.
* The SRAMs have a typical view only, and their clock pins are counted as
  sinks at their pin arrival without internal latency.
* ``make skew_report_bad`` showed the script refusing the placed database
  (``clock clk has no clock tree``, its clock gates alone found) and a
  stage named ``route``. An earlier form of the script, which counted any
  cell on the clock net as a tree, passed the placed database and was
  fixed for it.
