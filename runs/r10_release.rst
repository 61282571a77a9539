r10: release 1.0 from a clean checkout
======================================

A clean clone of tag ``v1.0`` (commit 3bbad36) ran ``make signoff
SIGNOFF_JOBS=12`` from an empty build folder, then ``make views``. The flow
rebuilt everything from synthesis to GDS with the same DEF as run r09 (the
GDS differs only in its header's date). ``signoff run
signoff/hsp_engine.toml --release`` then ran on the same build, into a
folder of its own.

Sign-off
--------

The whole run confirms the figures that r09 recorded::

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passes as in r09. The lock check does not apply in a
clone outside the project's own tree, since it finds no lock to compare
with; it passed in r09. The main figures equal r09's: setup slack +2.261 ns
(func, ss), hold +0.058 ns (ff), 154.2 mW, IR drop 0.73%.

The release run (``--release``, 71 minutes on 8 cores, beside a CI run)
applies the release bars, under which nothing may be open::

   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsp_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The RC table's row in signoff/pending is the project's own, not a
sign-off item, so it does not enter that verdict.

Own checks
----------

The project's own checks gave the results of r09: scan shift, four-state,
floorplan, stage margins (every stage within its margin), abstract LEF and
Liberty comparison pass, each ``_bad`` case fails as it must, and the RC
table fails at 66.1% of nets within 10% against 90% (slacks within
0.377 ns). ``make signoff`` therefore ends with ``FAILED: rc_check``.

Views
-----

``make views`` wrote every hand-off view into ``build/views`` with a
manifest that names ``v1.0``: the GDS, the abstract LEF with VDD and VSS
ports at the met5 strap ends, Liberty and SPEF at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the netlists with and without supply pins,
the func and shift SDCs, and the pin order file (348 pins).

Not checked
-----------

* The tt timing model was not compared with the block's timing, and the
  netlist with supply pins had no LVS run of its own.
