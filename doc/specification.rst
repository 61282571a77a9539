hsp_engine specification
========================

The engine is one protein database-search unit for sky130 (sky130_fd_sc_hd).
It takes up to four word hits per cycle from the abutting seed-lookup block,
finds pairs of non-overlapping hits within 40 residues on one diagonal in a
last-hit table, extends each pair without gaps by X-drop, and returns the
high-scoring segment pairs (HSPs) to the seed-lookup block. It runs at
80 MHz, holds about 34,000 cells and ten SRAM macros, and is built and
signed off flat as one level named ``hsp_engine``. The card's search ASIC
carries four of them.

What is seen at the ports and registers is specified in ``interface.rst``.

The RTL was frozen at commit 7fcc1f9, and release 1.2's change to the reset
rules (design review rows 16 to 22) is folded in since. A later change to
it needs a reason from a report, a design review finding or a failing
test, named in its commit message, and a layout run of its own. The die outline is held at
the size of that netlist (below).

The sizing parameter is ``REACH``, the window reach on each side of a hit.
We plan 64. REACH is chosen from 48 to 64 in steps of 4 after the first
synthesis, to come nearest the planned cell count. If the count is still
short, the planned size is corrected, and no logic is added to reach it.
Above 64 an extension takes longer than the 16 cycles that one trigger in 64
hits allows, so larger values are not used.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 20

   * - Module
     - Count
     - Function
     - Cells at REACH 64 (estimate)
   * - ``hit_ingress``
     - 1
     - port registers and skid buffer, diagonal and bank of each hit,
       four 4-deep bank FIFOs, trigger credits
     - 2,500
   * - ``diag_bank``
     - 4
     - table bank pipeline (issue, read, test and bypass, write) with its
       write-back port and its table macro
     - 4 x 1,200
   * - ``trigger_queue``
     - 1
     - collects up to four triggers per cycle, 32-entry FIFO, credit count
     - 2,000
   * - ``subject_fill``
     - 1
     - unpacks the 64-bit stream into 32-bit words, two subject slots,
       subject buffer macro
     - 700
   * - ``window_loader``
     - 1
     - reads query and subject buffers on both ports into the idle window
       set, query buffer macro
     - 1,500
   * - ``window_set``
     - 2
     - residue shift registers, 2 directions x 2 sequences x REACH x 5 bits
     - 2 x 3,000
   * - ``xdrop_lane``
     - 8
     - matrix address, score capture
     - 8 x 300
   * - ``xdrop_unit``
     - 2
     - prefix sums, drop test, best score and end, one per direction
     - 2 x 1,500
   * - ``extend_control``
     - 1
     - starts and swaps window sets, sums both directions, end write-back
     - 800
   * - ``hsp_output``
     - 1
     - threshold, 64-bit record, 8-entry FIFO
     - 1,500
   * - ``axi_regs``
     - 1
     - AXI4-Lite slave, registers, counters, query and matrix programming
     - 2,500
   * - wrappers
     -
     - ``sram_256x32``, ``sram_512x32``, ``sram_1024x8``, ``clock_gate``,
       ``reset_sync``, ``sync_bit``
     - 400
   * - total
     -
     -
     - about 28,000 before scan

The top ``hsp_engine`` instantiates ``hit_ingress``, the four banks
(``u_bank0`` to ``u_bank3``), ``trigger_queue``, ``axi_regs`` and one
``extender`` (``u_extender``), which holds every unit from
``subject_fill`` to ``hsp_output``. Shared widths and the trigger and
write-back records are in the package ``hsp_pkg``. Every macro sits behind a
wrapper of its size, and the macro inside each wrapper is named
``u_macro``. The first synthesis at REACH 64 gave 32,250 cells and
11,592 flip-flops before scan (run r01), against the planned 34,000. A
smaller REACH only moves the count further from the plan, so REACH stays
at 64.

Hit pipeline
------------

A hit is counted from the edge at which it is transferred at the port
(edge 0). When its bank FIFO is empty it goes through the bank without
waiting:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - transfer at the port
   * - 1
     - ``hit_ingress`` registers the beat, forms the diagonals and banks, and
       writes each hit into its bank's FIFO in lane order
   * - 2
     - the bank's issue register takes the head of the FIFO (an empty FIFO
       is bypassed)
   * - 3
     - the macro latches the read address; data follows the falling edge
   * - 4
     - the wrapper registers the read data
   * - 5
     - window test against the read entry and the three newer decided words,
       bypass select, trigger decision and new entry registered
   * - 6
     - the new word is written on port 0

A beat is taken into the FIFOs only when every FIFO it needs has room for
its hits, so a busy bank holds back only the beats that need it. A
write-back takes the issue slot ahead of hits and delays only its own bank
by one cycle, which gives the decision at edge 6 at most.

An op issued at edge n is decided at edge n+3 and written after the falling
edge of cycle n+4. The op issued at edge n+3 reads the word in that same
cycle, and its read is undefined. The bank therefore keeps the last three
decided words with their word addresses, and the newest match replaces the
macro's read data. Banks write whole words, so both halves of a word follow
the bypass.

Credits keep the bank pipelines from stalling after issue. A hit issues only
while the trigger queue has a free entry for every issued hit not yet
decided (at most 16) and every trigger or subject marker not yet dequeued.
A hit that does not trigger returns its credit at the decision. The queue
therefore accepts every trigger, write-backs are always accepted, and the
cycle of a full queue stalling the banks while the extender waits cannot
form.

Extender
--------

Triggers wait in ``trigger_queue``. The extender dequeues one only when a
window set is free. ``window_loader`` fills that set with the 2 x REACH
residues of query and subject around the trigger (the REACH residues from
the hit's first residue rightwards and the REACH before it), while the
other set extends. It reads port 1 of each buffer every cycle and port 0 in
at most 7 of every 16 cycles.

The active set shifts four residues per cycle into each direction's four
lanes. Each lane forms the matrix address (query residue x 32 + subject
residue) and reads one score per cycle. The four matrix copies are each read
on both ports, one port per lane. Port-0 reads of the matrix are captured
in band D and take one registered hop across row B, and the port-1 lanes
carry a matching stage, so all eight lanes have the same latency.

``xdrop_unit`` runs the recurrence of ``interface.rst`` four steps per
cycle. It is retimed so that the loop-carried state is the drop below the
best score. The prefix sums of the four scores are formed one stage
earlier, so the loop holds one add, one compare and a select. A stop inside
a group of four ignores the later steps of the group. An extension ends when
both directions have stopped or reached their edge, and the next one starts
in the following cycle. ``extend_control`` adds the two bests, forms the
record and the end, and sends the write-back to the trigger's bank.
``hsp_output`` applies the threshold and holds up to eight records.

From release 1.5 the X-drop stages after the scores load only while the
group entering them is valid, and the extension records and the HSP FIFO
only when they are written (under Power). A stage that holds is read only
by the next stage, whose own valid is then low, so the results, latencies
and throughput are those of release 1.4.

The boundary between the top's units and ``extender`` carries these
signals, all in the ``clk`` domain:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Signal
     - From
     - Use
   * - ``clk``, ``rst_n`` (synchronised), ``scan_en``
     - top
     -
   * - ``run``, ``query_length[10:0]``, ``xdrop[7:0]``,
       ``threshold[15:0]``
     - top
     - register values, stable while running
   * - ``query_write_valid``, ``query_write_address[7:0]``,
       ``query_write_data[31:0]``, ``query_write_mask[3:0]``
     - top
     - one query word write while stopped, performed the cycle after
   * - ``matrix_write_valid``, ``matrix_write_address[9:0]``,
       ``matrix_write_data[7:0]``
     - top
     - one entry into all four matrix copies while stopped
   * - ``hold_subject``
     - top
     - 1 during reset and table clear, holds ``subj_ready`` low
   * - ``slot_loaded[1:0]``, ``slot_length0``, ``slot_length1``
     - extender
     - slot holds a complete subject, and its length L
   * - ``trigger_valid``, ``trigger_ready``, ``trigger``
     - top, extender
     - head of the trigger queue (``trigger_t``); kind 1 closes the subject
       in ``slot``
   * - ``writeback_valid``, ``writeback``
     - extender
     - one end write-back (``writeback_t``), always accepted
   * - ``extender_idle``
     - extender
     - no trigger held, no window loading, no extension running, no
       write-back pending
   * - ``hsp_sent``
     - extender
     - one pulse per record taken at the port

The subject and HSP ports belong to ``extender``. After the beat with
``hit_last`` the top waits until every hit of the subject has been decided
and then enqueues a kind-1 marker for the subject's slot. When the marker
reaches the extender, every earlier trigger's windows have loaded, so the
extender clears ``slot_loaded`` for that slot and frees it for the stream.

Data flow
---------

* Hits enter at the bottom edge, cross band B and a channel of row A, and
  are registered and steered in the spine beside the four bank pipelines.
* Triggers leave the banks upwards across row A to the trigger queue in the
  spine between the rows. Write-backs return the same way.
* The subject stream enters at the bottom edge, is unpacked in band B and
  written on port 0 of the subject buffer, whose port 1 faces the spine.
* The loader reads the query and subject buffers into the window sets in
  the spine, the lanes read the matrix copies of row B, and the X-drop units
  and ``extend_control`` sit beside them.
* Records leave ``hsp_output`` in the spine and go down across row A to
  the bottom edge.
* Register, query and matrix writes come from the AXI4-Lite slave at the
  left edge. Query and matrix writes use port 0 of their macros from
  band D.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 20 18

   * - Instance
     - Macro (size in um)
     - Use
     - Port 0
     - Port 1
   * - ``u_table`` in each of ``u_bank0`` to ``u_bank3``
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5)
     - last-hit table, 512 diagonals per bank, two per word
     - write
     - read
   * - ``u_subject``
     - sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54)
     - subject buffer, two slots of 256 words, 6 residues per word
     - stream write in at least 9 of 16 cycles, window read
     - window read
   * - ``u_query``
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5)
     - query buffer, up to 1,024 residues
     - AXI write, window read
     - window read
   * - ``u_matrix0`` to ``u_matrix3``
     - sky130_sram_1kbyte_1rw1r_8x1024_8 (455.3 x 446.46)
     - four copies of the substitution matrix
     - AXI write, lane read
     - lane read

Each wrapper has active-high enables and registered read data. The unit
drives address and enable from a flop in cycle c, the macro latches them at
edge c+1, and the wrapper's capture flop registers the read data at edge
c+2. The capture flops are the only loads of the macro's data pins.

The macros return read data after the falling edge (0.34 to 0.48 ns after
it in the typical view, with at most 27.6 fF on each data pin), so every
read is registered by a flop within about 50 um of the pin and logic starts
after that register. A read and a write of one address in one cycle return
an undefined word. The table banks avoid it by the bypass. The loader does not
read a slot that the stream is writing, and the query and matrix are
written only while the engine is stopped.

Ordering rules
--------------

* Within a bank, ops are decided in arrival order, and a hit that shares a
  word with one of the last three decided ops takes that op's word, newest
  first.
  Order across banks is free.
* A trigger writes the pending mark ``{1, c + 3}``. The extender returns the
  end e through the bank pipeline as a write-back op, which has priority at
  issue and writes ``{1, e}`` only if e is above the stored coordinate. A
  late write-back can only repeat an extension, never lose one.
  ``interface.rst`` states both outcomes and the bound on their window.
* Credits hold a queue entry for every undecided hit and every trigger not
  yet dequeued, so issued ops never stall.
* Records leave in the order of extension completion. ``hsp_ready`` low
  fills the output FIFO, then stops the extender, then the trigger queue,
  then ``hit_ready``.
* Hits of subject k are taken once subject k is complete in its slot, and
  the slot is freed after its last window has loaded.
* The table is cleared at reset and at the base wrap, after the extender
  has drained, so no write-back meets a clear. The hit port keeps its own
  copy of the base, moved when a closing beat is transferred, and a
  registered sum and wrap test for the next close of each slot. So
  ``hit_ready`` falls at the edge that takes a close that wraps the base,
  and it stays low for the two cycles in which the sums and tests follow a
  move of the port's base or the loading of a slot.
* HIT_COUNT and SUBJECT_COUNT count the beats transferred at the hit port,
  and STATUS.busy is set from the edge of a transfer and through the wait
  before a clear.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.5 ns
     - everything except the AXI4-Lite slave
   * - ``s_axi_aclk``
     - 25 ns
     - AXI4-Lite slave, rising edges aligned with every other ``clk`` edge

The AXI clock comes phase-aligned from the card's clock generator, so both
clocks are timed together with no clock groups, and every path between the
domains is an ordinary timed path of 12.5 ns. The registers sit in the
``clk`` domain. The slave exchanges one request and one response with them
through registered handshakes and needs no data synchroniser.

Each domain has its own reset (``rst_n``, ``s_axi_aresetn``), brought into
each domain through ``reset_sync``: two flops, asserted asynchronously,
released on the clock. Each reset's state reaches the other domain only
through ``sync_bit``, two flops set and cleared on the clock, so no flop of
one domain is ever cleared asynchronously by the other domain's reset.

* Core reset alone clears the pipelines, queues, FIFOs, subject slots, base,
  subject index, counters and registers, then clears the table in 256
  cycles. The slave sees "core in reset" through its ``sync_bit``, drives
  its readies low synchronously, and answers SLVERR to any transaction
  taken but not answered.
* The register block decides a request at the ``clk`` edge at which the
  slave starts it (or, if that is missed, while it is open) and commits it
  at the next edge. The decision captures the read data and the response,
  and judges a write from a copy of STATUS.stopped taken at the edge
  before. Only the committing flop of each kind of request samples
  ``rst_n``: ``ack`` for register accesses, the matrix sequencer's busy
  flag and the query write strobe. The reset's fall reaches the decision's
  inputs in no set order, but its delay through the reset net is well under
  a cycle. A commit that sees ``rst_n`` high a cycle after the decision
  therefore follows a decision whose inputs the fall had not reached, so
  the response always matches what was performed.
* AXI reset alone returns the slave to idle and drops an open transaction.
  The core clears its half of the handshake through its own synchroniser of
  ``s_axi_aresetn``, so no stale acknowledge pairs with a later request.
  The engine keeps running.
* Datapath registers have no reset.

The port-visible effects of each reset are given in ``interface.rst``.

Modes are ``func`` and ``shift``. In shift mode both clocks run at 40 ns
(25 MHz) from the tester, in phase. ``scan_mode`` makes ``reset_sync``
pass the reset pins straight through, so the tester controls every reset.

Scan
----

Full scan is inserted by the flow after synthesis. Flops are swapped for
scan flops after the floorplan, and eight chains of equal length are
stitched by location after global placement. The chain length is the
synthesized flop count divided by eight. A lockup latch is placed where
a chain passes from one clock domain to the other. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is not read.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, with
GATE on the enable and SCE on ``scan_en``, so every gated flop shifts. They
gate the window sets, the lanes, the bank stages, the register file and,
from release 1.5, the X-drop stages, the extension records and the HSP
FIFO.

Floorplan
---------

The outline is a 1.6:1 rectangle whose core holds the cells and the ten
macros at 45% starting utilization. The macros stand in two rows across the
width, with three bands of logic around them:

.. code-block:: text

   +----------------------------------------------------------------+
   | band D: matrix and query port-0 capture and address            |
   | [M0] [M1] [Q] [M2] [M3]            row B, MX, port 1 down      |
   | spine C: hit ingress, bank pipelines, trigger queue, loader,   |
   |          window sets, lanes, X-drop, HSP output                |
   | [T0] [T1] [T2] [T3] MX         [S] R0         row A            |
   | band B: port buffers, read-data capture, subject fill          |
   +---hits-------------------subject----------------HSPs-----------+
     AXI4-Lite, clocks, resets and scan on the left edge

* In row A the four table macros are mirrored (MX), so their read data
  (``dout1``) faces down into band B, where it is captured. In MX the
  write port (``din0``, ``wmask0``, ``clk0``) and most address pins face
  the top and the upper side faces, that is the spine, where the bank
  pipelines are placed.
* The subject buffer stands unmirrored (R0) at the right of row A, so its
  port 0 faces the stream logic in band B and its port 1 feeds the loader
  in the spine.
* In row B the matrix copies and the query buffer are mirrored, so port 1
  faces down into the spine. Their port-0 pins face band D.
* Channels between macros are at least 60 um. Every macro has met3 pins on
  both side faces, so the macros at each row end keep a placement-blocked
  pin-access gap of 20 um to the core edge. Row pieces shorter than 25 um
  beside a macro are removed, so the gaps hold no cells. Soft blockages
  keep the placer out of the channel mouths.
* Macros are placed by a script that finds them by master, and pins by
  name.
* The placer draws the hit ingress and the bank pipelines into the
  spine, where the write ports of the mirrored banks and the trigger queue
  are. A region that held them in band B made global routing far worse
  (runs/r02_floorplan_trials.rst, runs/r12_band_b.rst), so band B is
  sized for what is placed there (under Rows) and the spine takes the
  rest. The write-register copies beside the upper faces are not needed.

Pins
~~~~

The three wide interfaces sit on the bottom edge in the seed-lookup block's
order: hits on the left part under the table banks, the subject stream in
the middle, HSPs on the right part. Within each group the ports follow the
module's port order and every bus runs with its bits ascending from left to
right. The bottom pins are on met2.

The left edge holds ``clk``, ``rst_n``, the AXI4-Lite ports and the scan
ports on met3, in the module's port order from bottom to top, along the
spine between the two macro rows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Group
     - Pins
     - Edge
   * - hits
     - 87
     - bottom, left part
   * - subject stream
     - 67
     - bottom, middle
   * - HSPs
     - 66
     - bottom, right part
   * - core clock and reset
     - 2
     - left
   * - AXI4-Lite with its clock and reset
     - 108
     - left
   * - scan
     - 18
     - left

Power grid
----------

The supply nets are ``VDD`` and ``VSS``, which join the macros' ``vccd1``
and ``vssd1`` pins. The grid has met1 rails along
the standard-cell rows, met4 vertical straps and met5 horizontal straps.
The met5 straps also cross every macro and join its met4 supply pins. The
block is fed at the left and right ends of its met5 straps only, and the
sign-off IR analysis takes those points as its sources. Signals route on
met1 to met4.

The static IR drop must stay within 3% of the supply on each rail, with
each macro taken as 8 mW. The analysis runs at the typical corner, 1.80 V,
so the limit is 54 mV per rail.

Power
~~~~~

Sign-off reads power at the workload (the testbench's activity, tt,
1.80 V) and adds 8 mW for each macro to what its Liberty view states.
From release 1.7 the activity is counted over the throughput window only,
between the two edges that the workload prints as ``window_start_ns`` and
``window_end_ns`` (cycles 5,975 to 8,369, 29.9 us, with 9,408 hits and 147
HSPs). ``power_mw``, ``clock_power_mw`` and the static IR drop are then
figures of sustained traffic. Up to release 1.6 they were averages over
the whole run, about 60% of which is matrix and query set-up over
AXI4-Lite with the engine idle.

The power goals were restated on the window with the margin that they
had. Each is the goal of releases 1.5 and 1.6 times the ratio of the
window figure to the whole-run figure of the new workload on release
1.6's layout (run r39), rounded down to 0.1 mW:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 15 15

   * - Goal
     - Whole run, mW
     - Window, mW
     - Ratio
     - Goal to 1.6, mW
     - Goal from 1.7, mW
   * - block (``power_mw``)
     - 145.163
     - 173.256
     - 1.1935
     - 149.0
     - 177.8
   * - clock network (``clock_power_mw``)
     - 12.792
     - 18.609
     - 1.4547
     - 13.0
     - 18.9

The table groups sign-off's power by instance (``make power_groups``,
which traces the clock network from the clock ports and sorts repair cells
by the name that each flow step gives them) for release 1.7's layout,
which is release 1.6's, under both definitions and both workloads. Release
1.6's workload read only the identity matrix's diagonal, so the X-drop
lanes never toggled (verification notes, Workload).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (mW)
     - 1.6 workload, whole run (r38)
     - 1.6 workload, window (r39)
     - 1.7 workload, whole run (r39)
     - 1.7 workload, window (r41)
   * - clock network
     - 12.79
     - 18.61
     - 12.79
     - 18.61
   * - registers
     - 13.88
     - 26.01
     - 14.19
     - 26.80
   * - combinational logic
     - 1.97
     - 5.06
     - 2.16
     - 5.55
   * - repair and hold buffers
     - 3.82
     - 9.61
     - 4.09
     - 10.29
   * - SRAMs, Liberty
     - 31.93
     - 31.99
     - 31.94
     - 32.02
   * - SRAMs, 8 mW each
     - 80.00
     - 80.00
     - 80.00
     - 80.00
   * - total
     - 144.39
     - 171.28
     - 145.16
     - 173.26

Earlier releases' figures are whole-run averages on the identity-matrix
workload:

.. list-table::
   :header-rows: 1
   :widths: 20 11 11 11 11 11 25

   * - Group
     - Release 1.2 (r22), mW
     - Release 1.3 (r24), mW
     - Release 1.4 (r28), mW
     - Release 1.5.1 (r34), mW
     - Release 1.6 (r38), mW
     - Cells, 1.2 / 1.3 / 1.4 / 1.5.1 / 1.6
   * - clock network
     - 17.25
     - 12.96
     - 14.28
     - 12.81
     - 12.79
     - 2,550 / 1,320 / 1,683 / 1,954 / 1,970
   * - registers
     - 19.29
     - 18.77
     - 18.78
     - 13.90
     - 13.88
     - 11,611 each
   * - combinational logic
     - 2.00
     - 2.06
     - 2.04
     - 1.97
     - 1.97
     - 20,223 / 19,610 / 19,371 / 19,333 / 19,348
   * - repair and hold buffers
     - 3.90
     - 3.68
     - 3.73
     - 3.83
     - 3.82
     - 9,842 / 9,574 / 9,442 / 9,365 / 9,437
   * - SRAMs, Liberty
     - 31.92
     - 31.92
     - 31.92
     - 31.92
     - 31.93
     - 10 each
   * - SRAMs, 8 mW each
     - 80.00
     - 80.00
     - 80.00
     - 80.00
     - 80.00
     -
   * - total
     - 154.36
     - 149.40
     - 150.76
     - 144.44
     - 144.39
     -

In the window the clock network draws 18.61 mW, against 12.79 mW over
the whole run, because the gated leaves, the gates and the delay cells
behind them run more often (leaves 10.95 against 6.47 mW, gates 2.42
against 1.58 mW, delay cells 1.21 against 0.71 mW by level). The free
levels above them do not change.

Release 1.8.2 (run r49) draws 173.67 mW over the window, with 18.82 mW in
the clock network: 11.18 mW in its leaves, 2.39 mW in its gates, 0.90 mW
in its 408 delay cells and 2.36 mW in its 36 taps by level. Its tree stage
is release 1.8.1's, whose splits by slew give six more taps and four more
branch and trunk buffers than release 1.8's.

The clock network is the logic's largest group after the registers. The
tree of release 1.3 halved its cells, took smaller ones where sizing
allows (a cell of less area is taken within 0.04 ns of the best) and cut
the clock wire from 288 to 245 mm. Release 1.4's balance adds about 230
clock delay cells and splits late gates, which costs 1.3 mW. By level
(``make clock_power_levels``, run r29) the delay cells draw only 0.35 mW,
and the rest is internal power of larger leaves and mid buffers, more
gate copies and the taps that drive them. Release 1.5 (r32) gated 1,832
registers and drew 12.64 mW in its clock network; the clock ECO of release
1.5.1 adds 156 delay cells and sizes about 100 drivers on the routed
layout, for 0.17 mW (delay cells 0.65 mW by level, r34). Release 1.6's
margins moved the placement, and its clock ECO added 176 delay cells, for
12.79 mW in the clock network (delay cells 0.71 mW by level, r38).
A delay cell behind a clock gate switches only while the gate is open and
draws a sixth of one in front of it, so an early gate takes its delay
there. Synthesis gates the clock of registers with an enable (14 gates
over 265 bits), which takes about 0.5 mW off the registers. The repairs'
own settings were tried and left as they are: the power recovery of
timing repair resized nothing, and fewer cells in repair cost setup
without saving power. The SRAM figures are the model's estimate and are
not a target.

``make register_groups`` splits the registers' power by RTL register
(run r29). On release 1.4's layout the registers that load at every edge
without need were the X-drop stages, which see a valid group in 37.6% of
the workload's cycles, and the arrays written at a run-time index, which
are written in under 7% of them. Release 1.5 gates them through
``clock_gate``:

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Unit
     - Gate and enable
     - Registers
     - r28, mW at the workload
   * - ``xdrop_unit``, each of two
     - prefix sums on ``valid_q[2]``, order and thresholds on
       ``valid_q[3]``, group maximum on ``valid_q[4]``, step outcomes on
       ``valid_q[5]``, new best on ``active7_q``, results on ``active8_q``
     - 405
     - 1.34
   * - ``hsp_output``
     - FIFO entries on ``record_valid``, port data on ``record_valid`` or
       a queued entry
     - 512
     - 1.63
   * - ``extend_control``
     - set triggers on ``take``, extensions in flight on ``start``,
       direction results on their ``result_valid``, record and write-back
       on ``retire``
     - 510
     - 1.63

These are 19 gates over 1,832 registers. On the first layout with them
(run r29, trial t1) the registers draw 13.88 mW, the clock network 12.59
mW and the block 144.19 mW, against 18.78, 14.28 and 150.76 mW in r28. The
window loader's pipeline (463 registers, 1.55 mW, free) is the largest
group left ungated.

Clock tree
----------

Sinks
~~~~~

The clock-tree stage finds the sinks by query and prints their map. The
figures below are from the placement of the release 1.3 sources, whose
synthesis gives 31,920 cells and 196 clock gates, 14 of them inferred on
register enables.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Sinks of ``clk``
     - Count
     - Where
   * - free registers
     - 3,661
     - spine 2,906, band D 404, band B 180, beside row B 146, beside row A 25
   * - clock gates (``sdlclkp``)
     - 194
     - spine 187, band B 7
   * - registers behind the gates
     - 7,829
     - spine 7,611, band B 131, beside row A 47, band D 36, beside row B 4
   * - SRAM clock pins
     - 20
     - ``clk0`` and ``clk1`` of each macro, at opposite corners
   * - lockup latch
     - 1
     - band D, behind a lane gate

Each instantiated gate drives 10 to 216 registers: the window-set words
(30 each), the lane ports (10 and 18, spread up to 1.7 mm along the matrix
row), the queue entries (64, each spread over about 300 by 450 um), the
bank stages (40 to 134, spread up to 860 um) and the steering stage of the
hit ingress (216). The placer puts registers by their data, so the
registers of one gate are rarely close together. ``s_axi_aclk`` has 53
registers and two gates with 68 more, all in the spine at the left edge.

Both clocks enter on met3 at the left edge (``clk`` at y = 600 um). The
centre of the ``clk`` sinks lies near (1430, 880) um, about 1.45 mm from
the pin, and the farthest sinks are 2.9 mm away at the right end of the
spine.

Structure
~~~~~~~~~

Every register of a clock is the same number of cells from its pin, apart
from the clock delay cells that the balance steps put in, and gated and
free branches have the same levels. ``clk`` has six, and up to two delay
cells on a path:

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Level
     - Cell
     - Placement and load
   * - root
     - ``clkbuf_16``
     - at the pin, drives the trunk
   * - trunk
     - ``clkbuf_16``
     - at the centre of the sinks, 1.45 mm from the pin, drives four
       branches, and is split in two where their edge is slow (two trunks
       on seven branches in run r45)
   * - branches
     - ``clkbuf_2`` to ``clkbuf_16``
     - each at the centre of its taps, four to seven taps each (r45)
   * - taps
     - ``clkbuf_2`` to ``clkbuf_16``
     - up to 20 gates and mid buffers within 800 um, 36 in all (r45)
   * - gates and mid buffers
     - ``sdlclkp_1`` to ``sdlclkp_4``, ``clkbuf_2`` to ``clkbuf_16``,
       ``clkdlybuf4s``
     - a gate drives up to three leaves of its registers within 150 um, a
       mid buffer up to eight leaves of free registers within 300 um
   * - leaves
     - ``clkbuf_2`` to ``clkbuf_16``, ``clkdlybuf4s``
     - up to 20 sinks within 300 um, at their centre

* The branch and tap levels cut their loads at the median of the longer
  extent, in proportion to the number of groups on either side, so that
  every group holds about as many loads. The trunk's four branches drive
  the taps directly. Release 1.3 cut each branch again into six parts,
  and one part that held two taps took a buffer of its own, a seventh
  level that made its 290 registers 0.5 ns late (run r27).
* A gate whose leaves are more than three or spread over more than 150 um
  is copied, and each copy stands at the centre of its own leaves. A queue
  entry's gate on two leaves 250 um apart took 0.7 ns at ss against 0.5 ns
  for most gates and set the late end, so the span is 150 um rather than
  release 1.3's 250 um (run r27). The
  steering stage's gate (216 registers) stands as four gates, and each lane
  gate one copy for each group of leaves along its row. A copy takes the
  gate's enable and test enable nets, which the repairs buffer like any
  other net.
* Free registers, the lockup latch and the SRAM clock pins form leaves in
  one pool, cut by pins. The two stages of a synchronizer share a leaf and
  count as two loads, so no leaf holds more than 20 (a leaf of 21 came
  out at seed 3 in release 1.4, when the cut counted the pair as one). Their leaves hang on mid buffers, which stand where a gate
  would and bring the free branches to the gates' depth.
* A leaf whose registers see more than 0.175 ns of slew at ss
  (``clock_leaf_split_slew``), or a gate or mid buffer whose leaves see
  more than 0.35 ns, at the largest size, is split in two by position
  before sizing. The 0.175 ns is the tree stage's estimate at ss. Routed,
  the worst clock pin saw 0.230 ns at ss and 0.141 ns at tt (trial t13 of
  run r27), against sign-off's 0.15 ns at tt, so the ratio from ss to tt
  is about 0.61 (design review, row 40). Release 1.8 split leaves at the
  sizing's 0.19 ns, and the trigger queue's leaves of 16 registers, at
  0.18 to 0.19 ns on the estimate, routed to 0.23 to 0.24 ns at ss and
  0.145 ns at tt (run r44).
* Then a tap, and after the taps each branch level up to the trunk, is
  split in two by the places of its loads while they see more than 0.55
  ns (``clock_branch_slew``) at the largest size, or while a tap has more
  than 20 loads. Each split adds a load to the level above, which is
  checked after it. In release 1.8 (run r43) two taps reached from the
  spine across row A to gates and mid buffers below it (435 x 688 um,
  0.75 ns at their loads); their gates took 0.63 ns against 0.51 ns
  behind a sharper edge and held the latest registers. Splitting the taps
  alone overloaded the branch nets (0.785 ns at 13 tap inputs), and
  cutting the taps or branches by side of the macro rows moved the
  crossing wire onto the branch or trunk nets and made the tree later
  (run r44, trials a to d). In r45 seven taps, three of the four branches
  and the trunk are split, and the root then drives the two trunks, whose
  inputs see 0.69 ns at ss on sign-off's extraction (trial i of r44, the
  same layout).
* Sizing evens the tree out, with the flow's estimate of the placement's
  wires at ss. Every level takes the size whose registers' mean arrival
  lies nearest the median of the clock's arrivals, and leaves are sized
  before and after their gate or mid buffer. A size within 0.04 ns of the
  best with less area is preferred, since the clock's power follows its
  cells. The clock delay buffers (``clkdlybuf4s18_2``,
  ``clkdlybuf4s25_2`` and the like) slow the light branches, which a
  buffer cannot.
* Two balance steps follow, described below. The tree's cells and nets
  are held after each, so that the repairs cannot add levels to some
  branches.
* ``s_axi_aclk`` gets a tree of the same kind, with one tap and no branch
  levels. A chain of ``clkbuf_2`` cells at its root brings its mean arrival
  within 0.1 ns of that of ``clk`` at ss at the tree stage, since the two
  domains are timed together. The global-route balance then moves ``clk``
  to its 75% quantile, so the chain is set again after it (Balance).
  Release 1.4 had no second step, and ``s_axi_aclk`` arrived 0.24 ns
  early at ss (run r28, design review, row 39).
* The values (levels, fanouts, spans, slews and cells) are in
  ``flow/block.tcl``, and the trees are built by ``flow/clock_tree.tcl``
  from the placed sinks. The tree builder is not used.
* Clock nets route on met3 and met4 with the default width and spacing.
  A wider, spaced rule for the trunk and branches was not tried in this
  release (see Balance).
* The SRAM clock pins are sinks like the registers, balanced to the same
  arrival. A macro's read data leaves after the falling edge and is
  captured by a flop at the wrapper (under Timing plan), so its read paths
  have half a cycle and need no skew on purpose.

At ss the root on the trunk takes about 0.6 ns, the trunk on its four
branches about 0.75 ns, a branch on its taps about 0.65 ns, a tap 0.6 to
0.8 ns, a gate or mid buffer 0.4 to 0.7 ns and a leaf 0.3 to 0.5 ns. Six
cells then come to about 3.7 ns at ss, with the input slews that the
levels give each other (0.3 to 0.5 ns above the leaves).

Balance
~~~~~~~

Sizing alone leaves the ends of the tree apart: a light gate on one leaf
arrives 0.3 to 0.4 ns before a gate at its largest size on two leaves
spread over 250 um, and the estimate of the placement's wires misses the
routed clock arrivals by up to 0.3 ns for a leaf, most of it on the tap
and branch nets. The balance therefore reads the arrivals twice, once at
the tree stage and once on the global route, whose estimate lies within
about 0.1 ns of the extraction (run r27).

Each step takes a target, a quantile of the registers' arrivals at ss
with the SDC's derates, and walks the levels from the top: branches,
taps, gates and mid buffers, leaves, and last the lockup latch.

* A cell whose registers' mean arrival lies below the target by more than
  half the window takes a clock delay cell (``clkbuf_2``, ``clkbuf_4`` or
  ``clkdlybuf4s15_2`` to ``clkdlybuf4s50_2``) at its input. The cells and
  registers below it keep their loads, so no register's slew changes.
  Early cells on one net that need about the same delay and lie within
  200 um share one delay cell (up to six).
* An early clock gate takes its delay cell at its output instead, in front
  of all its leaves. There the cell switches only while the gate is open,
  and in the workload such a cell draws about a sixth of the power of one
  in front of the gate (run r27).
* A late cell is sized again towards the target. A late gate or mid
  buffer at its largest size with more than one leaf is split in two in
  the first round, which shortens its wires and adds one load to its tap,
  as long as the tap stays within 20 loads (the SDC's fanout limit).
  Splitting late taps or branches here was tried twice and made the tree
  worse, since the extra load slows every tap of the branch and the
  lighter halves come out early. At seed 3 it left 54 tap inputs over the
  slew limit (runs r27 and r31, design review, row 44). The tree stage's
  splits by slew (above) split the level above as well, before sizing.
* Each round sizes every delay cell again. A delay cell whose registers
  stay late at its fastest size is taken out, and its loads go back on its
  input net if that net stays within 20 loads.
* The lockup latch (``dlxtn``) opens on the falling edge and closes on the
  rising one. The tree's buffers pass the falling edge about 0.45 ns
  sooner than the rising one at ss, and the sign-off's spread takes the
  latch by its falling edge, so the balance does too and gives the latch a
  delay cell of its own. Its rising edge then comes about 0.39 ns after
  the registers', which cuts the hold slack at its D at ff from 0.214 to
  0.126 ns in release 1.4 (design review, row 36). In release 1.5.1 (run
  r34) the latch hangs on ``clock_delay18034`` (``clkdlybuf4s25_2``)
  behind ``clock_leaf15077``, and the hold slack at its D at ff is 0.088
  ns in both modes, timed on sign-off's parasitics. The chain's shift
  timing through it keeps more than 18 ns (not measured again in r34).

The tree stage uses a wide window (0.6 ns about the median), so that only
the grossly early branches take delay cells on the rough estimate. The
global-route step uses a window of 0.16 ns about the 75% quantile and up
to four rounds, with the cells legalised and the changed nets routed again
after each level. Each round is journalled in the database, and the
rounds after the one with the least spread of all arrivals are undone,
so the balance keeps its best round, and it stops once the spread is
0.30 ns (design review, row 38). The AXI root chain is then set again to
within 0.1 ns of the new ``clk`` mean, taking a buffer out where ``clk``
has moved less than the chain. The values are in ``flow/block.tcl`` (``clock_delay_*`` and
``clock_route_delay_*``), the procedures in ``flow/clock_common.tcl``.

Clock ECO
~~~~~~~~~

The global route's estimate puts the long tap and branch wires on other
layers than the detailed router does, so a tap's subtree arrives 0.09 to
0.21 ns sooner routed than estimated, by tap (run r33). The balance on
the estimate therefore ends near 0.50 ns of spread, whatever its window.
A stage after detailed routing (``flow/clock_eco.tcl``, stage ``9_clock``)
trims ``clk`` on the routed layout, judged on the same extraction as
sign-off's: the layout is written as DEF and extracted in OpenROAD, since
the layout tool's own extraction of the same layout put the spread 0.085
ns under sign-off's (0.292 against 0.378 ns). Each round reads the
arrivals at ss with the SDC's derates and:

* sizes every driver whose registers see more than
  ``clock_eco_sink_slew`` (0.21 ns at ss) to the smallest of its sizes
  that meets it, or else its fastest. The tree stage sizes on the
  placement's estimate, and in run r44 (trial g) a leaf that it sized to
  ``clkbuf_8`` saw 0.250 ns at ss routed and 148.7 ps at tt;
* brings in the late end: a driver of late registers is sized on its own
  registers, with its siblings allowed to get no later than the latest of
  them; above it, a late mid buffer or gate is sized the same way and, at
  its largest size, split in two within the tap's fanout; the first delay
  cell above late registers is taken out where none of its registers then
  starts before the earliest one, or else sized up to ``clkbuf_16``
  (r33: a delay cell behind a tap whose input slew was 0.63 ns took 0.59
  ns at ``clkbuf_4`` and set the late end);
* sets the window ``clock_eco_spread`` (0.34 ns derated from release
  1.8, 0.30 ns before) below the latest register, and every driver whose registers
  start before it is sized towards the window, or its own delay cell
  sized, or it takes a new delay cell at its input, whose size is chosen
  on the arrivals with the input net's lost wire delay added back;
* legalizes the new and changed cells with the rest locked, and routes the
  changed nets again.

It stops at the window with no driver over its slew, or after four rounds. On r33's layout the first
round took the spread from 0.498 to 0.324 ns (derated), with 153 delay
cells, 97 cells sized and 2 gates split, and the second to 0.310 ns; the
extraction after each round lay within 0.01 ns of the round's own
estimate. The sign-off skew fell from 0.475 ns (r32) to 0.296 ns (r34),
and 0.295 ns at placement seed 3, where the ECO took 0.477 to 0.310 ns
with 195 delay cells. The ECO raises the mean ``clk`` insertion at ss to
3.811 ns against the aim of 3.8 ns (r32: 3.773 ns), since it delays the
early end, and adds the delay cells to the clock cells (1,923 on ``clk``).
On release 1.6's layout (r38) the routed spread before the ECO was 0.658
ns (derated); the first round brought it to 0.328 ns with 172 delay
cells, and three more rounds to 0.310 ns with 4 more. Sign-off skew is 0.296 ns, the mean insertion
3.865 ns and the clock cells 1,939. At seed 3 the ECO needed 488 delay
cells (run r37). On release 1.8.2's layout (r49) the routed spread before
the ECO was 0.462 ns (derated, 3.677 to 4.139 ns). Four rounds brought it
to 0.350 ns with 165 delay cells, 9 taken out and 80 drivers resized.
Sign-off skew is 0.333 ns, the mean insertion 3.685 ns and the clock cells
1,909. At seed 3 the ECO needed 405 delay cells, and the clock network
drew 19.32 mW over the window (``runs/r49_release.rst``).

Reset distribution
~~~~~~~~~~~~~~~~~~

Each synchronised reset leaves the bypass mux behind its ``reset_sync``
(net ``sync_reset_n``) for the asynchronous clears of its domain: 485 for the
core reset and 18 for the AXI reset. The placement stage takes out the
buffers that earlier repair strung along the clears, and builds a tree:
``buf_8`` leaves over up to 16 clears within 150 um, then ``buf_16`` levels
over up to four groups, each level twice as wide, up to one root. Each
buffer stands at the mean position of its group, and the tree below the root
is held against later repairs. The core reset's tree has five levels.
Its root stands near the centre of the die, 1.5 mm from the synchroniser
at the left edge. A ``buf_16`` beside the mux drives that wire and is held
like the tree, so that repair does not string buffers along it (13 in
release 1.1, 3.1 ns at ss).

Targets
~~~~~~~

We aim at a spread of ``clk`` arrivals of at most 0.25 ns at ss as the
tree stage estimates it (``clock_max_skew``), a mean insertion of at most
3.8 ns at ss on the routed layout (``clock_max_insertion``) and at most
1,300 clock cells on ``clk`` (``clock_max_cells``), all checked by ``make
clock_check``.

The sign-off clock skew (``clock_skew_ns``, goal 0.40 ns) is the spread of
the nominal arrivals at the clock pins of a clock's registers and latches,
without derates, at each corner, the latch counted by its falling edge.
The SRAM clock pins are not counted. It is the same figure as the spread
above without the SRAMs, on the sign-off's own extraction, which the
clock ECO uses too (the layout tool's own extraction reads the late end
about 0.1 ns sooner, run r33). The port
skew (``port_skew_ns``, goal 0.25 ns) is the largest distance of a port
register's arrival from the clock's mean. Run r26 first took the skew for
a figure of register pairs with 5% of on-chip variation, and no definition
of that kind gave release 1.3's 0.822 ns. The spread of its nominal
arrivals gives it to the picosecond, from a lockup latch at 3.360 ns to a
queue register at 4.182 ns (run r27). On-chip variation therefore enters
through the setup and hold slacks only, and the trunk's cuts between the
bank stages, the queue and the ingress cost slack rather than skew (design
review, row 25).

Release 1.1's tree came from the tree builder: 2,552 cells on ``clk``
(1,892 ``clkbuf_8`` leaves with about six sinks each), 288 mm of clock wire
and 4.40 to 4.98 ns of insertion at ss, with the free branches padded to
the gated ones (runs r11 and r18). A first tree of the flow's own levels
(run r11) left the gates uncloned, so a gate of 216 registers or one
spread over 1.7 mm was far slower than a buffer of its level, and its
arrivals spread over 1.0 ns.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - setup corner
     - ss, 1.60 V, 100 C
   * - hold corner
     - ff, 1.95 V, -40 C (hold is also met at ss)
   * - uncertainty
     - 0.35 ns setup, 0.05 ns hold
   * - on-chip variation
     - 5%
   * - ``hit_``, ``subj_``, ``hsp_`` ports
     - 5.0 ns input delay, 5.6 ns output delay, both from the ``clk`` edge
       (0.2 ns and 0 ns for hold)
   * - ``s_axi_`` ports
     - 12.5 ns input and output delay from the ``s_axi_aclk`` edge
       (0.2 ns and 0 ns for hold)
   * - paths between ``clk`` and ``s_axi_aclk``
     - 12.5 ns (phase-aligned clocks)
   * - shift mode
     - 40 ns on both clocks

Every port has a flop right behind it, and the ready outputs come from
flops through skid buffers. The neighbour's budgets leave 7.5 ns from an
input pin to its first flop and 6.9 ns from the last flop to an output
pin, and the AXI budgets leave 12.5 ns each way. Every unit boundary that
crosses a macro row is a register-to-register hop.

A macro read leaves its data 0.48 ns after the falling edge at worst in the
typical view, 0.53 ns with the 10% derating we apply at the slow corner.
The capture flop then has 6.25 - 0.53 - 0.35 = 5.37 ns less its setup time,
about 5.2 ns. That is enough for a flop at the pin and too little for logic
in front of it, so the wrapper captures first. The kit has only a typical
view of these macros, so every figure that rests on SRAM timing is an
estimate.

Each stage of the flow times with a setup margin above the sign-off
uncertainty, stepping down towards it at detailed route. The margins are
derived under Sizes and margins.

Sizes and margins
-----------------

Die
~~~

The core area is (cell area + macro area) / 0.45, and the core is 1.6
times as wide as it is high. The die is 2,963.78 x 1,863.2 um, or
5,522,113 um2, and is held there from the RTL freeze on (the outline goal
is 5,450,000 to 5,530,000 um2).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Each
     - Total
   * - five 32x256 macros (479.78 x 397.5 um)
     - 0.1907 mm2
     - 0.9536 mm2
   * - four 8x1024 macros (455.3 x 446.46 um)
     - 0.2033 mm2
     - 0.8131 mm2
   * - one 32x512 macro (683.1 x 416.54 um)
     - 0.2845 mm2
     - 0.2845 mm2
   * - macro area
     -
     - 2.051 mm2
   * - standard-cell area (synthesis, runs r01 and r03)
     -
     - 0.385 mm2
   * - core area at 45%
     -
     - (0.385 + 2.051) mm2 / 0.45 = 5.414 mm2
   * - core width x height
     -
     - sqrt(1.6 x area) x sqrt(area / 1.6) = 2,943.5 x 1,841.4 um

The macros alone need 4.56 mm2 of core at 45%, that is a core 2.70 mm
wide. Row A needs more than that (below), so row A sets a floor on the
width.

Rows
~~~~

Row A holds four table macros and the subject buffer: 4 x 479.78 + 683.1
= 2,602.2 um of macros, four 60 um channels and two 20 um row-end gaps, in
all 2,882.2 um. Row B holds four matrix copies and the query buffer:
4 x 455.3 + 479.78 = 2,301.0 um, with the same channels and gaps 2,581.0
um. Row A therefore needs a core at least 2,882 um wide, which at 1.6:1 is
5.19 mm2 of core and so 2.34 mm2 of cells and macros at 45%. If the first
synthesis gives less than 0.285 mm2 of cells, we keep the width at row A's
length and the utilization falls below 45%. Any width above 2,882 um goes
into the channels.

The two rows take 416.54 + 446.46 = 863 um of height. Band D gets 200 um
for the port-0 capture of row B. Band B gets 150 um, sized from what is
placed there:

* Its cells are the port buffers along the bottom edge, the port-1
  read-data capture of the four banks and the subject fill's beat and
  port-0 registers, about 15,000 um2 in all, or 3.5% of the band. They sit
  in a few rows at the pins and under row A.
* The band is mainly a routing space from the bottom pins to the channels
  of row A. The busiest vertical cut, at the left edge of the subject
  buffer, carries about 217 nets. A 150 um band has 441 met1 and 220 met3
  tracks there, so the cut uses about a third of them.

The spine between the rows takes the rest of the core height for the hit
ingress, the bank pipelines and the extender: about 590 um at the 2,882 um
minimum width, and 623 um in the placed core of 1,841.44 um. Against a
300 um band, this took 1.6% off the trial-route wire and 14% off the
first-route overflow over three placement seeds, with placed timing
unchanged, while a 100 um band gave no further gain in overflow
(runs/r12_band_b.rst). The die adds a core margin of 10 um on each side.

Channels
~~~~~~~~

The macros block met1 to met4, so signals cross a macro row only through
its channels and row-end gaps. About 550 nets cross row A:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Nets
     - Count (about)
   * - write and read-address registers of four banks, 55 each
     - 220
   * - triggers from four banks
     - 180
   * - write-backs
     - 30
   * - HSP records to ``hsp_output``
     - 65
   * - subject buffer port-0 reads for the loader
     - 45
   * - credits, subject markers and status
     - 10

The vertical layers are met2 (0.46 um pitch) and met4 (0.92 um pitch in the
kit's technology LEF). A 60 um channel holds 130 met2 and 65 met4 tracks,
195 in all, less the met4 straps in it. Four channels give about 780
tracks for 550 nets, about 70% before straps, and the two row-end gaps add
about 130 tracks. That is a high load for a global route, so we start at
60 um and widen the channels from the first global route's congestion map,
using any core width above 2,882 um. Row B carries only the port-0 traffic
of the matrix copies and the query buffer, at most about 200 nets.

The core width left channels of 75 um in row A. The final global route has
no overflow, and the trial routes at three placement seeds end without
overflow too (run r07). Their tightest spots sat on row A's top faces,
where each table bank has 74 pins, so global placement holds a 20 um band
above row A to 50% density.

Stage margins
~~~~~~~~~~~~~

Each layout stage repairs setup to a margin, and the global-route and ECO
stages repair hold to one. A stage times with the SDC's uncertainty (0.35
ns setup, 0.05 ns hold) plus its margin, and the margin must cover what the
stage's view loses against sign-off timing of the routed, filled layout.
We measure the loss on the 200 worst endpoints of each stage
(``make margin_check``), with the final layout extracted in OpenROAD as
sign-off extracts it, and set each margin to the largest loss of the run
before plus a guard of 0.1 ns. The detailed-route margin is spent by the
ECO's repair, which reads the layout after the clock ECO on that same
extraction, so its loss is what the ECO's own changes and fill cost, and
the margin is the guard alone. Since a margin changes which cells the
repairs touch, the next run must again show every loss inside its margin.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 20 20

   * - Stage
     - Margin
     - Uncertainty timed
     - Loss measured
     - Loss in the release run (r49)
   * - placement (ideal clocks)
     - 0.46 ns
     - 0.81 ns
     - 0.363 ns (r34)
     - -0.004 ns
   * - clock tree
     - 0.48 ns
     - 0.83 ns
     - 0.374 ns (r48)
     - 0.209 ns
   * - global route
     - 0.33 ns
     - 0.68 ns
     - 0.222 ns (r48)
     - 0.094 ns
   * - detailed route (the ECO)
     - 0.10 ns
     - 0.45 ns
     - 0.000 ns (r34)
     - 0.000 ns
   * - sign-off
     - none
     - 0.35 ns
     - n/a
     - n/a
   * - hold, after global route
     - 0.09 ns
     - 0.14 ns
     - 0.065 ns (r34)
     - 0.046 ns
   * - hold, in the ECO
     - 0.05 ns
     - 0.10 ns
     - 0.029 ns (r34, layout tool's extraction)
     - 0.001 ns

The losses of r34 were taken on release 1.5.1's layout. The clock tree
and global-route margins were derived again from run r48, the first whole
run with the RC table's isolated and dense wires, whose global-route
balance moved clock arrivals: there placement lost 0.280 ns, which 0.46 ns
still covers with the guard, and the clock tree stage and global route
lost 0.374 and 0.222 ns, over their former margins of 0.37 and 0.22 ns.
Release 1.5.1 had timed sign-off's side on the layout tool's own
extraction and the detailed-route stage before the clock ECO, and read
losses of 0.461, 0.393, 0.292 and 0.226 ns from its layout. The hold loss
in the ECO of r34 was that of its repair on the layout tool's extraction;
the ECO now extracts in OpenROAD. The global-route and ECO repairs aim at
``setup_target`` on top of their margins. With the margins carrying the
stage losses, the target is the slack that sign-off is to keep, the release
goal of +2.037 ns, so 2.04 ns. Sign-off keeps +2.664 ns (run r49).

Latency
~~~~~~~

The hit pipeline above decides a hit at edge 5 when its bank FIFO is
empty. A write-back at the issue slot adds one cycle, which gives edge 6,
the limit. The same-diagonal forward is one cycle (edge 5: window test on
the in-flight word, then bypass select).

Window load
~~~~~~~~~~~

A window is 2 x REACH consecutive residues of the query and of the subject.
At 6 residues per word, 2 x REACH residues at any alignment touch at most
floor((2 x REACH - 1) / 6) + 2 words, which is 23 words at REACH 64 and 17
at REACH 48. Port 1 every cycle gives 16 words in 16 cycles and port 0 in
7 of them gives 7 more, so each buffer delivers 23 words within one
extension time of REACH/4 = 16 cycles.

Stream rate
~~~~~~~~~~~

The stream keeps port 0 of the subject buffer in at least 9 of every 16
cycles. A beat is two words, so 9 words carry 54 residues per 16 cycles,
and ``subject_fill`` holds two beats to ride over the loader's cycles. A
subject of 1,024 residues is 171 words and fills in about 304 cycles.

Throughput
~~~~~~~~~~

Each bank issues one op per cycle. At the balanced load of four hits per
beat to four banks and one trigger in 64 hits, each bank spends about one
issue slot in 64 on a write-back, so the engine takes 4 x 63/64 = 3.94 hits
per cycle. A trigger then arrives every 16.25 cycles on average, and an
extension that reaches both edges takes REACH/4 = 16 cycles with four
lanes a direction, so the extender keeps up. The locked goals are
``hits_per_cycle`` at least 3.9 and ``cycles_per_extension`` at most 16.5.

IR drop
~~~~~~~

Ten macros at 8 mW and about 30 mW of logic (the plan's estimate, until the
workload's activity gives a figure) draw about 110 mW, or 61 mA at 1.80 V. A
strap fed at both ends with its load spread along it drops I x R / 8 at its
middle. For the met5 straps (0.0285 ohm per square) over a width of about
2.9 mm to stay within 54 mV, their total width per rail must be at least::

    61 mA x 0.0285 ohm x 2,900 um / (8 x 54 mV) = about 12 um

The grid lays a 3.2 um met5 strap of each rail every 81.6 um of height,
about 22 straps or 70 um per rail, so most of the budget is left for the
met4 straps, the vias and the met1 rails, which the sign-off IR analysis
measures.

At the throughput window's 173.26 mW the sign-off analysis gives 15.0 mV
(0.83%) on ``VDD`` and 12.1 mV (0.67%) on ``VSS`` (run r41).

Protocol models
---------------

The Murphi models of the table word and of the bank pipeline, what they
check and what they found are listed in ``model/README.rst``.

The models decided these points, which the RTL and the testbench follow:

* The models send the hits of one subject in non-decreasing subject
  position, never twice at one position on a diagonal. The ports take hits
  in any order.
* An extension end e lies between the trigger coordinate c and the lower of
  c + REACH and the subject's end, and write-backs return in trigger order.
  A write-back may land after the base has advanced, where it changes
  nothing.
* The table clear starts only once the engine has drained, and no hit is
  taken until it ends.
* The bypass holds the words decided at the last three edges. A dropped hit
  enters it with its word unchanged and writes nothing to the macro.
* The credit test uses the counts from before the edge. A trigger enters the
  queue at the next edge, and a dequeue at that edge frees its slot first.
* A write-back is issued at the next edge and is never refused.

They found these cases, each replayed by the ``model_cases`` run:

* With two bypass stages, a hit on a word that was written in the cycle of
  its read uses a garbage word (three stages are needed).
* Without credits, the fourth back-to-back trigger of a bank finds the
  queue full after issue.
* With a base advance of L alone, an old first hit at the end of one subject
  pairs with a hit at the start of the next.
* With the pending mark at c + REACH, hits past the extension end are
  dropped while the write-back is pending, so a trigger is lost.
* With the mark at c + 3, a hit inside the extended range that reaches the
  bank before the write-back becomes a first hit, so a later pair can
  differ between the two orders (see the interface, Write-back window).
