r46: the RC table's fit on release 1.8.1's layout
=================================================

Release 1.8.1 (run r45) gives 62.3% of nets over 100 um with a global-route
capacitance estimate within 10% of extraction (``make rc_check``), against
63.2% in release 1.8 (r43) and 63.0% in release 1.7 (r41). The placement of
r45 is r43's, and the RC table, the SDCs and the RTL did not change, so the
nets that left the band did so at the clock tree stage or after it. This
run looks for that cause net by net and measures how far the figure moves
between routes of one layout.

What was run
------------

All builds are clean clones with empty build folders at their pinned thread
counts.

* r45 again: a clean clone of 0a68777 (release 1.8.1) gives ``final.def``
  md5 9a042301..., the release layout, and 62.3%. Pulled to 93dad6c, which
  adds ``make rc_compare`` and ``make groute_draws``, its global-route stage
  gives a byte-identical database, so no later stage reran. The draws, fits
  and comparisons below ran in this build at 93dad6c to a2f62ca.
* r43 again: a clean clone of f5d15de (release 1.8, whose layout inputs are
  those of 6c0cac3) gives 63.2%.
* Global-route draws of r45 (``make groute_draws``, draws 11 and 12): the
  global and detailed route again from r45's clock tree database, with the
  global router's net order drawn anew (``GROUTE_SEED``). Nothing else of
  the layout changes.
* A draw of r43: r43's clock tree database routed at draw 11, by the same
  call added to release 1.8's global-route script in a scratch clone.
* Placement seed 3 of the release flow, in a scratch clone with
  ``placement_seed 3`` in ``flow/block.tcl``.
* ``make rc_compare`` of r45 against r43, against r43's draw 11 and against
  r45's draw 11: the share by kind of net, by pins and by zone of the die,
  and the nets that left or came into the band (``scripts/rc_compare.py``).
  It works on the check's listing, whose values have three decimals, so its
  share can differ from ``make rc_check``'s by 0.1 point.
* ``make rc_fit`` on the routes of r45 alone, and on r45 with its draws 11
  and 12 (``RC_FIT_WITH``), and a layout built with the second table (trial
  p below).

The figure over routes of one flow
----------------------------------

.. list-table:: ``make rc_check``, nets over 100 um within 10% of extraction
   :header-rows: 1

   * - Layout
     - Placement and tree
     - Global route
     - Within 10%
   * - r43
     - release 1.8
     - release draw
     - 63.2%
   * - r43, draw 11
     - release 1.8
     - draw 11
     - 62.3%
   * - r45
     - release 1.8.1
     - release draw
     - 62.3%
   * - r45, draw 11
     - release 1.8.1
     - draw 11
     - 62.4%
   * - r45, draw 12
     - release 1.8.1
     - draw 12
     - 62.1%
   * - seed 3
     - release 1.8.1 flow at placement seed 3
     - release draw
     - 62.1%

r43's own placement and tree, routed at another draw, gives 62.3%, the
figure of r45. The figures of one flow lie from 62.1% to 62.4% over five
routes, and r43's 63.2% is the best of six. The fall from r43 to r45 is
within what a new draw of the global route gives on r43's own layout.

Net by net
----------

``make rc_compare`` of r45 against r43 (counts, share within 10%, median
estimate over extraction):

.. list-table::
   :header-rows: 1

   * - Nets
     - r43
     - r45
     - r43 at draw 11
   * - all
     - 8,583, 63.2%, 1.003
     - 8,616, 62.3%, 1.004
     - 8,574, 62.2%, 1.003
   * - clock nets
     - 795, 58.0%, 1.082
     - 847, 58.9%, 1.082
     - 796, 57.5%, 1.085
   * - 2 pins
     - 2,315, 42.9%, 1.104
     - 2,320, 40.6%, 1.115
     - 2,308, 40.7%, 1.110
   * - 6 pins or more
     - 3,257, 76.8%, 0.959
     - 3,256, 77.3%, 0.959
     - 3,253, 76.4%, 0.959
   * - below the lower macro row
     - 511, 39.3%, 1.142
     - 516, 37.8%, 1.140
     - 507, 37.1%, 1.146
   * - lower macro row
     - 647, 34.3%, 1.140
     - 634, 30.9%, 1.159
     - 649, 30.7%, 1.149
   * - between the macro rows
     - 6,725, 69.6%, 0.981
     - 6,762, 69.3%, 0.982
     - 6,715, 69.2%, 0.981
   * - upper macro row
     - 454, 45.4%, 1.107
     - 456, 42.3%, 1.117
     - 457, 43.5%, 1.113

* Of the 7,747 nets of one name in r43 and r45, 1,104 left the band and 991
  came into it. Between r45 and its own draw 11, with the same placement
  and tree, 959 left and 937 came in. Nearly every long net's global route
  differs between two routes of one placement (of the synthesis-named nets
  over 100 um in both r43 and r45, under 2% have the same global-route
  lengths).
* r45 has 55 fewer nets in the band than r43. The macro rows and the bands
  below and above them lose 59, and the spine between the rows gains 4.
  r43 at draw 11 has the same shares in those zones as r45 (37.1%, 30.7%
  and 43.5% against 37.8%, 30.9% and 42.3%), so r43's better zones were its
  draw, not its tree.
* The clock nets of the new tree fit as before (58.9% against 58.0%); the
  leaves that the tree stage now splits at 0.175 ns fit best of them (80 of
  them, 82.5% within 10%). The clock ECO comes after the routed database
  that the check reads, so its sizing step cannot move the figure.

Why the table cannot follow these nets
--------------------------------------

* Between the macro rows, where 78% of the long nets run, 69% of nets are
  within 10% and the median estimate is 2% low. In the macro rows and in
  the bands below and above them the median estimate is 9% to 16% high and
  31% to 42% of nets are within 10%. Two-pin nets there (1,230 of them in r45,
  most between buffers that the repairs put in, and here counted by pin box:
  every net not wholly between the rows), extract at 0.148 fF per routed um,
  of which 0.088 fF to ground, against 0.171 and 0.113 fF for two-pin nets
  between the rows. The likely reason, not traced further, is that a wire
  over a macro or in an empty channel has fewer wires beneath it. Their global-route lengths are right (1.04 times the
  routed length). One value per layer cannot be low there and right in the
  spine.
* The fit rises with vias per um: over r45 and its two draws, nets with
  under 2 vias per 100 um extract at 0.82 of the fitted value, nets with 8
  or more at 1.02. The global-route estimate still ignores ``set_layer_rc -via -capacitance``:
  with 1 pF a cut on every cut layer, 10 of 43,769 nets changed, all of
  them nets without a global route.
* Refitting the table on r45's own routes gives 62.5% on them, and on r43's
  own routes 63.2%, the shares of the present table. Fitted on r45 and its
  draws 11 and 12 together, it gives 62.3%, 62.8% and 62.5% on the three.
* Fitted to OpenROAD's extraction of the routed database instead of the
  router's, the best table gives 61.1% on r45 and 62.2% on r43. The present
  table gives 56.4% and 57.4% against that extraction, whose median is 5%
  lower.

Trial p: the table fitted on three routes
-----------------------------------------

The table fitted on r45 and its draws 11 and 12 (``make rc_fit
RC_FIT_WITH=...``) raises met2's and met3's capacitance by 2% and met4's by
0.6%. Since every layout stage reads the table, a clean clone of 541373e
with that table gives a new placement (``5_place.def`` differs) and 62.5%
(10.0% below, 27.5% above). Only ``make rc_check`` ran on it. That is the
mean gain the fit showed on the three routes, and below 63.0%, so the table
was not taken; ``flow/rc_table.tcl`` stays as fitted in run r08.

Result
------

No flow change of release 1.8.1 lowered the fit, and none was found that
brings it to 63.0% on average: the release flow gives 62.1% to 62.4% over
its routes, and r43's 63.2% came from a favourable draw of the global
route, which a second draw of r43's own layout does not repeat. A flow
whose figure rests on which draw the router makes would be a choice among
draws, not a repair, so none was chosen. The RC table's fit stays listed in
``signoff/pending`` at 62.3% (r45) with this cause.
