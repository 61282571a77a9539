r14: mutant review draws, seeds 2 and 3
=======================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic. The default draw was answered in full at e0807af (test
plan, Mutants). A review draw takes other mutants with ``--seed N``, and
the draw with seed 2 had left five survivors without analysis. We ran the
draws with seeds 2 and 3 on commit 3aaea8b, answered every survivor, and
ran them again on commit 74568b2 with the new tests. Each run was::

   signoff run signoff/hsp_engine.toml --only mutants --seed N -j 3 --out build/mut_seedN_...

The default draw (``--only mutants``) and ``--only bench,coverage`` then
ran on 74568b2. The RTL is 7fcc1f9's in every run.

Survivors and answers
---------------------

Both draws were within the bars before the change, with these survivors::

   seed 2: survivor 22 (all): rtl/hit_ingress.sv:277: bit 1 of '{1'b0, slot_length1} + 12'(REACH)' stuck at 0
           survivor 23 (all): rtl/axi_regs.sv:161: '~ack' stuck at 1, in the logic of u_regs.handshake_idle
           survivor 103 (control): rtl/xdrop_lane.sv:19: u_extender.g_pair[3].u_right_lane.port_enable stuck at 1
           survivor 105 (control): rtl/window_loader.sv:136: u_extender.u_window_loader.next_valid_q is never reset
           survivor 107 (control): rtl/hit_ingress.sv:143: bit 1 of 'slot_subject[port_slot] <= port_subject' stuck at 1
   seed 3: survivor 15 (all): rtl/reset_sync.sv:23: u_axi_reset.reset_n stuck at 1 in 'scan_mode ? reset_n : stage2'
           survivor 18 (all): rtl/hsp_engine.sv:132: axi_running stuck at 1 in '~axi_running'
           survivor 31 (all): rtl/xdrop_unit.sv:221: u_extender.u_left_unit.step7_q[0] stuck at 1
           survivor 95 (control): rtl/extend_control.sv:246: current_valid_q inverted in early_end
           survivor 103 (control): rtl/reset_sync.sv:23: scan_mode stuck at 1, in the logic of u_core_reset.sync_reset_n
           survivor 104 (control): rtl/xdrop_unit.sv:317: u_extender.u_left_unit.result_valid is never reset

Three were gaps in the bench:

* Seed 2, mutant 22 makes the base grow by 2 less after a slot-1 subject
  whose length is 2 or 3 mod 4. The wrap of ``subject_boundary`` came from
  random lengths and never fell within a few residues of the limit. The
  wrapping subject is now a slot-1 subject of such a length that lands the
  base exactly one past the limit.
* Seed 2, mutant 107 makes bit 12 of the slot-1 subject index follow the
  port's index. No run came near subject 4096. ``subject_boundary`` now
  sends short subjects up to 4097 with a trigger in each closing beat from
  4094 on.
* Seed 3, mutant 15 loses the AXI reset in test mode, and the bench never
  raised ``scan_mode``. ``axi_reset`` now ends with an AXI reset and a core
  reset in test mode.

Each new case failed on its mutant in the sign-off's own mutant build
before the draws were repeated, and every run passed without a mutant::

   mutant 22:  ERROR hits accepted 56 cycles after the wrapping subject closed, within the table clear
   mutant 107: ERROR unexpected HSP {q_start 581 s_start 29 length 1 score 15 subject 8191 edges L0 R0 top 0}
   mutant 15:  ERROR AXI ports not low as s_axi_aresetn fell: awready 1 wready 1 arready 1 bvalid 0 rvalid 0

Five survivors are equivalent at the ports under the interface, and the
test plan gives the argument for each: seed 2 mutants 23, 103 and 105, and
seed 3 mutants 31 and 104. Three stay open, because the interface allows
what they change: seed 3 mutant 18 (the core does not see the AXI reset),
95 (no early end of an extension) and 103 (the core reset released without
its synchroniser).

Mutant 18 led to a finding. A bench that reads the matrix macros of the
RTL directly, built for this question and not kept, cut a full-strobe
matrix write with an AXI reset at steps of 3.125 ns after its handshake.
Up to 22 ns nothing was written, from 25 to 59 ns one to three of the four
bytes were written, and from 63 ns all four. The interface says that a cut
write has either been performed or not. The mutant always writes all
four, so it cannot be caught while the RTL stands.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Draw
     - 3aaea8b
     - 74568b2
   * - seed 2, all
     - 28 of 30 (93.3%), survivors 22, 23
     - 29 of 30 (96.7%), survivor 23
   * - seed 2, control
     - 17 of 20 (85%), survivors 103, 105, 107
     - 18 of 20 (90%), survivors 103, 105
   * - seed 3, all
     - 27 of 30 (90%), survivors 15, 18, 31
     - 28 of 30 (93.3%), survivors 18, 31
   * - seed 3, control
     - 17 of 20 (85%), survivors 95, 103, 104
     - 17 of 20 (85%), survivors 95, 103, 104
   * - default, all
     - 29 of 30 at e0807af, survivor 24
     - 29 of 30 (96.7%), survivor 24
   * - default, control
     - 19 of 20 at e0807af, survivor 91
     - 19 of 20 (95%), survivor 91
   * - bench
     - 12 runs pass at e0807af
     - 12 runs pass (hits_per_cycle 3.93, cycles_per_extension 16.288)
   * - coverage
     - lines 99.5%, branches 99.1% at e0807af
     - lines 99.5% (1,116 of 1,122), branches 99.3% (424 of 427)

On 74568b2 the draws and the bench report::

   seed 2:  PASS  mutants      2 of 2 items passed, 436 s
            survivors 23 (all), 103 and 105 (control)
   seed 3:  PASS  mutants      2 of 2 items passed, 451 s
            survivors 18 and 31 (all), 95, 103 and 104 (control)
   default: PASS  mutants      2 of 2 items passed, 432 s
            survivors 24 (all) and 91 (control)
   PASS  bench        16 of 16 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 173 s

The bars are 26 of 30 and 14 of 20. Each draw took 7 to 8 minutes at
``-j 3``. ``subject_boundary`` grew from 15,228 to 37,942 cycles (0.3 s to
0.7 s in the mutant build) and ``axi_reset`` from 7,590 to 7,914 cycles.
Both new cases also pass in the simulator (four-state) on the RTL.

Not run
-------

* The default draw and bench and coverage were not run again at 3aaea8b.
  Their "before" column is the test plan's result at e0807af, whose bench
  differs only in the write-back bound case.
* The sign-off's ``gatesim`` check and the whole sign-off were not run
  with the new cases. The two changed runs were built by hand against the
  synthesized netlist and the final netlist of the r10 layout, as that
  check prepares them, and passed on both from a random start and from all
  ones (up to 2.7 s and 0.6 s). The test-mode part drives ``scan_mode``
  high, which the netlists had not seen in the bench before.
* In the simulator, only ``subject_boundary`` and ``axi_reset`` ran.
