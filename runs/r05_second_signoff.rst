r05: routed layout of commit 2d5f829
====================================

The flow ran from synthesis to GDS in about five minutes at commit 2d5f829,
with the first fitted RC table supplied through RC_TABLE (the committed
table of 592f9ec was fitted to this run afterwards). The whole sign-off was
stopped after 16 minutes, while drc and lvs were running, to free the
machine for the next layout.

::

   PASS  structure, crossings, antenna, grid, electrical, gatesim, macros,
         corners, placement, power, routing, exceptions, constrained, clocks,
         sdc, ir, equiv, bench, coverage, mutants
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.032788 ns (at least 0), scan_in[0] to
           u_extender.u_subject_fill.beat_q[0][31]$_DFFE_PP_/SCD; 1 of 23804 endpoints miss
   FAIL  rtl          5 of 6 items passed
           fail registers: 46 of 11663 registers' next states differ from the RTL:
           u_extender.u_left_unit.later_q[0][1], ... peak3_q ... peak_fall3_q ...

Causes and fixes
----------------

* The only setup miss is a scan input in func mode. The func constraints
  gave the scan ports the shift-mode budget of 10 ns, which leaves 2.5 ns to
  reach a chain's first flop anywhere on the die. The tester drives these
  ports in shift mode only, so func mode now gives them the abutted ports'
  budget (5.0 ns in, 5.6 ns out) and shift mode keeps 10 ns.
* Synthesis re-encodes the prefix, peak and fall registers of both X-drop
  units, which the register-by-register comparison cannot follow. The
  netlist equals the synthesized one (equiv passes), and the project's
  equivalence check proves the placed netlist equal to the RTL, so the two
  units are listed under [[retimed]].
* The RC check of this run (make rc_check) found 66% of nets over 100 um
  within 10% of extraction with the fitted table, and the 100 worst setup
  slacks within 0.16 ns. A rerun of placement to finish from this run's
  scan-stitched database with the fitted table, on four threads in a
  scratch folder, gave a worst setup slack of -0.052 ns (scan_out[3]), and
  the margin check on it found losses of up to 1.345 ns from placement,
  0.560 ns from the clock tree and 0.346 ns from global route. The margins
  were raised to 1.35, 0.70 and 0.35 ns.
