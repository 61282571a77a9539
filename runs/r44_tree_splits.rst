r44: the late end of the core clock tree
========================================

Release 1.8 (run r43) fails sign-off's ``electrical`` check on two loads
of the tap net ``clock_tap15740`` (0.7501 ns of slew at ss), and four
clock figures that release 1.7 (run r41) listed as misses came out worse:
clock-pin slew 148.4 ps at tt (r41: 145.4), mean ``clk`` insertion 4.000
ns at ss (3.865), 2,007 clock cells (1,939) and a tree-stage spread of
0.838 ns (0.698). This run finds the cause on r43's databases and tries
mends in the tree stage and the clock ECO. Every trial starts from r43's
placement (``5_place.odb`` of commit 6c0cac3, which the later commits of
release 1.8 did not change) and runs the later stages at 8 threads in a
build folder of its own. Figures named ``make clock_check`` come from
that target; the others from ``signoff run ... --only
power,electrical,clocks`` on the trial's layout.

Cause
-----

Timed on r43's own extraction of the routed database before the ECO, the
registers later than 4.33 ns at ss all hang on four taps:

============== ========== ===================================================
Tap            Registers  What is slow
============== ========== ===================================================
clock_tap15739 78         20 loads, three of them below row A and the rest
                          above it, 435 x 688 um; 0.75 ns of slew at its
                          loads; the ``u_bank2`` gates at 0.71 ns
clock_tap15713 68         sized to ``clkbuf_8`` on the placement's estimate
                          (0.41 ns); routed, 0.58 to 0.69 ns at its loads
clock_tap15733 45         ``clkbuf_8``, 0.52 ns routed
clock_tap15719 16         ``clkbuf_8``, 0.62 ns routed
============== ========== ===================================================

A gate's delay follows the slew at its clock pin: the ``u_bank2`` gates
took 0.63 ns behind 0.74 ns of slew, where a gate behind 0.43 ns took
0.51 ns. ``clock_tap15745`` has the same form as ``clock_tap15739`` (four
loads below row A, 0.76 ns on the tree stage's estimate). The ECO cannot
size a tap, so it kept the late end at 4.50 ns and delayed the rest of
the tree to within its 0.34 ns aim, with 442 delay cells.

The worst clock pins at tt are the trigger queue's leaves of 16 registers
spread over about 180 x 140 um at ``clkbuf_16``: the tree stage's
estimate gave them 0.18 to 0.19 ns at ss, under its split limit of 0.19
ns, and routed they saw 0.23 to 0.24 ns at ss and 0.145 ns at tt. r43's
worst, 148.4 ps, was a ``clkdlybuf4s18_2`` leaf at 0.219 ns at ss.

Trials
------

======= ============================================ ==============================================
Trial   Change                                       Result
======= ============================================ ==============================================
a       a tap whose loads see more than 0.55 ns       7 taps split; the branch nets took the extra
        (``clock_branch_slew``) at its largest size   taps and 13 tap inputs came out at up to
        is split in two at the tree stage             0.785 ns (``electrical`` fails); clock-pin slew
                                                      150.9 ps at tt (``clocks`` fails); clock power
                                                      18.79 mW
b       taps cut by side of the macro rows (below     tap inputs at 2.36 to 2.67 ns at the tree
        row A, between the rows, above row B)         stage (r43: 2.22 to 2.38 ns), the band taps
                                                      on the branch nets; global-route late end
                                                      4.757 ns, 574 delay cells in the ECO's first
                                                      round; stopped
c       each side of the macro rows a branch of its   branch nets 0.32 to 0.61 ns, but the trunk net
        own under the trunk                           0.945 ns at the tree stage; stopped
d       c with trial f's splits                       the trunk split into four; late end 4.50 ns
                                                      after the ECO, 236 delay cells; stopped
e       on r43's routed layout, each ECO round sizes  25 drivers split in the first round; the late
        or splits every driver whose registers see    end went to 4.98 ns in the second and the ECO
        more than 0.21 ns at ss                       added 712 delay cells in all; dropped
f       a tap, then each branch level up to the       tree-stage spread 0.663 ns, mean insertion
        trunk, is split while its loads see more      3.688 ns, 1,764 clock cells (``make
        than 0.55 ns at its largest size              clock_check``); 102 delay cells from the ECO;
                                                      ``electrical`` and ``clocks`` pass; clock power
                                                      18.59 mW, skew 0.324 ns; clock-pin slew 145.8
                                                      ps at tt, over r41's 145.4 (queue leaves)
g       f, and leaves split at 0.175 ns on the        0.677 ns, 3.684 ns, 1,860 cells; clock power
        estimate                                      18.59 mW; clock-pin slew 148.7 ps: one half
                                                      of a split queue leaf, sized to ``clkbuf_8``
                                                      on the estimate, saw 0.250 ns at ss
h       f, and leaves split at 0.18 ns                587 delay cells in the ECO's first round and a
                                                      late end of 4.27 ns; dropped
i       g, and each ECO round first sizes every       0.677 ns, 3.693 ns, 1,894 cells; 174 delay
        driver whose registers see more than 0.21     cells from the ECO; ``electrical``, ``clocks``
        ns at ss to the smallest size that meets it   and ``power`` pass; clock power 18.70 mW,
                                                      block 173.64 mW, skew 0.335 ns, port skew
                                                      0.120 ns, clock-pin slew 137.9 ps at tt
======= ============================================ ==============================================

Splitting late taps in the global-route balance had made the tree worse
in runs r27 and r31, since the extra load slowed every tap of the branch
(specification, Balance). Trial a shows the same on the tree stage.
Trial f splits the branch levels above the taps by the same rule, so no
net takes more load than its driver can carry at the largest size. The
trunk is split into two, three of the four branches into two and seven
taps, and the tap inputs stay where they were (2.15 to 2.41 ns at ss on
the tree stage's estimate, against 2.22 to 2.38 ns in r43). The tree
stage's late end moves from 4.461 to 4.139 ns, and the ECO's first round
finds the routed tree at 3.64 to 4.12 ns (r43: 3.90 to 4.50 ns).

Trials b to d keep the loads of each tap on one side of a macro row. That
moves the wire across the row onto a branch or the trunk, whose net then
carries it to every tap or branch below it. It made the tree later
rather than earlier, and was dropped for f's rule, which keeps the
crossing on a tap but splits that tap when its edge is slow.

Trial i's ECO pass finds 21 drivers over 0.21 ns in its first round and
six in its second. Five queue leaves stay over it at ``clkbuf_16``, the
largest size (0.212 to 0.225 ns at ss), and the worst clock pin is 137.9
ps at tt.

Kept
----

Trial i, in commit 32c93f8: the tap and branch splits of trial f and
``clock_leaf_split_slew`` (0.175 ns) in the tree stage, and
``clock_eco_sink_slew`` (0.21 ns) in the clock ECO. Against r43 on the
same placement:

=================================================== ========= ========= =========
Figure                                              r41 (1.7) r43 (1.8) trial i
=================================================== ========= ========= =========
clock-pin slew at tt (ps)                           145.4     148.4     137.9
mean ``clk`` insertion at ss, routed (ns)           3.865     4.000     3.693
clock cells on ``clk``                              1,939     2,007     1,894
spread at the clock tree stage (ns)                 0.698     0.838     0.677
slew at the tap net's loads at ss (ns)              ..        0.7501    passes
clock power, window (mW)                            18.61     18.76     18.70
=================================================== ========= ========= =========

The release run r45 builds it from a clean checkout.

Not done
--------

* Trials a to h were not signed off in full; only the checks named ran.
* Trial e's late end of 4.98 ns was not traced to a cell.
* The five drivers that stay over 0.21 ns at their largest size were not
  split.
