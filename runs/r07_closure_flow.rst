r07: flow order, hold repair, stage margins and seed trials
============================================================

These trials ran the flow from synthesis to GDS (``make all``) at commits
3b9f63e to 8d1e72a, on the frozen RTL of 7fcc1f9, each followed by
``make margin_check`` and, where the layout changed, ``signoff run --only
slack,electrical,clocks``. The last of them (commit 8d1e72a, built twice
with the same DEF) is the layout that run r09 signs off.

Flow order
----------

Port buffers and the per-load tie cells were inserted in the clock-tree
stage, after placement, scan ordering and the placement repair. They now go
in ahead of global placement, and the scan ports get their buffers once the
chains are stitched. The first layout built this way failed sign-off's
``port_buffers`` item::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axi_wdata[27], s_axi_wstrb[0], s_axi_wstrb[2]

Timing repair in the placement stage removes buffers that it finds of no
use, and it took these three. The net between each port and its buffer is
now held (dont_touch), and the electrical check passes again (19 of 19).

The ECO stage no longer reads SPEF from a sign-off output folder
(``ECO_SPEF_DIR``). It extracts its own, so its result follows from the
committed files and the routed database only. The RC table was not an
input of the stages' stamps either, and now is.

Hold repair before routing
--------------------------

In r06 the ECO stage repaired hold with the same 0.05 ns margin as the
earlier stages. The repair also pads endpoints that meet the margin
narrowly, so the ECO added 587 hold buffers after routing, and these took
up to 0.065 ns of setup from the routed database's worst endpoints. The
hold margin is now derived from the hold lost between global route and
sign-off, the clock-tree and global-route stages repair to it without
padding, and the ECO repairs only endpoints that miss hold on the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - 8d1e72a
   * - hold buffers, clock-tree stage
     - 33
     - 1
   * - hold buffers, global-route stage
     - 1,686
     - 4
   * - cells added by the ECO
     - 587 (hold buffers)
     - 0
   * - nets routed again by the ECO
     - 1,220
     - 0
   * - hold, fast corner, extracted by the flow
     - +0.111 ns
     - +0.057 ns
   * - standard-cell area
     - 2,651,830 um2
     - 2,646,043 um2

Hold measured by margin_check (fast corner, 200 worst endpoints after
global route) lost at most 0.002 ns by sign-off extraction in the run at
5cd3481, so the margin of 0.05 ns is that loss with a guard of 0.05 ns. The
sign-off command measured +0.051 ns of hold on that run's layout (``--only
slack,electrical,clocks``: all three pass).

Stage margins
-------------

The margins of r06 (1.35, 0.70, 0.35 and 0 ns) came from an earlier run.
With the new flow order the first run lost more than those margins at every
stage. Margins and losses move together, because a larger margin repairs
more endpoints and changes which ones are the 200 worst. Each step set the
margins to the losses measured on the run before plus a guard of 0.1 ns,
and the next run was measured again.

.. list-table:: Margin and largest loss (ns) of each stage's 200 worst endpoints
   :header-rows: 1

   * - Stage
     - r06 margin / loss
     - new order, r06 margins
     - 5cd3481 margin / loss
     - 8d1e72a margin / loss
   * - place
     - 1.35 / 0.689
     - 1.35 / 1.675
     - 1.78 / 0.869
     - 0.97 / 0.675
   * - clock tree
     - 0.70 / 0.599
     - 0.70 / 0.958
     - 1.06 / 0.651
     - 0.75 / 0.599
   * - global route
     - 0.35 / 0.179
     - 0.35 / 0.412
     - 0.51 / 0.112
     - 0.21 / 0.129
   * - detailed route
     - 0 / 0.065
     - 0 / 0.099
     - 0.20 / 0.060
     - 0.16 / 0.038
   * - hold (global route)
     - n/a
     - 0.05 / 0.002
     - 0.05 / 0.002
     - 0.05 / 0.013

At 8d1e72a every stage covers its loss and margin_check passes. The
detailed-route loss is no longer from the ECO, which adds nothing. It comes
from the fill stage: the ECO's output and the routed database time alike,
and the filled database loses up to 0.099 ns (mean 0.030 ns) on the same
endpoints in the first run of the new order. The ECO's setup repair therefore aims at the
detailed-route margin. Worst setup slack on the flow's extraction is
+2.204 ns at 8d1e72a against +2.039 ns in r06, for slightly less area.

The placement loss is mostly the clock tree: placement times with ideal
clocks, and the tree's insertion delay of about 4.8 ns at the slow corner
spreads by up to 0.7 ns between a launching and a capturing register.

Spine routing capacity
----------------------

The seed trials (``make seed_trials``) run the placement stages again at
seeds 1 and 3 from the same power grid, and report the placement stage's
trial global route. Seed 2 is the flow's own.

.. list-table::
   :header-rows: 1

   * - Flow, seed
     - overflow at the end
     - first-pass overflow (tracks)
     - tightest area, share of die above 100%
   * - r06 flow, 1
     - 0
     - 13,130
     - 120% at (1007, 690), 0.7%
   * - r06 flow, 2
     - 0
     - 12,576
     - 114% at (1670, 1187), 0.3%
   * - r06 flow, 3
     - 0
     - 12,331
     - 113% at (2153, 676), 0.3%
   * - 8d1e72a, 1
     - 0
     - 9,881
     - 116% at (897, 759), 0.6%
   * - 8d1e72a, 2
     - 0
     - 12,883
     - 113% at (1049, 317), 0.4%
   * - 8d1e72a, 3
     - 0
     - 10,186
     - 119% at (580, 386), 0.6%

The global route of the fixed seed after the clock tree has no overflow at
8d1e72a, as in r06. The seed dependence of r02 (1,626, 0 and 6,044 tracks)
does not appear with the current netlist and floorplan: every seed routes
without overflow at the end. The tightest areas of the r06 flow sat on the
top faces of row A, where each table bank has 74 of its pins (port 0) and
the subject buffer 35. A partial blockage of 50% over a 20 um band above
row A now guides global placement there (it is removed before the placed
DEF is written, since DEF readers refuse a soft partial blockage). It
lowered the first-pass overflow at seeds 1 and 3 by about a fifth and moved
the tightest spots off the pin faces, to the spine and to the channel
between the first two banks, which the hit bus crosses. The peaks of
113% to 120% are measured against what detailed routing can fill, not
against the track count, and none overflows.

The router also prints a count of gcell edges "short of tracks" (57 at
seeds 1 and 3 in r06's flow and at seed 3 here); no gcell of the final
congestion report is over capacity with it, and we did not trace it
further.

Not checked
-----------

* No congestion map was drawn: the router writes its congestion report
  only where overflow remains, and none did. The locations above are the
  router's tightest area.
* The whole sign-off was not run on these trials; run r09 runs it on the
  layout of 8d1e72a's flow.
