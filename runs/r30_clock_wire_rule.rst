r30: clock wire rule on the upper clock nets
=============================================

Release 1.4 (run r28) draws 14.28 mW in its clock network at the workload
against the goal of 13.0 mW, and 150.76 mW in all against 150.0 mW. The
upper nets of the two trees (the nets driven by the roots, the trunk, the
branches and the taps) are the longest clock wires on met3 and met4. This
run tried a non-default rule of double spacing on those two layers for
these nets, so that less of their capacitance couples to the signal wires
beside them. The tree's structure, sizes and balance are those of release
1.4.

Both trials started from the release 1.4 layout rebuilt at b15b1a8, whose
sign-off subset (power and clocks) gives r28's figures: 14.282 mW of clock
power, 150.758 mW in all, 0.395 ns of skew and 0.154 ns of port skew.
Each trial redid the global route and the later stages (``make all``) and
was read with ``make clock_report_groute``, ``make skew_report_groute``,
``make skew_report`` and ``make clock_report`` on the sign-off's
parasitics, and ``signoff run --only slack,clocks,power,electrical`` on
its own ``--out``.

The rule
--------

``create_ndr`` makes the rule ``clock_upper`` at the global-route stage:
the default width on every layer, the default spacing on li1 to met2 and
met5, and twice the default spacing on met3 and met4. The technology LEF
gives both layers a width of 0.30 um and a spacing of 0.30 um below 3 um
of width (pitches 0.68 and 0.92 um), so a ruled wire keeps 0.60 um from
its neighbours and takes about three tracks where a default wire takes
one.

``assign_ndr`` gives the rule to the output nets of the roots, the branch
cells and the taps, and to the output net of every clock delay cell that
stands on one of these nets. The gates, mid buffers and leaves keep the
default rule, since the leaf nets carry most of the clock wire. Nets made
by ``insert_buffer`` get no rule, so the rule is given again in each
refresh of the global-route balance and once more after it. The rule stood
on 37 nets at the first route and on 43 after the balance (41 of ``clk``,
2 of ``s_axi_aclk``). Every upper net of the routed database carries it.

Trials
------

* t1: the rule on the nets before the first global route and through the
  balance (commit 2728988).
* t2: the same rule given only after the balance, before its last
  incremental route, so that the balance runs as in r28 and the rule acts
  on the routed wires alone. This was a diagnostic in the working tree and
  is not committed.

Neither run stopped. The global route ended with no overflow in both
(final congestion report 0 / 0 / 0 on every layer), the detailed route and
the ECO left no router or antenna violations, and repair raised no
ODB-0445 or GRT-0183. The router wrote 568 um (t1) and 617 um (t2) of the
ruled wire as taper near pins::

   [WARNING DRT-9919] 8.2 um of wire of 6 nets could not keep their non-default rule away from pins and are written as taper.
   [INFO DRT-9922] 568 um of the wire of nets with a non-default rule are written as TAPER.

What the global route did with the rule
---------------------------------------

In t1 the global router took the ruled nets off met3 and met4 onto met1
and met2, where the rule costs no extra tracks. The detailed router put
them back on met3 and met4, so the routed layers are those of r28.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Wire of the upper ``clk`` nets (um)
     - met1
     - met2
     - met3
     - met4
   * - r28, global route
     - 2,726
     - 10,674
     - 21,625
     - 11,875
   * - t1, global route
     - 22,218
     - 15,063
     - 2,581
     - 7,997
   * - r28, routed
     - 996
     - 4,132
     - 19,787
     - 14,845
   * - t1, routed
     - 907
     - 4,092
     - 20,091
     - 15,247

The global-route estimate nevertheless gives the ruled nets far less delay
than the default ones. We routed ``6_cts.odb`` once with and once without
the rule. With it, the input of every ``clk`` tap arrives 0.20 to 0.23 ns
earlier at ss and its output 0.21 to 0.30 ns earlier, and the ``clk``
registers move from 3.628 to 4.305 ns to 3.428 to 4.119 ns. Extraction of
the routed nets shows nearly none of that (below).

The balance then worked towards a target 0.23 ns earlier and found far
more late cells, which it can only size up or split::

   r28: clock balance of clk towards 4.021 ns, round 1: ... parents 266 early on 228 delay cells, 55 late, leafs 168 early on 109 delay cells, 130 late ...
   r28: balance round 3: clk arrival 3.875 to 4.284 ns (5% 3.927, 95% 4.236), spread 0.408 ns
   t1:  clock balance of clk towards 3.792 ns, round 1: ... parents 91 early on 84 delay cells, 216 late, leafs 28 early on 25 delay cells, 603 late ...
   t1:  balance round 1: clk arrival 3.660 to 4.376 ns (5% 3.758, 95% 4.297), spread 0.716 ns
   t1:  balance round 3: clk arrival 3.681 to 4.381 ns (5% 3.726, 95% 4.311), spread 0.700 ns

The late end rose by 0.26 ns in the first round, in which late gates and
mid buffers are sized and split. The tree came out with 1,511 clock cells
on ``clk`` against 1,651, with fewer small delay cells but larger taps and
gates (``clkbuf_2`` 288 to 166, ``clkbuf_16`` 361 to 406, ``sdlclkp_4``
104 to 119). At global route the ``clk`` spread is 0.686 ns
against 0.391 ns and the port skew 0.276 ns against 0.142 ns, and 157 of
the 200 worst pairs diverge at the trunk or a branch (71 in r28). Routed,
the tap means lie 0.01 to 0.25 ns earlier than the global route estimated,
unevenly, so the sign-off skew is 0.666 ns.

Capacitance of the ruled nets
-----------------------------

Wire capacitance of the upper nets at tt, summed over the nets from the
timer's net report, on the sign-off's own SPEF and on the flow's extraction
with the nominal rules:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Upper nets of both clocks
     - r28
     - t1
     - t2
   * - nets, ruled
     - 76, 0
     - 43, 43
     - 76, 76
   * - routed length of the ``clk`` nets (um)
     - 39,760
     - 40,337
     - 39,704
   * - wire capacitance, sign-off SPEF (pF)
     - 6.47
     - 6.45
     - 6.27
   * - wire capacitance, flow extraction (pF)
     - 6.13
     - 5.98
     - 5.88
   * - all clock nets, sign-off SPEF (pF)
     - 36.73
     - 36.41
     - 36.55

Double spacing cuts the capacitance of the ruled wire by about 3% a micron
at sign-off (0.159 to 0.154 fF/um on the ``clk`` nets in t2). Most of
their capacitance is therefore not to wires beside them on the same layer,
which is all that the spacing reaches. The upper nets hold about 17% of the
clock wire's capacitance, so even a far larger cut on them would move the
clock network by a fraction of a milliwatt.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Goal
     - r28
     - t1
     - t2
   * - clock network power (mW)
     - 13.0
     - 14.282
     - 14.508
     - 14.235
   * - clock network, internal and switching (mW)
     -
     - 5.942, 8.340
     - 6.161, 8.347
     - 5.942, 8.293
   * - switching of the roots, branches and taps (mW)
     -
     - 2.234
     - 2.284
     - 2.183
   * - block power (mW)
     - 150.0
     - 150.758
     - 150.997
     - 150.717
   * - sign-off clock skew (ns)
     - 0.40
     - 0.395
     - 0.666
     - 0.415
   * - port skew (ns)
     - 0.25
     - 0.154
     - 0.311
     - 0.150
   * - setup at ss, func (ns)
     - +2.037
     - +2.354
     - +2.401
     - +2.464
   * - hold at ff (ns)
     - 0
     - +0.070
     - +0.069
     - +0.087
   * - clock pin slew at tt (ps)
     - 150
     - 149.3
     - 148.4
     - 147.9
   * - clock cells on ``clk``
     - 1,300
     - 1,651
     - 1,511
     - 1,651
   * - overflow, router violations
     - 0
     - 0, 0
     - 0, 0
     - 0, 0

The internal and switching split is the sign-off power table summed over
the clock network that ``make power_groups`` traces. Setup and hold of r28
are those of its record; the rebuild was not timed again.

Verdict
-------

The rule does not close the power goals. On the routed wires alone (t2) it
saves 0.05 mW of clock power, about 4% of the 1.28 mW by which the clock
network misses its goal, and it costs 0.02 ns of skew, which then misses
its goal of 0.40 ns, because the balance was set without the rule. Given
before the route (t1), it misleads the global-route balance through the
estimate and costs 0.27 ns of skew, 0.16 ns of port skew and 0.23 mW. The
change of commit 2728988 is therefore not taken into the flow, and clock
nets keep the default rule.

A rule that is to be kept would first need a global-route estimate of
ruled nets that agrees with their extraction, and the global router would
have to keep them on met3 and met4.

Not run
-------

* The second variant, double width and double spacing, was not run, since
  it was to follow only if double spacing helped.
* The order in which the router takes the nets was not set. The ruled nets
  stood in the design from the first global route, and the detailed router
  routed them with the rest.
* The sign-off DRC was run on t1 only, and passed (``signoff run --only
  drc``, 3 of 3 items, SRAMs as black boxes, density not checked), so the
  rule routes clean. t2 had no DRC, LVS or antenna check beyond the
  router's own.
* No second placement seed, no full sign-off and no hand-off views.
* The trial's global route stored no congestion markers (GRT-1279), so its
  ``grt_congestion.rpt`` still held r28's single marker. The overflow above
  is read from the final congestion report in the stage log.
