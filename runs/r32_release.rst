r32: release 1.5
================

Release run of commit f9a3c8e from a clean checkout with an empty build
folder: ``make all``, ``make views`` (manifest names f9a3c8e), then
``make signoff SIGNOFF_FLAGS=--record``. The RTL carries the 19 clock
gates of run r29, and the global-route balance keeps its best round and
sets the AXI root chain again (run r31). The record is ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF FAIL hsp_engine (not signed off): 27 passed; failed: goals``.
Every check but ``goals`` passed, DRC and LVS included. The goals failed
on three items:

* ``clock_skew_ns`` 0.47457 ns against 0.40 ns.
* The pending rows of ``clock_power_mw`` and ``power_mw`` named goals
  that now pass, and sign-off asks for such a row to be removed. They are
  removed after the run, and the skew goal is listed in their place, so
  the run's verdict would read SIGNOFF OPEN with the pending file of the
  release commit. That was not run again.

``make signoff`` ended ``FAILED: signoff rc_check margin_check
clock_check``. The RC table (62.7%) and the clock check (tree-stage
spread 0.633 ns, 1,765 clock cells) fail as listed. ``margin_check`` is
new: the clock-tree margin of 0.25 ns is short of two endpoints (largest
loss 0.392 ns) and the global-route margin of 0.24 ns of one (0.255 ns).
The margins were derived on release 1.4 and were not derived again.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r24 (1.3)
     - r28 (1.4)
     - r32 (1.5)
   * - clock network power (goal 13.0 mW)
     - 12.96
     - 14.28
     - 12.64
   * - block power (goal 149.0 mW)
     - 149.40
     - 150.76
     - 144.26
   * - register power (mW)
     - 18.77
     - 18.78
     - 13.90
   * - sign-off clock skew (goal 0.40 ns)
     - 0.822
     - 0.395
     - 0.475
   * - port skew (goal 0.25 ns)
     - 0.373
     - 0.154
     - 0.152
   * - skew, port skew, clock power at seed 3
     - n/a
     - 0.496, 0.273, 14.10
     - 0.455, 0.151, 12.19
   * - setup slack at ss (goal +2.037 ns)
     - +2.476
     - +2.354
     - +2.349
   * - hold slack at ff (ns)
     - n/a
     - +0.070
     - +0.063
   * - clock-pin slew at tt (aim 140 ps)
     - 139
     - 149.3
     - 145.3
   * - ``s_axi_aclk`` mean against ``clk`` at ss (aim 0.1 ns)
     - n/a
     - 0.24 early
     - 0.056 late
   * - mean ``clk`` insertion at ss, routed (aim 3.8 ns)
     - 3.760
     - 3.745
     - 3.773
   * - clock cells on ``clk`` (bar 1,300)
     - 1,290
     - 1,651
     - 1,765
   * - clock wire, both clocks (mm)
     - 245
     - 230
     - 247
   * - hold repair cells
     - 466
     - 286
     - 302
   * - placed cells (goal 44,298)
     - 42,180
     - 42,178
     - 42,168
   * - cell area (um2)
     - n/a
     - 539,559
     - 540,602
   * - IR drop
     - n/a
     - 0.77%
     - 0.76%

Clock power by level (``make clock_power_levels``, ``clk``, mW): root
0.080, trunk 0.097, branches 0.385, taps 2.211, gates 1.557, mid buffers
1.268, leaves 6.442, delay cells 0.478. Against r28 (run r29) the leaves
fall from 8.34 to 6.44 mW and the gates rise from 1.39 to 1.56 mW, since
the new gates close the leaves below them in most cycles. Power groups
(``make power_groups``): clock network 12.636 mW, registers 13.895,
combinational logic 1.971, repair and hold buffers 3.832, SRAMs 31.922
and 80.0 for the macros' 8 mW each.

Why the skew missed
-------------------

With the gated RTL the tree holds 19 more gates and their copies. The
global-route balance ran four rounds at 0.761, 0.522, 0.503 and 0.503 ns
of derated spread and kept the third. The late end (4.44 ns derated)
did not move after the first round, for the reasons run r29 gives: a
delay cell goes in by a subtree's mean, and the smallest delay step is
larger than the window (design review, row 43). The AXI balance undid its
only round (0.144 against 0.087 ns) and kept its tree as built.

Other checks
------------

* Views from the clean tree, Liberty comparison of 204 figures within
  10.6 ps, LVS of the netlist with supplies clean, hand-off tables and
  their bad case pass.
* ``make register_groups`` and ``make clock_power_levels`` pass on the
  run's power data, with their bad cases.
* Second seed: the same commit at placement seed 3, sign-off subset of
  slack, clocks, power and electrical, all passing (skew 0.455 ns, port
  skew 0.151 ns, clock power 12.19 mW, block power 143.69 mW, setup
  +2.462 ns, hold +0.083 ns).

Not run
-------

* The pin order file and the abstract's pins were not compared with
  r28's. The outline, macro places and pin settings were not changed.
* The layout picture was not drawn again; the README shows r28's.
* The hold slack at the lockup latch's D was not read from this run.
* The worst setup paths were not extracted into this record.
* No second release build of the tag.
