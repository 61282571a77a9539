r22: release 1.2 from a clean checkout
======================================

Tag ``v1.2`` (commit f22995c) was cloned into an empty folder, with an
empty build folder and an empty ``HOME``, and built and signed off by::

   make all && make eco && make signoff SIGNOFF_JOBS=12
   make views

``make all`` rebuilt the release 1.1 layout from the frozen sources, and
its ``final.def`` equals r16's byte for byte (md5 d1252f85). ``make eco``
applied ``eco/`` to a copy of the sources and built the ECO, whose
``final.def`` equals the one that r21 signed off (md5 43afd16a). The clone
had no ``../shared/lock`` beside it, so ``lock`` did not apply; the work
tree's runs r19 and r21 passed it. The whole run took an hour: 18 minutes
for the release level, 26 for the ECO with the GDS extraction beside it,
8 for the project's checks and 2 for the views.

Sign-off
--------

Release 1.1 database, ``signoff/hsp_engine.toml``, with the settings now
shared with the ECO in ``signoff/hsp_engine.common.toml``::

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ECO, ``signoff/hsp_engine_eco1.toml``::

   PASS  frozen       8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS hsp_engine_eco1: 31 passed; not applicable: lock, rebuilt, levels

``frozen`` kept ports, pins, pin order and outline with no change, and the
clock tree, placement and logic with 18, 76 and 40 changes, each of them
listed under ``except``. ``record`` confirmed the figures of r15 for the
release level and of r21 for the ECO, so no figure moved.

ECO targets
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Result
   * - cells changed (added, removed, resized)
     - at most 350
     - 286 (200, 76, 10)
   * - cells of the release moved
     - 0
     - 0
   * - nets rerouted
     - at most 750
     - 673
   * - setup slack at ss
     - at least 1.937 ns
     - +2.038 ns
   * - hold slack
     - at least 0.051 ns
     - +0.070 ns
   * - clock skew
     - at most 0.540 ns
     - 0.533 ns
   * - ECO report (``make eco_report``): changed cells, nets moved by the
       router, slack lost at the stage's own extraction
     - 350, 250, 0.10 and 0.02 ns
     - 292, 215, none lost; ``eco_report_bad`` refused its bad case

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, ss (ns)
     - +2.037
     - +2.038
   * - hold slack (ns)
     - +0.071
     - +0.070
   * - clock latency, skew, port skew (ns)
     - 4.720, 0.530, 0.171
     - 4.725, 0.533, 0.174
   * - placed cells, cell area (um2)
     - 44,168, 549,421
     - 44,298, 550,130
   * - wire (m)
     - 2.899
     - 2.936
   * - power (mW)
     - 154.97
     - 154.36
   * - cells touched
     -
     - 200 added (11 registers, the copied gates and the repair buffers
       of their nets), 76 removed (5 registers, 2 clock leaf buffers
       without sinks, and gates, buffers and diodes left without loads),
       10 registers replaced by their twin without a clear
   * - nets
     -
     - 459 with changed pins and 215 more moved by the router, by the
       ECO report; 673 rerouted by the command's count
   * - layers
     -
     - base layers where the new cells stand; wiring on li1 (513 nets),
       met1 (638), met2 (566), met3 (322) and met4 (171); met5 unchanged

A metal-only change was not possible, since the release has no spare
cells.

Own checks
----------

On the ECO's layout, patched RTL and views, and on the release stages for
the floorplan, RC table and stage margins:

* scan shift on the ECO's netlist (chain 7 now 1,445 flops) and its two
  failing cases, the four-state runs of the patched RTL and its synthesis
  and their failing case, the floorplan check, the stage margins, the
  abstract LEF and its failing cases: pass.
* Liberty comparison of the ECO's views: 204 figures within 11.6 ps; its
  failing case fails three times as it must.
* LVS of the netlist with supplies against the ECO's GDS: ``Circuits match
  uniquely``; the miswired copy fails pin matching.
* ECO report: pass; its failing case is refused with three complaints.
* RC table: FAIL, 63.5% of nets within 10% against 90% (the listed miss,
  unchanged from r19).

``make signoff`` ended with ``FAILED: rc_check``, so by the
specification's rule the block is not signed off. ``make views`` wrote the
manifest, which names f22995c with no ``dirty`` mark.
