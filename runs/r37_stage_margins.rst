r37: stage margins on sign-off's extraction
===========================================

Release 1.5.1 (run r34) failed ``make margin_check``: release 1.4's margins
were short of 1, 2, 6 and 8 of the 200 worst endpoints at placement, clock
tree, global route and detailed route. Margins derived from those losses
(trial e of run r33) passed, but the clock ECO then needed 427 delay cells
and clock power reached 13.22 mW. This run finds why, sets the margins
again and makes the ECO's repairs time on sign-off's own extraction. It
also holds the third attempt at the clock-pin slew aim. Trials A and B ran
the whole flow at seed 2 from commit 8f8bc79's flow (B with another
``setup_target``), and every trial was read with ``signoff run
--only slack,clocks,power,electrical``.

What the larger margins did
---------------------------

The layout tool's setup repair sizes every cell for slack and area before
detailed routing, also where no endpoint fails (its message RSZ-9969). At
placement no endpoint of r34 fails even the larger margin, yet the repair
resized 8,035 cells at 0.45 ns and 8,772 at 0.56 ns. Compared cell by cell
(``5_place.v``), trial e's placed netlist has 1,736 cells of another size
than r34's, 1,142 of them repair buffers, and 447 cells that r34 lacks. The
clock-tree repair resized 4,304 cells at 0.25 ns and 602 at 0.49 ns. The
tree was then built and balanced on another placement, and its routed
spread before the clock ECO was 0.570 ns against r34's 0.498 ns. The repair
aims of 2.29 ns at global route and 2.23 ns in the ECO made the ECO resize
2,045 cells and add 282 buffers, for +2.748 ns at sign-off. The count of
delay cells follows how many leaves start below the ECO's window, which the
routed tree decides. A move of the placement margin by 0.01 ns (trial A)
still re-sized 795 cells, so no margin can change without moving the
layout. We did not make the tree less sensitive to the placement.

The losses themselves were measured against the wrong sign-off side. The
check timed the final layout on the layout tool's extraction, which reads
the clock 0.085 ns faster than sign-off's (run r33), and it timed the
detailed-route stage on ``8_route.odb``, before the clock ECO, although
the detailed-route margin is spent by the ECO's repair after it. On r34's
own databases:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - Largest loss, old check
     - Largest loss, sign-off's extraction
     - Database of the stage
   * - placement
     - 0.461
     - 0.363
     - ``5_place.odb``, ideal clocks
   * - clock tree
     - 0.393
     - 0.274
     - ``6_cts.odb``
   * - global route
     - 0.292
     - 0.115
     - ``7_grt.odb``
   * - detailed route
     - 0.226 (``8_route.odb``)
     - 0.000 (``9_clock.odb``)
     - the layout that the ECO repairs
   * - hold, global route
     - 0.065
     - 0.065
     - ``7_grt.odb`` at ff
   * - hold, ECO
     - n/a
     - 0.029
     - ``9_clock.odb`` on the layout tool's extraction, as r34's ECO saw it

The dumps of the final layout on OpenROAD's extraction give sign-off's worst
setup and hold slack (+2.350 and +0.054 ns against +2.351 and +0.054).

Fix
---

* The ECO extracts the routed layout in OpenROAD, as sign-off does
  (``extract_openrcx`` in ``flow/corners.tcl``), for its setup and hold
  repairs. On r34's layout its hold view had lost up to 0.029 ns at ff to
  sign-off (71 endpoints lost something); on the new view the loss is
  0.000 to 0.001 ns. The ECO keeps 0.05 ns of hold (``hold_margin_eco``).
* ``make margin_check`` times the final layout and the ECO's input on that
  extraction, adds a hold row for the ECO and prints the uncertainty that
  each stage times with.
* Margins from r34's losses on sign-off's extraction plus 0.1 ns: 0.46,
  0.37, 0.22 and 0.10 ns. The detailed-route margin is the guard alone.
* ``setup_target`` had covered release 1.3's clock skew. With the margins
  carrying the stage losses it is the slack that sign-off is to keep, the
  release goal of +2.037 ns, so 2.04. The repairs then aim at 2.26 ns at
  global route and 2.14 ns in the ECO (r34: 2.14 and 2.03).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change
     - Result
   * - A (59e03ea)
     - The fix above, ``setup_target`` 2.04, seed 2, whole flow.
     - ``make margin_check`` passes (largest losses 0.206, 0.178, 0.194,
       0.001 ns; hold 0.038, ECO hold 0.001). Clock ECO: routed spread
       0.658 to 0.310 ns with 176 delay cells. Skew **0.296 ns**, port skew
       0.150, clock power **12.79 mW**, power 144.39, setup +2.520, hold
       +0.059, clock-pin slew 145.4 ps. Taken.
   * - B
     - As A with ``setup_target`` 1.92, which keeps r34's global-route aim
       of 2.14 ns.
     - Passes (0.207, 0.179, 0.204, 0.000). 168 delay cells, skew 0.298,
       port skew 0.162, clock power 12.78, power 144.36, setup +2.435,
       hold +0.065, slew 141.8 ps. Not taken: the target would lie under
       the goal it stands for.
   * - A, seed 3
     - A at placement seed 3.
     - Passes (largest losses -0.556, -0.414, 0.159, 0.002 ns; hold
       0.037, ECO hold 0.000). Clock ECO: 0.580 to 0.322 ns with 496 delay
       cells added and 8 taken out. Skew **0.306 ns**, port skew 0.102,
       clock power **12.90 mW**, power 144.45, setup +3.125, hold +0.067,
       slew 141.5 ps.
   * - s (460cdd7)
     - Third attempt at the clock-pin slew aim of 140 ps: before the first
       trim the clock ECO sizes up every leaf whose registers see more than
       0.215 ns at ss (about 133 ps at tt by r34's ratio of 1.62) and splits
       one already at ``clkbuf_16`` in two. On r34's routed layout, then
       on A at seeds 2 and 3.
     - r34: 13 leaves, 248 delay cells, slew **133.8 ps**, skew 0.282,
       port skew 0.179, clock power 12.98 mW, power 144.61. A, seed 2: 18
       leaves, two halves behind a queue gate copy
       (``u_queue.g_entry[13].u_gate.u_cell_copy1``) arrive 0.4 ns late,
       636 delay cells, slew 135.1 ps, clock power **13.52 mW**. A, seed 3:
       16 leaves, 500 delay cells added and 9 taken out, slew 132.5 ps,
       clock power 12.93, skew 0.303, port skew 0.098, setup +3.125. Not taken (827677b):
       the clock power goal fails at seed 2.

The release run r38 is trial A's flow at seed 2 and gave its layout
exactly (the same ``final.def``).

Clock-pin slew
--------------

The slew aim of 140 ps at tt has now had three attempts of different
kinds: a tighter sink limit in the tree stage (run r31, 131.5 ps for
0.55 mW more clock power), a slew limit on every driver in the clock ECO
(run r33, trial d, which broke the balance) and the split of the slowest
leaves above (trial s), which met the aim at both seeds but took clock
power over its goal at seed 2. It stays listed with 145.4 ps.

Not checked
-----------

* Placed cells, IR drop, DRC and LVS of the trials: only the release run
  r38 has them.
* Trial B was not run at seed 3. No trial ran the repairs with the layout
  tool's option that limits setup repair to failing paths.
* The sensitivity of the tree's routed arrivals to the placement was not
  reduced. At seed 3 the ECO needed 488 delay cells where seed 2 needed
  176, for 0.11 mW more clock power.
