r27: balancing the clock tree
=============================

Release 1.3 (run r24) signed off with 0.822 ns of clock skew against the
goal of 0.40 ns and 0.373 ns of port skew. Run r26 split the skew into
register pairs, but the sign-off figure turned out to be simpler: it is
the spread of the nominal arrivals at a clock's register and latch clock
pins, per corner, with the lockup latch taken by its falling edge and the
SRAM pins left out. In r24's sign-off data at ss that is 3.360 ns at
``scan_lockup_7_0/GATE_N`` to 4.182 ns at ``u_queue.g_entry[7].stored[24]``,
0.822068 ns. So the skew closes by balance alone, and on-chip variation
only enters through the slacks.

Each trial ran the whole flow from the release 1.3 sources (three to nine
minutes) and was read with the clock report, the skew report and, from
t8 on, ``signoff run --only slack,clocks,power`` on its own ``--out``.
Trials t1 to t7 were judged at the tree stage. Arrivals below are nominal
at ss unless marked derated (the tree stage's own log carries the SDC's
5% late derate).

What the tree stage showed
--------------------------

* A part of the trunk's second cut (four, then six) that held two taps
  took a branch buffer of its own. Its 290 registers hung one level deeper
  and arrived 0.5 ns late, the late end of release 1.3. The trunk's four
  branches now drive their taps directly.
* Sizing alone leaves the ends apart: a light gate on one leaf takes 0.36
  ns, a gate at its largest size on two leaves spread over 250 um 0.78 ns,
  and the tap outputs spread 0.28 ns from load and wire.
* The placement estimate misses the routed arrivals by up to 0.3 ns for a
  leaf (tap stage up to 0.13 ns, gate stage up to 0.14 ns, branch stage
  0.06 ns). The global-route estimate misses them by at most 0.15 ns, and
  by 0.02 ns at the median. A tree balanced at the tree stage to 0.42 ns
  came out at 0.84 ns routed (t5), so the fine balance moved to the
  global route.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Tree
     - Skew (ns)
     - Port skew (ns)
     - Clock power (mW)
     - Power (mW)
     - Cells on ``clk``
   * - r24, release 1.3
     - 0.822
     - 0.373
     - 12.96
     - 149.40
     - 1,290
   * - t1: leaves of 28, four branches, delay cells in front of early
       gates and mid buffers at the tree stage
     - tree stage 0.41 (derated)
     - n/a
     - n/a
     - n/a
     - 1,592
   * - t2: leaves of 20 again, every level sized to the median
     - tree stage 0.36 (derated)
     - n/a
     - n/a
     - n/a
     - 1,518
   * - t3, t4: delay cells at the taps too, late taps split each round
     - routed spread 1.59
     - n/a
     - n/a
     - n/a
     - 1,654
   * - t5: no tap splits
     - routed spread 0.84
     - n/a
     - n/a
     - n/a
     - 1,392
   * - t6: eight branches and taps of 12 within 600 um, or four branches
       with those taps
     - tree stage 0.61 and 0.53
     - n/a
     - n/a
     - n/a
     - rejected, mean insertion 4.05 and 4.00 ns
   * - t7: late branches and taps split once
     - tree stage 0.69
     - n/a
     - n/a
     - n/a
     - rejected
   * - t8: t5 balanced again on the global route (median, window 0.16 ns)
     - 0.761
     - 0.129
     - 13.83
     - 150.23
     - 1,466
   * - t9: the lockup latch by its falling edge, with a delay cell of its
       own; global-route target at the 60% quantile
     - 0.484
     - 0.157
     - 13.83
     - 150.25
     - 1,484
   * - t10: early cells on one net share a delay cell, and a leaf level
     - 0.449
     - 0.239
     - 13.87
     - 150.33
     - 1,494
   * - t11: tree-stage window 0.6 ns, late delay cells taken out
     - 0.468
     - 0.131
     - 13.93
     - 150.34
     - 1,450
   * - t12: late gates at their largest size split once
     - 0.389
     - 0.186
     - 14.26
     - 150.69
     - 1,536
   * - t13: an early gate's delay cell behind the gate; setup target 1.90
       ns
     - 0.366
     - 0.191
     - 14.15
     - 150.55
     - 1,587
   * - t14: t13 with the stage margins cut to the losses of t13
     - 0.366
     - 0.176
     - 14.32
     - 150.78
     - 1,550
   * - t15: t14 with sizes within 0.10 ns of the best taken for less area
     - 0.487
     - 0.234
     - 13.45
     - 149.86
     - 1,629
   * - t16: t15 with the balance's own sizing within 0.02 ns
     - 0.608
     - 0.272
     - 14.82
     - 151.24
     - 1,611
   * - t17: t14 with splits held to the tap's fanout of 20, delay cells
       behind gates no longer sized as leaves, the AXI root chain held
     - 0.570
     - 0.144
     - 13.84
     - 150.26
     - 1,527
   * - t18: t17 with gate copies over leaves within 150 um (250 before)
       and delay cells kept where taking them out would overload the tap
     - 0.459
     - 0.201
     - 14.18
     - 150.65
     - 1,616
   * - t19: t18 with gates over two leaves
     - routed spread 0.52
     - n/a
     - n/a
     - n/a
     - 1,602
   * - t20: t18 with the global-route target at the 75% quantile
     - 0.395
     - 0.154
     - 14.28
     - 150.76
     - 1,651
   * - t21: t20 with gate copies within 250 um again
     - routed spread 0.59
     - n/a
     - n/a
     - n/a
     - 1,483

Setup slack at ss stayed between +2.35 and +2.67 ns and hold at ff
between +0.055 and +0.075 ns in t8 to t20. Hold repair fell from 466 cells
in r24 to 86 in t8, since the tree no longer leaves registers of one path
0.5 ns apart. Two builds of t15 gave the same DEF to the byte.

The review of the new structure (design review, rows 32 to 41) ran on
t13. Its sign-off subset had left out the electrical check, and seven
taps had 28 to 34 loads after the global-route splits, over the SDC's
fanout limit of 20, with 66 clock pins over 0.75 ns of slew at ss. From
t17 on the splits and the removal of delay cells keep every tap within
20 loads, and the subsets include the electrical check, which t18 and
t20 pass. That guard cost skew (t17), which the tighter gate span (t18)
and the higher global-route target (t20) won back. t20 is the release
configuration. Its clock-pin slew at tt is 149.3 ps against 150 ps, the
thinnest margin of the block.

Power
-----

The delay cells cost clock power. In t13 the 226 delay cells drew 0.77 mW
and the taps, which now drive the delay cells and the split gates, 0.32
mW more than in r24. A delay cell in front of a clock gate draws about 10
uW in the workload, one behind a gate about 1.7 uW, since it switches
only while the gate is open (t11). Taking the early gates' delay cells
behind the gates, sharing delay cells and taking out those left late
saved about 0.1 mW each, and cutting the stage margins saved nothing,
since the placement's repair does not follow them. Sizing the tree for
less area (t15) saved 0.87 mW but gave back 0.12 ns of skew, because the
balance then sized late cells for area too.

After the release
-----------------

Trial t22 ran on release 1.4 (618bc08) with two fixes that the release
run and its second seed asked for: free leaves cut again until none holds
more than 20 pins (a synchroniser pair is one point with two pins), and
the AXI root chain set again after the global-route balance. The AXI
clock's mean arrival then lay 0.028 ns from that of ``clk`` at ss (0.239
ns in r28), the electrical check passed and the clock power was 14.17 mW,
but the sign-off skew was 0.486 ns and the port skew 0.130 ns. The new
leaf cut changes the tree, and the balance's outcome moves between about
0.39 and 0.50 ns with any such change (t18, t20, seed 3 and t22). Neither
fix is in release 1.4. They wait for a balance that closes the late end
by itself (design review, row 38) rather than by the 75% target.

Not tried
---------

* A non-default rule for the trunk and branches. The wire estimates at
  global route already lie within 0.15 ns of the extraction, and the rest
  of the error is on the tap nets, which a rule for the upper levels would
  not reach.
* A fishbone trunk, and a trunk cut by data flow. With the skew a spread
  of nominal arrivals, the common path between two registers does not
  enter it.
* Port registers on leaves of their own. The balance holds them within
  0.25 ns of the mean with the rest.
