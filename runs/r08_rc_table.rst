r08: third RC table attempt
===========================

The RC table gives the global-route estimate one resistance and one
capacitance per layer. The project's bar is 90% of the nets over 100 um
within 10% of extraction, and the 100 worst setup slacks within 0.4 ns. Two
attempts were on record (r06): a per-layer least-squares fit, about 66% on
the very nets it was fitted to, and the router's rule-based estimate, 79%
and outside the portable flow. This third attempt went after the causes
measured in r06: the global router's layer use, the missing via
capacitance, and coupling.

What was tried
--------------

All trials started from the same clock-tree database of ee3dd37 (run A, the
r06 layout) and ran a global route and one detailed route each, with no
router violations in any of them.

* **Layer adjustments from the routed use.** The global router put 1.25,
  1.38, 1.05 and 0.77 times the detailed router's length on met1 to met4.
  Adjustments derived from that use (0.28, 0.38, 0.15 and 0) brought the
  ratios to 1.06, 1.22, 1.19 and 0.93, but the detailed router follows the
  guides and moved too, and the fit fell.
* **Effective capacitance per layer** from ground, coupling and via
  capacitance per um of each layer. It reached 52.8%, below a plain fit.
* **Via capacitance.** The router accepts ``set_layer_rc -via ...
  -capacitance`` but the global-route estimate ignores it (1 pF a cut
  changed no net). With the real via counts added by hand to the global
  lengths the fit would reach 70.7% at most.
* **A fit to the measured share.** The generator (``make rc_fit``) now
  starts from the median fit and adjusts each layer's capacitance to
  maximise the share of nets within 10%, the figure that the check counts.
  This table is committed (flow/rc_table.tcl, fitted on run A).

.. list-table:: Layer adjustment trials on run A (met1 met2 met3 met4)
   :header-rows: 1

   * - Adjustments
     - Within 10%
     - Best fit on that run
     - Worst slacks beyond 0.4 ns
     - Edges over capacity
   * - 0.10 0.15 0.10 0.10 (kept)
     - 64.4%
     - 65.2%
     - 1
     - 4
   * - 0.28 0.38 0.15 0 (from routed use)
     - 62.4%
     - 63.6%
     - 6
     - 76
   * - 0.19 0.27 0.12 0.05
     - 61.7%
     - 63.8%
     - 0
     - 14
   * - 0.05 0.08 0.05 0.05
     - 63.9%
     - 65.1%
     - 2
     - 2

Results
-------

.. list-table::
   :header-rows: 1

   * - Run and table
     - Within 10%
     - Below / above
     - Largest slack difference
   * - r06 (r05 table)
     - 64.4%
     - 14.0% / 21.7%
     - 0.417 ns (1 beyond 0.4)
   * - run A's global route, new table
     - 65.2%
     - 10.8% / 24.0%
     - 0.422 ns (1 beyond 0.4)
   * - trial at 4bfc9ec, new table
     - 65.4%
     - 12.2% / 22.4%
     - 0.680 ns (33 beyond 0.4)
   * - trial at 5cd3481, new table
     - 65.1%
     - 12.4% / 22.5%
     - 0.297 ns (0 beyond 0.4)
   * - final layout, run r09
     - 66.1%
     - 11.4% / 22.5%
     - 0.377 ns (0 beyond 0.4)

On the final layout the slack half of the check passes and the net share
fails. The 33 outliers of the trial at 4bfc9ec were all in
``u_bank3.decision_word`` and came from global routes up to 1.8 times their
routed length. They move with the layout, not with the table: the r05 table
shows the same 33 on that route.

Why it misses
-------------

* Neighbours set much of each net's capacitance. Nets that run 85% on one
  layer extract at 0.11 to 0.24 fF/um (5th to 95th percentile) on every
  layer, coupling is 10% to 60% of a net, and two-pin nets over 100 um fit
  worst (47.6% within 10%).
* Even the routed lengths and via cuts, fitted per layer, reach only 61.0%.
  No per-layer value can follow a net's neighbours.
* About 200 long nets per run go on met1 along one row in the global route
  (about 82 mm of met1), where the detailed router uses met3. Their
  estimates run about 17% high.

The item stays open in signoff/pending at 66.1% (run r09). Meeting 90% needs an
estimate that sees neighbours, such as extraction of the global routes
with coupling, which set_layer_rc cannot express.

Also found
----------

The dump that measures each net's global-route length per layer left li1
and met5 at their own values, so the met5 stubs on 186 SRAM pins were
counted in every layer's column. Every other layer is now set to zero while
one is measured. The RC table was also not an input of the layout stages'
stamps, so a new fit left the old layout in place; it is now.
