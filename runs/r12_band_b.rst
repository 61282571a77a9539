r12: band B sized from what is placed there
===========================================

Band B ran 300 um from the core bottom to row A, about 16% of the core
height, for the hit ingress, the four bank pipelines, the subject fill and
the HSP output that the plan puts there. The placer puts almost none of
that there (run r02), so we measured what the placed design holds below
row A and tried smaller bands, each giving its height to the spine. The
die, the pin order and the macro orientations did not change.

Every trial ran the placement stages of the flow at commit 3aaea8b with
only ``band_b_height`` changed, at placement seed 2 (``make place``) and
at seeds 1 and 3 (``make seed_trials``), with 8 threads. Figures come from
the place stage's log and reports (the trial global route after placement,
and setup at ss_100C_1v60 with ideal clocks) and from the placed DEF.
Cells were given to units by instance name; the unnamed gates that
synthesis leaves were given the unit of the named cells they connect to.
Each seed at 150 um was placed twice and gave the same DEF both times.

What band B holds
-----------------

At 300 um, band B held 21,600 to 25,100 um2 of cells over the three
seeds, 2.4% to 2.8% of its 892,000 um2. At seed 2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area in band B (um2)
     - Where
   * - subject fill (beat register, port-0 write data and address)
     - 9,609
     - under the subject buffer, at its port-0 face
   * - table banks (port-1 read-data capture)
     - 9,722
     - under the banks, at the ``dout1`` face
   * - HSP output
     - 2,559
     - under row A near the last channel
   * - port buffers
     - 2,075
     - along the bottom edge
   * - hit ingress
     - 278
     -

The hit ingress registers, the steering and the four bank FIFOs are
placed in the spine beside the bank pipelines, with the centre of the
input registers 480 to 780 um above the bottom edge. Two thirds of the
band's cells lay within 75 um of row A and a quarter within 75 um of the
pins. The 150 um of height between them held about 200 cells.

What sets the height is routing, not cells. Counting the nets with a pin
in band B across vertical cuts, the busiest cut (x 2,240 um, at the left
edge of the subject buffer, where the subject stream, the buffer's port 0
and the HSP records meet the last channel of row A) carries about 217
nets, at 300 um as at 150 um. A 150 um band offers 441 met1 and 220 met3
tracks there, so it is used to about a third, and a 100 um band to about
a half.

Trials
------

We tried 200, 150 and 100 um against the 300 um baseline. Row A stands on
the 6.9 um grid of its top edges, so the bands came out at 303.1, 201.3,
151.3 and 103.0 um, and the spine grew from 471.2 um to 574.7, 623.0 and
671.3 um. The left-edge pins keep their order and spread over the taller
spine. We also repeated the plan's placement once at 300 um: a region over
band B held every named cell of the ingress, the banks, the subject fill
and the HSP output (3,854 cells) during global placement.

.. list-table:: Placement and trial global route per seed
   :header-rows: 1

   * - Band B (um)
     - Seed
     - Overflow, first routes
     - Overflow, final
     - Tightest area
     - Die above 100%
     - Trial-route wire (um)
     - WNS (ns)
     - Hit inputs (ns)
     - Hit pin to first gate (um)
     - Hit path to banks (um)
   * - 300
     - 1
     - 9,881
     - 0
     - 116%
     - 0.6%
     - 3,709,267
     - +2.02
     - +2.30
     - 409
     - 2,110
   * - 300
     - 2
     - 12,883
     - 0
     - 113%
     - 0.4%
     - 3,678,310
     - +1.60
     - +2.78
     - 936
     - 2,090
   * - 300
     - 3
     - 10,186
     - 0
     - 119%
     - 0.6%
     - 3,667,853
     - +1.97
     - +2.36
     - 845
     - 2,146
   * - 200
     - 1
     - 11,546
     - 0
     - 113%
     - 0.4%
     - 3,683,744
     - +1.82
     - +2.10
     - 359
     - 2,041
   * - 200
     - 2
     - 9,878
     - 0
     - 121%
     - 0.2%
     - 3,644,566
     - +2.08
     - +2.13
     - 905
     - 2,142
   * - 200
     - 3
     - 8,717
     - 0
     - 119%
     - 0.3%
     - 3,696,288
     - +1.56
     - +1.98
     - 862
     - 2,151
   * - 150
     - 1
     - 9,949
     - 0
     - 113%
     - 0.3%
     - 3,621,616
     - +2.10
     - +3.05
     - 784
     - 2,018
   * - 150
     - 2
     - 9,311
     - 0
     - 119%
     - 0.3%
     - 3,627,895
     - +1.56
     - +2.78
     - 869
     - 2,120
   * - 150
     - 3
     - 9,167
     - 0
     - 119%
     - 0.2%
     - 3,633,070
     - +1.78
     - +2.87
     - 846
     - 2,104
   * - 100
     - 1
     - 12,231
     - 0
     - 114%
     - 0.1%
     - 3,566,844
     - +1.87
     - +2.56
     - 716
     - 1,979
   * - 100
     - 2
     - 10,515
     - 0
     - 110%
     - 0.1%
     - 3,618,411
     - +1.80
     - +1.81
     - 821
     - 2,118
   * - 100
     - 3
     - 10,459
     - 0
     - 111%
     - 0.1%
     - 3,610,532
     - +2.05
     - +2.28
     - 772
     - 2,102
   * - 300, plan region
     - 2
     - 445,407
     - 366,074
     - 3,719%
     - 33.6%
     - 13,076,632
     - -0.31
     - +2.40
     - 877
     - 2,216

The overflow columns are in tracks. The tightest area is the fullest
gcell against what detailed routing can fill. Hit inputs is the worst setup
slack from a ``hit_`` port. The hit pin to first gate is the distance from
each hit input pin, through its port buffer and any repair buffers, to
the farthest gate or flop that it drives, averaged over the 86 input pins.
The hit path to banks adds the distances between the centres of the pins,
the input registers, the steering registers, each bank's FIFO, that bank's
registers and its port-1 address pins, averaged over the four banks. TNS
was 0 in every run but the plan region (-1.43 ns).

The trial route used the full track capacity of every layer, while the
flow's own global route derates met1 to met4 by 10 to 15%. Every run but
the plan region ended with no overflow.

.. list-table:: Means over the three seeds
   :header-rows: 1

   * - Band B (um)
     - Overflow, first routes
     - Die above 100%
     - Trial-route wire (um)
     - Global placement HPWL (um)
     - WNS (ns)
     - Hit inputs (ns)
     - Hit path to banks, mean / bank 3 (um)
   * - 300 (before)
     - 10,983
     - 0.53%
     - 3,685,143
     - 2,296,497
     - +1.86
     - +2.48
     - 2,115 / 2,773
   * - 200
     - 10,047
     - 0.30%
     - 3,674,866
     - 2,295,625
     - +1.82
     - +2.07
     - 2,111 / 2,716
   * - 150 (after)
     - 9,476
     - 0.27%
     - 3,627,527
     - 2,252,772
     - +1.81
     - +2.90
     - 2,081 / 2,675
   * - 100
     - 11,068
     - 0.10%
     - 3,598,596
     - 2,226,356
     - +1.91
     - +2.22
     - 2,066 / 2,649

Seed 2 at 300 and 150 um, from the place stage's log::

   300 um  [INFO GRT-9038] Overflow of the first routes: 12883 tracks on 10882 gcell edges, 10882 edges short of tracks.
   300 um  [INFO GRT-9011] Tightest area (1048.8, 317.4) (1076.4, 345.0) um: 113% of what detailed routing can fill; 0.4% of the die is above 100%.
   300 um  [INFO GRT-0018] Total wirelength: 3678310 um
   150 um  [INFO GRT-9038] Overflow of the first routes: 9311 tracks on 8363 gcell edges, 8363 edges short of tracks.
   150 um  [INFO GRT-9011] Tightest area (579.6, 289.8) (607.2, 317.4) um: 119% of what detailed routing can fill; 0.3% of the die is above 100%.
   150 um  [INFO GRT-0018] Total wirelength: 3627895 um

Diagnosis
---------

* The spine is where the design is placed, so band B only adds distance.
  Cutting it shortens the trial-route wire steadily, by 1.6% at 150 um and
  2.3% at 100 um, and halves the share of the die above routing capacity.
* The hit path barely shortens. The ingress registers follow the spine's
  logic, which spreads into the extra height. The distance from the hit
  pins to their first gates (360 to 940 um) moves more with the seed than
  with the band. The path to the banks falls by 1.6% on average and by
  about 100 um to the farthest bank.
* Placed timing does not change beyond the spread of the seeds. The worst
  paths stay inside the ingress (credit and steering logic) and are
  bound by logic depth. At 100 um, seed 1's worst path moved to a matrix
  read-data register and the X-drop unit's prefix stage. None of these
  worst paths passes through a macro, whose timing the kit gives only in
  a typical view.
* The plan's placement is far worse: the region filled band B at 20% and
  drew the rest of the design after it, the wire grew 3.5 times and the
  trial route could not clear its overflow. This confirms run r02.

Decision
--------

Band B is 150 um (``band_b_height`` in ``flow/block.tcl``). It had the
lowest first-route overflow on average, 1.6% less wire, and the best hit
input slack, and it keeps a third of its horizontal tracks in use at the
busiest cut. 100 um saves another 0.8% of wire but brought the overflow
back to the baseline, lowered the hit input slack and would use half the
band's tracks at that cut, which we did not want to stake on a trial
route. The spine is now 623 um high. The die stays 2,963.78 x 1,863.20
um, and the bottom pins keep their places.

On the placed DEF of seed 2, ``make floorplan_check`` passes and
``make early`` gives SIGNOFF PARTIAL, its best verdict (the lock item is
not applicable in a checkout without the shared lock)::

   floorplan check: pass
   PASS  exceptions   3 of 3 items passed, 96 s
   PASS  constrained  19 of 19 items passed, 96 s
   PASS  sdc          21 of 21 items passed, 98 s
   PASS  placement    2 of 2 items passed, 230 s
   SIGNOFF PARTIAL hsp_engine (not signed off): 4 passed; not applicable: lock; ...

Not run
-------

* No clock tree, global route with the flow's derating, detailed route,
  sign-off or IR analysis was run on the new floorplan. Row A moved down
  by 152 um against the met5 straps.
* Heights between the candidates (125 and 175 um) were not tried.
* The plan region was tried at one seed, with the named cells only and
  one region over the whole band. Per-bank regions were not tried.
* The left-edge pins now spread from y 600.4 to 1183.4 um instead of
  752.2 to 1183.4 um (floorplan log), in the same order. The pin positions in the
  integration notes come from the views build and change with the next
  one.
