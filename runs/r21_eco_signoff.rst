r21: whole sign-off of the functional ECO
=========================================

The ECO of r20, with the patched bench in place, was signed off by its own
configuration on commit bffcba6 in the project's work tree:
``signoff run -j 12 signoff/hsp_engine_eco1.toml --record``. The run wrote
the ECO's 17 main figures to ``runs/signoff.csv`` under
``hsp_engine_eco1``, so ``record`` was not compared in this run.

Sign-off
--------

::

   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS hsp_engine_eco1: 31 passed; not applicable: rebuilt, levels, record

The fault ``frozen_write_cut`` put the frozen RTL back into the ECO's copy
of the sources, and the bench failed on it. ``frozen`` held ports, pins,
pin order and outline with no change, and the clock tree, placement and
logic with 18, 76 and 40 listed changes. The ECO's targets:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Result
   * - ``eco_cells_changed`` (added, removed, resized)
     - at most 350
     - 286 (200, 76, 10)
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 750
     - 673
   * - ``setup_slack_ns`` (ss)
     - at least 1.937
     - 2.038
   * - ``hold_slack_ns``
     - at least 0.051
     - 0.070
   * - ``clock_skew_ns``
     - at most 0.540
     - 0.533

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16, r19)
     - ECO (r21)
   * - setup slack, ss (ns)
     - +2.037
     - +2.038
   * - hold slack (ns)
     - +0.071
     - +0.070
   * - clock latency, skew, port skew (ns)
     - 4.720, 0.530, 0.171
     - 4.725, 0.533, 0.174
   * - placed cells
     - 44,168
     - 44,298
   * - cell area (um2)
     - 549,421
     - 550,130
   * - wire (m)
     - 2.899
     - 2.936
   * - power (mW), IR drop
     - 154.97, 0.79%
     - 154.36, 0.79%
   * - synthesis cells, registers
     - 32,198, 11,604
     - 32,322, 11,610
   * - coverage (lines, branches)
     - 99.5%, 99.3%
     - 99.5%, 99.3%
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - bench hits per cycle, cycles per extension
     - 3.93, 16.288
     - 3.93, 16.281

Layers. The ECO's cells stand in free sites of the release rows, so the
base layers (diffusion, poly, li1 and contacts) changed where they stand.
Comparing the routed wiring of the two DEFs net by net, the wires changed
on li1 in 513 nets (pin access), met1 in 638, met2 in 566, met3 in 322
and met4 in 171; met5 (power straps only) did not change. The router moved
673 nets in all, those of the patch and the neighbours that it had to move.
A metal-only change was not possible, since the release has no spare
cells.

Mutants. The survivors are 24 (a bank's decision register without its
reset, argued equivalent in ``doc/verification.rst``), 29
(``matrix_byte[1]`` inverted, which changes only the order in which the
four bytes of a matrix word are written, so no port shows it) and, in the
control draw, 92 (the subject buffer's port 0 enabled in idle cycles, the
same argument as 91 of the release draw). One mutant of each draw was
proved equivalent by the command.

Not run here: the project's own checks on this layout, which the release
run of 1.2 runs through ``make signoff``.
