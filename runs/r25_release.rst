r25: tag v1.3 from a clean checkout
===================================

Tag ``v1.3`` (commit efa6f4c) was cloned into an empty folder, with an
empty build folder and an empty ``HOME``, and built and signed off by::

   make all
   make signoff SIGNOFF_JOBS=12
   make views

``make all`` rebuilt the layout of run r24, whose ``final.def`` it equals
byte for byte (md5 87a4dd56). The run took 39 minutes. The clone had no
``../shared/lock`` beside it, so ``lock`` did not apply.

::

   PASS  drc          3 of 3 items passed
           fail clock_skew_ns: 0.82207 (at most 0.4) [open: ...]
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN hsp_engine (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

``record`` confirmed the 16 figures that r24 wrote, so no figure moved.
The project's checks gave the results of r24: every one passes and each
bad case fails as it should, but the RC table and the clock check's
tree-stage spread, both listed (``FAILED: rc_check clock_check``). The
views manifest names commit efa6f4c, with no tracked file changed.
