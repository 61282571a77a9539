r20: functional ECO for writes cut by a reset
=============================================

The fix that finishes a query or matrix write whole under either reset was
made as a functional ECO on the release 1.1 layout (``build/pnr/final.odb``,
rebuilt from the frozen sources, equal to r16). The patch is
``eco/rtl.patch`` after its review (``doc/design_review.rst``, rows 16 to
22). The command was ``make eco``, with every tool run on 4 threads. The
figures below are those of the layout that commit a47ffa8 builds.

What the cone comparison found
------------------------------

``scripts/eco_cones.py`` compares the release and the patched netlists
endpoint by endpoint (register and macro inputs, output ports), by
structure and by value over 16,384 random patterns. A value that random
patterns rarely set is proved by trying every combination of its leaves,
up to 24 of them.

=========== ===== ==========================================================
Change      Count Registers and pins
=========== ===== ==========================================================
removed         5 ``port_enable`` of the four right lanes, ``query0_enable_q``
replaced       10 ``matrix_busy``, ``matrix_byte[1:0]``, ``matrix_write_valid``,
                  ``query_write_valid``, ``query0_write_q``, ``port_write`` of
                  the four right lanes
new            11 ``reset_history[5:0]``, ``query0_read_q``, ``read_enable`` of
                  the four right lanes
rewired         8 ``ack``, ``ack_resp[1:0]``, ``csb0`` of the four matrix copies
                  and of the query buffer
rewired        12 bank ``test_high`` and ``test_low`` bits and
                  ``u_ingress.busy``, whose cones are unchanged
=========== ===== ==========================================================

The last twelve are false alarms. Their values are rare and their cones
have more than 24 leaves, so they count as changed and their cones are
copied again. The copies are equal in function, which the equivalence
check confirms, but they add cells that a stronger comparison would spare.

Edit and route
--------------

The edit stage printed::

  ECO: 200 cells added, 10 registers replaced, 5 registers removed, 10 resized, 73 dead cells removed, 398 nets to route again
  ECO: 11 new registers, outside the scan chains
  ECO: scan chain 7 holds 1445 flops

The replaced registers keep their name, scan input, scan enable, clock leaf
and output net. The five removed registers were in chain 7, which is now
five flops shorter. The new registers take the clock leaf of the nearest
register on their clock, and the lane and loader registers the reset leaf
of the nearest register on the core reset. They join no chain. Two clock
leaf buffers whose only sinks were removed registers were swept with the
dead cells. The equivalence check proved the edited netlist equal to the
patched RTL in 8 s, and the route stage ended with no router, fill or
antenna violation.

====================== ========== ==========
Figure                 Release    ECO
====================== ========== ==========
Setup, ss (ns)         1.955      1.955
Hold, ss (ns)          0.089      0.088
Setup, ff (ns)         4.642      4.642
Hold, ff (ns)          0.085      0.087
Cells added                       206 (6 diodes)
Cells removed                     76
Registers replaced                10
Nets of the patch                 459
Nets moved by router              215
====================== ========== ==========

Slacks are the stages' own extraction of each layout. The ECO report holds
the ECO to 350 changed cells, 250 moved nets, 0.10 ns of setup and 0.02 ns
of hold.

First sign-off of the ECO
-------------------------

A whole sign-off of ``signoff/hsp_engine_eco1.toml`` on an earlier state of
the ECO gave 28 checks passed and four failed:

* ``frozen``: the command's reader refused the release ``.odb`` (``incompatible
  database schema revision 0.139 > 0.129``). The table now starts from the
  release DEF.
* ``electrical``: five pins at 0.822 ns against the 0.75 ns slew limit at
  ss, on a ``buf_1`` that repair had put on a copied cone before the cells
  were legalized up to 71 um away. The edit stage now repairs with a 30%
  slew margin and repairs a second time from the legalized places.
  ``--only electrical`` then passed.
* ``faults``: the bench of that run had no cut-write test yet, so the
  frozen RTL passed it.
* ``record``: ``runs/signoff.csv`` had no row for the ECO.

With the table from the DEF, ``frozen`` first listed the replaced registers
under their patched synthesis names, which changed the logic of every
register that reads them (278 changes). The edit stage now keeps each
replaced register's release name, which left 40 logic changes, all of them
in the patch's cones or after a removed register in scan chain 7. They and
the added and removed cells stand under ``except``.

What failed on the way
----------------------

* A comparison by structure alone flagged 9,070 registers, since synthesis
  maps unchanged logic differently from run to run (an ``and2`` here is a
  ``nor2b`` with an inverter there). The value comparison brought this down
  to the 20 above.
* Net names of the release synthesis do not keep their function in the
  layout. Repair rebuilt some logic under the old names (``_13792_`` sits
  behind an inverter pair), and a cone of a trial patch that reused such a
  net failed the equivalence check at ``csb0`` of a matrix copy. Reuse
  points are now taken from the layout's own netlist.
* A net reused because its random-pattern value matched differed from the
  patched one on rare inputs. The equivalence check ran 7 minutes and
  ended NOT-EQUIVALENT without a trace. A net is now reused only when its
  structure is the same or its value is proved over all its leaves.
* The first version of the patch left a flop with constant input in each
  left lane, which never writes. The lanes now take a parameter, and the
  left lanes keep their register as released.
