r02: floorplan trials before the first full placement
=====================================================

The floorplan was tried on interim netlists of the full design. Each trial
ran global placement and a trial global route, and was judged on the
congestion report and the placement picture.

Channel blockages
-----------------

Soft blockages only at the mouths of the channels between macros left the
placer free to fill the channels, and the trial route overflowed on 16,183
tracks. With soft blockages over the whole channel width the overflow fell
to 6,460. The flow keeps whole-channel blockages.

Row B bottom edge
-----------------

The query buffer is shorter than the matrix copies. With each macro of row B
at its own height, the query buffer left a notch in the spine that the
placer filled. Aligning the bottom edges of row B reduced the worst overflow
over three seeds from above 11,000 to 3,542.

Density and seed
----------------

Placement densities of 0.5 and 0.8 were worse than 0.7. At 0.7 the trial
route overflow moved strongly with the placement seed (1,626, 0 and 6,044
for seeds 1, 2 and 3), which shows that the spine is close to its routing
capacity. We fixed density 0.70 and seed 2 in flow/block.tcl and take the
final decision from global routing after the clock tree, not from this
estimate.

Band B
------

The plan puts the hit ingress and the bank pipelines in band B, below the
table banks. The placer pulls them into the spine because in MX the write
ports of the banks face up. A region that forced them into band B raised the
trial overflow to about 405,000, so it was dropped. Band B therefore holds
little logic, and the write-register copies of the plan are not needed. This
departs from the plan and is noted in the specification's floorplan section.
