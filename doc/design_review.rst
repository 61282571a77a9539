Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries
and corners, clocks, power, and the design's own hazards. Every finding
below has a failing case, and the plan was changed where a fix is given.
Rows 14 and 15 come from a second review of the fixed plan, which reopened
the reset handshake and the write-back rule. Rows 16 to 22 come from the
review of release 1.2's change to the reset rules, which makes a write cut
by a reset whole or absent (release 1.2). It worked each reset falling at
every ``clk`` edge from the handshake of a matrix, query or register write
or a read to a few edges past its response, staggered resets, power-up
with every flop unknown, and the shortest legal reset. Rows 23 to 31 come
from the review of release 1.3's clock tree (specification, Clock tree),
before its flow work. It worked insertion level by level at ss, skew with
on-chip variation, the gated branches from the smallest to the steering
stage and the lane gates, the SRAM clock pins, the AXI clock, hold at ff,
scan shift, slew and fanout, and the core reset's root wire, in which it
found no fault (0.55 ns on met3 at ss, 0.46 to 0.65 ns of slew).

Rows 42 to 46 come from the measurements and trials of release 1.5 (runs
r29 to r31 and r33) rather than from a review. Rows 47 to 50 come from the
measurements of release 1.6: the workload's activity on release 1.5.1's
layout (run r35), the stage margins and the ECO's hold (run r37) and the
proofs of the clock gates (run r36).

Rows 32 to 41 come from the review of the balanced tree (specification,
Clock tree) on trial t13 of run r27, with sign-off's nominal arrivals and
slacks at ss, tt and ff and the tree traced on the routed database with
sign-off's parasitics. It found no fault in these cases:

* Sign-off skew. The spread of nominal register and latch arrivals, the
  latch by its falling edge and without the SRAM pins, gives 0.366 ns at
  ss (``u_queue.g_entry[0].stored[25]`` at 3.587 ns to
  ``u_ingress.main_slot`` at 3.953 ns), 0.235 ns at tt and 0.160 ns at ff,
  as the Targets text says. Sign-off's extraction reads 0.05 ns later than
  the flow's at the late end.
* Delay cells across corners. A delay cell keeps 0.34 to 0.38 of its ss
  delay at ff, a tree buffer 0.33 to 0.36 and the clock mean 0.363, so
  registers behind one or two delay cells lie within 0.007 ns at ff of
  their ss offset scaled by 0.363. The clock gates keep only 0.27 to 0.30,
  and the ff spread (0.160 ns, release 1.3 0.241 ns) comes from them.
* Hold at ff. The worst is +0.066 ns (release 1.3 +0.061 ns), with 115
  hold cells (91 at the tree stage and 24 at global route) in place of 466.
  38 scan data pins are under 0.1 ns at ff, against 85.
* Scan shift. Of 11,602 scan data paths, 2 have a capture clock more than
  0.1 ns after the launch at ff (release 1.3: 296). The worst shift hold is
  +0.066 ns, from ``u_window_set1`` to ``u_window_loader``.
* The AXI clock. Its mean lies 0.021 ns after that of ``clk`` at ss and
  0.008 ns after at ff (release 1.3: 0.048 and 0.016 ns before), behind 14
  ``clkbuf_2`` at its root.
* SRAM clock pins. They lie 0.078 ns before to 0.039 ns after the register
  mean at ss (0.017 before to 0.022 after at ff), 15 of the 20 behind a
  delay cell. The half-cycle read paths keep +3.53 ns of setup at ss and
  +6.36 ns of hold at ff, and at the worst one the capture flop is clocked
  0.06 ns after the macro.
* Removal and splits. Sign-off traces all 11,631 clock pins to a port, and
  the incremental routing after each level moved no cell by more than
  4.9 um and left one gcell edge one track over, with free tracks.

Row 42 comes from the register power of release 1.4's layout (run r29,
``make register_groups``) and records release 1.5's clock gates. Row 50
comes from the check of those gates against release 1.4's RTL (run r36).
Rows 52 to 55 record the interface faults of release 1.7 that release 1.8
mends (run r42), and row 56 the clock tree fault of release 1.8 (runs r43
and r44).

Testbench runs are named by their ``+test=`` value. The Murphi models are
run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two hits on one table word, the second issued at the edge at which
       the first was decided. The first is written in the cycle in which
       the second reads the word, so the read is undefined, and the
       two-deep bypass no longer held the first when the second was tested.
       The second missed its trigger, and its whole-word write corrupted
       the other half.
     - high
     - The bank keeps the last three decided words with their addresses,
       and the newest match wins over the macro's read data.
     - ``+test=same_word`` (one word, 1 to 4 cycles apart, both halves),
       ``+test=model_cases``, Murphi bank pipeline model with a same-cycle
       read returning any value
   * - 2
     - Hits issued a whole beat at a time. One hit per bank per beat and a
       write-back on one bank stall the whole beat, giving 64 hits in 17
       cycles (3.76 per cycle). A beat with three hits for bank 0 holds a
       bank-2 hit for 7 or 8 cycles, past the 6-cycle limit.
     - high
     - A 4-deep FIFO per bank. A beat is taken when the FIFOs it needs have
       room, and an empty FIFO is bypassed.
     - ``+test=workload`` (``hits_per_cycle``), ``+test=bank_conflict``
       (decision at edge 5 on an empty bank FIFO)
   * - 3
     - The word of the trigger hit was never scored. Windows of REACH on
       each side of the 3-residue word against 2 x REACH lane reads: two
       identical windows of a residue that scores 4 against itself give
       512 instead of 524. Adding the word to one side makes 67 residues
       and 17 cycles.
     - high
     - The right direction starts at the hit's first residue and covers
       REACH residues, and the left direction covers the REACH before it.
     - ``+test=workload`` (identical windows, full score, both edge flags,
       ``cycles_per_extension``), ``+test=random``
   * - 4
     - A pending mark reached into the next subject. At REACH 96 with
       L = 300, a trigger at s = 290 left a mark at 386 while the next base
       was 364, so the next subject's hits at 5 and 20 (coordinates 369 and
       384) were dropped.
     - high
     - The base advances by L + REACH, and the table is cleared when
       base + 1023 + REACH would pass 32,767. REACH is now limited to 48 to
       64 and the pending mark is c + 3 (row 15).
     - ``+test=subject_boundary`` (triggers in the last REACH residues of
       a subject, pairs at the start of the next), at the configured REACH
   * - 5
     - Port 0 of the subject buffer was booked twice, by the stream (two
       words per beat) and by the window loader. With the stream first a
       window takes 23 cycles, and with the loader first the stream gets 5
       cycles in 16.
     - medium
     - The loader uses port 1 every cycle and port 0 in at most 7 cycles of
       16. The stream keeps 9 of 16 (54 residues) through a two-beat
       buffer.
     - ``+test=workload`` (next subject streamed throughout,
       ``cycles_per_extension``)
   * - 6
     - A cleared entry of {0, 0} acted as a first hit at coordinate 0. The
       first hit at s = 20 on any diagonal after reset triggered without a
       partner and left a mark that dropped real pairs.
     - high
     - The clear writes {1, 0}, which every later hit passes as a first
       hit.
     - ``+test=core_reset`` (first subject after reset, hits below 40),
       ``+test=subject_boundary`` (first subject after a base-wrap clear)
   * - 7
     - Core reset alone raced an AXI transfer. With ``rst_n`` falling 20 ns
       after ``s_axi_awvalid`` and ``s_axi_wvalid`` rose, the readies were
       still high at the next AXI edge, so a write was taken while the
       registers were in reset, or a read was taken and never answered.
     - high
     - The slave sees the core reset through a synchroniser, lowers its
       readies, and answers SLVERR to every transaction taken but not yet
       answered. Either response is allowed only within 4 ``s_axi_aclk``
       cycles before ``rst_n`` fell.
     - ``+test=core_reset`` (``rst_n`` in the AW and W cycle, during an
       open read, access in the first cycle after release),
       ``+test=axi_access``
   * - 8
     - Reset status crossed the domains as data. ``rst_n`` falling 0.1 ns
       before an ``s_axi_aclk`` edge cleared acknowledge flops that the
       slave samples on a timed path. ``s_axi_aresetn`` alone cleared a
       request that the core had just taken, and the stale acknowledge
       paired with the next request.
     - medium
     - Neither domain samples the other's reset as data. Each side clears
       its half of the handshake from its own synchronised copy of each
       reset, so no stale acknowledge remains (completed in row 14).
     - ``+test=core_reset``, ``+test=axi_reset``, crossings check in
       sign-off
   * - 9
     - Row-end macros blocked their side pins. Row A holds 2,602 um of
       macros in about 2,950 um. Flush with the core edge, the address,
       write-enable and select pins on the outer side faces of the first
       table bank and of the subject buffer had 1 um of access.
     - high
     - A placement-blocked pin-access gap of 20 um at every row end, and
       channels of at least 60 um.
     - Floorplan check in CI, global route congestion map (runs/)
   * - 10
     - The cell ceiling of 68,000 is loose. Sign-off allows 1.5 times the
       setting, so a netlist of 102,000 cells would pass against a plan of
       34,000.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The size is held by the first
       synthesis count and the REACH setting, which the README reports.
     - First synthesis cell count (runs/)
   * - 11
     - The sizing rule drove REACH to 96, where an extension takes 24
       cycles and one trigger in 64 hits allows 2.67 hits per cycle. A
       workload of one trigger per REACH hits and a goal scaled by 64/REACH
       still passed.
     - high
     - The workload sends one trigger in 64 hits with full-length
       extensions, the extension goal is not scaled, and REACH is chosen
       from 48 to 64.
     - ``+test=workload`` against the locked goals ``hits_per_cycle`` at
       least 3.9 and ``cycles_per_extension`` at most 16.5
   * - 12
     - The trigger queue was too small for its credits. Sixteen undecided
       hits reserved all 16 entries, so any trigger waiting for a window
       set blocked issue, giving 3.4 to 3.75 hits per cycle at the balanced
       load.
     - high
     - A 32-entry queue, with credits for undecided hits and for triggers
       not yet dequeued. A hit that does not trigger returns its credit at
       the decision.
     - ``+test=workload``, ``+test=backpressure`` (assertion that an issued
       op never stalls)
   * - 13
     - With the table banks mirrored, the write port and most address pins
       face the spine, so each bank drives about 53 nets around its macro
       and about 500 nets cross row A, not only triggers and write-backs.
     - medium
     - The write register and a copy of the read-address register are
       placed beside the faces that carry them, and the row A channels are
       sized from the net count. As built, the placer draws the bank
       pipelines into the spine beside the faces of the mirrored banks,
       so the copies are not needed and the RTL has none (specification,
       Floorplan; runs/r02_floorplan_trials.rst, runs/r12_band_b.rst).
     - Global route congestion map (runs/), floorplan check in CI
   * - 14
     - Asynchronous clears crossed the domains. With the fix of rows 7 and
       8 as first written, either reset cleared handshake flops and AXI
       readies of both domains asynchronously. A core reset falling just
       before an ``s_axi_aclk`` edge then changed slave-side state inside
       that edge's setup window, and an AXI reset did the same to core-side
       state against ``clk``.
     - high
     - Each reset reaches the other domain only through a two-flop
       synchroniser whose flops are set and cleared on the clock, not
       asynchronously. The AXI readies are driven low synchronously.
     - ``+test=core_reset``, ``+test=axi_reset``, crossings check in
       sign-off
   * - 15
     - A late write-back lost valid two-hit triggers. With the pending mark
       at c + REACH, a trigger at 100 left {1, 164} and its extension ended
       at 110. While the trigger waited in a busy queue, hits at 120 and
       140 on that diagonal were dropped behind the mark, so their pair,
       past the end of the extension, never triggered.
     - high
     - The pending mark is c + 3, and the write-back stores {1, e} only if
       e is above the stored coordinate. Hits past the end then have one
       outcome. The table-word model found a narrower case that no table
       rule can remove (a hit inside the extended range reaching the bank
       before the write-back becomes a first hit, so a later pair can
       differ). The interface allows both results there.
     - ``+test=writeback_window``, Murphi table-word model
   * - 16
     - A read taken at the same edge as a matrix write waits behind it, and
       the core samples it at the tenth ``clk`` edge after the take. A core
       reset falling 4 to 5.5 ``s_axi_aclk`` cycles after the take, outside
       the hand-over time of the old rule, aborts the read with SLVERR,
       where the rule promised the response of an earlier transaction.
     - high
     - The interface gives OKAY or SLVERR for a transaction taken within 6
       ``s_axi_aclk`` cycles before ``rst_n`` fell (Resets, Core reset
       alone).
     - ``+test=core_reset`` (a write and a STATUS read taken at one edge,
       ``rst_n`` falling 4.5 and 5.25 cycles later)
   * - 17
     - The plan listed when ``ack`` is set for memory writes, reads and
       register writes, but not for a refused write (a QUERY or MATRIX
       write while running, or an address from 0xC00), which would then
       never be answered.
     - medium
     - ``ack`` is set for every request taken while ``rst_n`` is high that
       is not an allowed query or matrix write, one cycle after an allowed
       query write from its registered valid, and at the fourth byte of a
       matrix word. It is cleared by the AXI reset and when ``req`` falls.
     - ``+test=axi_access`` (refused writes answer SLVERR)
   * - 18
     - The sequencer clear after four cycles of ``rst_n`` low could meet a
       matrix word that started at the edge at which ``rst_n`` fell, in the
       same edge as the word's last byte, with no margin.
     - medium
     - Six flops of reset history, so the clear comes two edges after the
       latest possible end of a word. At power-up the sequencer is clear
       before the core reset can be released.
     - ``+test=core_reset`` (core reset at every edge of a matrix write),
       four-state simulation
   * - 19
     - Without their asynchronous clear, the lanes' ``port_enable`` and the
       query buffer's port 0 enable would sample the extension pipeline's
       valids as the core reset clears them, a new reset crossing into the
       SRAM chip selects.
     - medium
     - Each enable is the OR of a read enable that keeps its clear and a
       write enable without one, so reads stop at once and only an issued
       write runs on.
     - ``+test=core_reset`` (core reset during extensions, then the matrix
       and query read back), crossings check in sign-off
   * - 20
     - The rule for both resets did not say what happens when they fall
       apart: a read aborted by the core reset can be answered before the
       AXI reset falls, and the slave's readies follow the later release.
     - medium
     - Each reset acts from its own fall. A response handshaked before
       ``s_axi_aresetn`` fell stands, none is presented after it, and the
       slave takes requests again within the hand-over time after the later
       rise (Resets, Both resets).
     - ``+test=core_reset`` (resets falling together and 2 and 5 cycles
       apart, AXI reset released first)
   * - 21
     - A query write acknowledged from its registered valid was requested
       again in the next cycle and written twice.
     - low
     - The query write waits for its valid to fall before it can start
       again.
     - No test: both writes carry the same word, so no port shows the
       second
   * - 22
     - The core reset clears CONTROL.run, so STATUS.stopped and with it the
       write permission change as ``rst_n`` falls. A write request at that
       edge could be performed while its response captured SLVERR.
     - medium
     - A memory write is answered from its own registers with OKAY, so the
       response follows the write that was issued.
     - ``+test=core_reset`` (core reset at every edge of a query and a
       matrix write)
   * - 23
     - Insertion of the planned tree, worked level by level with the input
       slews that the levels give each other (0.34 to 0.50 ns above the
       gates) in place of 0.15 ns: root 0.58, trunk 0.67, four binary cuts
       1.5, tap 0.42, gate 0.56 and leaf 0.41 ns, 4.13 ns at the tree stage
       and about 4.3 ns routed, against 3.8 ns.
     - high
     - Two wider branch levels (four, then six taps) replace the five
       binary cuts, so every register is seven cells from the pin. The
       specification gives the levels' delays with their slews.
     - ``make clock_check`` (routed mean insertion), runs r23 and r24
   * - 24
     - Spread. A heavy gated branch (``sdlclkp_4`` on 0.1 pF, then a
       ``clkbuf_16`` leaf on 0.1 pF, 1.18 ns) against a light one (a copy
       on one leaf of a few sinks, 0.54 to 0.72 ns) is 0.46 to 0.64 ns
       apart in the last two levels, and taps cut by count carry 0.05 to
       0.43 pF. Sizing from the lists of the plan cannot close it.
     - high
     - Gates copied over at most three leaves within 250 um, gates and mid
       buffers split where their leaves see over 0.35 ns, taps sized,
       clock delay buffers in the leaf and mid lists, and every cell below
       a tap sized towards that tap's late arrival. The 0.25 ns aim is
       still missed and is listed in ``signoff/pending``.
     - ``make clock_check`` (fails on the spread, listed), runs r23 and r24
   * - 25
     - Sign-off skew across the trunk's cuts. The unshared path of two
       registers under different branches is about 2.9 ns, so on-chip
       variation adds 0.29 ns, and 941 sinks lie within 50 um of the first
       cut (queue entries, the right X-drop unit, ``extend_control``), so
       many paths join the two sides.
     - high
     - None in this release: the cuts follow the sinks' medians, not the
       data flow. The ``clock_skew_ns`` goal of 0.40 ns is missed and
       listed in ``signoff/pending``.
     - Sign-off goal ``clock_skew_ns``, run r24
   * - 26
     - Gate slew. Six leaves within 400 um gave gates up to 0.22 pF, and
       ``sdlclkp_4`` then has 1.00 ns of slew at ss, against the SDC's
       0.75 ns, which sizing cannot repair.
     - high
     - At most three leaves within 250 um on a gate, splits above 0.35 ns
       at the largest size, and no size chosen above 0.55 ns. A first run
       with splits only above 0.45 ns left one gate copy at 0.79 ns routed,
       which sign-off's electrical check failed (run r23).
     - Sign-off ``electrical`` (max transition), run r24
   * - 27
     - Leaf slew at tt. ``clkbuf_8`` on 0.1 pF gives 0.181 ns against the
       limit of 0.150 ns at the register clock pins, and 20 sinks in 250 um
       reach 0.137 pF, over what ``clkbuf_16`` can drive within it.
     - medium
     - Leaves start at ``clkbuf_16`` and are split until every register
       sees at most 0.19 ns at ss, and sizing keeps that limit. A trial at
       0.22 ns left 197 pins over 150 ps at tt routed (run r23).
     - Sign-off ``clocks`` (clock-pin slew at tt), run r24
   * - 28
     - ``s_axi_aclk`` balanced at ss by a chain of ``clkbuf_2`` cells, which
       scale unlike the ``clk`` levels: at ff the AXI clock arrives about
       0.11 ns early, and on-chip variation on the whole unshared insertion
       adds 0.16 ns to a hold path into a late ``clk`` register.
     - medium
     - The chain stays. Hold across the two clocks is repaired at ff by the
       flow and judged at every corner by sign-off.
     - Sign-off ``slack`` (hold at ff, both modes), run r24
   * - 29
     - Scan shift hold at ff. A direct Q to SCD hop tolerates 0.22 ns of
       skew after the uncertainty, and chains stitched before the tree
       cross gated and free branches and the trunk's cuts, where skew and
       variation reach 0.30 ns.
     - medium
     - The flow leaves ``scan_en`` free, so shift paths get their hold
       repair at ff at the clock tree, global-route and ECO stages.
     - Sign-off ``slack`` (shift mode at ff), ``make scan_shift``
   * - 30
     - The sink table put the lockup latch in the spine among the free
       registers. It stands in band D and is clocked through a lane gate.
     - low
     - The table is corrected.
     - Specification, Clock tree
   * - 31
     - Cloning wording. No gate has 10 registers within 100 um, and a
       copy adds a load to its gate's enable net, which then runs up to
       2 mm across row B for a lane gate.
     - low
     - The examples and the enable note are reworded. The enable's setup
       at ss keeps about 10.9 ns of slack by the review's estimate.
     - Sign-off ``slack`` (gating checks at ss)
   * - 32
     - The worst pairs of run r26 still meet their variation at the trunk.
       ``u_ingress.slot_subject[21]`` hangs on branch 15414, tap 15407,
       ``clockgate$_2_copy2`` (``sdlclkp_1``), a ``clkbuf_4`` delay cell and
       a leaf, at 3.672 ns at ss. ``u_queue.g_entry[16].stored[51]`` hangs
       on branch 15392, tap 15391, a split of its gate (``sdlclkp_4``) and a
       ``clkdlybuf4s18_2`` delay cell, at 3.775 ns (release 1.3: 3.454 and
       4.134 ns). The ingress FIFO to ``u_bank0.issue_spos[8]`` pair is now
       3.692 against 3.675 ns and ``steer_entry[125]`` to the FIFO 3.758
       against 3.695 ns. Nominal imbalance falls from 0.66 to 0.71 ns to
       0.02 to 0.10 ns, but 112 of the worst 200 derated pairs still diverge
       at the trunk, with up to 0.264 ns of variation.
     - low
     - None. Hold at ff rises from 0.332 to 0.492 ns (slot to queue) and
       from 0.078 to 0.273 ns (FIFO to bank), and falls from 0.630 to
       0.440 ns (steering to FIFO), whose launch is no longer late. Setup
       into the queue entry falls from 5.88 to 5.51 ns at ss. Variation
       costs slack and not sign-off skew (row 25).
     - Sign-off ``slack``, trial t13 of run r27
   * - 33
     - Splits at global route overload the taps. The first balance round
       splits late gates and mid buffers and hangs each copy on the same
       tap, which is never checked again. Splits took ``clock_tap15417``
       from 20 to 34 loads, ``clock_tap15415`` to 30 and ``clock_tap15387``
       to 28. Seven taps exceed the SDC's fanout limit of 20 (23 to 34), and
       66 clock pins exceed its 0.75 ns transition at ss (tap outputs 0.759
       and 0.751 ns, mid buffer inputs up to 0.769 ns, gate clock pins up to
       0.764 ns). The repair cannot touch the held cells and reports both
       limits unmet. These three taps are also the late end of the tree
       (means 0.04 to 0.10 ns late, and ``u_ingress.main_slot`` at 3.953
       ns sets the skew).
     - high
     - Fixed from trial t17: a late gate or mid buffer is split only where
       its tap keeps at most 20 loads, and a delay cell is taken out only
       where its input net then keeps at most 20. The stage does not fail
       on its own on a clock net over a limit.
     - Sign-off ``electrical``, passed on trials t18 and t20 of run r27 and
       on the release run r28
   * - 34
     - Delay cells sized as leaves. 33 of the 224 delay cells on ``clk`` are
       ``clkbuf_8`` (23) or ``clkbuf_16`` (10), outside
       ``clock_delay_sizes``. A delay cell at the output of a late gate or
       mid buffer is one of its tree children, so it is sized from the leaf
       list, and later rounds keep that size because the present cell
       stays among the choices. These cells draw 0.42 mW of the 0.77 mW of
       all delay cells.
     - medium
     - Fixed from trial t17: the late step skips delay cells among a
       gate's children, and ``clock_delay_sizes`` ends at ``clkbuf_4``.
     - Not covered by a check. The release run's power table lists the
       delay cells by master (run r28)
   * - 35
     - Clock cells and power. ``clk`` has 1,587 clock cells against the bar
       of 1,300 (release 1.3: 1,290), and the clock network draws 14.15 mW
       against the goal of 13.0 mW (12.96 mW), which takes the block to
       150.55 mW against 150.0 mW. Of the 1.19 mW added, the 224 delay
       cells take 0.77 mW and the taps 0.32 mW, heavier after the splits
       of row 33.
     - medium
     - Open, listed in ``signoff/pending`` (``clock_power_mw``,
       ``power_mw``, ``clock_cells``) with the cause and the trials that
       tried to recover the power (run r27).
     - ``make clock_check`` (fails on the cell count), sign-off ``power``,
       trial t13 of run r27
   * - 36
     - The lockup latch is described by the wrong edge. ``scan_lockup_7_0``
       (``dlxtn_1``) is open while its clock is low. It opens on the
       falling edge, which passes the chain into ``u_core_running.stage1``
       on ``s_axi_aclk``, and closes on the rising edge, at which hold of
       its D is checked. Its delay cell (``clkdlybuf4s18_2``) brings the
       falling edge to 3.653 ns at ss and so puts the rising edge at 4.117
       ns, 0.39 ns after the clock mean (1.518 against 1.355 ns at ff).
       Hold from ``u_right_unit.step7_q[1]`` into the latch falls from
       0.214 to 0.126 ns at ff.
     - medium
     - The Balance text should say that the latch opens on the falling edge
       and that its delay cell costs hold at its D. The timing against the
       chain holds, with 18.76 ns of setup and 20.45 ns of hold at ff in
       shift mode.
     - Sign-off ``slack`` (shift mode at ff), ``make scan_shift``
   * - 37
     - The skew report does not run on the new tree. ``make skew_report``
       refuses the routed database of trial t13 of run r27 because the
       latch hangs on a delay cell and not on a leaf. With that check left
       out, it gives a ``clk`` spread of 0.530 ns against sign-off's
       0.366 ns, because it takes the latch by its rising edge and counts
       the SRAM pins.
     - medium
     - Fixed: the skew report accepts a delay cell as a sink's parent,
       takes the latch by its falling edge and leaves the SRAM pins out of
       the spread.
     - ``make skew_report`` on the release run r28 with the sign-off's
       parasitics
   * - 38
     - The global-route balance keeps its last round, not its best. On
       trial t13 of run r27 the ``clk`` spread on the global route went
       from 0.772 ns to 0.917, 0.595 and 0.358 ns over the three rounds.
       The first round overshot to 4.641 ns after 237 delay cells and 268
       late cells. The sizing keeps its best round, the balance does not,
       so a run that needs one more round ends near 0.6 ns.
     - medium
     - Fixed in release 1.5. Each round is journalled in the database,
       and the rounds after the one of least spread are undone, so the
       balance keeps its best round (run r31, and the line "kept round"
       in the global-route log of the release run r32).
     - Not covered. ``make clock_check`` prints the global-route spread
       without a bar
   * - 39
     - The AXI root chain is never held. Its 14 ``clkbuf_2`` go in after the
       tree stage holds the tree, and the global-route step does not list
       them, so repairs may resize or rebuffer them. The global-route
       balance then moves both trees, each towards its own 60% quantile,
       and nothing checks the 0.1 ns between the means again. It holds on
       trial t13 of run r27 (above the table).
     - low
     - The chain is held from trial t17 of run r27. From release 1.5 the
       mean step runs again after the global-route balance, and may take
       a chain buffer out as well as put one in. In release 1.4 (run r28)
       ``s_axi_aclk`` arrived 0.24 ns before ``clk`` at ss. Release 1.5's
       figure is in run r32.
     - Not covered by a check. The sign-off arrival figures per clock are
       read in the release record (run r28)
   * - 40
     - Clock pin slew at ss passes the tree-stage limit once routed. The
       tree stage ends at 0.189 ns against 0.19 ns, and routed the worst
       leaf gives 0.230 ns at ss and 0.141 ns at tt
       (``u_queue.g_entry[12].stored[27]``, a ``clkbuf_16`` leaf on 16
       sinks), 9 ps inside sign-off's 150 ps, with 10 pins over 140 ps.
       The specification puts 0.19 ns at ss at about 0.135 ns at tt, but
       the routed ratio is 0.61. The delay cells add no slew at the sinks
       (26 ps at the latch, at most 107 ps under a delay-cell leaf).
     - low
     - The ratio in the Structure text is corrected. The margin at tt is
       watched on the release run.
     - Sign-off ``clocks`` (clock pin slew at tt), trial t13 of run r27
   * - 41
     - Stage margins disagree. ``flow/block.tcl`` sets 0.45, 0.25, 0.24 and
       0.13 ns, 0.09 ns for hold and a setup target of 1.90 ns, while its
       comments and the specification (Sizes and margins, Stage margins)
       give release 1.3's 0.80, 0.36, 0.21, 0.13 and 0.08 ns and 2.10 ns.
       ``make margin_check`` on trial t13 of run r27 passes with losses of
       0.295, 0.150, 0.137 and 0.026 ns and 0.039 ns for hold, but these
       are the losses of the run that set the margins.
     - low
     - The specification and the comments follow the release run that
       confirms the margins.
     - ``make margin_check`` on the release run
   * - 42
     - Registers clocked at every edge without need, at the workload on
       run r28's layout. The X-drop stages of both directions (810
       registers, 2.69 mW) load in every cycle, while a valid group enters
       them in 37.6% of the cycles. The HSP FIFO entries and port data
       (512 registers, 1.63 mW), and the set triggers, extensions in
       flight, direction results and finished record of
       ``extend_control`` (510 registers, 1.63 mW) change in under 2% of
       the cycles. Together they draw 5.94 of the registers' 18.68 mW on
       ``clk``.
     - medium
     - Fixed in release 1.5: 19 gates behind ``clock_gate`` over the 1,832
       registers, with ``scan_en`` on their test enable. The X-drop stages
       load on the valid bit of the group that enters them
       (``valid_q[2]`` to ``valid_q[5]``, ``active7_q``, ``active8_q``),
       and a held stage is read only by the next stage, whose valid is
       then low. The others load on their write enables (``take``,
       ``start``, ``retire``, ``result_valid``, ``record_valid``), so their
       registers hold exactly as before.
     - ``make ci`` (bench, coverage, mutants, equivalence), the bench's
       throughput and HSP latency runs, ``make register_groups`` on the
       sign-off power run of the new layout
   * - 43
     - A delay cell goes by the mean of a subtree. At placement seed 3 the
       branch ``clock_branch15751`` took a delay cell in the first round
       of the global-route balance because its mean was early, while its
       latest register was already 0.11 ns over the window. The gate copy
       and mid buffer below it then set both the skew (0.496 ns) and the
       port skew (0.273 ns). A ``clkbuf_2`` delay cell adds a median 0.21
       ns at ss, more than the 0.16 ns window, so 281 of r28's 514 delay
       cells were put in and taken out again (run r29).
     - medium
     - Left in the global-route balance. Holding back such a delay did
       not move the late end in trial t3 of run r31, and a step finer than
       the window needs delay cells below ``clkbuf_2``. The clock ECO on
       the routed layout (row 46) takes out or sizes up a delay cell above
       late registers and sizes each early driver on its own registers,
       so the skew no longer rests on the balance (run r33).
     - ``make clock_compare`` on two builds, the release run's skew
   * - 44
     - The late end cannot be closed by splitting. A late tap at its
       largest size split in two adds a load to its branch, and the
       lighter halves come out early. In trial t3 of run r31 at seed 3 the
       balance split nine taps and 86 gates and mid buffers, the spread
       grew from 0.70 to 0.98 ns before any delay cell went in, and 54 tap
       inputs saw up to 1.06 ns of slew against the 0.75 ns limit.
     - medium
     - No splits of taps. Late gates and mid buffers split as in release
       1.4, in the first round and only within the tap's fanout.
     - Sign-off ``electrical`` on trial t3 at seed 3 (failed), run r31
   * - 45
     - A wire rule on the upper clock nets misleads the balance. With
       double spacing on met3 and met4 given before the global route, the
       global router put 78% of the ruled wire on met1 and met2, and its
       estimate made the taps 0.2 to 0.3 ns faster than the extraction
       later showed. The balance aimed 0.23 ns early and the sign-off skew
       rose to 0.666 ns. Given after the balance, the rule saved 0.05 mW.
     - low
     - Not taken into the flow (run r30).
     - Sign-off subsets of trials t1 and t2, run r30
   * - 46
     - The balance cannot see the routed tree. The global route's estimate
       makes each tap's subtree 0.09 to 0.21 ns later than extraction, by
       tap, since the detailed router puts the long tap wires on met4
       where the global route had met2 (clock_tap15788: 851 um of met2
       estimated, 146 um routed). The layout tool's own extraction also
       reads the routed spread 0.085 ns under sign-off's OpenROAD
       extraction of the same layout (0.292 against 0.378 ns).
     - high
     - A clock ECO stage after detailed routing trims ``clk`` on OpenROAD's
       extraction: sizes drivers, adds delay cells at early ones, brings in
       the late end, and routes the changed nets again (specification,
       Clock tree, Clock ECO).
     - Sign-off skew of run r33 at placement seeds 2 and 3, and of the
       release run
   * - 47
     - The workload leaves the X-drop units without activity. It loads the
       identity matrix (05 on equal residues, fc elsewhere) and sends
       subjects that match the query exactly, so all 13,440 port-1 reads of
       the four matrix copies return 05, the score of left lane 0 changes on
       one cycle of the run, and no extension drops. Sign-off power then under-reads the
       X-drop units, by 0.81 mW on r34's layout against a workload with
       varied scores and every eighth subject residue changed (145.25
       against 144.44 mW).
     - low
     - None in this release, because the testbench is locked. The netlist
       matches the RTL edge for edge on the matrix ports and scores, and
       the SRAM model's read port matches the macro's Liberty view. The
       cause stays open in ``signoff/pending``, and both power goals hold
       with the trial workload. Release 1.7 changes the workload (row 51).
     - Run r35, the sign-off workload's matrix reads (trace comparison of
       RTL and netlist, trial workloads A and B,
       ``signoff run --only power``, ``make register_groups``)
   * - 48
     - The stage margins were held to the wrong sign-off side. The check
       timed the final layout on the layout tool's own extraction, which
       reads the clock 0.085 ns faster than sign-off's, and timed the
       detailed-route stage before the clock ECO, whose changes it then
       counted as loss (0.226 ns on r34). Margins derived from those
       losses (trial e of run r33) moved the placement through the
       repair's sizing of cells on paths that meet, and clock power rose
       to 13.22 mW.
     - medium
     - ``make margin_check`` times the final layout and the ECO's input on
       OpenROAD's extraction, and the margins are derived from r34's
       losses on it (0.46, 0.37, 0.22, 0.10 ns), the clock tree and
       global-route ones again from run r48's (0.48 and 0.33 ns). The
       repair target is the release goal's slack (specification, Stage
       margins).
     - Run r37 at placement seeds 2 and 3, and ``make margin_check`` in
       the release run r38
   * - 49
     - The ECO after the clock ECO repaired hold on the layout tool's own
       extraction. On r34's layout that view was up to 0.029 ns more
       optimistic than sign-off at ff, at 71 endpoints, with no hold
       margin in the ECO, so a hold miss at sign-off could pass the ECO.
     - medium
     - The ECO extracts in OpenROAD, as sign-off does, and repairs hold to
       0.05 ns; its loss to sign-off is 0.000 to 0.001 ns at both seeds.
     - The hold_eco row of ``make margin_check`` (run r37, release run r38)
   * - 50
     - The claim that the gates of row 42 lose no update rested on the
       bench and on the argument of row 42. A check of the gated netlist
       against release 1.4's RTL ended without an answer (run r29, trial
       t1), and at the ports of ``xdrop_unit`` the gated result fields
       differ from release 1.4's in every cycle without ``result_valid``.
     - medium
     - Each gated module is proven against its release 1.4 RTL with every
       gate cell read as an enable and ``scan_en`` low: ``extend_control``
       and ``hsp_output`` by the equivalence checker, register by
       register, and all three by k-induction, the X-drop stages equal to
       release 1.4's whenever the next stage reads them and the result
       fields with ``result_valid``. The induction also proves the
       extender's ports equal to release 1.4's, so the block's are. All 19
       gates are proven, and a mutant that drops one term of any gate's
       enable fails (verification, Clock gates against release 1.4; run
       r36).
     - ``make gate_proofs`` and ``make gate_proofs_bad`` in ``make ci``
   * - 51
     - The power that the hand-off states was not the block's power in
       operation. The workload programmed the identity matrix and sent
       subjects equal to the query, so every matrix read returned 05 and no
       X-drop lane's score, best or drop ever toggled, and sign-off averaged
       over a run that is about 60% AXI4-Lite set-up with the engine idle.
       A chip team budgeting its supplies from 144 mW would miss about
       29 mW of sustained traffic.
     - high
     - The workload programs a matrix of positive and negative scores by a
       stated rule and substitutes every seventh subject residue, so every
       lane's score, best and drop rise and fall while every extension in
       the window still reaches both edges, which the bench asserts.
       Sign-off counts power between the window's FIGURE lines, and the
       power goals are restated on that definition with the same margin
       (177.8 and 18.9 mW; specification, Power).
     - ``make lane_toggles`` on the release run, and
       ``make lane_toggles_bad`` failing on release 1.6's workload (runs
       r39 and r41); the goals in the release run r41
   * - 52
     - HIT_COUNT and SUBJECT_COUNT counted a beat when it left the port
       register, so beats held there or in the skid buffer were missing
       from a read (480 against 488 hits with the HSP port stopped).
     - medium
     - Both count each transfer at the hit port.
     - Every counter read in every run checked against the port's counts,
       and the counts after the trigger storm in ``backpressure`` (runs
       r42 and r43)
   * - 53
     - Hit beats of the next subject were taken in the one or two edges
       after a close that wrapped the base, and waited through the drain
       and the clear.
     - medium
     - The port keeps its own base and a registered wrap test for the next
       close of each slot, and ``hit_ready`` falls at the edge that takes
       a wrapping close. It is low for the two cycles after each close.
     - The bench follows the base at the port in every run, and 20 wraps
       in ``subject_boundary`` (runs r42 and r43)
   * - 54
     - STATUS read 0x2 (clearing without busy), or 0x6 with CONTROL.run
       clear, at the edge at which a clear started.
     - medium
     - ``busy`` also takes the transfer at the edge and the wait from a
       wrapping close to the end of the clear.
     - STATUS reads in every run, back-to-back reads over 20 wraps in
       ``subject_boundary``, and reads at a lone hit's transfer in
       ``writeback_window`` (runs r42 and r43)
   * - 55
     - The register block decided a request in flops that each sampled
       ``rst_n`` or state cleared by it, so a core reset falling near the
       deciding edge could answer OKAY for a matrix word not written, or
       return a half-cleared counter.
     - high
     - A request is decided at one edge and committed at the next, and
       only one flop per kind of request samples ``rst_n`` (specification,
       Clocks, resets and modes).
     - No run with the layout's delays exists in the flow; the register
       listing and the response times of run r42, and the cut-write runs
       of ``core_reset`` and ``axi_reset``
   * - 56
     - Two taps of release 1.8's ``clk`` tree reached from the spine across
       the lower macro row to gates and mid buffers below it, and drove
       them at 0.75 ns of slew at ss (two loads at 0.7501 ns against the
       SDC's 0.75). Their gates set the latest registers, and the clock
       ECO delayed the rest of the tree to within 0.34 ns of them (559
       delay cells, mean insertion 4.000 ns).
     - high
     - The tree stage splits a tap, then each branch level up to the
       trunk, while its loads see more than 0.55 ns at the largest size,
       and each clock ECO round first sizes drivers whose registers see
       more than 0.21 ns at ss (specification, Clock tree).
     - Sign-off's ``electrical`` and ``clocks`` checks and ``make
       clock_check`` on the release run r45, against r43 and r41
       (``runs/r45_release.rst``), and trials a to i of run r44
