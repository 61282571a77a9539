r43: release 1.8
================

Release 1.8 carries the four RTL repairs of run r42 and the clock ECO aim
of 0.34 ns. Run r43 is a clean clone of commit 6c0cac3 with an empty build
folder (``make all``), pulled forward to 4d43fcf, which adds testbench and
document changes only, before ``make signoff SIGNOFF_FLAGS=--record``. The
pull changed no layout input: ``final.def`` (md5 7e096875...) is the one
that 6c0cac3 built, and equal to trial c of r42. Every step ran at its
pinned thread count.

Verdict
-------

::

   SIGNOFF FAIL hsp_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 2 pins over; worst u_bank2.u_test_gate.u_cell/CLK 0.7501 ns (at most 0.75), clock_mid15596/A 0.7501 ns (at most 0.75)
   FAILED: signoff rc_check clock_check

Every goal passes (``goals``, 10 of 10). The one failing sign-off item is
the slew of two loads of the tap net ``clock_tap15740`` at ss, 0.1 ps over
the SDC's 0.75 ns, in both modes. Two ways of fixing it in the clock ECO
were tried on this layout (r42, trials d and e). One cost 0.49 mW of clock
power and broke the clock power goal. The other did not bring the net
under 0.72 ns. Neither is kept, so the item stays open. ``make
rc_check`` (63.2%) and ``make clock_check`` fail as listed in
``signoff/pending``. ``make margin_check`` passes. The other project checks
pass, and ``make lane_toggles_bad`` fails release 1.6's workload as it
must (32 rows at 0).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - r41 (1.7)
     - r43 (1.8)
   * - setup slack at ss (ns)
     - at least +2.037
     - +2.520
     - +2.368
   * - hold slack at ff (ns)
     - at least 0
     - +0.059
     - +0.051
   * - clock skew (ns)
     - at most 0.40
     - 0.296
     - 0.341
   * - port skew (ns)
     - at most 0.25
     - 0.150
     - 0.120
   * - clock power, window (mW)
     - at most 18.9
     - 18.61
     - 18.76
   * - power, window (mW)
     - at most 177.8
     - 173.26
     - 173.61
   * - static IR drop, VDD
     - 3%
     - 0.83%
     - 0.83%
   * - clock-pin slew at tt (ps)
     - 140 (release aim), 150
     - 145.4
     - 148.4
   * - placed cells
     - at most 44,298
     - 42,430
     - 42,593
   * - hits per cycle, cycles per extension
     - 3.9, 16.5
     - 3.930, 16.281
     - 3.930, 16.281
   * - lines, branches covered
     -
     - 99.47%, 99.29%
     - 99.48%, 99.32%
   * - mutants killed (all, control)
     -
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The surviving mutants are 24 (``decision_trigger`` never reset) and 92
(``read0_valid`` stuck at 1), both argued in the verification notes. The
draw changed with the RTL, and the matrix byte-order mutant that was
number 29 since run r24 is not drawn in this run.

The clock check of the routed database::

   clock tree stage, spread (ns)                    0.838     0.250  over
   routed database, mean insertion (ns)             4.000     3.800  over
   routed database, clock cells                      2007      1300  over
   routed database, spread (ns)                     0.371         -
   global route, spread (ns)                        0.589         -

By level (``make clock_power_levels``) the clock network draws 11.26 mW in
its 887 leaves, 2.41 mW in its 465 gates, 1.18 mW in its 559 delay cells
and 2.22 mW in its 30 taps, against 10.95, 2.42, 1.21 and 2.22 mW in r41.
The throughput window runs from 70,456.25 to 100,381.25 ns.

Not checked
-----------

* The integration notes' hand-off tables (``make handoff_tables``) were
  printed by ``make signoff`` on this run's views, but the tables in
  ``doc/integration.rst`` were not brought to r43. They stay release 1.7's
  (r38 and r41), marked so, and the notes' header gives r43's main
  figures.
* No second placement seed was run for release 1.8.
