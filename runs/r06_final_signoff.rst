r06: sign-off of commit 7fcc1f9
===============================

The flow ran from a clean checkout of 7fcc1f9 (``make all``, three minutes
from synthesis to GDS), then the whole sign-off run of
``signoff/hsp_engine.toml`` and the project's own checks. This is the first
layout with the fitted RC table, the stage margins of 1.35, 0.70, 0.35 and
0 ns, and the func-mode budget on the scan ports.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       15 of 15 items passed
   PASS  corners      12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hsp_engine: run once with --record, and commit it
   SIGNOFF FAIL hsp_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check had no runs/signoff.csv to compare with. The figures were
recorded afterwards from the same layout with ``--record`` on the checks
that make them (bench, size, placement, routing, power, slack, clocks, ir,
electrical), and a later whole run must confirm them.

Main figures: setup slack +2.084 ns (func, ss), +12.74 ns (shift, ss), hold
+0.108 ns (func, ff), clock skew 0.367 ns, port skew 0.184 ns, power 154.3 mW
of which the SRAMs 111.9 mW, IR drop 0.74%, utilization 48.9%, 44,766 placed
cells, wire length 2.92 m, no router or DRC markers.

Against run r05, the scan port miss is gone and the worst setup slack rose
from -0.033 ns to +2.084 ns. With the larger margins the placement and
clock tree stages repair far more paths, so the worst endpoint is now a
register path in the core rather than a port path.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift of the routed netlist, eight chains
     - pass; crossed chains and a wrong length fail as they must
   * - four-state simulation of RTL and synthesized netlist
     - pass; the copy without the reset of hsp_valid fails
   * - floorplan check of the placed DEF
     - pass; the bad case fails with 25 complaints
   * - RC table (make rc_check)
     - fail: 64.4% of 8,502 nets within 10% (14.0% below, 21.7% above),
       against 90%; 100 worst setup slacks within 0.417 ns, one beyond 0.4
   * - stage margins (make margin_check)
     - placement, clock tree and global route pass (largest losses 0.689,
       0.599 and 0.179 ns); detailed route fails (0.065 ns on 196 of 200
       endpoints against a margin of 0)

::

   stage     margin  largest    mean    95th  over  worst endpoint
   place      1.350    0.689  -0.069   0.571     0  u_regs.subject_count[30]$_DFF_PN0_/D
   cts        0.700    0.599   0.150   0.288     0  u_regs.subject_count[31]$_DFF_PN0_/D
   groute     0.350    0.179  -0.077   0.098     0  u_extender.u_window_loader.high1_q[1][19]$_DFF_P_/D
   droute     0.000    0.065   0.010   0.028   196  u_regs.trigger_count[31]$_DFF_PN0_/D

RC table
--------

The table fits capacitance per um on the global router's lengths and
resistance per um and per cut on the routed ones, over the 8,386 nets above
100 um of run r05. Fitted to the very nets it is judged on, a per-layer fit
reaches only about 66% within 10%, so the target cannot be met by better
fitting. The reasons, measured on r05:

* The estimate has no via capacitance. Nets with under two vias per 100 um
  extract at 0.85 times the fit and nets with eight or more at 1.04 times.
* Coupling is 12% to 60% of a net's capacitance, depending on its
  neighbours.
* The global router's layers differ from the detailed router's:
  global-route length over routed length is 1.23 on met1, 1.35 on met2, 1.10
  on met3 and 0.82 on met4.

The router's own rule-based estimate (its extraction rules file, outside the
project's portable flow) reached 79% in a trial, which also falls short. The
item stays open in signoff/pending.

Detailed-route margin
---------------------

The ECO stage repairs hold after routing and adds hold buffers, which cost
setup on some of the 200 worst endpoints (at most 0.065 ns). The sign-off
setup slack stays +2.084 ns or better. Meeting a zero margin here needs a
hold repair in the ECO that leaves setup slack untouched, or hold repaired
fully before detailed routing.
