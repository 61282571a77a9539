r24: release 1.3 from a clean checkout
======================================

Commit 21b177c was cloned into an empty folder, with an empty build folder
and an empty ``HOME``, and built and signed off by::

   make all
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
   make views

The clone had no ``../shared/lock`` beside it, so ``lock`` did not apply;
the work tree passes it (``signoff lock``, ten locked files and the
locked bench). ``make all`` took 5 minutes, the sign-off 24 (DRC alone
24 of them, beside LVS), the project's checks and views 6. The work
tree's build of the same commit gave the same ``final.def`` byte for
byte (md5 87a4dd56). The tag ``v1.3`` adds the documents and this record
to that commit and leaves the flow and sources as they are.

Sign-off
--------

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           fail clock_skew_ns: 0.82207 (at most 0.4) [open: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hsp_engine (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals pass but one: the clock skew of 0.822 ns against 0.40, listed
in ``signoff/pending``. The record of release 1.1's figures (run r15) is
replaced by this run's, since the layout is new.

Targets of release 1.3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1/1.2
     - Target
     - r24
   * - clock network power at the workload
     - 17.25 mW (r22)
     - at most 13.0 mW
     - 12.96 mW
   * - block power at the workload
     - 154.36 mW (r22)
     - at most 150.0 mW
     - 149.40 mW
   * - setup slack at ss, func
     - +2.038 ns
     - at least +2.037 ns
     - +2.476 ns
   * - sign-off clock skew
     - 0.533 ns
     - at most 0.40 ns
     - 0.822 ns, not met
   * - placed cells
     - 44,298
     - at most 44,298
     - 42,180
   * - spread of ``clk`` arrivals at ss, tree stage
     - 0.340 ns (builder's estimate)
     - at most 0.25 ns
     - 0.869 ns, not met (0.815 ns routed)
   * - mean ``clk`` insertion at ss, routed
     - 4.72 ns
     - at most 3.8 ns
     - 3.760 ns
   * - clock cells on ``clk``
     - 2,552
     - at most 1,300
     - 1,290

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r22, r16)
     - Release 1.3 (r24)
   * - ``clk`` insertion at ss, routed
     - 4.40 to 4.98 ns
     - 3.32 to 4.14 ns, mean 3.76
   * - ``clk`` insertion at ff, routed
     - 1.62 to 1.79 ns
     - 1.19 to 1.45 ns
   * - spread at ss, routed
     - 0.580 ns
     - 0.815 ns
   * - sign-off clock skew, port skew
     - 0.533, 0.174 ns
     - 0.822, 0.373 ns
   * - clock cells, clock wire (``clk``)
     - 2,552, 288 mm
     - 1,290, 245 mm
   * - clock network power
     - 17.25 mW
     - 12.96 mW
   * - registers, logic, repair and hold buffers
     - 19.29, 2.00, 3.90 mW
     - 18.77, 2.06, 3.68 mW
   * - SRAMs (Liberty, and 8 mW each)
     - 31.92 + 80 mW
     - 31.92 + 80 mW
   * - setup at ss, hold at ff
     - +2.038, +0.070 ns
     - +2.476, +0.061 ns
   * - hold repair cells
     - 574
     - 466
   * - cells after synthesis, placed
     - 32,322, 44,298
     - 31,920, 42,180
   * - static IR drop
     - 0.79%
     - 0.77%
   * - layout picture
     - ``doc/images/layout.png`` of v1.2
     - ``doc/images/layout.png``

The 350 pins of the final DEF and of the abstract (438 port shapes), the
ten macro places and the pin order file equal those of run r22, compared
file to file. The floorplan holds the frozen netlist's core for this
(``core_size``).

The project's checks
--------------------

* Scan shift through the eight chains (1,451 to 1,452 flops), the four
  state runs on the RTL and the netlist, the floorplan, LEF and Liberty
  checks (204 figures within 10.1 ps of the block's own timing) and the
  LVS of the netlist with supplies pass, and each bad case fails as it
  should.
* ``make margin_check`` passes: the largest losses are 0.076 ns at
  placement, -0.107 at the clock tree, 0.111 at global route, 0.038 at
  detailed route and 0.021 ns of hold, inside 0.80, 0.36, 0.21, 0.13 and
  0.08 ns.
* ``make rc_check`` fails as listed: 63.3% of nets within 10%, the 100
  worst setup slacks within 0.234 ns.
* ``make clock_check`` fails as listed on the tree-stage spread (0.869
  ns); the routed mean insertion (3.760 ns) and the clock cells (1,290)
  pass.
* ``make power_groups`` gives the table of the specification (Power).

Mutants and bench
-----------------

The bench is release 1.2's, locked. Coverage is 99.5% of lines and 99.3%
of branches, and the draws catch 28 of 30 and 19 of 20. The survivors are
24 and 92, as before, and 29 (``u_regs.matrix_byte[1]`` inverted), which
came with the folded RTL and is listed in ``signoff/pending``.

Not run
-------

The views manifest names commit 21b177c as dirty, since ``--record``
rewrote ``runs/signoff.csv`` in the clone before ``make views``. Run r25
rebuilt the tag from a clean checkout and confirmed the record.
