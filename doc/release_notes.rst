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

After 1.1 (on main, not released)
---------------------------------

The layout is that of 1.1 (``final.def`` equal byte for byte). Run r19
(commit 2e5b255) gave the same sign-off verdict and figures.

* The reset arcs of the timing models are compared with the block, and
  the comparison fails where one side has a hold check that the other
  lacks (``runs/r17_reset_arcs.rst``).
* A shift-mode timing model at tt, so the views hold both modes at every
  corner.
* ``make signoff`` runs the LVS of the netlist with supplies and its
  miswired case among its own checks.
* Seed trials print the trial route's total overflow from its final
  congestion report.
* Clock tree trials on the 1.1 layout, none adopted
  (``runs/r18_clock_trials.rst``).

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
