r36: clock gates against release 1.4
====================================

Release 1.5 put 19 clock gates over the registers of ``extend_control``,
``hsp_output`` and the two X-drop units (specification, Power). A check of
the gated netlist against release 1.4's RTL ended without an answer in run
r29 (trial t1), so the claim that no update is lost rested on the bench and
on the argument of design review row 42. This run proves each gated module,
and the extender that holds all of them, against release 1.4's text. The RTL is that of release 1.5.1, unchanged
since release 1.5, and only ``extend_control.sv``, ``hsp_output.sv``,
``xdrop_unit.sv`` and ``extender.sv`` (which passes ``scan_en`` on) differ
from tag v1.4. Nothing in the design or the flow was changed.

Equivalence checker
-------------------

We tried the equivalence checker first, module by module. The release 1.4
module was the reference, inside a wrapper with the new ports where it
lacked ``scan_en``, and the gated module was synthesized with its gates
kept. Each library gate was read as
the enable of the flops behind it, and ``scan_en`` was held low.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - Module
     - Comparison
     - Answer
     - Time
   * - ``hsp_output``
     - register by register from the first cycle
     - equivalent
     - 2 s
   * - ``extend_control``
     - register by register from the first cycle
     - equivalent
     - 2 to 4 s
   * - ``xdrop_unit``
     - registers free, from any start state
     - difference at ``result_best``
     - 1 s
   * - ``xdrop_unit``, result fields masked by ``result_valid``
     - registers free, from any start state
     - no answer
     - 309 s
   * - ``xdrop_unit``, result fields masked by ``result_valid``
     - registers free, from reset
     - no answer (budget spent)
     - 544 s
   * - ``extender``, with release 1.4's units
     - register by register from the first cycle
     - no answer
     - 75 s

The difference in ``xdrop_unit`` is real and harmless. The result
registers now load only with ``active8_q``, so between results they hold
while release 1.4's loaded in every cycle, and ``extend_control`` reads them
only with ``result_valid``. With the fields masked the checker found no
relation between the registers, which we put down to the gated stages,
whose registers equal release 1.4's only while the next stage reads them.
The masking wrapper was not kept. The two proofs are the
``gate equivalence`` lines of ``make gate_proofs``.

k-induction
-----------

For the three modules and for the extender that holds them we built a
miter of the two RTL versions in Yosys and proved it by k-induction in
SymbiYosys with Yices (depth 2). Each ``sdlclkp_1`` cell is read as the
enable of its flops, which is its Liberty function
(``latch_posedge_precontrol``, checked by the script). The two copies
start in one common state, every register pair must stay equal in every
cycle, and the ports must agree. The X-drop stages are compared only while
the next stage reads them, and the result fields with ``result_valid``.
``extend_control`` gets result fields for its two copies that agree only
in a ``result_valid`` cycle.

The first extender miter, with both copies' logic apart, was stopped
after 8 minutes on the second step of the base case. The miter now folds
the common logic: where a register pair must stay equal, the gated copy's
logic reads the ungated copy's register, and the pair itself is still
compared, so a pair that parted would still fail. One run over all its
assertions was stopped after 12 minutes at the same step. Checked in
groups, the window sets (2,904 bit pairs) took 20 s each, and the other
pairs failed their induction step alone, since they need the X-drop
stages' conditions. So the window sets are checked in a run each and
everything else in a third, on the same model. The macros are compared at
their pins, and both copies read the same macro outputs, which may take
any value.

From ``make gate_proofs``::

  gate proof  extend_control  PROVEN  5 gates over 510 bits, 3.3 s: 5 gates read as enables over 510 register bits, 657 register bit pairs, 657 equal in every cycle
  gate proof  hsp_output  PROVEN  2 gates over 512 bits, 2.0 s: 2 gates read as enables over 512 register bits, 526 register bit pairs, 526 equal in every cycle
  gate proof  xdrop_unit  PROVEN  6 gates over 424 bits, 2.3 s: 6 gates read as enables over 424 register bits, 519 register bit pairs, 95 equal in every cycle
  gate proof  extender  PROVEN  125 gates over 4886 bits, 103.2 s: 231 gates read as enables over 7902 register bits, 6170 register bit pairs, 5322 equal in every cycle

In the extender line the first count is the gated copy's 125 gates, the 19
new ones and the 106 of the window sets and lanes that release 1.4 already
had, and the second counts both copies. Its 848 pairs that need not be
equal in every cycle are the X-drop stages and results of both units. The
whole target takes about 2 minutes. In the table, "both methods" means the
equivalence checker and the module's induction, and the extender proof
covers every row again.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 20 18

   * - Gate
     - Enable
     - Bits
     - Equal to release 1.4
     - Result
   * - ``u_extend_control.u_take_gate``
     - ``take``
     - 124
     - every cycle
     - proven, both methods
   * - ``u_extend_control.u_start_gate``
     - ``start``
     - 248
     - every cycle
     - proven, both methods
   * - ``u_extend_control.u_left_gate``
     - ``left_result_valid``
     - 24
     - every cycle
     - proven, both methods
   * - ``u_extend_control.u_right_gate``
     - ``right_result_valid``
     - 24
     - every cycle
     - proven, both methods
   * - ``u_extend_control.u_record_gate``
     - ``retire``
     - 90
     - every cycle
     - proven, both methods
   * - ``u_hsp_output.u_entry_gate``
     - ``record_valid``
     - 448
     - every cycle
     - proven, both methods
   * - ``u_hsp_output.u_data_gate``
     - ``record_valid | (count_q != 0)``
     - 64
     - every cycle
     - proven, both methods
   * - ``u_prefix1_gate``, both units
     - ``valid_q[2]``
     - 40
     - while ``valid_q[3]``
     - proven, induction
   * - ``u_order2_gate``, both units
     - ``valid_q[3]``
     - 133
     - while ``valid_q[4]``
     - proven, induction
   * - ``u_group3_gate``, both units
     - ``valid_q[4]``
     - 110
     - while ``valid_q[5]``
     - proven, induction
   * - ``u_step7_gate``, both units
     - ``valid_q[5]``
     - 82
     - while ``active7_q``
     - proven, induction
   * - ``u_step8_gate``, both units
     - ``active7_q``
     - 35
     - while ``active8_q``
     - proven, induction
   * - ``u_result_gate``, both units
     - ``active8_q``
     - 24
     - while ``result_valid``
     - proven, induction

Before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gates
     - r29
     - r36
   * - proven against release 1.4
     - none (no answer)
     - 19 of 19
   * - resting on the bench and row 42's argument
     - 19
     - none
   * - port equivalence of the extender, and so of the block
     - no answer (netlist against RTL)
     - proven (RTL against RTL)

Mutants
-------

``make gate_proofs_bad`` copies the RTL once for each of the 13 gates of
the RTL text and drops one term of that gate's enable. Each induction must
fail in its base case, that is, with a trace from the common start state,
and the checker must report a difference for the seven mutants of
``extend_control`` and ``hsp_output``. The mutant of ``u_data_gate`` must
also fail the extender proof, which it does on ``pair.hsp_data`` in the
third run. All 13 fail, in about 1 minute 40 s together. The first failing
assertions of each trace (the bit and the entry can differ from run to
run):

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 34

   * - #
     - Gate
     - Enable of the mutant
     - Induction fails on
   * - 1
     - ``u_take_gate``
     - ``trigger_ready`` (``~trigger.kind`` dropped)
     - pair ``set_trigger_q``
   * - 2
     - ``u_start_gate``
     - ``start`` without ``~current_valid_q | ending``
     - pair ``in_flight_entry_q``
   * - 3
     - ``u_left_gate``
     - none (``1'b0``)
     - pair ``left_length_q``
   * - 4
     - ``u_right_gate``
     - none (``1'b0``)
     - pair ``right_length_q``
   * - 5
     - ``u_record_gate``
     - ``left_held_q`` (``right_held_q`` dropped)
     - pair ``record`` or ``writeback``, ports
   * - 6
     - ``u_entry_gate``
     - none (``1'b0``)
     - pair ``entry_q``
   * - 7
     - ``u_data_gate``
     - ``record_valid`` (``count_q != 0`` dropped)
     - pair ``hsp_data``, ports
   * - 8
     - ``u_prefix1_gate``
     - none (``1'b0``)
     - ``prefix1_held``
   * - 9
     - ``u_order2_gate``
     - none (``1'b0``)
     - ``order2_held``
   * - 10
     - ``u_group3_gate``
     - none (``1'b0``)
     - ``group3_held``
   * - 11
     - ``u_step7_gate``
     - none (``1'b0``)
     - ``step7_held``
   * - 12
     - ``u_step8_gate``
     - none (``1'b0``)
     - ``step8_held``
   * - 13
     - ``u_result_gate``
     - none (``1'b0``)
     - ports (``same_result``)

Both targets run in ``make ci``, about 2 minutes and 1 minute 40 s on up
to 4 threads.

Not checked
-----------

* The synthesized or routed netlist against release 1.4's RTL. The
  netlists stay proven against the present RTL by ``make equivalence``.
* Scan shift, in which ``scan_en`` opens every gate, values of REACH other
  than 64, and the gate cell beyond its Liberty function. That the enable
  meets the gate's setup time is left to the sign-off's timing checks.
* The RTL's own assertions are left out of the miters, so the proofs hold
  for any inputs, also those that the assertions rule out.
* The extender proof as the catcher of every mutant. With the result gate
  tied closed the difference needs a whole extension to reach a compared
  register, and the extender's base case runs two cycles, so that proof
  ends undecided (its step fails) instead of failed. The module proof
  catches that mutant, so only the mutant of ``u_data_gate`` is run on
  the extender.
