r23: the clock tree of release 1.3, designed and tried
=====================================================

Release 1.2 (run r22) took its clock tree from the tree builder: 2,552
cells on ``clk``, 288 mm of clock wire, 4.40 to 4.98 ns of insertion at ss
and 17.25 mW of clock power at the workload. This run replaced it with a
tree built by ``flow/clock_tree.tcl`` from the sinks (specification, Clock
tree), after the review of design review rows 23 to 31, and tried it on
the sources with release 1.2 folded in. Each trial ran the whole flow
(about a minute) and was read at the clock tree stage, with ``make
clock_report`` on the routed database, and for the later ones with
``signoff run --only slack,clocks,power,electrical``.

Unless a row says otherwise, arrivals are the clock report's (ss, no
derate). The tree stage's own figures carry the 5% late derate and read
about 0.2 ns later.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Tree
     - Insertion (ns)
     - Spread (ns)
     - Other
   * - A: the plan, five binary cuts to 32 taps, gates over six leaves
       within 400 um, sized towards the mean
     - 3.88 to 4.94 (stage)
     - 1.06 (stage)
     - a gate on six leaves took 0.79 ns and gave its leaves 0.51 ns of
       slew
   * - B: four, four and two parts to 32 taps, gates over four leaves
     - 3.32 to 4.27 (stage)
     - 0.69 to 0.95 (stage)
     - 1,404 clock cells
   * - C: B with taps cut by span (300 um)
     - about 4.2 (stage)
     - 0.85 (stage)
     - 107 taps, each branch on about seven
   * - D: four, then six parts, taps of 20 loads within 800 um, mid
       buffers of up to six leaves, leaves within 300 um
     - mean 3.70 routed
     - 0.67 routed
     - 1,256 cells; sign-off: setup +2.299, hold +0.077, skew 0.822, 159
       ps of slew at tt on 197 register pins (clocks fails)
   * - E: D sized below each tap towards the tap's own late arrival,
       leaves before and after their parent
     - mean 3.68 routed
     - 0.55 to 0.60 routed
     - sign-off: setup +1.863, skew 0.813, 171 ps at tt (clocks fails)
   * - F: E with taps cut by region (band B, rows, spine, band D)
     - mean 3.94 routed
     - 0.84 routed
     - 42 taps, rejected
   * - G: E with gates over two leaves within 150 um
     - mean 3.73 routed
     - 0.63 routed
     - 1,370 cells, rejected
   * - H: E with one more cell before any tap early by 0.25 ns
     - unchanged
     - unchanged
     - no tap was that early, removed
   * - I: E with leaves split for 0.19 ns at ss, a setup target of +2.10
       ns at global route and the ECO, the smaller cell within 0.04 ns,
       and synthesis clock gates on enabled registers
     - 3.78 (sign-off)
     - 0.95 routed
     - sign-off: setup +2.562, clocks pass (135 ps), power 149.39 mW,
       clock power 12.91 mW, skew 0.958
   * - J: I with the stage margins re-derived, whole sign-off
     - 3.68 routed
     - 1.20 routed
     - electrical fails: 0.79 ns of slew at four leaves of one gate copy,
       whose three leaves lay 250 um apart
   * - K: J with gates and mid buffers split where their leaves see over
       0.35 ns at the largest size, and gates on three leaves within 250 um
     - 3.66 routed
     - 0.73 (stage), 0.62 routed
     - 1,278 cells, no slew over the limit in the ECO stage's report;
       taken into run r24

What the trials showed
----------------------

* Insertion follows the number of cell levels, and each level costs 0.4
  to 0.8 ns at ss with the slews that the levels give each other, so the
  two wider branch levels (trial D) gave the 0.25 ns that the 3.8 ns
  target needed over the binary cuts.
* The spread is set by a few branches at either end. The slowest are
  gates at the largest size on long leaf wires, and taps that reach band
  B through a channel between the table banks. The fastest are gate copies
  on one light leaf, which no gate size or clock delay buffer slows
  within the slew limits. Sizing takes the bulk (5% to 95% of arrivals)
  within about 0.3 ns, but not the ends.
* Register-to-register skew on timed paths, without variation, ran from
  -0.48 to +0.46 ns in trial E, where release 1.2's builder tree gave
  0.533 ns of sign-off skew with variation. The worst pairs join bank
  stages under different branches of the trunk, as design review row 25
  foresaw.
* Splitting taps by region or gates more finely costs a cell level or
  100 cells and gained nothing.
* The trials' estimates of clock-pin slew at ss read 0.03 to 0.05 ns
  under the routed figures, so the limits in ``flow/block.tcl`` keep that
  much in hand.

Not run
-------

No trial ran on more than one placement seed. A second seed moved the
clock network's power by 1.4 mW in the power trials of this release, so
differences of that order between trials are not significant.
