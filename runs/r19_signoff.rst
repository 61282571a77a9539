r19: whole sign-off on main after release 1.1
=============================================

The commits after ``v1.1`` change the views' comparison, the views (a
shift-mode model at tt), the own checks of ``make signoff`` (the LVS of the
netlist with supplies is now among them) and the documents; no layout
stage or setting changed. This run checks that on commit 2e5b255, in the
project's work tree with the lock in place: ``make signoff SIGNOFF_JOBS=12``
rebuilt the GDS (its date is the commit's), ran the whole sign-off with the
GDS extraction for the LVS beside it, then every own check. ``make views``
then wrote the manifest, which names 2e5b255 with no ``dirty`` mark.

Sign-off
--------

Every check passed as in r16 (30 passed and the same four not
applicable), with the record compared with ``runs/signoff.csv``::

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure that the sign-off reports equals r16's to the last digit
written (setup +2.037 ns at ss, hold +0.071 ns, clock latency 4.720 ns,
skew 0.530 ns, port skew 0.171 ns, 154.97 mW, 549,421 um2, 2.899 m of
wire). ``make signoff`` took 37.5 minutes on 12 cores; the GDS extraction
for the LVS ran beside the sign-off's checks (11 minutes on one core), and
the two Netgen comparisons after the other own checks (3 minutes each).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state, floorplan, and their failing cases
     - pass; every bad case fails as it must
   * - RC table (``rc_check``)
     - FAIL: 63.5% of nets within 10% (90% asked); slacks within 0.334 ns
   * - stage margins, abstract LEF and its failing cases
     - pass, as in r16
   * - Liberty comparison
     - pass: 204 figures within 11.6 ps (func and shift at ss, tt and ff,
       the reset arcs included); 24 reset hold checks absent on both sides
   * - its failing case
     - fails three times as it must: slow models against fast timing in
       each mode (31 of 32 and 35 of 36 figures off), and the ss model
       against a block table without the hold of ``hit_valid``
   * - LVS of the netlist with supply pins (``views_lvs``)
     - ``Final result: Circuits match uniquely.``
   * - its failing case (``views_lvs_bad``: D and SCD of
       ``u_bank0.decision_address[1]`` swapped)
     - ``Final result: Top level cell failed pin matching.``

``make signoff`` ends with ``FAILED: rc_check``, the listed miss. By the
specification's rule the block is therefore not signed off.

Not run
-------

No ``--release`` run and no clean clone: the release runs of 1.1 are those
of r16. The layout is r16's, so no layout figure is new here.
