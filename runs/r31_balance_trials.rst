r31: balance trials for release 1.5
===================================

The global-route balance of release 1.4 lands anywhere between 0.39 and
0.50 ns of sign-off skew on a small change (run r29). We read the late and
early ends of r28's global route with a dump of every leaf and the chain of
tree cells above it (nominal arrivals at ss on the global-route estimate),
changed the balance and ran three trials of the whole flow on the release
1.4 sources, each read with ``signoff run --only
slack,clocks,power,electrical`` on its own ``--out``. The trials ran on a
working tree of b15b1a8 before the clock gates of run r29 went into the RTL.

What the dump showed
--------------------

* The late quarter of ``clk`` hangs below one tap. ``clock_tap15313``
  (``clkbuf_16``) drives 20 mid buffers over 337 by 843 um, and its mid
  buffers take 0.61 ns against about 0.47 ns elsewhere, so their leaves
  arrive at 4.05 to 4.10 ns against 3.71 to 3.76 ns for the earliest
  window-set leaves. The balance's target is the 75% quantile, which sits
  at the lower edge of that subtree, so the rest of the tree is delayed up
  to it.
* The mid buffers below that tap cannot split, since a late gate or mid
  buffer splits only while its tap holds fewer than 20 loads.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Skew (ns)
     - Port skew (ns)
     - Clock power (mW)
     - Power (mW)
     - Clock slew, tt (ps)
     - ``s_axi_aclk`` against ``clk``, ss (ns)
   * - r28, release 1.4
     - 0.395
     - 0.154
     - 14.28
     - 150.76
     - 149.3
     - -0.24
   * - t1: late taps, gates and mid buffers at their largest size split
       before the balance, leaves cut by pins, AXI chain set again after
       the balance, sink slew 0.175 ns, stop at 0.30 ns
     - 0.421
     - 0.141
     - 14.83
     - 151.31
     - 131.5
     - -0.03
   * - t3: as t1, with no delay at a cell whose latest part is already
       over the window, sink slew 0.18 ns, the best of four rounds kept
     - 0.427
     - 0.252
     - 14.29
     - 150.77
     - 132.8
     - +0.04
   * - t3 at placement seed 3
     - 0.562
     - 0.290
     - 15.16
     - 151.63
     - 134.1
     - -0.09

* Splitting the late end first made both ends worse before any delay
  cell went in. In t1 the global-route spread went from 0.798 to 1.100
  ns after two taps and ten mid buffers were split, since each copy adds
  a load to its branch and the lighter halves come out early. At seed 3,
  t3 split nine taps and 86 gates and mid buffers, and the branches that
  then drove two taps each left 54 tap inputs at up to 1.06 ns of slew at
  ss against the 0.75 ns limit, so ``electrical`` failed. Release 1.4's
  notes had found the same for late taps. The late-end split is not kept.
* A sink slew of 0.175 ns brought the worst clock pin to 131.5 ps at tt,
  but took 48 more leaves and 0.55 mW of clock power (t1). The release
  keeps 0.19 ns, since the power goal is the tighter one.
* Setting the AXI root chain again after the global-route balance brought
  ``s_axi_aclk`` within 0.03 to 0.09 ns of ``clk`` at ss in every trial
  (r28: 0.24 ns), and is kept.
* Keeping the best round needs an undo of the later rounds. The database's
  ECO journal (begun before each round, undone back to the best) restored
  the cells, masters and arrivals exactly in a test on r28's global route,
  and in t3 the balance kept its first round of four. Stopping at the
  first worse round instead (a trial between t1 and t3) ended at 0.464 ns
  where a later round might have improved, so the rounds run on.
* Holding back the delay of a cell whose latest part is already over the
  window (proposed by run r29) did not move the late end in t3. It is not
  kept.

Release configuration
---------------------

Release 1.5 keeps the leaf cut by pins, the AXI chain set after the
balance, and the best of four rounds with a stop at 0.30 ns, on release
1.4's sizes and windows. It was first built in the release run r32, on
the gated RTL of run r29.

Not run
-------

The configuration of the release was not built on the ungated RTL or at
a second seed before the release run. No trial ran the whole sign-off.
