r29: register power by RTL group
================================

Register groups
---------------

Release 1.4 (run r28) misses the power goals by 1.28 mW of clock network
and 0.76 mW of block power. Its registers draw 18.78 mW over 11,611
registers, so we split that figure by RTL register to find the registers
that are clocked without need. The layout is r28's, rebuilt by ``make all``
at b15b1a8, and the power is that of ``signoff run --only power`` on it
(150.76 mW, as in r28). The sign-off runs the workload on the final
netlist without delays and gives every pin its transitions per second and
its fraction of time high, which are the inputs below. ``clk`` has
1.6e8 transitions per second, so one transition per cycle at 80 MHz is
8.0e7.

``make register_groups`` (``scripts/register_groups.py``) reads the
sign-off's instance power, that activity and the routed DEF. Each
register's clock pin is traced back to its leaf driver, the first clock
gate above it and the clock port. Registers are grouped by RTL name, with
bit and array indices dropped and generate indices folded, so that the 32
entries of the trigger queue form one group and the two window sets two.
Gates are told apart by name: those of ``clock_gate`` are named
``u_cell``, those that synthesis inferred ``clockgate$_N``.

The saving of a gate is estimated as follows.

* The internal power of each register cell is fitted over all its
  instances as a share per clock edge and a share per Q and D transition.
  For ``sdfxtp_1`` (10,306 registers) that is 3.18 uW for a clock edge in
  every cycle, and 1.61 uW for a Q transition in every cycle.
* Each register takes its leaf driver's power divided by the leaf's loads,
  scaled to a clock in every cycle. That is 1.57 uW on average for the
  free registers and covers the leaf net's wire and pin power.
* A gate on the group's true enable closes for the clock rate less the
  enable's high fraction. For the X-drop stages the enable is the valid bit
  of the group entering the stage (``scripts/register_enables.txt``,
  marked e). Elsewhere the busiest bit's Q rate is taken as a lower bound
  of the enable (marked b), so that saving is an upper bound.
* The gate's own power is not subtracted. A gate cell draws 2.7 to 4.6 uW
  at the workload (the 435 gate cells of r28), and the tree builder copies
  a gate for every three leaves or 150 um of spread.

The 20 groups that draw the most, on ``clk`` (11,490 registers, 18.68 mW;
the AXI clock's 121 registers draw the rest). The clock column is the
clock pin's rate per cycle, Q the mean and largest Q transitions per
cycle over the group's bits.

.. list-table::
   :header-rows: 1
   :widths: 34 7 7 10 7 10 9 8

   * - Group
     - Bits
     - mW
     - Clock gated
     - Clock
     - Q mean, max
     - Enable
     - Saving, mW
   * - ``u_hsp_output.entry_q``
     - 448
     - 1.425
     - free
     - 1.000
     - 0.000, 0.000
     - 0.000 b
     - 2.002
   * - ``u_window_set1`` words
     - 1,440
     - 1.196
     - ``clock_gate``
     - 0.199
     - 0.057, 0.123
     - 0.123 b
     - 0.488
   * - ``u_window_set0`` words
     - 1,440
     - 1.195
     - ``clock_gate``
     - 0.199
     - 0.057, 0.123
     - 0.123 b
     - 0.488
   * - ``u_extend_control.in_flight_entry_q``
     - 248
     - 0.791
     - free
     - 1.000
     - 0.002, 0.005
     - 0.005 b
     - 1.103
   * - ``u_window_loader.tag_q``
     - 138
     - 0.476
     - free
     - 1.000
     - 0.075, 0.282
     - 0.282 b
     - 0.488
   * - ``u_extend_control.set_trigger_q``
     - 124
     - 0.396
     - free
     - 1.000
     - 0.004, 0.011
     - 0.011 b
     - 0.567
   * - ``u_ingress.steer_entry``
     - 180
     - 0.371
     - ``clock_gate``
     - 0.376
     - 0.124, 0.269
     - 0.269 b
     - 0.091
   * - ``u_ingress`` bank FIFO entries
     - 720
     - 0.311
     - ``clock_gate``
     - 0.094
     - 0.035, 0.066
     - 0.066 b
     - 0.098
   * - ``u_hsp_output.hsp_data``
     - 64
     - 0.205
     - free
     - 1.000
     - 0.004, 0.016
     - 0.016 b
     - 0.284
   * - ``u_extend_control.record``
     - 64
     - 0.205
     - free
     - 1.000
     - 0.004, 0.016
     - 0.016 b
     - 0.291
   * - ``u_ingress.main_qpos``
     - 40
     - 0.163
     - free
     - 1.000
     - 0.189, 0.201
     - 0.201 b
     - 0.163
   * - ``u_subject_fill.beat_q``
     - 128
     - 0.159
     - inferred
     - 0.361
     - 0.025, 0.038
     - 0.038 b
     - 0.199
   * - ``u_right_unit.limit2_q``
     - 44
     - 0.150
     - free
     - 1.000
     - 0.057, 0.060
     - 0.376 e
     - 0.122
   * - ``u_right_unit.limit3_q``
     - 44
     - 0.148
     - free
     - 1.000
     - 0.057, 0.060
     - 0.376 e
     - 0.121
   * - ``u_ingress.main_spos``
     - 40
     - 0.146
     - free
     - 1.000
     - 0.102, 0.269
     - 0.269 b
     - 0.151
   * - ``u_left_unit.limit2_q``
     - 44
     - 0.140
     - free
     - 1.000
     - 0.000, 0.000
     - 0.376 e
     - 0.127
   * - ``u_left_unit.limit3_q``
     - 44
     - 0.140
     - free
     - 1.000
     - 0.000, 0.000
     - 0.376 e
     - 0.128
   * - ``u_right_unit.prefix1_q``
     - 40
     - 0.140
     - free
     - 1.000
     - 0.057, 0.061
     - 0.376 e
     - 0.114
   * - ``u_right_unit.prefix2_q``
     - 40
     - 0.138
     - free
     - 1.000
     - 0.057, 0.061
     - 0.376 e
     - 0.111
   * - ``u_right_unit.prefix3_q``
     - 40
     - 0.138
     - free
     - 1.000
     - 0.057, 0.061
     - 0.376 e
     - 0.116

The 20 groups draw 8.03 mW, and a gate on each would save about 7.3 mW
before the gates' own power. By unit the free registers are these:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Registers
     - mW
     - Free
     - Saving, mW
   * - ``u_extend_control``
     - 657
     - 2.134
     - 657
     - 2.944
   * - ``u_right_unit``
     - 500
     - 1.708
     - 500
     - 1.500
   * - ``u_hsp_output``
     - 526
     - 1.683
     - 526
     - 2.362
   * - ``u_left_unit``
     - 500
     - 1.634
     - 500
     - 1.533
   * - ``u_window_loader``
     - 463
     - 1.554
     - 463
     - 1.885
   * - ``u_ingress``
     - 548
     - 1.302
     - 198
     - 1.307

The gated groups (window sets, bank FIFOs, steering) already close for 60
to 90% of the cycles and have little left. The free groups with the most
to gain are the arrays written at a run-time index (the HSP FIFO, the
extensions in flight and the set triggers), which are written at most once
per extension (one in 16.28 cycles), and the X-drop stages, whose groups
are valid in 37.6% of the cycles (``current_valid_q`` high 0.376 of the
time). The X-drop units alone draw 3.34 mW.

Note that in the workload's activity the left lanes' scores never change:
the port-1 read data of the matrix copies holds one value (bits 0 and 2
high), so the left unit's stages show no Q transitions. Their power is
then almost all clock power. We have not found why, and it was not
checked on the RTL simulation.

Not checked: the clock gates' own power in the saving, the register power
of ``s_axi_aclk``, and glitch power, which the sign-off leaves out.

Gating trial t1
---------------

We gated the X-drop stages, the HSP FIFO and port data and the records of
``extend_control`` (specification, Power; design review, row 42): 19 gates
behind ``clock_gate`` over 1,832 registers, which drew 5.94 mW in r28. The
layout was rebuilt with ``make all`` from the unchanged flow, and read with
``signoff run --only slack,clocks,power,electrical`` (all four pass).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r28
     - Goal
     - t1
   * - clock network power
     - 14.28 mW
     - 13.0 mW
     - 12.59 mW
   * - block power
     - 150.76 mW
     - 149.0 mW
     - 144.19 mW
   * - registers (``make power_groups``)
     - 18.78 mW
     -
     - 13.88 mW
   * - clock cells (``make power_groups``)
     - 1,683
     -
     - 1,848
   * - sign-off clock skew
     - 0.395 ns
     - 0.40 ns
     - 0.472 ns
   * - port skew
     - 0.154 ns
     - 0.25 ns
     - 0.148 ns
   * - setup slack, ss
     - +2.354 ns
     - +2.037 ns
     - +2.600 ns
   * - hold slack, ff
     - +0.070 ns
     -
     - +0.074 ns

Power falls by 6.57 mW: 4.90 mW in the registers and 1.69 mW in the
clock network, against the 6.9 mW estimated before the gates' own power.
The gated X-drop units fall from 1.71 and 1.63 mW to 0.83 mW each. The
skew misses its goal: the tree stage ended at a spread of 0.679 ns and the
global-route balance at 0.389 ns (r28: 0.634 and 0.391 ns). The flow was
not tuned for the new gates.

``make ci`` passes (bench, coverage and mutants, placement, equivalence of
the placed netlist, early sign-off, floorplan, scan shift and four-state
checks), and ``make equivalence`` proves the synthesized netlist equal to
the RTL. The bench gives 3.93 hits per cycle and 16.28 cycles per
extension, as in r28. A check of the new netlist against release 1.4's
RTL was tried and ended without an answer, so port equivalence with the
old RTL rests on the bench and the RTL argument, not on a proof. Not run:
the rest of the sign-off (DRC, LVS, IR drop, gate-level simulation,
crossings) on t1, and the review draws of the mutants.
