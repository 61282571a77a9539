Release notes
=============

Each release is an annotated tag on ``main``. A copy of the repository may
carry branch ``main`` alone, so every release is also named here by its
commit, and the views manifest of a build names the commit that it was
built from. A release's run is recorded under ``runs/`` after the tag, in
the commit that follows it.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Release
     - Commit
     - Run
     - Verdict
   * - 1.8.2
     - 7ebfd0d (layout and sign-off), tag ``v1.8.2``
     - r49 (``runs/r49_release.rst``)
     - SIGNOFF PASS, every goal met; ``record`` written; ``make signoff``
       ended with ``FAILED: rc_check clock_check``, listed
   * - 1.8.1
     - 32c93f8 (layout) and f74c1e6 (sign-off), tag ``v1.8.1``
     - r45 (``runs/r45_release.rst``)
     - SIGNOFF PASS, every goal met; ``record`` written; ``make signoff``
       ended with ``FAILED: rc_check clock_check``, listed
   * - 1.8
     - 6c0cac3 (layout) and 4d43fcf (sign-off), tag ``v1.8``
     - r43 (``runs/r43_release.rst``)
     - SIGNOFF FAIL on ``electrical``: two pins of one clock tap net at
       0.7501 ns of slew against 0.75; every goal met; ``record`` written;
       ``make signoff`` ended with ``FAILED: signoff rc_check
       clock_check``
   * - 1.7
     - 202fc6c (run), tag ``v1.7``
     - r41 (``runs/r41_release.rst``)
     - SIGNOFF PASS, every goal met (power on its new definition);
       ``record`` written; ``make signoff`` ended with
       ``FAILED: rc_check clock_check``, listed
   * - 1.6
     - 3c0b3a8 (run), tag ``v1.6``
     - r38 (``runs/r38_release.rst``)
     - SIGNOFF PASS, every goal met; ``record`` written; ``make signoff``
       ended with ``FAILED: rc_check clock_check``, listed;
       ``make margin_check`` passes
   * - 1.5.1
     - 4b9715f (run), tag ``v1.5.1``
     - r34 (``runs/r34_release.rst``)
     - SIGNOFF PASS, every goal met; ``record`` written; ``make signoff``
       ended with ``FAILED: rc_check margin_check clock_check``, listed
   * - 1.5
     - f9a3c8e (run), tag ``v1.5``
     - r32 (``runs/r32_release.rst``)
     - SIGNOFF FAIL on the goals: clock skew 0.475 ns, listed, and two
       pending rows of met goals, removed after the run; ``record``
       written
   * - 1.4
     - 4bc15ec (run), tag ``v1.4``
     - r28 (``runs/r28_release.rst``)
     - SIGNOFF OPEN, the clock power and block power goals listed;
       ``record`` written
   * - 1.3
     - 21b177c (run), tag ``v1.3``
     - r24 (``runs/r24_release.rst``)
     - SIGNOFF OPEN, the clock skew goal listed; ``record`` written, and
       confirmed by r25 from a clean checkout of the tag
       (``runs/r25_release.rst``)
   * - 1.2
     - f22995c
     - r22 (``runs/r22_release.rst``)
     - SIGNOFF PASS for both levels, ``record`` confirmed (figures of r15
       and r21); ``make signoff`` ended with ``FAILED: rc_check``
   * - 1.1
     - 7068543
     - r16 (``runs/r16_release.rst``)
     - SIGNOFF PASS with and without ``--release``, ``record`` confirmed
       (figures of r15); ``make signoff`` ended with ``FAILED: rc_check``
   * - 1.0
     - 3bbad36
     - r10 (``runs/r10_release.rst``)
     - SIGNOFF PASS, ``record`` confirmed; ``make signoff`` ended with
       ``FAILED: rc_check``

1.8.2
-----

Release 1.8.2 keeps release 1.8.1's RTL, SDCs, placement and clock tree
stage, gives the RC table a capacitance for isolated and for dense wires
on each layer, and raises two stage margins (runs r47 to r49). Release
1.8.1's layout had 62.3% of long nets within 10% of extraction, below the
63.0% that release 1.7 listed. Sign-off gives SIGNOFF PASS with every goal
met, and the block is not signed off because ``make rc_check`` and ``make
clock_check`` fail (listed).

* The table keeps run r08's per-layer and via values, and adds for each
  layer the capacitance of an isolated and of a dense wire as shares of
  its value. The router prices each wire of the global route between the
  two by its neighbours. The placement's estimate does not use them, so
  the placement and the clock tree stage's tree are release 1.8.1's.
* ``make rc_check`` gives 66.2% (release 1.8.1: 62.3%), and the 100
  worst setup slacks agree within 0.231 ns (0.194).
* The first whole run with the new table (r48) lost 0.374 ns at the clock
  tree stage and 0.222 ns at global route by sign-off, over their margins
  of 0.37 and 0.22 ns, so ``make margin_check`` failed. The margins are
  now 0.48 and 0.33 ns (loss plus the 0.1 ns guard), and the check passes.
* Against release 1.8.1 (r45), ``clk`` has 1,909 clock cells (1,894), the
  clock network draws 18.82 mW over the window (18.70) and the block
  173.67 mW (173.64). Sign-off skew is 0.333 ns (0.335), setup slack
  +2.664 ns (+3.079), the clock-pin slew at tt 137.7 ps (137.9) and the
  mean ``clk`` insertion 3.685 ns (3.693). The tree-stage spread is
  release 1.8.1's, 0.677 ns.
* With the per-layer values refitted as well, the block was placed anew
  and its clock network drew 19.12 mW, over the goal (run r47, trial q),
  so the values stay as fitted in run r08.
* At placement seed 3 the flow draws 19.32 mW in the clock network, over
  the goal, so the clock power goal holds at the release seed only, as in
  release 1.8.1.

1.8.1
-----

Release 1.8.1 keeps release 1.8's RTL, SDCs, placement, outline and pins,
and mends its clock tree (runs r44 and r45). Release 1.8 failed sign-off
on the slew of one tap net, and four clock figures that release 1.7 had
listed came out worse. Sign-off gives SIGNOFF PASS with every goal met,
and the block is not signed off because ``make rc_check`` and ``make
clock_check`` fail (listed). The four figures are at or below release
1.7's.

* The tree stage splits a tap, and then each branch level up to the
  trunk, while its loads see more than 0.55 ns at the largest size. In
  release 1.8 two taps reached across the lower macro row to loads below
  it, and their gates set the latest registers.
* Leaves split at 0.175 ns on the placement's estimate, below the
  sizing's 0.19 ns, because the estimate read the trigger queue's leaves
  about 0.05 ns fast.
* Each clock ECO round first sizes every driver whose registers see more
  than 0.21 ns at ss on extraction.
* Against release 1.8 (r43), the clock-pin slew at tt is 137.9 ps
  (148.4), the mean ``clk`` insertion 3.693 ns (4.000), the clock cells
  1,894 (2,007) and the tree-stage spread 0.677 ns (0.838). The clock
  network draws 18.70 mW over the window (18.76) and the block 173.64 mW.
  Sign-off skew is 0.335 ns and setup slack +3.079 ns.
* At placement seed 3 the same flow draws 19.27 mW in the clock network,
  over the goal, so the clock power goal holds at the release seed only.

1.8
---

Release 1.8 mends four faults of the RTL against the interface, in one
RTL change and one new layout (runs r42 and r43). Throughput and the
stated latencies of the hit path are unchanged, and the latest AXI4-Lite
responses measured (a write, and a read behind a matrix write) come at
the same edges as in release 1.7.

* HIT_COUNT and SUBJECT_COUNT count the beats transferred at the hit port.
  Release 1.7 counted a beat when it left the port register and could read
  8 hits short with the HSP port stopped.
* ``hit_ready`` falls at the edge that takes a closing beat that wraps the
  base, so no beat of the next subject is taken before the clear has
  ended. It is now low for the two cycles after every closing beat.
* STATUS.busy is set from the edge of a transfer and through the wait
  before a clear, so STATUS never reads clearing without busy.
* The register block decides a request at one edge and commits it at the
  next, with one flop per kind of request sampling the core reset, so a
  core reset near the deciding edge can no longer answer OKAY for a
  matrix word that was not written (specification, Clocks, resets and
  modes). Requests are decided in the cycle in which the slave starts them.
* The testbench checks every counter and STATUS read against the ports,
  follows the base at the hit port, and adds 20 base wraps and counter
  checks after the trigger storm.
* The documents give the W table per REACH (W = REACH/2 + 25 at REACH 48
  to 56) and close eight open points of the interface.
* The clock ECO aims at a spread of 0.34 ns instead of 0.30 ns, which
  keeps the clock network at 18.76 mW in the window (goal 18.9) on the new
  layout. Sign-off skew is 0.341 ns (goal 0.40).
* Sign-off fails on the slew of two loads of one clock tap net, 0.1 ps over
  the SDC's 0.75 ns. Two fixes in the clock ECO were tried and dropped.

1.7
---

Release 1.7 changes the sign-off workload and the definition of the power
figures. The RTL, the SDCs, the flow and its settings, the outline and the
pins are release 1.6's, and the release run rebuilt release 1.6's layout
exactly (the same ``final.def`` as r38). Tag ``v1.7`` carries the run's
commit 202fc6c with the grade study, the record and the documents.

* Workload: the matrix has positive and negative scores by a stated rule
  and every seventh subject residue is substituted, so every X-drop lane's
  score, best and drop registers and both ports of every matrix copy
  toggle in the throughput window. ``make lane_toggles`` holds each above
  a floor, and release 1.6's workload fails it (``make lane_toggles_bad``,
  32 rows at 0). The bench asserts that every extension in the window
  reaches both edges. Throughput, coverage and mutants are as in release
  1.6 (verification notes, Workload; ``git diff v1.6 -- tb/`` is listed in
  the release record).
* Power definition: sign-off's power, clock power and static IR drop are
  now taken over the throughput window, between the two FIGURE lines that
  the workload prints, instead of over the whole run, 60% of which is
  AXI4-Lite set-up. The goals were restated with the margin that they had:
  177.8 mW for the block and 18.9 mW for the clock network, from 149.0
  and 13.0 mW (specification, Power; run r39).
* Release 1.7 draws 173.26 mW with 18.61 mW in its clock network over the
  window (r41), and 145.16 mW with 12.79 mW over the whole run (r39, same
  layout). The static IR drop at the window's power is 0.83% on VDD. Release 1.6's whole-run figures (144.39
  and 12.79 mW, r38) stand in its record.
* Grade study: the release layout timed by sign-off at 100 MHz and 90 MHz
  with the locked port budgets has no failing endpoint, with +0.020 and
  +1.120 ns of setup at ss (run r40). Nothing of it changes the design.

1.6
---

Release 1.6 keeps release 1.5's goals, the RTL, the bench, the outline, the
macro places, the SDCs, the pin order file and the abstract's pins. Tag
``v1.6`` carries the run's commit 3c0b3a8 with the gate proofs, CI's tool
check, the record and the documents; no layout script or setting changed
after it.

* Stage margins: ``make margin_check`` passes on the release run and at
  placement seed 3. It times sign-off's side on OpenROAD's extraction, as
  sign-off extracts, and the detailed-route stage on the layout that the
  ECO repairs. The margins are derived from release 1.5.1's losses on that
  extraction (0.46, 0.37, 0.22 and 0.10 ns), and ``setup_target`` is the
  release goal's slack, 2.04 ns (run r37, design review, row 48).
* The ECO after the clock ECO repairs setup and hold on OpenROAD's
  extraction, with 0.05 ns of hold in hand. Its hold view loses 0.001 ns
  to sign-off at ff, where release 1.5.1's had lost up to 0.029 ns (row
  49).
* Clock skew 0.296 ns (0.306 at seed 3), port skew 0.150 ns (0.102),
  clock power 12.79 mW (12.90), block power 144.39 mW, setup +2.520 ns,
  hold +0.059 ns, 42,430 placed cells, IR drop 0.76%.
* The 19 clock gates of release 1.5 are proven against release 1.4's RTL,
  module by module and at the extender's ports, and a mutant that drops a
  term of any gate's enable fails (``make gate_proofs``, run r36, row 50).
* The sign-off workload reads only the identity matrix's diagonal, so the
  X-drop units' power is under-read (run r35, row 47). The fix belongs in
  the locked testbench and is listed. Over the throughput window the block
  draws 171.28 mW (r38), which the integration notes give for the chip's
  budget.
* Not met, and listed: the clock-pin slew (145.4 ps against 140 ps, after
  a third attempt that took clock power over its goal at one seed), the
  mean insertion (3.865 ns against 3.8 ns), clock cells (1,939 against
  1,300), the tree-stage spread and the RC table.
* The integration notes carry this run's figures, including the four items
  that release 1.5.1 kept at release 1.4's, and the layout picture is this
  run's.

1.5.1
-----

Release 1.5.1 meets release 1.5's targets. The RTL, the bench, the outline,
the macro places, the pin order file and the abstract's pins are those of
release 1.4, and the flow up to detailed routing is release 1.5's.

* A clock ECO stage after detailed routing trims ``clk`` on the routed
  layout (specification, Clock tree, Clock ECO). It sizes the drivers of
  registers, gives early ones a clock delay cell, brings in the late end
  (a delay cell above late registers is sized up or taken out, a late gate
  at its largest size is split) and routes the changed nets again, up to
  four rounds. The sign-off clock skew falls from 0.475 to 0.296 ns, and
  0.295 ns at placement seed 3 (goal 0.40 ns). Port skew is 0.112 ns.
* The ECO judges the tree on OpenROAD's extraction of the layout's DEF, as
  sign-off does. The layout tool's own extraction of the same layout put
  the spread 0.085 ns lower, and the global route's estimate puts tap
  subtrees 0.09 to 0.21 ns late, which is why the global-route balance
  stalled near 0.50 ns (run r33, design review, row 46).
* Clock power 12.81 mW (goal 13.0), block power 144.44 mW (149.0), setup
  +2.351 ns, hold +0.054 ns, 42,326 placed cells. The ECO's 156 delay
  cells cost 0.17 mW.
* Not met, and listed: the mean insertion at ss is 3.811 ns against the
  aim of 3.8 ns, clock cells 1,923 against 1,300, the clock-pin slew is
  145.3 ps at tt against the aim of 140 ps, and ``make margin_check`` fails
  with release 1.4's margins. The margins derived from this layout pass
  the check but moved the placement and took clock power to 13.22 mW
  (run r33, trial e).
* The integration notes carry this run's figures, but for four items
  kept at release 1.4's and marked there, and the layout picture is this
  run's.

1.5
---

Release 1.5 recovers the power. The outline, macro places, pins and pin
settings are those of release 1.4, and the bench is unchanged.

* Nineteen clock gates over 1,832 registers that loaded at every edge
  without need (the X-drop stages, the HSP FIFO, and the set triggers,
  extensions in flight and results of the extension control), measured
  by ``make register_groups`` on release 1.4's layout (run r29). Clock
  power falls from 14.28 to 12.64 mW and block power from 150.76 to
  144.26 mW, both under their goals (13.0 and 149.0 mW). Bench,
  coverage, mutants (28 of 30, 19 of 20) and equivalence are as before.
* The global-route balance keeps its best round, stops at 0.30 ns and
  sets the AXI root chain again after it (``s_axi_aclk`` 0.056 ns from
  ``clk``, against 0.24 ns). Free leaves are cut by pins.
* ``make clock_power_levels`` and ``make register_groups`` with their bad
  cases, and the flow's jobs build the kit folder they read.
* The sign-off clock skew is 0.475 ns against the goal of 0.40 ns (0.455
  ns at a second seed). Splitting the late end (run r31) and a clock wire
  rule (run r30) were tried and are not in the flow.

1.4
---

Release 1.4 balances release 1.3's clock tree. The RTL, the bench, the
outline, the macro places, the pins and the pin order file are those of
release 1.3, and the abstract's 350 pins equal its pins shape for shape.

* The sign-off clock skew is the spread of the nominal arrivals at a
  clock's register and latch pins, the lockup latch by its falling edge
  (run r27). It falls from 0.822 to 0.395 ns, and the port skew from
  0.373 to 0.154 ns, against goals of 0.40 and 0.25 ns. The port skew
  goal is new.
* The trunk's four branches drive their taps directly, every level is
  sized towards the median arrival, gate copies cover leaves within
  150 um, and two balance steps put clock delay cells in front of early
  branches, taps, gates, mid buffers and leaves, or behind an early gate:
  a coarse one at the tree stage and a fine one on the global route,
  whose estimate lies within 0.15 ns of the extraction (specification,
  Clock tree, Balance). The new structure was reviewed on a trial layout
  (design review, rows 32 to 41), and the flow changed on rows 33, 34, 37
  and 39.
* Hold repair falls from 466 to 286 cells, and the routed clock wire from
  245 to 227 mm. The mean insertion at ss is 3.745 ns.
* The balance costs power: 1,651 clock cells on ``clk`` against the bar of
  1,300, and 14.28 mW in the clock network against the goal of 13.0 mW,
  which takes the block to 150.76 mW against 150.0 mW. All three are
  listed in ``signoff/pending`` with the trials that tried to recover the
  power (run r27). A second placement seed gave 14.10 mW.
* The global-route and ECO repairs aim at +1.90 ns of setup in place of
  +2.10 ns, and the stage margins are derived again (0.45, 0.25, 0.24 and
  0.13 ns, 0.09 ns for hold).
* The skew report (``make skew_report``, run r26) lists worst register
  pairs, subtrees and port registers, and its spread equals the sign-off
  skew. ``make handoff_tables`` prints every figure table of the
  integration notes from a run's views and sign-off report, which are now
  those of release 1.4.
* The interface gives the outcome of a matrix read that meets that
  word's write (Where requests meet): SLVERR with zero data, since the
  window is write-only.

Still open: the clock power and block power, the clock cell bar and the
tree-stage spread, the RC table, mutant 29 (``signoff/pending``).

1.3
---

Release 1.3 is the block rebuilt by the whole flow from sources with
release 1.2's change folded in, with a clock tree of the flow's own and
less power. The outline, macro places, pins and pin order are those of
release 1.2.

* The RTL and bench of release 1.2 are folded into ``rtl/`` and ``tb/``.
  The RTL changes after the freeze at 7fcc1f9 because the cut-write runs
  (``axi_reset``, ``core_reset``) fail on the frozen RTL (runs r20 and
  r21, design review rows 16 to 22). The bench equals release 1.2's and
  did not change in this release. The functional ECO level is retired:
  its sign-off configuration ``hsp_engine_eco1``, ``make eco``, its bench
  in CI, the patches in ``eco/`` and the scripts of that stage
  (``flow/eco_functional.tcl``, ``flow/eco_route.tcl``,
  ``scripts/eco_cones.py``, ``scripts/eco_report.py``). They copy the
  cones of one patch by its register names and are not kept as a
  template. The block's ECO template is the routed database's timing ECO
  stage, ``flow/eco.tcl``, which every run of the flow uses.
* The clock tree is built by ``flow/clock_tree.tcl`` from the sinks: a
  root at the pin, a trunk to the sinks' centre, two branch levels, taps,
  gate copies by their registers' positions or mid buffers, and leaves,
  sized level by level (specification, Clock tree). It was reviewed
  before the flow work (design review, rows 23 to 31) and tried in run
  r23. Mean insertion at ss fell from 4.72 to 3.76 ns, clock cells on
  ``clk`` from 2,552 to 1,290, clock wire from 288 to 245 mm and clock
  power from 17.25 to 12.96 mW. The spread of arrivals (0.87 ns at the
  tree stage) and the sign-off skew (0.822 ns) miss their targets of 0.25
  and 0.40 ns, and release 1.2's tree had 0.533 ns of sign-off skew.
* Synthesis gates the clocks of enabled registers (14 gates over 265
  bits), and the floorplan puts every gate's test enable on ``scan_en``.
  Power at the workload is 149.40 mW (154.36 in release 1.2), by group in
  the specification (Power).
* The core reset's wire from its bypass mux is driven by a ``buf_16``
  beside the mux and held, in place of 13 repair buffers.
* The floorplan holds the core at the frozen netlist's size, so the
  outline and pins stay as released. The stage margins are derived again,
  and the global-route and ECO repairs aim at +2.10 ns of setup.
* New checks: ``make clock_check`` (tree-stage spread, routed insertion
  and clock cells, with ``clock_check_bad``) and ``make power_groups``
  (with ``power_groups_bad``), both within ``make signoff``.
* Release 1.2 is rebuilt from its commit f22995c with the commands of run
  r22 (``make all``, ``make eco``, ``make signoff``).

Still open: the clock skew and spread, the RC table (``signoff/pending``).

1.2
---

Release 1.2 is release 1.1's routed layout with a functional ECO. The RTL
and the flow of 1.1 are unchanged, so make still rebuilds the 1.1 layout,
and the ECO is a stage on that database (``make eco``).

* A query or matrix write cut by a reset is performed whole or not at all.
  In 1.1 an AXI reset or a core reset could leave one to three bytes of a
  matrix word written, and a core reset could answer OKAY for a query
  write that it dropped. The interface states the outcome of every reset
  case (Resets), after a review of the change (``doc/design_review.rst``,
  rows 16 to 22).
* ``eco/`` holds the RTL and bench patches, which make applies to a copy
  of the sources. The patched bench cuts writes at every ``clk`` edge with
  each reset and with both, and reads the memories back through scoring.
  It fails on the 1.1 RTL.
* The ECO changes about 290 cells, moves no cell of 1.1, is proved equal
  to the patched RTL before routing, and has its own sign-off
  configuration with a ``[frozen]`` table on the 1.1 layout and its own
  targets (``signoff/hsp_engine_eco1.toml``, ``runs/r20_functional_eco.rst``).
* ``make signoff`` signs off both levels, and ``make views`` builds the
  views from the ECO's database.
* Also after 1.1, on the 1.1 layout (run r19, commit 2e5b255): the reset
  arcs of the timing models are compared with the block
  (``runs/r17_reset_arcs.rst``), a shift-mode model at tt, the LVS of the
  netlist with supplies within ``make signoff``, the seed trials' overflow
  from the final congestion report, and clock tree trials, none adopted
  (``runs/r18_clock_trials.rst``).
* The README is short, and its history moved here (below).

Not changed in 1.2, and still open: the RC table (``signoff/pending``),
the clock tree's skew of 0.530 ns against the 0.25 ns aim with 0.8 ns
more insertion and 0.22 ns less setup slack than 1.0, and the core
reset's wire of 13 repair buffers from its bypass mux to its tree root.

Delivered by 1.1
~~~~~~~~~~~~~~~~

* Specification, interface, test plan and plan review (``doc/``), with
  every review finding covered by a named test or run.
* Murphi models of the table word and the bank pipeline (``make model``),
  whose counterexamples are replayed by the testbench.
* RTL of every unit at REACH 64, frozen at 7fcc1f9, and the testbench with
  its reference model: every run passes on RTL and both netlists,
  coverage is above 90%, and the mutant bars are met.
* Flow from synthesis to GDS with every block value in ``flow/block.tcl``,
  each stage margin derived from the measured loss
  (``runs/r11_clock_tree.rst``), and the clock tree specified from its sink
  map (``make clock_report``).
* Hand-off views with supply ports at the met5 strap ends, timing models in
  both modes at every corner compared with the block's own timing, an LVS
  of the netlist with supplies, and a GDS that two builds of one commit
  give alike (``doc/integration.rst``, ``runs/r13_views.rst``).
* Scan shift and four-state simulations, each seen to fail on a bad input.

1.1
---

The RTL is unchanged (frozen at 7fcc1f9). The flow, the floorplan, the
tests and the documents changed:

* The clock gates are sized and placed at the centre of their registers
  before the tree is built, and the builder no longer holds every branch to
  a skew bound. The clock tree is specified from its sink map
  (specification, Clock tree), and ``make clock_report`` gives insertion
  and spread by group of sinks at ss and ff.
* The core and AXI resets reach their clears through a tree from the
  bypass mux behind each synchroniser, in place of a repair chain.
* Band B is 150 um high (was 300), and the spine takes the height
  (``runs/r12_band_b.rst``). Port buffers are held at their pins during
  global placement.
* Block values stand in ``flow/block.tcl``: the SRAM masters, the corners,
  the top name, the clock ports and the ports of the Liberty comparison;
  the SDCs find the SRAMs for their derates by query.
* The GDS carries the commit date, so two builds of one commit are equal,
  and the views manifest names the full commit.
* Shift-mode timing models at ss and ff; the tt and shift models are held
  to the block's timing; the netlist with supply pins has an LVS of its own
  (``make views_lvs``), whose failing case miswires a flop whose data and
  scan inputs are on different nets.
* The review draws of mutants (seeds 2 and 3) are answered by three new
  test cases and five equivalence arguments; three stay open
  (``doc/verification.rst``).

1.0
---

First hand-off of the block: RTL, testbench, flow from synthesis to GDS,
sign-off configuration and hand-off views (``runs/r09_signoff.rst``,
``runs/r10_release.rst``).
