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
* Stream protocol: ``hsp_valid`` and ``hsp_data`` stay stable while the
  record is stalled, and no hit or subject beat is taken while CONTROL.run
  is known to be clear or before its subject is complete.
* Resets: ``hit_ready``, ``subj_ready`` and ``hsp_valid`` are low during
  core reset and during the table clear after it, and no core control
  output is unknown after reset has acted.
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
       subject streamed throughout. Prints and checks ``hits_per_cycle``
       (at least 3.9) and ``cycles_per_extension`` (at most 16.5), and
       gives the activity for power.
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
       write-back landed.
   * - ``test=bank_conflict``
     - Beats to one bank (one hit per cycle), mixed banks with open pairs,
       the decision latency of a lone trigger against triggers behind
       three or four hits to another bank, THRESHOLD at and above the full
       score, and the HSP latency of lone triggers.
   * - ``test=backpressure``
     - Long stretches of ``hsp_ready`` low, slow AXI responses, CONTROL.run
       cleared in mid-traffic (no beat may then be taken), background
       register reads, and a trigger storm that fills the HSP output, the
       extender and the trigger queue until ``hit_ready`` stops.
   * - ``test=subject_boundary``
     - First subject after reset, pairs across a subject boundary,
       extensions cut by the ends of the query and subject one residue
       either side of REACH, short and odd lengths, a base wrap with its
       table clear seen in STATUS, and X-drop stops at every position of a
       group of four.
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
       access after each release, and a write cut by the reset.
   * - ``test=model_cases``
     - Replays every counterexample of the protocol models
       (``tests/cases/model_counterexamples.txt``) at the ports and checks
       each diagonal against the orders that the write-back rule permits.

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

All runs together, from the sign-off run of commit e0807af (see Results):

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
     - 423 of 427 (99.1%)
     - ``axi_regs.sv`` 203 and 211, ``extend_control.sv`` 221,
       ``reset_sync.sv`` 23 (``scan_mode`` high)

Lines 203 and 211 of ``axi_regs.sv`` need a core reset to fall while the
slave holds a request that it has not yet passed to the core. Line 221 of
``extend_control.sv`` needs a trigger with no pair on either side, which
no legal hit gives, because the right direction always holds the hit's own
residue. ``scan_mode`` belongs to the scan shift simulation.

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
  interface now gives the bound from the RTL's steps, W = REACH/2 + 24
  (56), and the bound case sends its first hit exactly W cycles after the
  trigger hit. The first hit's own order is not visible in that case: only
  the second hit decides whether the pair triggers again.

Open
----

* The review draw ``--seed 2`` (mutants only, commit e0807af) catches 28
  of 30 and 17 of 20, within the bars, and leaves five survivors that are
  not yet analysed: the base advance of slot 1 (``hit_ingress.sv:277``),
  the AXI handshake idle term (``axi_regs.sv:161``), a matrix lane enable
  stuck at 1 (``xdrop_lane.sv:19``), the loader's ``next_valid_q`` without
  reset (``window_loader.sv:136``) and a bit of ``slot_subject``
  (``hit_ingress.sv:143``).
