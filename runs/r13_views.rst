r13: views with a dated GDS, shift-mode models and LVS of the powered netlist
==============================================================================

The views were built twice at commit f6fc88a from the routed database of
run r09, which the build folder held as copied. The work answers three
gaps of release 1.0: the GDS
differed from build to build, the timing models covered func mode only and
the tt model was not compared, and the netlist with supply pins had no LVS
of its own.

Reproducible GDS
----------------

KLayout writes the time of writing into the library header and into every
cell, 662 records in this GDS, so two merges of one layout had different
checksums. The merge now writes these records as zero and then sets them to
the commit time of HEAD (``git log -1 --format=%ct``), or to
``SOURCE_DATE_EPOCH`` outside a git checkout. With neither, the GDS step
stops::

   FAILED: gds: no commit date (no git checkout and no SOURCE_DATE_EPOCH)

The date enters the GDS stamp, so a new commit merges again. With the date
records set to zero, the new GDS is byte for byte the GDS that the merge
wrote before the change (sha256 f72c4626... in both), so the fix touched
nothing but the dates. The manifest now names the full commit, adds ``dirty`` when tracked
files differ from it (seen with one changed line in ``README.md``), and
gives the GDS date::

   commit f6fc88aa6a7c63bb104d7508bf7b90acc4c28037
   gds_date 2026-12-21T05:05:49Z

For each of the two builds, every view, the GDS included, was deleted
together with the GDS and views stamps, and ``make views`` ran again from
the routed database. The two manifests are equal line for line:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Build 1 (sha256)
     - Build 2 (sha256)
   * - ``hsp_engine.gds``
     - 5f24a7af5315...
     - 5f24a7af5315...
   * - ``hsp_engine.lef``
     - 9aee003feccc...
     - 9aee003feccc...
   * - ``hsp_engine_ss_100C_1v60.lib``
     - 064e3d7afd0a...
     - 064e3d7afd0a...
   * - ``hsp_engine_shift_ss_100C_1v60.lib``
     - 5b8d90f04884...
     - 5b8d90f04884...
   * - ``hsp_engine_shift_ff_n40C_1v95.lib``
     - 857cde1d558e...
     - 857cde1d558e...
   * - ``hsp_engine_pg.v``
     - a260c049e6a1...
     - a260c049e6a1...
   * - the other 9 views
     - equal
     - equal

The func models, SPEFs, netlists, SDCs, abstract and pin order file have the
checksums that they had before this work. Two merges of the same DEF outside
make, with one given date, also gave equal files (e8ccb003dd12... both).

By mistake, a make call with a stamp folder of its own rebuilt the whole
flow once, from the technology set-up to ``final.odb``, at the pinned 8
threads. The set-up's ``kit.tcl`` came out naming this build folder instead
of the one that the layout was copied from, and was put back. Every stage
stamp of the build folder then matched, so the rebuild gave the same
synthesis netlist, databases, ``final.def`` and ``final.odb`` as the copied
layout.

Shift-mode models and the comparison
------------------------------------

A shift session at ss and at ff reads the SPEF of the func session of its
corner and the shift-mode SDC, and writes ``hsp_engine_shift_CORNER.lib``.
The ss shift session also writes the shift SDC, which kept its checksum.
The shift models differ from the func models only at ``rst_n`` and
``s_axi_aresetn``, whose arcs reach the clears of the flops in shift mode
(``rst_n`` against ``clk`` at ss, zero slew: 4.349 ns in shift mode, -3.347
ns in func mode). Every other table agrees within 0.2 ps.

``make liberty_compare`` now covers tt and both shift models, and the
shift run adds chain 7 (``scan_in[7]``, ``scan_out[7]`` on
``s_axi_aclk``)::

   LIBERTY COMPARE PASS: 148 figures within 11.5 ps of the block's own timing

``make liberty_compare_bad`` holds the slow func model and the slow shift
model to the fast timing of their modes, and both fail as they must::

   LIBERTY COMPARE FAIL: 28 of 28 figures differ from the block by more than 0.02 ns
   LIBERTY COMPARE FAIL: 32 of 32 figures differ from the block by more than 0.02 ns

At tt the largest residual is 6.3 ps (max clock-to-output of
``scan_out[0]``), against 11.5 ps at ss and 2.5 ps at ff. The tables are in
the integration notes, section Liberty model against the block.

LVS of the netlist with supply pins
-----------------------------------

Magic 8.3.629 extracts the GDS with the kit's ``sky130A.magicrc``, with the
three SRAM masters read from their LEF first, so the GDS reader keeps them
as abstracts. Netgen 1.5.321 compares the result with
``hsp_engine_pg.v`` and the kit's cell netlists, using the kit's
``sky130A_setup.tcl``, with the SRAMs as black boxes. Extraction took 18
to 21 minutes and the comparison 3, on one core each::

   Circuit 1 contains 43168 devices, Circuit 2 contains 43168 devices.
   Circuit 1 contains 44266 nets,    Circuit 2 contains 44266 nets.
   Final result: Circuits match uniquely.

The counts are after the set-up merges the 218,041 decaps in parallel and
ignores taps and fill. The ten SRAM instances match by class, and their
pin lists are equal. Four block pins are unconnected on both sides. Three
extractions, of the GDS as release 1.0 merged it and of the dated GDS at
4008a1b and at f6fc88a, gave the same netlist byte for byte.

``make views_lvs_bad`` swaps the D and SCD nets of the first
``sdfxtp_1`` (``u_axi_running.stage1``) and must fail::

   Net: sky130_fd_sc_hd__sdfxtp_1_2675/D      |Net: u_axi_running_stage1
   Final result: Top level cell failed pin matching.

The 23,344 escaped names of the netlist are renamed to plain ones before
Netgen reads it. The comparison without the renaming also matched, and a
small case with ``\a[0]`` beside the bus bit ``a[0]`` kept the two nets
apart, so no merging of escaped names was seen with this Netgen. The
renaming stays as a guard.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0 (r10)
     - r13
   * - GDS date
     - time of the merge, two builds differ
     - commit time, two builds equal
   * - Manifest commit
     - ``git describe --always --dirty``
     - full hash, ``dirty`` marker, GDS date
   * - Timing models
     - func at ss, tt, ff
     - func at ss, tt, ff, shift at ss, ff
   * - Liberty comparison
     - 56 figures (func ss, ff) within 11.5 ps
     - 148 figures (func ss, tt, ff, shift ss, ff) within 11.5 ps
   * - LVS of ``hsp_engine_pg.v``
     - none
     - match, 43,168 devices and 44,266 nets
   * - ``make views`` sessions
     - 4 (3 models and the shift SDC)
     - 5 (5 models), about 2 minutes

Commands
--------

::

   make views                                  # twice, after deleting the views and the GDS
   make liberty_compare liberty_compare_bad lef_check lef_check_bad
   make views_lvs views_lvs_bad

Not run
-------

* The views were not built from a clean checkout. Release 1.1 builds them
  that way.
* The reset arcs of the models are not compared with the block. The SDCs
  bound the resets with a maximum delay, which a model cannot hold.
* The LVS compares the SRAMs by their pins only, since the kit has no
  netlist of their insides.
* No sign-off check ran. ``views_lvs`` is not part of ``make signoff``.
