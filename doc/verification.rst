Verification
============

The engine is verified at its ports by one self-checking testbench,
``hsp_engine_tb`` (``tb/hsp_engine_tb.sv`` and the ``tb/*.svh`` files it
includes), against a reference model of ``interface.rst`` in
``tb/hsp_model.sv``. The bench drives and reads only the ports, so every
rule it checks is one that the interface states. The sign-off command
builds the bench in Verilator and runs each run of ``design.json`` on the
RTL, on the synthesized netlist and on the routed netlist. The same runs
make the coverage and mutant figures. ``make bench`` runs the bench,
coverage and mutant checks through the sign-off, and CI runs it on every
landing.

Testbench
---------

* Stream drivers present hit beats and subject beats with chosen gaps and
  hold each beat stable until it is taken. Stimulus comes from the bench's
  own xorshift generator, seeded by ``+seed``, so a run draws the same
  stimulus in every simulator. Handshake choices use a second generator, so
  the stimulus does not depend on how many cycles the design took.
* The AXI4-Lite master writes and reads with chosen address, data and
  response-ready delays, checks every response code and read value, and
  can put a write and a read on one edge.
* The reference model holds the query, the matrix, the registers and the
  table. Each hit is applied to the model in stream order and classified
  by the table rules. A trigger runs the X-drop recurrence of both
  directions and files the expected record with its bank and its order in
  that bank.
* A hit whose outcome depends on when a write-back lands (the write-back
  window) is either kept out of the stimulus or sent as an unsure pair,
  whose record is optional.

Checks
~~~~~~

* Scoreboard: every record taken at the HSP port must be an expected or
  optional record, records of one bank leave in the order of their trigger
  hits, and no expected record is missing when the run drains. Records
  with unknown bits fail.
* Counters: HIT_COUNT, TRIGGER_COUNT, HSP_COUNT and SUBJECT_COUNT are read
  at the end of each phase and compared with the model.
* Register reads: every HIT_COUNT and SUBJECT_COUNT read in every run must
  lie between the hits (or closing beats) transferred at the hit port before
  the edge that took the read and those transferred by its response. A beat
  transferred at the taking edge itself may or may not be counted. Every
  STATUS read must show busy whenever it shows clearing, and stopped only
  with busy and clearing both clear. Reads cut by a reset are left out.
* Base wrap: the bench follows the base from the subject lengths seen on
  the subject stream and the closing beats taken on the hit port. After a
  close that wraps it, ``hit_ready`` must stay low for 256 edges, since the
  table clear alone takes that long and starts after the close.
* Stream protocol: ``hsp_valid`` and ``hsp_data`` stay stable while the
  record is stalled, and no hit or subject beat is taken while CONTROL.run
  is known to be clear or before its subject is complete.
* Resets: ``hit_ready``, ``subj_ready`` and ``hsp_valid`` are low during
  core reset and during the table clear after it, and no core control
  output is unknown after reset has acted. With ``scan_mode`` high each
  reset pin still clears its side as it falls, since in test mode the
  reset pins act on the flops directly (integration notes, Resets).
* AXI4-Lite: every response within eight ``s_axi_aclk`` edges and stable
  until taken, no response without a taken request, readies low during an
  AXI reset and within the hand-over time of a core reset, and the first
  request after either reset taken within the hand-over time.
* Timing: decision at edge 5 on an empty bank, the write-back bound W, one
  hit per cycle into one bank, hits per cycle and cycles per extension, and
  the HSP latency (below).
* The RTL's own assertions (FIFO overflow, pipeline stalls after issue,
  credits, window-set writes) run in every run, because Verilator enables
  them.

A run passes when it prints ``BENCH PASS``. Each error is printed and
counted, twenty errors end the run, and a watchdog ends a run that hangs.

Runs
----

The sign-off allows twelve runs, and ``design.json`` lists twelve.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Stimulus and checks
   * - ``test=workload``
     - Ten subjects of 1,024 residues, four hits a beat to four banks, one
       trigger in 64 hits, every extension reaching both edges, the next
       subject streamed throughout, on the workload matrix with every
       seventh subject residue substituted (below). Prints and checks
       ``hits_per_cycle`` (at least 3.9) and ``cycles_per_extension`` (at
       most 16.5), prints the throughput window, and gives the activity
       for power.
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - Two phases of eight random subjects each, with random query length,
       matrix (split strobes), XDROP, THRESHOLD, hit gaps and HSP
       back-pressure, and hits clustered on copied query segments.
   * - ``test=same_word``
     - Patterns of hits on the two diagonals of one table word and on the
       next word, in one beat or 1 to 4 cycles apart, so that every bypass
       stage is used. Checks that the spacing held at the port.
   * - ``test=writeback_window``
     - Hits inside and past the extended range of a trigger, sent 0 to 64
       cycles after it and after the engine went idle. Checks the permitted
       outcomes, the bound W on an idle engine, and reports when the
       write-back landed. Then 16 lone hits on an idle engine, each with a
       STATUS read started 0 to 7 cycles after it. A read taken at the
       hit's transfer edge or up to two edges later is answered before the
       hit is decided and must show busy, and at least 4 reads must fall
       there.
   * - ``test=bank_conflict``
     - Beats to one bank (one hit per cycle), mixed banks with open pairs,
       the decision latency of a lone trigger against triggers behind
       three or four hits to another bank, THRESHOLD at and above the full
       score, and the HSP latency of lone triggers.
   * - ``test=backpressure``
     - Long stretches of ``hsp_ready`` low, slow AXI responses, CONTROL.run
       cleared in mid-traffic (no beat may then be taken), background
       register reads, counter reads close behind the hit transfers, and a
       trigger storm that fills the HSP output, the extender and the
       trigger queue until ``hit_ready`` stops. CONTROL.run is then cleared
       and HIT_COUNT and SUBJECT_COUNT must count every beat taken at the
       port, including those still held in the engine.
   * - ``test=subject_boundary``
     - First subject after reset, pairs across a subject boundary,
       extensions cut by the ends of the query and subject one residue
       either side of REACH, short and odd lengths, a base wrap with its
       table clear seen in STATUS, and X-drop stops at every position of a
       group of four. The wrapping subject is in slot 1, has a length of 2
       or 3 mod 4 and lands the base exactly one past the wrap limit. The
       run then sends short subjects up to subject 4097, with a trigger in
       the closing beat of each of 4094 to 4097, so that the record of 4095
       is built after the subject index has reached 4096. Last come 20
       base wraps, each by a subject with 2 to 10 triggers after closing
       beats alone have brought the base within 600 of its limit, with
       STATUS read back to back from the close for 900 cycles. Every read
       up to the last one that shows clearing must show busy. In 8 wraps
       an idle engine takes the close at each position of the 8-cycle
       read period, so a one-cycle gap in busy is seen. In 8 more the
       extender drains with ``hsp_ready`` high 3 cycles in 10, and
       CONTROL.run is cleared at every second close. In the last 4 the
       next subject's beats are offered right behind the close and must be
       taken after the clear.
   * - ``test=axi_access``
     - Reset values, strobes, ignored address bits, read-only registers,
       write-only windows, unmapped addresses, write and read on one edge,
       address and data in either order, refused writes while running.
   * - ``test=core_reset``
     - Core reset falling 0 to 9 cycles after an AXI request in
       mid-traffic, with records held at the HSP port, a core reset inside
       the table clear of the previous one, and both resets together.
       Checks the responses allowed around the reset, the first read after
       release and the register values after it.
   * - ``test=axi_reset``
     - AXI reset during reads, writes and slow responses while traffic
       runs, one held for 200 cycles (hits must still be taken), the first
       access after each release, and a write cut by the reset. Then an AXI
       reset and a core reset with ``scan_mode`` high, each with its first
       read and the register values after it.
   * - ``test=model_cases``
     - Replays every counterexample of the protocol models
       (``tests/cases/model_counterexamples.txt``) at the ports and checks
       each diagonal against the orders that the write-back rule permits.

Workload
~~~~~~~~

The workload run measures throughput and gives sign-off its activity for
power, so it keeps every unit busy as sustained traffic would. Query and
subjects repeat one pattern of 23 distinct residue codes, so a trigger on
a diagonal whose offset matches the subject's phase extends over a full
window in both directions. The matrix is set by a rule over all 32 codes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Query and subject residue
     - Score
   * - equal (code c)
     - 4 + (c mod 8), so 4 to 11
   * - codes that differ in bit 0 only
     - +1
   * - any other pair (q, s)
     - -1 - ((q + 3s) mod 4), so -1 to -4

Every seventh subject residue (positions 3, 10, 17 and so on) is replaced
by the pattern's code eleven places on. Because 7 and 4 are coprime, the
substitutions fall on each of the four lanes of both directions in turn.
Each one scores -4 to +1 where a match would score 4 to 11, and the six
matches after it raise the score again, so the lanes' scores, the best score and the drop below it rise and
fall in every group. The drop never comes near XDROP (20), so every
extension still reaches both window edges. The run asserts this for every
record taken in the throughput window, because an extension that stopped
early would shorten ``cycles_per_extension``. Early stops, HSPs below
threshold and edge flags are left to the other runs.

The throughput window runs from the first beat of the third subject to the
first beat of the last (cycles 5,975 to 8,369 at 12.5 ns, with 9,408 hits
and 147 HSPs). The run prints its edges as ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``, and sign-off counts the activity for power
between them.

``make lane_toggles`` multiplies the activity of sign-off's power run by
the window's length and holds each X-drop lane and matrix port above a
floor:

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Row
     - Registers or pins
     - Floor
     - Least, r39
   * - score
     - ``prefix1_q[j]`` of lane j
     - 2,500
     - 5,302
   * - best
     - ``rise7_q[j]`` and ``above7_q[j]``, the lane's step is a new best
     - 300
     - 651
   * - drop
     - ``fall2_q[j]`` for lanes 0 to 2, ``drop_q`` (the drop below the
       best after the group's last step) for lane 3
     - 300
     - 724
   * - read
     - ``dout1`` of matrix copy j for left lane j, ``dout0`` for right
       lane j
     - 3,500
     - 7,310
   * - unit best
     - ``best_q`` of each X-drop unit
     - 4,500
     - 9,115

The drop decisions (``reach7_q``, ``inner7_q``) stay low in the window,
because no extension there may drop. ``make lane_toggles_bad`` runs
release 1.6's workload (the identity matrix and subjects without
substitutions) through sign-off's power check on the same layout, where
32 of the 34 rows read 0 and the check fails (runs/r39_power_window.rst).

HSP latency check
~~~~~~~~~~~~~~~~~

The ``bank_conflict`` run ends with lone triggers, each in a subject of its
own, sent to an idle engine. The subject residues are chosen so that each
direction stops a known number of steps after the trigger, or runs into
the end of the query, the subject or the reach, so that G takes the values
1, 2, 3, 4, 5, 8, 14 and 16. The bench notes the edge of each trigger
hit's transfer and the edge at which its record appeared at the port, and
requires 41 + G edges between them (interface, HSP latency) when
s mod 6 = 3, and 40 + G or 41 + G otherwise.

* Sixteen triggers with ``hsp_ready`` high, thirteen of them exact.
* Three triggers with ``hsp_ready`` low. The first record must still
  appear at 41 + G, and the two that wait behind it must each appear at
  the edge at which the record ahead of it is taken, once ``hsp_ready``
  rises, so the three leave on consecutive edges. A copy of the RTL whose
  FIFO is read only while the port is empty, which leaves one idle cycle
  between waiting records, fails this part.

Coverage
--------

All runs together, from ``signoff run --only bench,coverage`` on commit
74568b2 (runs/r14_mutant_draws.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Measure
     - Covered
     - Not reached
   * - lines
     - 1,116 of 1,122 (99.5%)
     - ``axi_regs.sv`` 203, 204, 211, 212 and two more
   * - branches
     - 424 of 427 (99.3%)
     - ``axi_regs.sv`` 203 and 211, ``extend_control.sv`` 221

Lines 203 and 211 of ``axi_regs.sv`` need a core reset to fall while the
slave holds a request that it has not yet passed to the core. Line 221 of
``extend_control.sv`` needs a trigger with no pair on either side, which
no legal hit gives, because the right direction always holds the hit's own
residue. The branch of ``reset_sync.sv`` 23 with ``scan_mode`` high, which
e0807af missed, is now reached by the test-mode part of the ``axi_reset``
run.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control
logic, from the text of each expression, so the draw does not move with
testbench changes. Three mutants of the default draw survived every run
before the HSP latency check:

.. list-table::
   :header-rows: 1
   :widths: 6 34 20 40

   * - #
     - Mutant
     - Verdict
     - Reason
   * - 24
     - ``diag_bank.sv:293``, ``u_bank2.decision_trigger`` is never reset
     - equivalent
     - see below
   * - 91
     - ``subject_fill.sv:162``, ``read0_valid`` stuck at 1 in
       ``read0_valid | drain`` (port 0 of the subject buffer enabled in
       every cycle)
     - equivalent
     - see below
   * - 102
     - ``hsp_output.sv:40``, ``count_q == 4'd0`` stuck at 0 (the FIFO is
       never bypassed)
     - caught by ``test=bank_conflict``
     - a record that finds the output empty appears at 42 + G instead of
       41 + G

Mutant 102 was applied by hand to a copy of the RTL. The ``bank_conflict``
run then fails on 16 of its 19 lone triggers, each one edge late, and it
passes on the RTL. Of the three that pass, one is a 22-word window at the
point of the schedule where it loads a cycle sooner, which the check
allows, and two are the queued records, whose timing the mutant does not
change.

Release 1.8's RTL changed the draw (runs r42 and r43). The survivors are
24 and, in the control draw, 92, which is the ``read0_valid`` mutant above
under its new number. The matrix byte-order mutant that survived as number
29 from run r24 is not drawn. Control mutant 94 drops the port register
from ``busy`` and survived the bench until reads of STATUS at a lone hit's
transfer were added to ``writeback_window``, where it fails.

Decision register reset (mutant 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``decision_trigger`` of bank 2 is a plain flop that
loads ``test_valid & two_hit`` at every ``clk`` edge. The mutant can differ
from the RTL only between the fall of the bank's reset and the next
``clk`` edge, and only when the flop was 1 as the reset fell. Nothing can
see that difference:

#. The bank's reset is ``core_rst_n`` from ``reset_sync``. With
   ``scan_mode`` low it stays low from the fall of ``rst_n`` until the
   second ``clk`` edge after ``rst_n`` rises. With ``scan_mode`` high it
   follows ``rst_n``, which must stay low for the hand-over time (8
   ``clk`` cycles) with both clocks running. Either way at least one
   ``clk`` edge falls inside the reset.
#. At that edge ``test_valid`` is held at 0 by the same reset, so the
   mutant flop loads 0 and agrees with the RTL from then on. What remains
   is whether any flop loads a different value at that edge.
#. Before that edge the flop drives ``trigger_valid`` of bank 2 into three
   places: ``trigger_queue`` (item valid, column writes, head load, marker
   hold-off), the credit return of ``hit_ingress`` and the trigger sum of
   ``axi_regs``. Each of them ends in flops, never at a port. Every flop
   among them with a reset (queue pointers and count, ``head_valid``,
   credits, TRIGGER_COUNT, ``marker_valid``) is held by ``core_rst_n`` at
   the edge.
#. The flops without a reset that can load a different value at that edge
   are the queue entries (through their clock gates) and the head register
   ``trigger``. An entry is read only after the queue has written it again
   since reset, because the pointers and the count restart from zero. The
   head register is loaded again at the edge that raises ``head_valid``.
   The extender uses its fields only at a dequeue, which needs
   ``head_valid``, or in the pipelines that a dequeue starts (``calc_q`` in
   ``extend_control``, ``prep0_q`` to ``prep2_q`` in ``window_loader``),
   whose valid bits are reset.

The mutant could be seen only with a core reset that both falls and rises
between two ``clk`` edges while ``scan_mode`` is high, or with ``clk``
stopped during reset. The interface forbids both (Resets), so the mutant is
equivalent for every legal input sequence, scan mode and back-pressure
included, and no test can catch it.

Idle subject-buffer reads (mutant 91)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets ``port0_enable_q`` in every cycle. ``port0_write_q``,
``port0_address_q`` and ``port0_wdata_q`` do not use the mutated term, so
writes are unchanged. The only new activity is a read on port 0 in each
cycle in which the loader issues no port-0 read and the stream writes
nothing, at the address ``{fill_slot_q, word_address_q}``.

#. Memory contents are the same, because the write enable, address, data
   and mask of every cycle are those of the RTL.
#. Port 1 is the same. The macro model returns an undefined word on port 1
   only for a port-0 write to the same address, and the mutant adds no
   write. A read on each port of one address is a normal access of the
   1rw1r macro.
#. ``read0_data`` is the wrapper's capture of ``dout0`` at every edge, and
   the mutant changes it only in cycles after an extra read. The loader
   uses ``read0_data`` only in a cycle whose word tag (``tag_q[2]``) has
   ``valid0`` set, that is, three edges after it issued a port-0 read
   (``issue0``, the same signal as ``read0_valid``). The macro latched that
   read at the edge after ``port0_enable_q`` was set, with the same
   address and write bit as in the RTL, and the capture flop registered
   its data at the edge after that. So ``read0_data`` is the same in every
   cycle in which it is used.
#. In a cycle without ``valid0``, the window-set slot that would take the
   port-0 word has no write enable, so the changed ``read0_data`` reaches
   no flop. Nothing else reads ``read0_data``.

The mutant therefore changes only the macro's port-0 pins in idle cycles
and the value of a capture register that nothing reads then. It is
equivalent at the ports and changes power only.

Review draws
~~~~~~~~~~~~

A review draw (``--seed N``) takes another 30 mutants over all modules and
20 more in control logic. We ran seeds 2 and 3 with ``signoff run
signoff/hsp_engine.toml --only mutants --seed N`` on commit 3aaea8b, whose
bench is the one of the default draw above. Both draws were within the
bars and left eleven survivors, five in seed 2 and six in seed 3
(runs/r14_mutant_draws.rst). Three now fail a better test, five are
equivalent at the ports (arguments below), and three are open because the
interface allows what they change.

.. list-table::
   :header-rows: 1
   :widths: 6 6 36 16 36

   * - Seed
     - #
     - Mutant
     - Verdict
     - Answer
   * - 2
     - 22
     - ``hit_ingress.sv:277``, bit 1 of ``step1`` (L + REACH of a slot-1
       subject) stuck at 0
     - caught by ``test=subject_boundary``
     - The base grows by 2 less after a slot-1 subject of length 2 or 3
       mod 4, so a wrap can come one subject late. The wrapping subject
       now lands the base exactly one past the limit, and the next hits
       come before the clear would have ended.
   * - 2
     - 23
     - ``axi_regs.sv:161``, ``~ack`` stuck at 1 in ``handshake_idle``
     - equivalent
     - see below
   * - 2
     - 103
     - ``xdrop_lane.sv:19``, ``port_enable`` of right lane 3 stuck at 1
     - equivalent
     - see below
   * - 2
     - 105
     - ``window_loader.sv:136``, ``next_valid_q`` is never reset
     - equivalent
     - see below
   * - 2
     - 107
     - ``hit_ingress.sv:143``, write select of ``slot_subject`` bit 28
       (bit 12 of the slot-1 subject index) stuck at 1
     - caught by ``test=subject_boundary``
     - Bit 12 of the slot-1 index follows the port's index. With the
       mutant the record of subject 4095 carries 8191 and fails the
       scoreboard.
   * - 3
     - 15
     - ``reset_sync.sv:23``, ``reset_n`` of the AXI synchroniser stuck at 1
       in the ``scan_mode`` bypass
     - caught by ``test=axi_reset``
     - In test mode the AXI reset is lost. The readies stay high as
       ``s_axi_aresetn`` falls.
   * - 3
     - 18
     - ``hsp_engine.sv:132``, ``axi_in_reset`` stuck at 0
     - open
     - see below
   * - 3
     - 31
     - ``xdrop_unit.sv:221``, ``step7_q[0]`` of the left unit stuck at 1
     - equivalent
     - see below
   * - 3
     - 95
     - ``extend_control.sv:246``, ``current_valid_q`` inverted in
       ``early_end``
     - open
     - see below
   * - 3
     - 103
     - ``reset_sync.sv:23``, ``scan_mode`` stuck at 1 in the core
       synchroniser's bypass
     - open
     - see below
   * - 3
     - 104
     - ``xdrop_unit.sv:317``, ``result_valid`` of the left unit is never
       reset
     - equivalent
     - see below

Each new test was run against the sign-off's own build of the draw's
mutants (``+signoff_mutant=N``) before the draws were repeated. Mutant 22
fails ``subject_boundary`` with "hits accepted 56 cycles after the
wrapping subject closed, within the table clear", mutant 107 fails it with
an unexpected record of subject 8191, and mutant 15 fails ``axi_reset``
with "AXI ports not low as s_axi_aresetn fell". Every run still passes
without a mutant.

Handshake idle term (seed 2, mutant 23)
"""""""""""""""""""""""""""""""""""""""

The mutant lets the slave start a request whenever ``req`` is low, without
waiting for ``ack`` to fall. It can differ from the RTL only at an
``s_axi_aclk`` edge at which ``req`` is low, ``ack`` is high and a request
is ready (``write_ready`` or ``read_ready``). No legal input reaches that
state:

#. ``ack`` is set at a ``clk`` edge only by a request, which needs ``req``
   high, or at the fourth edge of a matrix write, which such a request
   started. It is cleared at every ``clk`` edge at which the core sees
   ``req`` low, and at every edge of a core reset or of an AXI reset seen
   by the core.
#. The slave lowers ``req`` at an AXI edge in three cases only: the
   response is taken (``ack`` high), the request is aborted because the
   core is seen in reset, or the AXI reset is low.
#. ``s_axi_aclk`` has twice the period of ``clk`` and its rising edges fall
   on every other ``clk`` edge (interface, Ports). After ``req`` falls at
   an AXI edge, the core sees it low at the next ``clk`` edge, half an AXI
   period later, and clears ``ack`` before the next AXI edge. When the
   response was taken, the matrix write that set ``ack`` has ended and
   nothing sets it again.
#. An abort happens while the core is in reset, because a core reset lasts
   at least the hand-over time and the slave sees it within three AXI
   edges. The reset holds ``matrix_busy`` clear and ``ack`` low, and once
   the core leaves the reset ``req`` is low and no request starts while the
   slave still sees the core in reset.
#. During an AXI reset ``aw_full``, ``w_full`` and ``ar_full`` are
   cleared, so no request is ready until a new address and data are taken
   after the release, and by then ``ack`` has been low for several edges.

The mutant can be seen only if an AXI edge follows the fall of ``req``
before the core has had a ``clk`` edge to clear ``ack``, which the
interface's clock relation rules out. It is equivalent for every legal
input sequence.

Idle matrix reads (seed 2, mutant 103)
""""""""""""""""""""""""""""""""""""""

Port 0 of matrix copy 3 is enabled in every cycle. Its write bit, address
and data are those of the RTL, so the only new activity is a read at the
held address in each cycle in which the RTL leaves the port idle.

#. Memory contents are the same. Port 1 of the copy (left lane 3) is the
   same, because the macro model returns an undefined word on port 1 only
   for a port-0 write to the same address, and the mutant adds no write.
#. ``right_score[3]`` is the capture of ``dout0`` at every edge. It can
   differ only two edges after a cycle in which the RTL's port was idle.
   The right unit's ``valid_q`` chain is loaded from ``group_valid`` at the
   same edge as the lane's ``port_enable``, so in such a cycle
   ``valid_q[2]`` is low.
   With ``valid_q[2]`` high the port read the same address at the same
   edge as in the RTL, and the score is the same.
#. Scores pass through stage registers that load at every edge. State that
   outlives a group is loaded only from valid stages: ``drop_q``,
   ``sum_q``, ``group_q`` and ``alive_q`` with ``valid_q[5]``, and
   ``best_q`` and ``length_q`` with ``active8_q``. A changed score
   therefore reaches only stage registers of cycles whose valid bit is
   low, and ``result_best``, ``result_length`` and ``result_edge`` in
   cycles without ``result_valid``. ``extend_control`` reads a direction
   result only with ``result_valid``.
#. A core reset clears ``port_enable`` and the whole valid chain together,
   so the relation holds across resets.

The mutant changes only the macro's pins in idle cycles and capture
registers that nothing reads then. It is equivalent at the ports and
changes power only.

Loader trigger register reset (seed 2, mutant 105)
""""""""""""""""""""""""""""""""""""""""""""""""""

Without its reset, ``next_valid_q`` of the window loader keeps its value
through a core reset until the loader's ``start`` clears it. The mutant can
differ from the RTL only when the flop was 1 as the reset fell.

#. At least one ``clk`` edge falls inside every core reset, as shown for
   mutant 24.
#. During the reset ``current_valid_q`` of the loader and of
   ``extend_control`` are held low, so ``set_shift`` is low,
   ``load_allowed`` is high for both sets, and ``start`` equals
   ``next_valid_q``. ``prep2_q`` is held low. At the first edge in reset
   the mutant's ``next_valid_q`` loads 0 and agrees with the RTL from then
   on.
#. At that edge the mutant's ``start`` also loads the word-issue registers
   (``current_set_q``, ``current_slot_q``, ``base_q``, ``right_q``,
   ``left_q``, ``offset_q``, ``remaining_q``, ``one_left_q``,
   ``two_left_q``) from the ``next_*`` registers. None has a reset. They
   are read through ``issue0``, ``issue1`` and ``last_issue``, which need
   ``current_valid_q``, and by the address registers of the subject and
   query buffers while their port enables are low. ``current_valid_q``
   rises only at a ``start`` after the reset, which loads all of them
   again from a trigger that passed ``prep0_q`` to ``prep2_q`` after the
   reset.
#. Before that edge ``next_valid_q`` also drives the loader's ``busy`` and
   ``can_take``. ``busy`` reaches only ``extender_idle`` and through it the
   ``busy`` and ``clearing`` flops of ``hit_ingress``, which the reset
   holds. ``can_take`` matters only with ``trigger_valid``, which the reset
   holds low.

The mutant is equivalent for every legal input sequence.

Left step 0 (seed 3, mutant 31)
"""""""""""""""""""""""""""""""

``step7_q[0]`` of the left unit says that a group holds at least one step
of the left direction. It is 0 only in a group whose ``steps`` is 0, that
is, when ``left_remaining_q`` is 0.

#. Every trigger hit has q >= 3 and s >= 3. A trigger needs f = 0 and
   c - x >= 3 on its diagonal. An entry with f = 0 was written by a first
   hit or a replace of the same subject, because the base moves REACH past
   each subject's end, which is more than the two-hit window. That hit lies
   on the same diagonal at least 3 residues earlier, so q - 3 >= 0 and
   s - 3 >= 0. The left direction therefore has min(q, s, REACH) >= 3
   pairs, and its first group has 3 or 4 steps.
#. ``left_remaining_q`` falls by 4 per group, so a group with no step
   comes only after the group in which the direction's pairs end. After
   that group, and after a drop, ``alive_q`` is 0, so every later group of
   the extension is inactive (``active`` low).
#. In an inactive group the changed bit reaches ``drop_at``, ``best_at``,
   ``done`` and the edge flag, and through them only stage-8 registers and
   result fields of cycles in which ``active8_q`` and ``result_valid`` are
   low. ``best_q`` and ``length_q`` load only with ``active8_q``, and
   ``extend_control`` reads a result only with ``result_valid``.

The mutant is equivalent for every hit that the interface allows. The same
property leaves line 221 of ``extend_control.sv`` uncovered (Coverage).

Left result reset (seed 3, mutant 104)
""""""""""""""""""""""""""""""""""""""

Without its reset, ``result_valid`` of the left unit loads ``active8_q &&
done8_q`` at every ``clk`` edge. At least one edge falls inside every core
reset (mutant 24), and there ``active8_q`` is held low, so the mutant loads
0 and agrees with the RTL from then on. Before that edge the flop drives
``left_held_q``, which the reset holds, and the loads of ``left_best_q``,
``left_length_q`` and ``left_edge_q``, which have no reset. Those three are
read only at ``retire``, which needs ``left_held_q``, and ``left_held_q`` is
set again only by a ``result_valid`` after the reset, which loads all three
again. The mutant is equivalent for every legal input sequence.

Core side of the AXI reset (seed 3, mutant 18, open)
""""""""""""""""""""""""""""""""""""""""""""""""""""

With ``axi_in_reset`` stuck at 0 the core never sees the AXI reset. ``ack``
is still cleared once the slave drops ``req`` at the first AXI edge of the
reset, and a request reaches the core no later than in the RTL, so
register and query writes are performed or not exactly as in the RTL. The
one change is a matrix write, which the core writes as four single bytes
on four ``clk`` edges: the RTL stops at the first edge at which it sees
the AXI reset, and the mutant always writes all four.

A short bench that reads the matrix macros of the RTL directly (not kept,
since the project's bench reads only ports) shows the RTL's side. An AXI
reset that falls 25 to 60 ns after the write's handshake leaves one, two or
three of the four bytes written. Earlier, nothing is written. Later, all
four are. The interface says that an open write cut by an AXI reset has
either been performed or not, so the mutant's outcome is the permitted one
and the RTL's partial write is not. A test of that rule on matrix writes
would catch the mutant only by failing on the RTL, so none was added. The
partial write is listed under Open.

Early end of an extension (seed 3, mutant 95, open)
"""""""""""""""""""""""""""""""""""""""""""""""""""

``early_end`` stops the group sequence of an extension once both
directions have returned their results and no other extension is in
flight. With the mutant the window set shifts on for every group that the
available pairs give (up to REACH/4), even when both directions stopped
sooner. Records, write-backs and their edges follow ``retire`` and are
unchanged. What moves is the edge at which the next extension can start,
when its windows were loaded before the groups of the previous one ran
out, and the end of ``busy`` by a few cycles.

The interface gives edges only for a trigger that finds the extender idle
(W and the HSP latency) and a throughput for extensions that reach both
edges (REACH/4 groups, where the mutant changes nothing). An extension
that starts at edge S ends at S + 10 + G and has shifted its last group by
S + REACH/4 (S + 16). Under the conditions of W the next trigger is decided
after that end, and its windows are loaded 25 edges after its decision, so
the extra groups never delay it. They delay only a trigger that was decided while the
previous extension was still loading, as in a burst of triggers that stop
early. We found no interface rule that the mutant breaks, so it stays
open. The bench could catch it with an interface figure for back-to-back
extensions that stop early, such as cycles per extension when every
direction stops within its first group.

Core reset synchroniser bypass (seed 3, mutant 103, open)
"""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The core's reset follows ``rst_n`` directly, as in test mode, so the core
leaves reset as ``rst_n`` rises instead of at the second ``clk`` edge after
it. Assertion is asynchronous in both, and the slave sees the core reset
through its own synchroniser, which the mutant does not touch, so the only
change at the ports is that the table clear after a core reset ends two
cycles sooner, and ``hit_ready`` and ``subj_ready`` can rise two cycles
sooner. The interface gives the clear as 256 cycles and says that each
reset is released on its own clock, but not the edge at which the release
takes effect. The bench checks that the core ports stay low for 256 cycles
after ``rst_n`` rises, which both meet. It stays open until the interface
gives the first edge at which ``hit_ready`` may rise after a core reset.

Results
-------

Both columns come from ``signoff run --only bench,coverage,mutants`` with
the default draw, on commit ee3dd37 before the HSP latency check and on
commit e0807af with it. The RTL is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ee3dd37
     - e0807af
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - coverage
     - lines 99.5%, branches 99.1%
     - lines 99.5%, branches 99.1%
   * - mutants, all
     - 29 of 30 caught, 1 proved equivalent, survivor 24
     - 29 of 30 caught, 1 proved equivalent, survivor 24 (equivalent, above)
   * - mutants, control
     - 18 of 20 caught, 1 proved equivalent, 1 set aside (108), survivors 91
       and 102
     - 19 of 20 caught, 1 proved equivalent, 1 set aside (108), survivor 91
       (equivalent, above)

The bars are 26 of 30 and 14 of 20. The sign-off still lists 24 and 91 as
survivors, since its own proof did not settle them. The gate-level runs of
the sign-off were not repeated with the new cases.

The review draws before and after the new tests come from ``signoff run
--only mutants --seed N`` on commit 3aaea8b and on commit 74568b2
(runs/r14_mutant_draws.rst). The RTL is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Draw
     - 3aaea8b
     - 74568b2
   * - seed 2, all
     - 28 of 30 caught, survivors 22 and 23
     - 29 of 30 caught (22 by ``subject_boundary``), survivor 23
       (equivalent)
   * - seed 2, control
     - 17 of 20 caught, 2 proved equivalent (97, 102), survivors 103, 105
       and 107
     - 18 of 20 caught (107 by ``subject_boundary``), 2 proved equivalent,
       survivors 103 and 105 (equivalent)
   * - seed 3, all
     - 27 of 30 caught, 1 proved equivalent (27), 2 set aside (10, 11),
       survivors 15, 18 and 31
     - 28 of 30 caught (15 by ``axi_reset``), 1 proved equivalent, 2 set
       aside, survivors 18 (open) and 31 (equivalent)
   * - seed 3, control
     - 17 of 20 caught, survivors 95, 103 and 104
     - 17 of 20 caught, survivors 95 and 103 (open) and 104 (equivalent)

On 74568b2 the default draw still catches 29 of 30 and 19 of 20, with
survivors 24 and 91 (equivalent, above), and the twelve runs pass.

Release 1.5's clock gates (specification, Power) move the default draw in
a few places, since the draw follows the text of each expression. On
``signoff run --only lock,design,bench,coverage,mutants`` with the gates
the default draw catches 28 of 30 and 19 of 20, as in release 1.4, with
survivors 24, 29 and 92. Two new mutants fall on the gates (10, a clock
stuck at 1 at the CLK pin of ``u_left_unit.u_prefix1_gate``, and 102,
``record_valid`` inverted in the enable of ``u_hsp_output.u_data_gate``)
and both are caught. Mutant 96 (``valid_q[5]`` stuck at 1 in the loop's
``if``) now sits behind a gate on that same bit and is set aside, where
release 1.4 proved it equivalent. Lines and branches stay at 99.5% and
99.3%, with the same three branches unreached.

Clock gates against release 1.4
-------------------------------

Release 1.5 put 19 instances of ``clock_gate`` over the registers of
``extend_control``, ``hsp_output`` and the two ``xdrop_unit`` instances
(specification, Power). Only these three modules and ``extender``, which
passes ``scan_en`` to them, differ from release 1.4's RTL. ``make
gate_proofs`` proves each gated module, and the extender with all of them,
against release 1.4's text, which ``tests/cases/gate_proofs/release_1.4/``
holds as tagged (the script compares the copies with tag v1.4 where the
clone has it).

Both methods hold ``scan_en`` low, as in functional mode, and read each
gate cell as the enable of the registers behind it. That reading rests on
the Liberty function of ``sdlclkp_1`` (``latch_posedge_precontrol``),
which the script checks, and on the enable meeting the gate's setup time,
which the sign-off's timing checks cover.

* The equivalence checker synthesizes the gated module as the block is
  synthesized and compares it with the release 1.4 module register by
  register from the first cycle. It proves ``extend_control`` and
  ``hsp_output`` in about 2 s each. Their gates open in every cycle in
  which the registers behind them loaded before, so each register keeps
  its release 1.4 value.
* k-induction (Yosys and SymbiYosys with Yices) runs on a miter of the two
  RTL versions of each module. The copies start in one common state, and
  every register pair must stay equal in every cycle, which is the
  invariant of the induction. Where a pair must stay equal, the gated
  copy's logic reads the ungated copy's register, so that the logic common
  to both copies folds into one, and the pair itself is still compared,
  which keeps the induction sound. The ports must agree. ``extend_control``
  gets direction results for its two copies that agree only in a
  ``result_valid`` cycle, so its proof also shows that it reads the result
  fields in no other cycle. The RTL's own assertions are left out of the
  miters, so the proofs hold for any inputs.
* The same induction runs on the extender, which holds all 19 gates,
  against release 1.4's extender with its release 1.4 units. Each macro
  of the gated copy is taken out, its outputs come from its partner in the
  ungated copy, and its input pins must equal the partner's in every
  cycle. The two window sets are checked in runs of their own and the rest
  in a third, all on the same model.

The X-drop stages are the exception. In release 1.4 they loaded in every
cycle, and a gated stage now keeps its last group, so its registers differ
from release 1.4's between groups. The equivalence checker reports that
difference at the result fields of ``xdrop_unit``, which now hold between
results, and ``extend_control`` reads them only with ``result_valid``.
With those fields masked by ``result_valid`` it ended without an answer,
after 309 s from any start state and after 544 s from reset. For the
X-drop units the induction proofs therefore state, for each stage, that
its registers equal release 1.4's whenever the next stage reads them
(``xdrop_stage_check``), and the module proof compares the result fields
only with ``result_valid``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 28 18 16

   * - Gate
     - Enable
     - Registers (RTL bits)
     - Equal to release 1.4
     - Proven by
   * - ``u_extend_control.u_take_gate``
     - ``take``
     - ``set_trigger_q`` (124)
     - every cycle
     - checker, induction
   * - ``u_extend_control.u_start_gate``
     - ``start``
     - ``in_flight_entry_q`` (248)
     - every cycle
     - checker, induction
   * - ``u_extend_control.u_left_gate``
     - ``left_result_valid``
     - ``left_best_q``, ``left_length_q``, ``left_edge_q`` (24)
     - every cycle
     - checker, induction
   * - ``u_extend_control.u_right_gate``
     - ``right_result_valid``
     - ``right_best_q``, ``right_length_q``, ``right_edge_q`` (24)
     - every cycle
     - checker, induction
   * - ``u_extend_control.u_record_gate``
     - ``retire``
     - ``record``, ``writeback`` (90)
     - every cycle
     - checker, induction
   * - ``u_hsp_output.u_entry_gate``
     - ``record_valid``
     - ``entry_q`` (448)
     - every cycle
     - checker, induction
   * - ``u_hsp_output.u_data_gate``
     - ``record_valid | (count_q != 0)``
     - ``hsp_data`` (64)
     - every cycle
     - checker, induction
   * - ``u_prefix1_gate``
     - ``valid_q[2]``
     - ``prefix1_q`` (40)
     - while ``valid_q[3]``
     - induction
   * - ``u_order2_gate``
     - ``valid_q[3]``
     - ``later_q``, ``prefix2_q``, ``limit2_q``, ``fall2_q`` (133)
     - while ``valid_q[4]``
     - induction
   * - ``u_group3_gate``
     - ``valid_q[4]``
     - ``rise3_q``, ``inner3_q``, ``peak3_q``, ``peak_fall3_q``,
       ``prefix3_q``, ``limit3_q`` (110)
     - while ``valid_q[5]``
     - induction
   * - ``u_step7_gate``
     - ``valid_q[5]``
     - the stage-7 step outcomes (82)
     - while ``active7_q``
     - induction
   * - ``u_step8_gate``
     - ``active7_q``
     - the stage-8 registers (35)
     - while ``active8_q``
     - induction
   * - ``u_result_gate``
     - ``active8_q``
     - ``result_best``, ``result_length``, ``result_edge`` (24)
     - while ``result_valid``
     - induction

The last six rows hold for both ``u_left_unit`` and ``u_right_unit``, so
the table covers all 19 gates. The RTL has 1,870 register bits behind
them, 424 in each X-drop unit, where the netlist keeps 1,832 (405 in each
X-drop unit). The induction takes 2 to 4 s for each module.

The extender proof covers all 19 gates again and shows every port of the
extender equal to release 1.4's in every cycle, for any inputs and from
any start state common to both copies. The rest of the block is release
1.4's text, so the block's ports agree as well, with ``scan_en`` low.
This is the port equivalence that the equivalence checker could not
decide on the extender (no answer after 75 s). The extender proof takes
about 100 s in three runs, two of them side by side, and ``make
gate_proofs`` about 2 minutes in all.

``make gate_proofs_bad`` makes 13 mutants, one for each gate of the RTL
text, and each drops one term of that gate's enable. ``take``, ``start``
and ``retire`` are replaced by their defining expressions less one term
(``~trigger.kind``, ``~current_valid_q | ending`` and ``right_held_q``),
``u_data_gate`` loses ``count_q != 0``, and a gate whose enable is a single
bit is left with no term, so it never opens. Every mutant must end its
induction with an assertion that fails in the base case, which is a trace
from the common start state, and the checker must report a difference for
each of the seven mutants of ``extend_control`` and ``hsp_output``. The
mutant of ``u_data_gate`` must also fail the extender proof. All 13 fail
(runs/r36_gate_proofs.rst), in under 2 minutes. Both targets run in
``make ci``.

Not covered: scan shift, in which ``scan_en`` opens every gate, values of
REACH other than 64, the gate cell itself beyond its Liberty function, and
the netlists against release 1.4's RTL (they are proven against the
present RTL by ``make equivalence``). A mutant of a gate whose difference
needs a whole extension to reach a port is caught by the module proofs
only, because the extender's base case runs two cycles.

Release 1.2 bench
-----------------

Release 1.2 was release 1.1's layout with a functional ECO, whose bench
and RTL were patches on ``tb/`` and ``rtl/``. Both are folded in since,
so ``tb/`` is that bench. It keeps the twelve runs above and adds to two
of them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Added checks
   * - ``test=axi_reset``
     - Full-strobe and partly strobed matrix words, query words and
       THRESHOLD writes cut by an AXI reset at ``clk`` edges 0 to 13 after
       the write is taken. Each strobed byte of each of the four matrix
       copies is then read back by an extension of its own, in which lane
       pair k scores it from copy k at a known step, and query residues by
       a matrix column that scores each residue differently. The word must
       be whole or unchanged. A transaction in the first cycle after each
       release is answered normally.
   * - ``test=core_reset``
     - The same cuts by a core reset and by both resets together, where
       OKAY must mean the whole word and SLVERR no change, and a write
       taken 6 ``s_axi_aclk`` cycles or more before ``rst_n`` fell must
       answer OKAY. The review's cases: a write and a STATUS read taken at
       one edge with ``rst_n`` falling 4.5 and 5.25 cycles later, a core
       reset followed by an AXI reset 2 and 5 cycles later and released
       after it, and core resets during extensions, which must leave the
       matrix and query unchanged.

On the frozen RTL both runs fail: under an AXI reset a matrix word is left
with some bytes written (four words, cut 2.3 to 4.3 periods after they were
taken), and under a core reset a query write answers OKAY with nothing
written, and matrix words are left partial with either response. On the
patched RTL the bench passes (run r21). In release 1.2 the sign-off's
fault ``frozen_write_cut`` put the frozen RTL back in the ECO's copy and
failed the bench.

Coverage of the patched RTL is 99.5% of lines and 99.3% of branches, and
the mutants of its draw are caught 28 of 30 and 19 of 20 (run r21). The survivor,
mutant 29 (``u_regs.matrix_byte[1]`` inverted), changes only the order in
which the four bytes of a word are written. The interface gives that order
as free (Where requests meet), because a read of a matrix word answers
SLVERR with 0 in every cycle of its write, so no test written from it can
catch the mutant. The reference model
returns the registers to their reset values on a core reset and holds the
rule for what a cut write may leave.

Findings
--------

* The write-back bound W was first derived as REACH/2 + 22 (54 at REACH
  64). In the RTL a lone trigger whose extension reaches both edges ends
  at edge 56, and its write-back enters the bank's issue register at edge
  58, so a hit on its diagonal must arrive at edge 56 or later to be tested
  after it. The ``writeback_window`` run then sent its bound hits at edges
  55 and 56, where both orders give the same result, and passed; with
  those hits at edges 54 and 55 it failed (the pair triggered again, an
  extra HSP of score 320, and TRIGGER_COUNT one above the model). The
  interface now gives the bound from the RTL's steps for each REACH (56 at
  REACH 64), and the bound case sends its first hit exactly W cycles after the
  trigger hit. The first hit's own order is not visible in that case: only
  the second hit decides whether the pair triggers again.

* A matrix write cut by an AXI reset can be left partly performed in
  release 1.1. The core writes a matrix word as four bytes on four ``clk``
  edges and stops at the first edge at which it sees the AXI reset, so an
  AXI reset that falls 25 to 60 ns after the write's handshake leaves one
  to three of the four bytes written. A core reset does the same, and can
  also answer OKAY for a query write that it dropped. Release 1.2 fixes
  both by a functional ECO, and the interface states the outcome of every
  reset case (Release 1.2 bench, runs/r20_functional_eco.rst).

Open
----

* Three survivors of the review draws stay open. The interface allows
  what each of them changes, so no test written from it can fail them
  (Review draws).

  * Seed 3, mutant 18: the core does not see the AXI reset, and a cut
    matrix write is always completed, which is the outcome the interface
    asks for. The RTL's partial write is the one at odds with it.
  * Seed 3, mutant 95: extensions that stop early keep their window set
    shifting, which delays only a following extension that was loaded
    before the groups ran out, outside the conditions of W.
  * Seed 3, mutant 103: the core reset is released without its
    synchroniser, and the table clear after it ends two cycles sooner.

  Mutants 95 and 103 can be caught once the interface gives a figure for
  them. Mutant 18 differs from the release 1.1 RTL only where that RTL
  departs from the interface. The review draws were not run again on the
  patched RTL of release 1.2.
