r33: clock ECO on the routed layout
===================================

Why the global-route balance of release 1.5 (run r32) lands near 0.50 ns
of spread, and a stage after detailed routing that trims ``clk`` on
sign-off's own extraction. All trials start from the routed database
``8_route.odb`` of the release 1.5 flow (commit 2a6f331 rebuilt, the same
layout as r32) unless a row says otherwise. Spreads in the stage logs are
at ss with the SDC's late derate of 1.05; sign-off's ``clock_skew_ns`` is
the nominal spread.

Diagnosis
---------

``make clock_sinks`` on the global-route database (estimate) and on the
final database (the flow's extraction), 11,510 ``clk`` sinks, nominal:

* Global route: 3.754 to 4.248 ns (0.494 ns), 1st to 99th percentile
  0.31 ns. Final: 3.507 to 3.979 ns (0.472 ns), 1st to 99th percentile
  0.36 ns. The extremes are different sinks: late at global route were
  registers behind two of the balance's delay cells, late routed were
  the ingress steering and bank 1 test gates under taps 15791 and 15815.
* Routed minus estimated arrival, by sink: mean -0.144 ns, from -0.31 to
  -0.07 ns. By tap the mean runs from -0.10 ns (``clock_tap15829``) to
  -0.26 ns (``clock_tap15835``), with at most 0.1 ns inside one tap. By
  level the mean difference grows from -0.034 ns at the root and -0.086
  at the branches to -0.125 ns at the taps (-0.09 to -0.21 by tap), so the
  error enters on the branch-to-tap wires.
* ``make rc_check`` lists the cause: the global route puts the long clock
  wires on other layers than the detailed router. ``clock_tap15788``
  (the net from branch to taps): estimate 851 um on met2 and 86 um on
  met4, routed 146 um on met2 and 705 um on met4; its capacitance was
  estimated 20% high. No balance on the estimate can see a per-tap error
  of 0.16 ns against a window of 0.16 ns.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Change
     - Result
   * - a (aae7c35)
     - Clock ECO stage ``9_clock`` after detailed routing: each round
       extracts (layout tool), sizes drivers of early registers, adds a
       delay cell at an early driver's input, legalizes the changed cells
       with the rest locked and routes the changed nets again; window
       0.30 ns below the latest register, four rounds.
     - Flow's spread 0.496 to 0.309 ns (derated) with 123 delay cells
       and 63 cells sized; the extraction after each round within 0.01
       ns of the round's estimate. Sign-off subset: skew **0.378 ns**,
       port skew 0.157, clock power 12.77 mW, power 144.39, setup
       +2.349, hold +0.052.
   * - extraction
     - The final database of trial a timed on four parasitics files in
       the layout tool, nominal.
     - Sign-off's SPEF 0.3776 ns; the layout tool's extraction 0.2925;
       the same with the technology LEF's via resistances 0.2924; OpenROAD
       on the DEF with the same rules (``flow/extract_openrcx.tcl``)
       0.3776, equal to sign-off's to the picosecond.
   * - b
     - The rounds extract in OpenROAD.
     - Spread 0.498 to 0.318 ns with 235 delay cells and 173 sized. The
       late end stayed at 4.290 ns: ``clock_leaf14304`` (3 registers)
       behind ``clock_mid15734`` and the delay cell ``clock_delay17556``,
       whose input slew from its tap is 0.63 ns and which takes 0.59 ns
       at ``clkbuf_4``, the largest delay size. Sizing the mid buffer up
       made its registers later, since it loads that delay cell.
   * - c (0927552)
     - Late end first: a driver sized on its own registers with its
       siblings kept no later than the latest of them; a late mid buffer
       or gate above it sized alike and split at its largest size within
       the tap's fanout; the first delay cell above late registers taken
       out where none of its registers then starts before the earliest,
       or sized up to ``clkbuf_16``.
     - Spread 0.498 to 0.310 ns with 156 delay cells, 102 sized and 2
       gates split; ``clock_delay17556`` at ``clkbuf_16`` brings its
       registers from 4.29 to 4.16 ns. Sign-off subset: skew **0.2955
       ns**, port skew 0.112, clock power 12.81 mW, power 144.44,
       setup +2.351, hold +0.054, clock-pin slew 145.3 ps at tt.
       At placement seed 3: skew **0.295 ns**,
       port skew 0.111, clock power 12.55, power 144.05, setup +2.384,
       hold +0.040, slew 143.4 ps. Taken.
   * - d
     - A slew pass first: a driver whose registers see more than 0.17 ns
       at ss is sized up or split, and the trims keep to 0.17 ns (for the
       140 ps aim at tt, where seven ``clkbuf_16`` leaves of 16 queue
       registers each read 136 to 145 ps).
     - 115 splits in the first round, 706 delay cells, spread 0.908 ns
       after it and 0.395 ns after four rounds. 0.17 ns at ss lies below
       far more leaves than the seven over 136 ps at tt. Not taken.
   * - e (7992d47)
     - Stage margins derived again by the rule of ``flow/block.tcl`` on
       trial c: largest losses 0.461, 0.393, 0.292 and 0.226 ns plus
       0.1 ns (0.56, 0.49, 0.39, 0.33 ns). The whole flow again.
     - ``make margin_check`` passes (largest losses 0.239, -0.046, 0.242,
       0.217 ns). The placement moved, the global-route balance ended at
       0.539 ns and the routed spread was 0.570 ns; the ECO needed 427
       delay cells and ended at 0.315 ns. Sign-off subset: skew 0.300 ns,
       clock power **13.22 mW** (goal 13.0), power 144.79, setup +2.748,
       slew 149.3 ps. Not taken; the margins stay release 1.4's and the
       failing check stays listed. Its run at seed 3 was stopped before
       routing and not repeated.
   * - f (7264253)
     - ``clock_eco_spread`` 0.34 ns in place of 0.30, for the mean
       insertion aim of 3.8 ns, at seeds 2 and 3 (whole flow each).
     - Seed 2: 90 delay cells, ECO spread 0.355 ns; sign-off skew 0.338
       ns, port skew 0.119, clock power 12.71 mW, power 144.33, setup
       +2.349, hold +0.068; mean insertion 3.794 ns, 1,855 clock cells.
       Seed 3: skew 0.336 ns, port skew 0.130, clock power 12.37, mean
       insertion **3.816 ns**, 1,762 clock cells. The insertion aim holds
       at one seed only, for 0.04 ns less skew margin. Not taken.
