r18: clock tree trials on the release 1.1 layout
=================================================

Release 1.1 (run r16) has 4.40 to 4.98 ns of insertion on ``clk`` at ss
and 0.530 ns of sign-off skew, against the 0.25 ns aim of the
specification's Clock tree section. Run r11 found the tree's depth set by
the balance between the gated and the free branches. This run read the
tree of the r16 layout once more and tried four changes, each aimed at a
cause seen in it. None is adopted.

What the tree holds
-------------------

The layout rebuilt from 374aa31 is that of r16 (``final.def`` equal byte
for byte). ``make clock_report`` gives 2,552 cells on the clock network
(1,892 ``clkbuf_8``, 210 ``clkbuf_16``, 268 smaller buffers and the 182
gates) and 288 mm of routed clock wire. The builder reports 12 to 13
levels, 1,766 leaf buffers for 11,504 sinks (6.5 each, against a fanout
limit of 20) and a slew aim of 131 ps at the registers at ss.

Two clock paths at ss, from the stage's timing of the routed layout:

* The earliest register (4.40 ns) in the subject fill, at the bottom
  right: eight ``clkbuf_16`` levels carry the clock from the left edge pin
  to 2.2 mm along the die (2.96 ns at the input of the eighth), then four
  ``clkbuf_2`` levels within 100 um add 0.87 ns before the leaf buffer.
  Those four levels are the builder's padding towards the gated branches.
* The latest register (4.98 ns), behind an ingress FIFO gate 1 mm from the
  pin: the clock reaches the gate after eight levels at 3.43 ns, and the
  gate with the three levels behind it adds 1.56 ns.

Each level costs 0.35 to 0.45 ns at ss, whatever its wire, so the
insertion follows the number of levels, and the free branches are padded
to the gated ones.

Trials
------

Trials A to C changed the clock tree stage only and are read at that
stage (the builder's estimate with placement parasitics, at ss). Trial D
ran the whole layout and sign-off's timing group (``signoff run --only
timing``), beside a run of the same group on the unchanged layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Trial
     - Tree
     - Latency (ns)
     - Skew (ns)
     - Other
   * - release 1.1, stage estimate
     - 12 to 13 levels, 1,766 leaves
     - 4.233 to 4.573
     - 0.340
     - slew at a register 132 ps
   * - A: the builder may copy clock gates
     - 569 gates, 12 to 17 levels, 1,366 leaves
     - 4.482 to 4.774
     - 0.293
     - slew 161 ps
   * - B: up to 1,000 um between tree cells
     - unchanged
     - 4.233 to 4.573
     - 0.340
     - the same cells
   * - C: leaf clusters of up to 20 sinks within 150 um
     - 12 to 15 levels, 1,238 leaves
     - 4.471 to 4.765
     - 0.294
     - slew 190 ps
   * - release 1.1, sign-off timing
     - as built
     - mean 4.720
     - 0.530
     - setup +2.037, hold +0.071, port skew 0.171
   * - D: routed tree evened out on extracted parasitics, by skew alone,
       ahead of the ECO's repairs
     - 1,017 cells and connections changed
     - mean 5.076
     - 0.434
     - setup +1.871, hold +0.037, port skew 0.165

Trial D, judged by timing instead of skew, undid its only round (hold at
-58 ps). Judged by skew, it moved the early sinks later: the spread of
arrivals at ss fell from 0.580 to 0.350 ns, but the mean arrival of
``clk`` rose by 0.36 ns and ``s_axi_aclk`` was left 0.32 ns ahead of it,
which the clock tree stage had balanced.

Decision
--------

Every trial that lowered the skew did so by 0.05 to 0.1 ns and added 0.25
to 0.36 ns of insertion, and D also halved the hold slack. The chip budgets
the insertion at each of its four engines, so the release 1.1 tree stands.
What limits it is as in r11: the depth that the gated branches set, at
0.35 to 0.45 ns a level at ss. A shallower tree needs levels that the
builder does not make, such as a trunk of a few strong buffers to the
sinks' centre with the gated branches hung at equal depth (r11's own
levels came to 1.0 ns of spread for want of that balance).

Not run
-------

No whole sign-off ran on any trial. The trials' figures rest on the SRAMs'
typical view.
