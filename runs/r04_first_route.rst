r04: first routed layout and first whole sign-off run
=====================================================

The clock tree, routing, ECO, fill and GDS stages ran for the first time on
a copy of the placement of 17:45 (the RTL of that time, before the hit side
was committed), and the whole sign-off ran on the result. The run used the
technology LEF's wire values and the scan stitch of that time.

Sign-off lines
--------------

::

   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7_0
           fail unread_input: 4 unread inputs not listed ...: s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  crossings    4 of 5 items passed
           fail synchroniser/rst_n: rst_n, s_axi_aresetn: matches no crossing that an earlier entry has not taken
   FAIL  antenna      0 of 1 items passed
           fail nets: 14 nets break an antenna rule: _06355_ on met4 at u_bank3.u_table.u_macro/addr0[3] (ratio 3808.27, at most 2952.08) ...
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 9 pins over; worst rebuffer2127/A 0.7925 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.031587 ns, scan_in[6] to u_bank0.test_spos[2]$_DFF_P_/SCD
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 161.49 ps (at most 150) ... 45 of 11601 pins over
   FAIL  lvs          10 of 12 items passed
           fail opens: 24 opens: net7622 is in 2 pieces, the smallest with ANTENNA_23/DIODE ...
           fail shorts: 8 shorts: VDD [ANTENNA_1/VPB ...] with u_ingress.base[0] ...
   PASS  ir, power, grid, placement, routing, parasitics, corners, bench, gatesim, coverage

equiv and rtl failed because the layout was older than the RTL. drc had not
ended after 31 minutes when the run was stopped for the next layout.

Causes and fixes
----------------

* The lockup latch and the four byte address bits of the AXI ports are
  intended, so they are listed with reasons. The reset entry of the
  crossings already takes both chains of each reset port, so the second
  entry was removed.
* Antennas: the kit's cell abstract gives the diode's pin a gate area, so
  the router counted each diode as a load and passed nets that sign-off
  fails. The flow now reads a run-time copy of the cell abstract without
  it. The opens and shorts at diodes came from the same repair.
* Clock-pin slew and the scan port miss came from the LEF's wire values,
  which the router's estimates and the tree builder trusted. A per-layer RC
  table fitted to extraction replaced them.
* The scan stitch sorted its bands the wrong way round, so each chain ran
  up and down the whole die: 327 scan nets crossed macro row B against 70
  functional nets, and global routing kept about 2,100 overflows. Sorted
  along each band first, the wire length fell from 8.2 m to 3.6 m and the
  overflow to 0.
