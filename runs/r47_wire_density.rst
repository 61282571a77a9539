r47: RC table with isolated and dense wires
===========================================

Run r46 found why one value per layer misses: a net's capacitance follows
its neighbours. In and beside the macro rows, where a wire has few wires
beside and beneath it, the estimate ran 9% to 16% over extraction, and in
the spine between the rows 2% under it. The router's global-route
estimate can take two capacitances on each layer, one for an isolated and
one for a dense wire, and prices each wire between them by its neighbours
in the global route. This run fits those two values per layer and lays
the block out with them.

How the table carries them
--------------------------

* ``flow/rc_table.tcl`` keeps its per-layer and via values and adds
  ``wire_density``, the isolated and dense capacitance of each layer as
  shares of the layer's value. ``flow/common.tcl`` hands them to the
  router through the hooks (``tools/pnr_hooks.tcl``), so every stage and
  every dump that reads the table prices wires the same way. Without the
  hook the table's plain values stand.
* The shares leave the placement's estimate unchanged (all 41,190 nets of
  ``5_place.odb`` gave equal capacitance with and without them), so the
  placement and the clock tree stage see only the plain values.
* The router's price is linear in the two shares: with all of a layer's
  value on isolated wires and then all on dense wires, the two estimates
  add up to the estimate at shares of 1 and 1 on every net with a global
  route. So ``scripts/rc_dump.tcl`` measures, per net and layer, an
  isolated and a dense length, and ``make rc_fit`` fits the two values on
  them as it fits the plain ones (median fit, then the share within 10%).
  Shares of 1 and 1 are not the plain estimate (0.91 to 0.95 of it at the
  median, by layer):
  the router prices these wires with its own width and spacing model.
* Once set, the shares stay in force for the session, so the plain lengths
  come only from the dump without a table (``fit_groute``).

The fit, on the routes that it was made on and on others
--------------------------------------------------------

Fitted on r45 and its global-route draws 11 and 12 (``make rc_fit
RC_FIT_WITH=... RC_FIT_KEEP_VALUES=1``), the estimate of each route
against extraction of the same route (``make rc_check``):

.. list-table::
   :header-rows: 1

   * - Route
     - Per-layer values alone
     - With the shares
   * - r45
     - 62.3%
     - 66.5%
   * - r45, draw 11
     - 62.4%
     - 66.8%
   * - r45, draw 12
     - 62.1%
     - 66.5%
   * - r43 (not in the fit)
     - 63.2%
     - 66.9%
   * - placement seed 3 of release 1.8.1 (not in the fit)
     - 62.1%
     - 65.5%

The values per um:

::

   met1  isolated 0.0764 fF/um, dense 0.3689 fF/um (shares 0.395 and 1.909)
   met2  isolated 0.1015 fF/um, dense 0.2682 fF/um (shares 0.661 and 1.747)
   met3  isolated 0.0977 fF/um, dense 0.3201 fF/um (shares 0.561 and 1.838)
   met4  isolated 0.1341 fF/um, dense 0.2380 fF/um (shares 0.830 and 1.472)

The clock nets gain least: on trial r's layout below, 59.5% of them are
within 10% (r45: 58.9%), and their median estimate stays 8% over
extraction, against 67.5% and 0.996 for the other nets. The router's
estimate from the extraction rules alone gave 77.1% on r45's route, but
it uses no table, which the hand-off carries, so as in run r06 it was not
taken.

Trials
------

Trials q and r are clones of their commits with build folders whose
technology and synthesis were copied from r45's reproduction (their
stamps were unchanged), at the pinned thread counts. Trial q' is a scratch
change of ``flow/block.tcl`` run from trial q's routed database.

* Trial q, commit c27623a: the plain values refitted as well (met2 and
  met3 2% up). The block is placed anew. 66.7% within 10%, and the 100
  worst slacks agree within 0.310 ns. Sign-off's ``slack``,
  ``electrical`` and ``clocks`` pass, but the clock network draws 19.12
  mW over the window (goal 18.9) and ``clk`` has 2,058 clock cells. The
  global-route balance kept its first round (spread 0.704 ns derated): a
  gated subtree of ``u_bank1``'s test registers stayed late at its
  largest gate size, and 110 late gates were at their largest size
  against 36 in r45. The clock ECO then met 0.661 ns of routed spread and
  added 340 delay cells (r45: 165 on 0.389 ns).
* Trial q', the same layout with the clock ECO's aim at 0.37 ns in place
  of 0.34: 241 delay cells, 18.86 mW, skew 0.367 ns. This spends most of
  the skew margin on the power goal and was not taken.
* Trial r, commit 91164d6: run r08's per-layer values kept and only the
  shares fitted. ``5_place.def`` equals r45's, and the clock tree stage
  gives r45's tree (spread 0.677 ns). The global-route balance kept round
  3 at 0.394 ns derated, and the clock ECO met 0.438 ns, added 59 delay
  cells and took two out.

.. list-table:: Trial r against r45 (sign-off's ``slack``, ``power``, ``electrical`` and ``clocks``, and the project's checks)
   :header-rows: 1

   * - Figure
     - Goal or aim
     - r45
     - Trial q
     - Trial r
   * - nets over 100 um within 10% (``make rc_check``)
     - 90% (63.0% listed)
     - 62.3%
     - 66.7%
     - 66.7%
   * - largest slack difference, 100 worst (ns)
     - 0.4
     - 0.194
     - 0.310
     - 0.132
   * - setup slack at ss (ns)
     - at least +2.037
     - +3.079
     - +2.800
     - +2.464
   * - clock power, window (mW)
     - at most 18.9
     - 18.70
     - 19.12
     - 18.56
   * - power, window (mW)
     - at most 177.8
     - 173.64
     - 173.90
     - 173.36
   * - clock skew (ns)
     - at most 0.40
     - 0.335
     - 0.341
     - 0.332
   * - clock-pin slew at tt (ps)
     - at most 145.4
     - 137.9
     - 133.4
     - 138.6
   * - clock cells on ``clk``
     - at most 1,939
     - 1,894
     - 2,058
     - 1,805
   * - tree-stage spread (ns)
     - at most 0.698
     - 0.677
     - 0.531
     - 0.677
   * - mean ``clk`` insertion, routed (ns)
     - at most 3.865
     - 3.693
     - 3.753
     - 3.666

Trial r's table is the release's, and its layout is laid out again from
a clean checkout in run r48.

The generator refuses, and writes no table from, a kept table without a
layer's value, global-route dumps whose density columns differ between
routes, and density columns out of order (each tried once by hand on r45's
dumps). These are not among the checks of ``make signoff``.

Not checked
-----------

* The share is 66.7%, still far below the requirement's 90%, which stays
  listed in ``signoff/pending``.
* Why the global-route balance of trial q stalled on one gated subtree
  was not traced further than its largest sizes; trial q's layout is not
  used.
* The setup slack of trial r (+2.464 ns) is 0.6 ns below r45's, with the
  same placement and tree; the paths were not compared.
* Global-route draws and a second placement seed of trial r's flow are
  in run r48, whose layout is trial r's.
