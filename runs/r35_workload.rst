r35: the sign-off workload's matrix reads
=========================================

Run r29 noted that in the sign-off workload the port-1 read data of the
four matrix copies holds one value (bits 0 and 2 high) for the whole run,
so the left X-drop unit's stages show no Q transitions, and that the
cause had not been found. This run finds the cause, checks the netlist and
the SRAM simulation model against it, and measures what the missing
activity is worth in power. The layout is r34's (release 1.5.1, commit
4b9715f) throughout, except in the section on release 1.6, which repeats
the power runs on that release's layout (r38).

Cause
-----

The workload reads one matrix entry only, and the reason is the testbench's
stimulus, not the design. ``test_workload`` (``tb/hsp_tb_tests.svh``)
calls ``setup_engine``, which loads the matrix of
``program_identity_matrix`` (``tb/hsp_tb_common.svh``): 05 where the two
residues are equal and fc elsewhere. ``make_pattern``,
``periodic_subject`` and ``pick_matching_diagonal``
(``tb/hsp_tb_stimulus.svh``) build subjects that match the query exactly,
so that every extension reaches both window edges. Every matrix read then
has a query residue equal to its subject residue and returns 05.

We logged every rising edge of ``clk`` in the workload (+test=workload,
seed 1, 12.5 ns) on the RTL and on r34's final netlist. On both, all
13,440 port-1 reads (3,360 per copy) have ``addr1[9:5]`` equal to
``addr1[4:0]``, and so do all 13,440 port-0 reads. Port-1 data changes
once in the run, from its start value to 05 at the first read, at
66,719 ns (cycle 5,337). The activity of r34's sign-off shows exactly this
for ``u_matrix0.u_macro.dout1[0]`` and ``dout1[2]``: 8,958 transitions per
second (one in the run's 111,631 ns) and high 0.402 of the time. The other
six bits never move.

The difference between the left and right units in r29 came from the
simulation model. On a port-0 write the model returns a random value on
``dout0``, so the 1,024 matrix writes gave the right lanes 0.057 Q
transitions per cycle, and in r28 the ungated right X-drop stages copied
that value. In r34 these stages are gated, and the stage registers of both
units (``prefix``, ``limit``, ``fall``, ``peak``) show 0.000 Q transitions
per cycle in ``make register_groups``::

   group                                                       bits      mW          gated  clock  q mean  q max  needed  save mW
   u_extender.u_right_unit.prefix1_q                             40   0.049         rtl 40  0.376   0.000  0.000  0.376e    0.000
   u_extender.u_left_unit.prefix1_q                              40   0.048         rtl 40  0.376   0.000  0.000  0.376e    0.000
   u_extender.u_left_unit.fall2_q                                24   0.029         rtl 24  0.376   0.000  0.000  0.376e    0.000
   u_extender.u_right_unit.fall2_q                               24   0.029         rtl 24  0.376   0.000  0.000  0.376e    0.000

RTL against the netlist
-----------------------

The workload was run in the four-state simulator on the RTL and on r34's
``pnr/final.v`` with the kit's functional cell models. A probe bound into
each matrix macro logged ``csb1``, ``addr1``, ``dout1`` and port 0's
``csb0``, ``web0``, ``addr0`` and ``dout0`` at every rising edge, and a
second probe the 32 bits of left and right scores. Both runs end::

   [111383000] hits 13440 triggers 210 (optional 0 of 0) HSPs 210 subjects 10 table clears 0
   FIGURE hits_per_cycle 3.930
   FIGURE cycles_per_extension 16.281
   [111631000] workload ends after 8930 cycles with 0 errors
   BENCH PASS

The comparison of the two logs, edge by edge::

   matrix0: 8930 common edges, only in A 0, only in B 0; differing edges by field {}
   matrix1: 8930 common edges, only in A 0, only in B 0; differing edges by field {}
   matrix2: 8930 common edges, only in A 0, only in B 0; differing edges by field {}
   matrix3: 8930 common edges, only in A 0, only in B 0; differing edges by field {}
   scores: 8930 common edges, 0 differ

A Verilator build of the same netlist with the kit's cell models failed at
406 ns (``ERROR read response with no accepted read``) and later with
``hit beat changed while stalled``. We take this as a zero-delay race
through the clock-tree buffers in that set-up rather than a fault of the
netlist, because the four-state simulator passes on the same netlist and
sign-off's own netlist runs pass. It was not traced further.

SRAM model and wiring
---------------------

The model in ``sim/`` agrees with the macro's Liberty view and the kit's
behavioural model on the read port: the rising edge of ``clk1`` captures
``csb1`` and ``addr1``, and ``dout1`` follows the falling edge of ``clk1``
(Liberty ``falling_edge``, 0.36 to 0.51 ns). Two differences were found
and left alone:

* Between reads the model holds ``dout1``, where the kit's model drives X
  1 ns after each rising edge.
* On a port-0 write the model returns a random value on ``dout0``, where
  the kit's model leaves ``dout0`` unassigned.

Neither changes which value a read returns. The netlist was traced through
buffers and inverters for all four copies:

* ``clk1`` is ungated from the ``clk`` port through 6 to 8 clock buffers.
* ``csb1`` is ``g_pair[k].u_left_lane.port_enable`` through one inverter.
* ``addr1[i]`` comes from ``u_left_lane.port_address[i]``.
* ``dout1[i]`` reaches the D pin of ``u_matrixk.p1_rdata[i]``, bit for bit
  with an even number of inversions.

Trial workload
--------------

To see what the missing activity costs, the workload was changed in a
scratch copy of the testbench that was never committed, since the
testbench is locked:

* Trial A: in ``test_workload`` only, a matrix whose equal-residue entries
  differ by residue (4 to 11) and whose other entries are -1 to -4.
* Trial B: trial A, and every eighth subject residue replaced by another,
  so that 376 to 440 of each copy's 3,360 port-1 reads land off the
  diagonal.

Both trials keep 210 triggers and 210 HSPs, 3.930 hits per cycle and
16.281 (A) and 16.288 (B) cycles per extension. Both give BENCH PASS on
the RTL and on the netlist in the four-state simulator, and the two runs of
each are identical edge for edge. In trial A the score of left lane 0
changes on 3,359 cycles where the workload changes it on one.

Power
-----

Each workload was read on r34's layout with
``signoff run signoff/hsp_engine.toml --only power`` in its own output
folder, and grouped with ``make power_groups``, ``make clock_power_levels``
and ``make register_groups``. The control run with the committed workload
reproduces r34, with byte-identical activity. From the three logs::

   figures: power_mw=144.44
   figures: power_mw=145.03
   figures: power_mw=145.25

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (mW, whole run)
     - Workload (r34)
     - Trial A
     - Trial B
     - B against r34
   * - block power (goal 149.0)
     - 144.44
     - 145.03
     - 145.25
     - +0.81
   * - clock network (goal 13.0)
     - 12.815
     - 12.815
     - 12.815
     - 0.000
   * - registers
     - 13.895
     - 14.140
     - 14.208
     - +0.313
   * - combinational logic
     - 1.972
     - 2.117
     - 2.169
     - +0.197
   * - repair and hold buffers
     - 3.832
     - 4.025
     - 4.125
     - +0.293
   * - SRAMs, Liberty
     - 31.922
     - 31.930
     - 31.933
     - +0.011
   * - ``u_left_unit`` registers
     - 0.833
     - 0.941
     - 0.969
     - +0.136
   * - ``u_right_unit`` registers
     - 0.835
     - 0.938
     - 0.965
     - +0.130

The clock network's levels are unchanged apart from 0.001 mW at the
leaves. Both goals hold with either trial. Even in trial A the X-drop
decision registers (``drop_q``, ``step7_q``, ``later_q``, ``inner*``)
never toggle, because no extension drops. Trial B moves some of them
(``drop_q`` 0.015 and ``rise3_q`` 0.073 Q transitions per cycle), but
``step7_q`` and ``inner*`` stay at 0.000. The power figures are estimates,
since the macros have only a typical Liberty view.

Throughput window
-----------------

About 60% of the workload run is matrix and query programming over
AXI4-Lite with the engine idle. The first matrix read comes at cycle
5,337 of 8,930, and ``hit_valid`` is high in 40% of the run. Sign-off
averages power over the whole run. We measured the testbench's throughput
window (cycles 5,975 to 8,369, 9,408 hits and 147 HSPs) by setting
``[power] from_ns = 74687.5`` and ``to_ns = 104612.5`` in a scratch copy of
``signoff/hsp_engine.toml`` that was not committed. Sign-off notes::

   note: activity is counted from 74687.5 to 104612 ns of the run's 111631

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - Whole run, workload
     - Window, workload
     - Window, trial B
   * - block power
     - 144.44
     - 171.29
     - 173.35
   * - clock network
     - 12.815
     - 18.553
     - 18.552
   * - registers
     - 13.895
     - 26.049
     - 26.850
   * - combinational logic
     - 1.972
     - 5.057
     - 5.567
   * - repair and hold buffers
     - 3.832
     - 9.645
     - 10.371
   * - SRAMs, Liberty
     - 31.922
     - 31.982
     - 32.011

Every column holds 80 mW for the ten macros at 8 mW each. The window
figures are reported for the chip's power budget and are not used for the
goals, which stay defined on the whole run as sign-off measures it.

On release 1.6's layout
-----------------------

We repeated the power runs on r38's layout in a scratch clone of the
repository, whose testbench, RTL and sign-off configuration are those that
r38 was built and signed off from. Its ``build/`` links to r38's routed
DEF, GDS and netlist, its synthesized netlist and its technology files.
As on r34, trial B's change and the window's ``[power]`` lines were made
in scratch copies of the testbench and of ``signoff/hsp_engine.toml`` and
were not committed. Each case was run as::

   signoff run signoff/hsp_engine.toml --only power --out DIR -j 4

and grouped with ``make power_groups`` and ``make register_groups``, with
``POWER_TABLE`` set to ``DIR/power/instances.tsv`` and ``POWER_DEF`` to
r38's routed DEF. A control run with the committed workload gave 144.39 mW,
with activity and power table byte-identical to r38's sign-off. In the
power check's own run of trial B the bench ends as on r34 (210 HSPs, 16.288
cycles per extension, BENCH PASS). The other three logs give::

   figures: power_mw=171.28
   figures: power_mw=145.2
   figures: power_mw=173.34

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Case (mW)
     - Block, r34
     - Block, r38
     - Clock network, r34
     - Clock network, r38
   * - workload, whole run
     - 144.44
     - 144.39
     - 12.815
     - 12.792
   * - trial B, whole run
     - 145.25
     - 145.20
     - 12.815
     - 12.792
   * - workload, window
     - 171.29
     - 171.28
     - 18.553
     - 18.609
   * - trial B, window
     - 173.35
     - 173.34
     - 18.552
     - 18.608

The X-drop units' register power comes from ``make register_groups``.
The units' r34 window figures were not in the tables above and come from
the same command on this record's r34 window runs.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Case (mW)
     - ``u_left_unit``, r34
     - ``u_left_unit``, r38
     - ``u_right_unit``, r34
     - ``u_right_unit``, r38
   * - workload, whole run
     - 0.833
     - 0.833
     - 0.835
     - 0.835
   * - trial B, whole run
     - 0.969
     - 0.969
     - 0.965
     - 0.963
   * - workload, window
     - 1.679
     - 1.679
     - 1.682
     - 1.681
   * - trial B, window
     - 2.036
     - 2.037
     - 2.018
     - 2.013

On r38, trial B adds 0.81 mW over the whole run and 2.06 mW over the
window (r34: 0.81 and 2.07 mW). Every figure is within 0.06 mW of r34's.
The largest change is in the window's clock network, 0.06 mW higher on
r38, where the power groups count 1,970 clock cells against r34's 1,954. The
registers, logic, repair buffers and SRAMs of each case differ from r34's
by at most 0.04 mW. As on r34, trial B moves ``drop_q`` (0.015 Q
transitions per cycle over the whole run) and ``rise3_q`` (0.073) of the
left unit, and ``step7_q`` and ``inner*`` stay at 0.000. With trial B, r38
meets both goals (145.20 against 149.0 mW, clock network 12.79 against
13.0 mW). These figures are estimates for the same reason as on r34.

Outcome
-------

The netlist and the SRAM model are correct, and nothing in the design, the
model or the flow was changed. The fix belongs in the workload (a matrix
with varied scores and subjects with some mismatches, as in trial B), but
the testbench stays locked in this release, so the cause stays open in
``signoff/pending``. Until the workload changes, sign-off under-reads the
X-drop units' power by about 0.8 mW (trial B) and never exercises their
drop decisions in the power run. Both power goals are met with the trial
workloads as well.

Not run
-------

* With the trial workloads: the sign-off bench, gate-level simulation,
  coverage and mutants.
* The bad-input self-tests of the grouping scripts on these runs.
* Static IR drop at the trial or window power.
* Glitch power, which sign-off leaves out, and power at corners other than
  tt.
* A trace of the Verilator netlist failure.
* On r38: the trial workloads outside the power check's own simulation,
  ``make clock_power_levels``, and trial A.
