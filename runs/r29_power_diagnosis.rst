r29: clock power and skew of release 1.4
========================================

Release 1.4 (run r28) misses the clock network power goal (14.28 mW
against 13.0) and the block power goal (150.76 mW against 150.0), and
its balance gave 0.496 ns of skew at a second placement seed. This run
changes nothing in the design or the flow. It measures where the clock
network's power goes, level by level, and why the global-route balance
lands anywhere between 0.39 and 0.50 ns.

Three layouts were read:

* r28 rebuilt: ``make all`` at b15b1a8, whose flow and sources equal the
  release commit 4bc15ec. Its ``final.def`` has md5 777cfd0f, the same in
  the build and in its copy that was read.
* seed 3: the same commit with ``placement_seed 3`` in ``flow/block.tcl``
  (not committed), ``make all`` in a build folder of its own.
* release 1.3 rebuilt: ``make all`` from a clone of the tag ``v1.3``, as
  the baseline of the power table. Its clock network draws 12.962 mW, the
  12.96 mW of run r24.

Sign-off subsets, each in a folder of its own: ``--only power`` on r28 and
on release 1.3, ``--only clocks`` on r28 (for its ss parasitics and skew),
and ``--only slack,clocks,power,electrical`` on seed 3. The reports came
from these commands, with ``POWER_RUN``, ``FLOW_RUN`` and ``SKEW_SPEF``
pointing at each layout and its sign-off folder::

   make clock_power_levels POWER_RUN=<sign-off folder>
   make clock_power_levels_bad POWER_RUN=<r28 sign-off folder>
   make skew_report skew_report_groute clock_report SKEW_SPEF=<ss SPEF>
   make clock_sinks SKEW_SPEF=<ss SPEF>
   make clock_compare COMPARE_RUN=<seed 3>/pnr COMPARE_CHECKS=<seed 3>/flow_checks COMPARE_NAMES="r28 seed3"

Clock power by level
--------------------

``scripts/clock_power.tcl`` walks both clocks' trees from their ports and
files each cell under its level by the tree's own names. Internal and
leakage power are sign-off's own, from its power table. The switching
power of each cell's output net is split into wire and pin power here:
the net's wire and load pin capacitance from sign-off's typical SPEF, at
the driver's activity from sign-off's activity file, at 1.80 V. The split
adds up to sign-off's switching of the same cells within 0.00% (the script
fails beyond 1%), and the cells add up to sign-off's ``clock_power_mw``
exactly::

   switching: wire and pin 8.340 mW, sign-off 8.340 mW, +0.00%
   clock network: cells of the table 14.282 mW, sign-off's clock_power_mw 14.282 mW, +0.000%

Both clocks together, in mW at the workload. Wire is routed length.
Leakage is below 0.1 uW at every level and is left out of the columns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 9 9 9 9 8

   * - Level
     - Cells, 1.3 / 1.4
     - Wire, 1.4 (mm)
     - Wire
     - Pin
     - Internal
     - Total, 1.4 (r28)
     - Total, 1.3
     - Total, seed 3
     - 1.4 less 1.3
   * - root
     - 2 / 2
     - 2.1
     - 0.070
     - 0.003
     - 0.022
     - 0.095
     - 0.098
     - 0.100
     - -0.003
   * - AXI root chain
     - 13 / 13
     - 0.1
     - 0.001
     - 0.005
     - 0.014
     - 0.019
     - 0.019
     - 0.016
     - 0.000
   * - trunk
     - 1 / 1
     - 1.8
     - 0.077
     - 0.008
     - 0.015
     - 0.100
     - 0.093
     - 0.110
     - +0.007
   * - branches
     - 5 / 4
     - 6.7
     - 0.276
     - 0.038
     - 0.058
     - 0.372
     - 0.366
     - 0.405
     - +0.006
   * - taps
     - 27 / 30
     - 30.2
     - 1.224
     - 0.538
     - 0.344
     - 2.106
     - 1.801
     - 2.179
     - +0.305
   * - gates
     - 324 / 435
     - 11.9
     - 0.112
     - 0.113
     - 1.170
     - 1.394
     - 1.227
     - 1.483
     - +0.167
   * - mid buffers
     - 88 / 88
     - 11.7
     - 0.478
     - 0.368
     - 0.656
     - 1.503
     - 1.282
     - 1.444
     - +0.221
   * - leaves
     - 860 / 863
     - 162.9
     - 2.289
     - 2.600
     - 3.454
     - 8.343
     - 8.075
     - 8.141
     - +0.268
   * - delay cells
     - 0 / 247
     - 2.8
     - 0.036
     - 0.103
     - 0.211
     - 0.350
     - 0
     - 0.224
     - +0.350
   * - clock network
     - 1,320 / 1,683
     - 230.1
     - 4.564
     - 3.776
     - 5.942
     - 14.282
     - 12.962
     - 14.101
     - +1.320

Separately, the registers and latches draw 16.66 mW of internal power at
their clock pins (measured with every other pin of the instance held
still), in all three layouts. That power is in sign-off's register group,
not in the clock network. The 7,897 registers behind the gates draw 4.66
mW of it, the 3,714 behind the mid buffers 12.00 mW, and the 6,642 behind
a delay cell 8.12 mW. The leaves' pin power (2.60 mW) is the switching of
those same clock pins.

The leaves are 58% of the network and the taps 15%. Of the 1.32 mW that
release 1.4 added, the switching of wire and pins is only +0.17 mW (the
wire fell by 0.10 mW, the pins rose by 0.27 mW), and internal power rose
by 1.15 mW. The delay cells account for 0.35 mW, much less than the 0.8
mW that the specification (Power) gives from trial t13 of run r27. They
are small and mostly gated:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Delay cells of ``clk`` in r28, in front of
     - Cells
     - mW
   * - leaves behind a gate
     - 196
     - 0.164
   * - mid buffers
     - 30
     - 0.104
   * - free leaves
     - 9
     - 0.039
   * - taps
     - 9
     - 0.037
   * - the lockup latch
     - 1
     - 0.005

207 of the 247 are ``clkbuf_2``, the fastest size. The rest of the increase
is in sizes and copies, which the tree stage and the balance chose:

* Leaves: 47 more leaves at ``clkbuf_16`` than at the tree stage (311
  against 264), sized up by the balance as late cells. A ``clkbuf_16``
  leaf draws 14.4 uW on average and a ``clkbuf_8`` leaf 7.9 uW.
* Mid buffers: 28 at ``clkbuf_16``, from the tree stage's sizing (release
  1.3 had none). They draw 0.94 mW, against 17 uW for a ``clkbuf_8`` mid
  buffer.
* Gates: 435 against 324, from copies over leaves within 150 um (96 more
  at the tree stage) and the balance's splits, with 106 at ``sdlclkp_4``
  against 46. Their wire fell from 33.4 to 11.9 mm, their internal power
  rose by 0.32 mW.
* Taps: three more, four more at ``clkbuf_16``, and 0.15 mW more pin power
  from the delay cells and gate copies that they drive.

So the power is to be recovered mainly in the sizes, not by fewer delay
cells. From the per-cell figures above (an estimate, not run), the 47
leaves and the 28 mid buffers at ``clkbuf_8`` would save about 0.3 and
0.45 mW. With every delay cell gone as well that is 1.1 mW, still short
of the 1.28 mW that 13.0 mW asks for, so the balance must also close the
late end without sizing late cells up.

Register groups
---------------

Filled by the register-group measurement.

Skew at seed 3
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - r28 rebuilt
     - seed 3
   * - sign-off clock skew (``clock_skew_ns``)
     - 0.395 ns
     - 0.496 ns
   * - port skew (``port_skew_ns``)
     - 0.154 ns
     - 0.273 ns
   * - clock network power, block power
     - 14.28, 150.76 mW
     - 14.10, 150.58 mW
   * - setup at ss, hold at ff
     - +2.354, +0.070 ns (r28, not run again)
     - +2.624, +0.075 ns
   * - electrical
     - pass (r28, not run again)
     - fails: ``clock_leaf14128`` drives 21 pins
   * - clock cells on ``clk``, delay cells among them
     - 1,651, 245
     - 1,600, 158
   * - mean ``clk`` insertion at ss, routed (clock report)
     - 3.745 ns
     - 3.716 ns
   * - spread at global route (skew report, nominal)
     - 0.391 ns
     - 0.536 ns
   * - spread routed, flow's own extraction (clock report)
     - 0.405 ns
     - 0.581 ns

Both layouts reproduce the figures of the release record. The clock
report's own extraction puts seed 3's earliest register at 3.512 ns,
against 3.598 ns with sign-off's SPEF, which was not looked into.

The global-route balance logs each round with the SDC's late derate of
1.05. Its target is the 75% quantile and its window 0.16 ns, so about
0.152 ns nominal.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 22

   * - Round
     - r28: spread, latest (derated)
     - r28: delay cells added
     - seed 3: spread, latest
     - seed 3: delay cells added
   * - before
     - 0.677, 4.305 ns
     -
     - 0.834, 4.240 ns
     -
   * - 1
     - 0.491, 4.289 ns
     - 358 (2 at branches, 18 at taps)
     - 0.565, 4.363 ns
     - 307 (2 at branches, 12 at taps)
   * - 2
     - 0.483, 4.284 ns
     - 90
     - 0.545, 4.360 ns
     - 102
   * - 3
     - 0.408, 4.284 ns
     - 64
     - 0.557, 4.360 ns
     - 96

Every round raises the early end and leaves the late end where it is.
r28's last round is its best. At seed 3 the best is round 2 and round 1
pushed the latest register 0.123 ns later, and the balance keeps its last
round. Each round still finds 130 to 143 late leaves and 39 to 90 late
gates and mid buffers, which it can only size up.

To see what each round does, the global-route stage was run again on
each layout's ``6_cts.odb`` with a copy of ``flow/clock_common.tcl`` that
only prints its decisions (not committed). Both runs gave the balance
log of their build line for line. Of 514 delay cells put in at r28, 281
were taken out again, and at seed 3 371 of 510. Nearly all are taken out
at the start of the next level's pass, so the same cells are delayed and
released in every round::

   TRACE early 1 tap clock_tap15772 sky130_fd_sc_hd__clkbuf_16 mean 3.882 min 3.807 max 3.982 sinks 950
   TRACE remove 1 parent mean 4.082 drives clock_tap15772
   TRACE early 1 parent clock_mid15605 sky130_fd_sc_hd__clkbuf_16 mean 3.827 min 3.788 max 3.840 sinks 160
   TRACE remove 1 leaf mean 4.248 drives clock_mid15605 clock_mid15603 clock_mid15601
   TRACE early 3 tap clock_tap15772 sky130_fd_sc_hd__clkbuf_16 mean 3.906 min 3.815 max 4.051 sinks 950
   TRACE remove 3 parent mean 4.088 drives clock_tap15772

(seed 3, derated, window 3.907 to 4.067 ns). The branch that sets seed
3's skew was already over the window when it took its delay cell, and
``clock_tap15313`` of r28 is late at its largest size in every round::

   TRACE early 1 branch clock_branch15751 sky130_fd_sc_hd__clkbuf_16 mean 3.887 min 3.635 max 4.177 sinks 2185
   TRACE late 3 tap clock_tap15313 sky130_fd_sc_hd__clkbuf_16 mean 4.214 min 3.943 max 4.284 sinks 1190

Branches on the routed layouts (nominal arrivals at ss with sign-off's
SPEF). The trunk's cut differs between the seeds, so the branches are
named by position.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 14 14 12

   * - Layout
     - Branch
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Delay cell
   * - r28
     - west, ``clock_branch15298``
     - 2,186
     - 3.648
     - 3.786
     - 3.956
     -
   * - r28
     - north-west, ``clock_branch15314``
     - 2,968
     - 3.660
     - 3.841
     - 4.024
     -
   * - r28
     - north-east, ``clock_branch15342``
     - 2,512
     - 3.628
     - 3.743
     - 3.870
     -
   * - r28
     - south-east, ``clock_branch15328``
     - 3,824
     - 3.635
     - 3.796
     - 4.017
     - at tap ``clock_tap15319``
   * - seed 3
     - north-west, ``clock_branch15767``
     - 2,154
     - 3.610
     - 3.751
     - 3.971
     -
   * - seed 3
     - south-west, ``clock_branch15751``
     - 2,180
     - 3.632
     - 3.791
     - 4.095
     - in front of the branch
   * - seed 3
     - centre, ``clock_branch15781``
     - 4,260
     - 3.612
     - 3.723
     - 3.866
     -
   * - seed 3
     - east, ``clock_branch15799``
     - 2,896
     - 3.598
     - 3.791
     - 3.929
     -

The ends, from the comparison at global route (nominal, against each
balance's window, r28 3.753 to 3.906 ns and seed 3 3.721 to 3.873 ns)::

   LATEST LEAVES r28
   4.103 4.097   8 clock_branch15328/clock_delay17372/clock_tap15319/u_queue.g_entry[24].u_gate.u_cell_copy1/clock_leaf14135_split11
   4.096 4.095  20 clock_branch15314/clock_tap15313/clock_mid15186/clock_leaf13869
   LATEST LEAVES seed3
   4.170 4.168  15 clock_delay17133/clock_branch15751/clock_tap15746/u_bank3.u_read_gate.u_cell_copy2/clock_leaf15264
   4.089 4.086  20 clock_delay17133/clock_branch15751/clock_tap15746/clock_mid15595/clock_leaf14145
   EARLIEST LEAVES seed3
   3.634 3.636  20 clock_branch15781/clock_tap15772/clock_mid15605/clock_leaf14166

Between the seeds the gates move by up to 0.22 ns each way (the window-set
words of ``u_extender.u_window_set0``, for one), and the registers by
-0.25 to +0.15 ns (5% and 95%), so a small change reshuffles which
subtrees the balance delays. The lockup latch lies inside the spread in
both layouts (3.776 and 3.663 ns routed), and the leaf over the fanout
limit at seed 3 arrives at 3.79 ns, so neither sets the skew.

What sets the spread
--------------------

At global route the spread is the early deficit below the window, plus
the window, plus the late excess above it: r28 0.041 + 0.152 + 0.197 =
0.391 ns, seed 3 0.087 + 0.152 + 0.297 = 0.536 ns. Routed, with
sign-off's parasitics, the median arrival is 0.085 ns (r28) and 0.053 ns
(seed 3) earlier, and the spread is 0.395 and 0.497 ns.

* The late excess is set by one or two subtrees that the balance cannot
  bring back. At seed 3 the south-west branch took a delay cell in round
  1, because the mean of its 2,180 registers was early. Its tap
  ``clock_tap15746`` (``clkbuf_8``, 20 loads) then carried the gate copy
  ``u_bank3.u_read_gate.u_cell_copy2`` and the mid buffer
  ``clock_mid15595`` 0.30 ns over the window. Those two subtrees set both
  the clock skew (4.095 ns routed) and the port skew (``u_ingress.slot_done``
  at +0.275 ns against the mean). The branch's mean stays inside the
  window, so its delay cell is never taken out, and the late cells below it
  are only sized. In r28 the latest subtrees are the gate copy behind the
  delay cell of ``clock_tap15319`` and ``clock_tap15313``, which is at
  ``clkbuf_16`` with 20 loads and 1.9 mm of wire, so no size or split can
  speed it up. Of the late leaves at global route, 148 of 268 (r28) and 96
  of 163 (seed 3) lie below a delay cell, and 127 and 56 are at their
  largest size.
* The early end is held by the smallest delay step. A ``clkbuf_2`` delay
  cell adds 0.21 ns at ss between its driver's output and its own (median,
  at least 0.15 ns), more than the window, and a delay cell shared by
  several clock buffers adds more. A subtree that is early, but less than
  about 0.13 ns below the target, is pushed over the window by it, and
  the delay cell is taken out again. Such subtrees stay early: at seed 3
  ``clock_tap15772`` (0.025 ns under the window, 0.20 ns over it with the
  delay cell) and its mid buffers (0.06 to 0.08 ns under, 0.18 to 0.21 ns
  over with a shared one), in every round. In r28 the window-set word
  gates of ``clock_tap15339`` end 0.04 ns under the window.
* A cell is judged by the mean of its registers, so an early branch or
  tap with a late part is delayed as a whole. The 75% target puts a quarter
  of the registers above it, and every cell late against it is sized up
  towards it, which is where most of release 1.4's extra clock power went.

What the balance should change
------------------------------

These are proposals, not run:

* Judge an early cell by its latest register too. A branch or tap whose
  latest register would pass the window's top with the delay cell takes
  no delay cell, and its early children are balanced instead. In the
  traces this holds back every early branch in round 1, and 3 of 24 (r28)
  and 2 of 12 (seed 3) early taps. Take out a delay cell whose latest
  register is over the window, not only one whose mean is.
* Put in no delay cell that lands its registers past the window even at
  its fastest size. The balance now puts such a cell in and takes it out
  again in every round.
* For a cell that is early by less than the smallest delay step, size it
  down rather than delay it. Early cells are never resized now, and a
  smaller size also saves power.
* Do not size late cells up beyond their tree-stage size, and set the
  target from the late end that no sizing can move (such as
  ``clock_tap15313``), bringing the rest up to it with delay cells.
* Keep the round with the least spread, as the tree stage's sizing does,
  not the last.
* The repairs and the last global route after the balance
  (``flow/global_route.tcl``) moved r28's latest register 0.023 ns later
  (4.080 ns nominal at the last round, 4.103 ns after them). A spread
  check after the repairs would show that shift.

What was not run
----------------

* No change to the tree or the balance was built. The savings above are
  estimates from per-cell power.
* Slack and electrical were not run again on r28. Its figures are the
  release record's.
* The printing copy of the balance was run only to read its decisions.
  Its databases were not used further.
* The release 1.3 rebuild ran the power subset only.
* The lock check was not run, and no whole sign-off was run.
