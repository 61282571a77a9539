r48: first release run of the new RC table
==========================================

Run r48 took release 1.8.1 with the RC table of run r47 through the whole
sign-off: run r08's per-layer values and, for each layer, the capacitance
of an isolated and of a dense wire, which the router prices by the
neighbours in the global route. It is a clean clone of commit 91164d6
with an empty build folder (``make all``), then ``make signoff
SIGNOFF_FLAGS=--record`` on the same checkout. ``5_place.def`` equals
r45's, and ``final.def`` (md5 815dfe4c...) equals trial r of r47. Every
step ran at its pinned thread count. Its ``make margin_check`` failed, so
the stage margins were derived again from its losses, and release 1.8.2 is
run r49 (``runs/r49_release.rst``).

Verdict
-------

::

   SIGNOFF PASS hsp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAILED: rc_check margin_check clock_check

Every goal passes (``goals``, 10 of 10), and ``electrical`` passes. ``make
rc_check`` (66.7% against 90%) and ``make clock_check`` (tree-stage spread
0.677 ns against 0.25 ns, 1,805 clock cells against 1,300) fail as listed
in ``signoff/pending``. ``make margin_check``, which passed in r45, failed
on one endpoint at the clock tree stage and one at global route (below).
Every other project check passes, with each bad case refused as it must
be (``make lane_toggles_bad`` fails release 1.6's workload with 32 rows
below their floor).

The RC table's fit
------------------

::

   nets over 100 um compared: 8634 (0 without an estimate)
   estimate within 10% of extraction: 66.7% of nets (11.1% below, 22.1% above)
   estimate / extraction, 5th 50th 95th percentile: 0.867 1.006 1.275
   100 worst setup endpoints: largest slack difference 0.132 ns, 0 beyond 0.4 ns, mean estimate minus extracted -0.001 ns

.. list-table:: ``make rc_check`` on the release runs and r48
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

The same layout routed again at global-route draws 11 and 12 (``make
groute_draws``, in trial r's identical build) gives 66.0% and 66.1%, and
placement seed 3 of this flow gives 65.4% (below), so the flow gives 65.4%
to 66.7% over four routes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Figure
     - Goal or aim
     - r41 (1.7)
     - r45 (1.8.1)
     - r48
   * - setup slack at ss (ns)
     - at least +2.037
     - +2.520
     - +3.079
     - +2.464
   * - hold slack at ff (ns)
     - at least 0
     - +0.059
     - +0.057
     - +0.062
   * - clock skew (ns)
     - at most 0.40
     - 0.296
     - 0.335
     - 0.332
   * - port skew (ns)
     - at most 0.25
     - 0.150
     - 0.120
     - 0.122
   * - clock power, window (mW)
     - at most 18.9
     - 18.61
     - 18.70
     - 18.56
   * - power, window (mW)
     - at most 177.8
     - 173.26
     - 173.64
     - 173.36
   * - static IR drop, VDD
     - 3%
     - 0.83%
     - 0.83%
     - 0.83%
   * - clock-pin slew at tt (ps)
     - 140 (release aim), 150
     - 145.4
     - 137.9
     - 138.6
   * - mean ``clk`` insertion at ss, routed (ns)
     - 3.8 (aim)
     - 3.865
     - 3.693
     - 3.666
   * - clock cells on ``clk``
     - 1,300 (aim)
     - 1,939
     - 1,894
     - 1,805
   * - spread at the clock tree stage (ns)
     - 0.25 (aim)
     - 0.698
     - 0.677
     - 0.677
   * - placed cells
     - at most 44,298
     - 42,430
     - 43,012
     - 42,482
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
surviving mutants are 24 and 92, as in r45.

The clock tree
--------------

The placement and the clock tree stage are r45's. The global-route balance
now works on the new estimate: it kept round 3 at 0.394 ns of spread
(derated, r45: 0.355 ns) with 252 delay cells (237), the routed spread
before the clock ECO was 0.438 ns (0.389 ns), and the ECO added 59 delay
cells and took two out (r45: 174 added and 9 taken out). By level (``make clock_power_levels``) the clock network draws
11.13 mW in its 918 leaves, 2.40 mW in its 461 gates, 0.68 mW in its 309
delay cells and 2.34 mW in its 36 taps, against 11.15, 2.40, 0.86 and
2.32 mW (918, 457, 402 and 36 cells) in r45.

::

   clock tree stage, spread (ns)                    0.677     0.250  over
   routed database, mean insertion (ns)             3.666     3.800
   routed database, clock cells                      1805      1300  over
   routed database, spread (ns)                     0.377         -
   global route, spread (ns)                        0.384         -

Stage margins
-------------

::

   stage     margin  uncert  largest    mean    95th  over  worst endpoint
   place      0.460   0.810    0.280  -0.860   0.054     0  u_extender.u_extend_control.right_query_q[9]$_DFF_P_/D
   cts        0.370   0.720    0.374  -0.499   0.101     1  u_ingress.steer_entry[96]$_DFF_P_/D
   groute     0.220   0.570    0.222  -0.068   0.094     1  u_extender.u_subject_fill.ready_q$_DFF_PN0_/D
   droute     0.100   0.450    0.000   0.000   0.000     0  u_regs.subject_count[31]$_DFF_PN0_/D

Two endpoints lose 4 ps and 2 ps more than their stage's margin. Both end
well above the target of +2.04 ns: ``u_ingress.steer_entry[96]`` goes
from +2.939 ns at the clock tree stage to +2.565 ns at sign-off, and
``u_subject_fill.ready_q`` from +2.885 ns at global route to +2.663 ns.
In r45 the first of them had +4.201 ns after routing. At sign-off its
launch leaf sits behind a mid buffer (0.58 ns at ss) that it did not have
at the tree stage, which takes 0.17 ns, and its data path is 0.28 ns
longer. The worst sign-off slack, at the extender's ``right_query_q``, fell
from +3.079 to +2.464 ns with the same placement and tree.

The margins were then derived again from these losses, as
``flow/block.tcl`` states the rule (largest loss plus a guard of 0.1 ns):
0.48 ns at the clock tree stage and 0.33 ns at global route, while
placement's 0.46 ns still covers 0.280 ns with the guard (commit
7ebfd0d). A layout at these margins in a scratch clone passed ``make
margin_check`` (largest losses -0.004, 0.209 and 0.094 ns) with 18.82 mW
of clock power and 1,909 clock cells, and run r49 is that layout from a
clean checkout.

Second seed
-----------

Commit 91164d6 was laid out at placement seed 3 in a scratch folder
(``placement_seed`` set to 3, ``make all``, then ``make rc_check``, ``make
clock_check`` and ``signoff run ... --only power,clocks,electrical``).
``power``, ``clocks`` and ``electrical`` pass, with skew 0.335 ns, port
skew 0.126 ns and a clock-pin slew of 132.7 ps. The clock network draws
19.38 mW over the window, over the goal of 18.9 mW (block 174.17 mW),
after the clock ECO added 474 delay cells to a routed spread of 0.517 ns.
The clock check gives 0.613 ns at the tree stage, 3.821 ns of mean
insertion (over its 3.8 ns) and 2,136 clock cells, and ``make rc_check``
65.4%. Release 1.8.1's flow drew 19.27 mW at this seed. Seed 2 is the
release layout, and no change was made for seed 3.

Not checked
-----------

* The seed-3 layout was not signed off in full.
* The paths behind the lower worst slack were compared for one endpoint
  only.
* The root net, which drives the two trunks, was measured at 0.69 ns at
  ss in r45 (limit 0.75); the tree is r45's, and the figure was not taken
  again. ``electrical`` passes.
* The integration notes' tables were brought to this run from ``make
  handoff_tables`` on its views (commit a5f233c), and then to run r49.
