hsp_engine interface
====================

The engine takes word hits from the seed-lookup block, tests each one
against a last-hit table of 2,048 diagonals, extends every qualifying pair
of hits without gaps by X-drop, and sends the high-scoring segment pairs
(HSPs) back to the seed-lookup block. The host loads the query, the
substitution matrix and the search parameters over AXI4-Lite.

Everything below is seen at the ports and registers, and a testbench can be
written from it alone.

The top has one parameter, ``REACH``, the window reach in residues on each
side of a hit. It is 64 by default and may be set from 48 to 64 in steps of
4. The testbench reads it from the PARAMETERS register and does not
override it.

Ports
-----

Ports with a clock in the table are sampled or driven on its rising edge.
The scan ports belong to test mode. Every output is driven from
a flop, so there is no combinational path from an input to an output.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.5 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``hit_valid``
     - in
     - 1
     - clk
     - a hit beat is offered
   * - ``hit_ready``
     - out
     - 1
     - clk
     - the engine takes the hit beat
   * - ``hit_mask``
     - in
     - 4
     - clk
     - lane i carries a hit when ``hit_mask[i]`` is set
   * - ``hit_qpos``
     - in
     - 40
     - clk
     - query position of lane i in ``[10i+9:10i]``
   * - ``hit_spos``
     - in
     - 40
     - clk
     - subject position of lane i in ``[10i+9:10i]``
   * - ``hit_last``
     - in
     - 1
     - clk
     - this beat closes the current subject (it may carry 0 to 4 hits)
   * - ``subj_valid``
     - in
     - 1
     - clk
     - a subject beat is offered
   * - ``subj_ready``
     - out
     - 1
     - clk
     - the engine takes the subject beat
   * - ``subj_data``
     - in
     - 64
     - clk
     - residue j (0 to 11) in ``[5j+4:5j]``, count of valid residues in ``[63:60]``
   * - ``subj_last``
     - in
     - 1
     - clk
     - last beat of a subject
   * - ``hsp_valid``
     - out
     - 1
     - clk
     - an HSP record is offered
   * - ``hsp_ready``
     - in
     - 1
     - clk
     - the seed-lookup block takes the record
   * - ``hsp_data``
     - out
     - 64
     - clk
     - HSP record
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 25 ns, rising edges aligned with every other ``clk`` rising edge
   * - ``s_axi_aresetn``
     - in
     - 1
     -
     - AXI4-Lite reset, asynchronous, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - s_axi_aclk
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - s_axi_aclk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - s_axi_aclk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - s_axi_aclk
     - byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - s_axi_aclk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - s_axi_aclk
     - write response (OKAY 0b00, SLVERR 0b10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - s_axi_aclk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - s_axi_aclk
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - s_axi_aclk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - s_axi_aclk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - s_axi_aclk
     - read response (OKAY 0b00, SLVERR 0b10)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - s_axi_aclk
     - read data handshake
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - test
     - chain inputs, ignored in functional use
   * - ``scan_out``
     - out
     - 8
     - test
     - chain outputs, 0 in the RTL and driven by the chains after layout

The module lists its ports in the order of this table. There are no
``awprot`` or ``arprot`` ports.

Transfers
---------

On the hit, subject and HSP ports a transfer takes place at a rising edge of
``clk`` at which valid and ready are both high. Once the sender raises
valid, it keeps valid high and the data stable until the transfer. The
engine follows the same rule on ``hsp_valid`` and ``hsp_data``. The engine
may raise or lower ``hit_ready`` and ``subj_ready`` at any edge, whether
valid is high or not.

Residues are 5-bit codes (0 to 31). Positions count residues from 0 at the
start of the query or of the subject.

Subject stream
~~~~~~~~~~~~~~

A subject is 1 to 1,024 residues long. It is sent as beats of 12 residues
(count field 12), and its last beat (``subj_last`` set) carries 1 to 12
residues. Residues above the count in the last beat are ignored. The subject
length L is the sum of the counts. A count above 12, or a beat without
``subj_last`` whose count is not 12, is a protocol error with undefined
behaviour, and it is not tested.

Subjects are numbered from 0 after core reset. The subject index is 16 bits
wide and wraps.

A subject beat is taken only while CONTROL.run is set, no reset or table
clear is in progress, and a subject slot is free (see `Subject slots`_).

Hit beats
~~~~~~~~~

A hit is a query position q and a subject position s in one lane whose mask
bit is set. Lanes without a mask bit carry nothing. The hit beats of subject
k are those that follow the beat that closed subject k-1, up to and
including the beat with ``hit_last`` that closes subject k. A beat with
``hit_last`` and an empty mask only closes the subject.

Every hit must satisfy q < QUERY_LENGTH and s < L of its subject. The
engine's behaviour for other hits is not specified and is not tested. Hits
need not come in any order of position.

A hit beat is taken only while CONTROL.run is set, no reset or table clear
is in progress, and the last beat of the beat's subject has already been
taken on the subject stream (at an earlier edge). The engine may also hold
``hit_ready`` low because a table bank is busy or because HSP records are
not taken, and it holds ``hit_ready`` low for the two cycles after each
closing beat is taken. Within one beat, hits are handled in lane order, lane 0 first.

The two streams are independent. The sender must send every subject whole
without waiting for any of that subject's hits to be taken, otherwise the
engine waits for ever.

Subject slots
~~~~~~~~~~~~~

The engine holds two subjects. Subject k goes into slot k mod 2 from its
first beat on. Slot k mod 2 is freed once the beat that closes subject k has
been taken on the hit port and every extension of subject k has loaded its
windows. Subject k+2 therefore cannot start before the hits of subject k are
closed, and ``subj_ready`` stays low while both slots are occupied. An
extension never sees the residues of a later subject.

Last-hit table
--------------

Every hit is tested against one entry of the table, and the result is one of
five outcomes. The entry belongs to the hit's diagonal::

    diag  = (s - q) mod 2048        (11 bits)
    c     = base + s                (15-bit coordinate)

An entry is 16 bits, ``{f, x}``: a flag f and a coordinate x. After a clear
every entry is ``{1, 0}``. For a hit at coordinate c that finds ``{f, x}``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Flag
     - Condition
     - Outcome
     - Write
   * - f = 0
     - 3 <= c - x < 40
     - trigger
     - ``{1, c + 3}`` (pending mark), and the pair goes to the extender
   * - f = 0
     - c - x >= 40
     - replace
     - ``{0, c}``
   * - f = 0
     - c < x + 3 (c < x included)
     - drop
     - none
   * - f = 1
     - c < x
     - drop
     - none
   * - f = 1
     - c >= x
     - first hit
     - ``{0, c}``

Differences are taken on whole numbers, not modulo the coordinate width.
The 3 is the word length (the second hit must not overlap the first) and 40
is the two-hit window.

Each finished extension returns its end ``e = c + length_right`` (see
`Extension`_) to the entry of its trigger's diagonal. This write-back writes
``{1, e}`` if e > x, whatever f is, and writes nothing otherwise.

The table is split into four banks by ``diag[1:0]``. In a bank, two
diagonals share a 32-bit word: ``diag[10:3]`` is the word address and
``diag[2]`` the half (half 0 in bits [15:0]). Two diagonals that differ
only in ``diag[2]`` share one word.

Base and clear
~~~~~~~~~~~~~~

The base is 0 after core reset. When the hit beat that closes a subject is
taken, the base grows by L + REACH. If the new base + 1023 + REACH would
exceed 32,767, the engine waits until the extender has drained (trigger
queue empty, no extension running, every write-back written), clears the
table, and sets the base to 0. A clear takes 256 cycles, and ``hit_ready``
is low while it runs. The table is also cleared after core reset.

Because the base moves past every coordinate, pending mark and end of the
previous subject, each subject's hits are tested as if the table had been
cleared at the start of that subject. A reference model may therefore start
every subject with a cleared table and base 0. This holds because hits lie
inside their subject, REACH is larger than the two-hit window, and every
end e lies at or below base + L.

Extension
---------

A trigger at query position q, subject position s and coordinate c starts
one extension in each direction. Pair i of a direction is

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Direction
     - Pair i (i = 0 to REACH-1)
     - Available while
   * - right
     - (q + i, s + i)
     - q + i < QUERY_LENGTH and s + i < L
   * - left
     - (q - 1 - i, s - 1 - i)
     - q - 1 - i >= 0 and s - 1 - i >= 0

The right direction starts at the hit's first residue, so the hit word
itself is scored. The score of a pair is the matrix entry
``M[query_residue * 32 + subject_residue]``, an 8-bit signed number.

Each direction runs on its own, with n the number of available pairs (at
most REACH). It starts with sum = 0, best = 0, length = 0, and for step
i = 1 to n it uses pair i-1:

#. sum = sum + score of the pair.
#. If sum > best, then best = sum and length = i.
#. If best - sum >= XDROP, the direction stops.

A direction sets its edge flag when n = REACH and the stop test was false
at every step, the last one included. A direction cut short by the end of
the query or the subject (n < REACH) does not set its flag.

The result of the extension is

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - score
     - best_left + best_right (at least 0)
   * - q_start
     - q - length_left
   * - s_start
     - s - length_left
   * - length
     - length_left + length_right
   * - end e
     - c + length_right, written back to the table (see `Last-hit table`_)

The end is written back for every extension. An HSP record is sent when
score >= THRESHOLD.

HSP records
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``hsp_data``
     - Field
   * - [9:0]
     - q_start
   * - [19:10]
     - s_start
   * - [27:20]
     - length
   * - [43:28]
     - score (unsigned)
   * - [59:44]
     - subject index of the trigger hit
   * - [60]
     - left edge flag
   * - [61]
     - right edge flag
   * - [63:62]
     - zero

Extensions run one at a time and records leave in the order in which their
extensions finished, which is the order in which their triggers were
decided. Two records whose trigger hits went to the same bank leave in the
order of those hits. Any other order between records is free, including
between records of different subjects.

The HSP output holds up to 8 records. While ``hsp_ready`` is low the output
fills, then the extender stops, then the trigger queue fills (32 entries),
and then ``hit_ready`` goes low. No record is lost. The seed-lookup block
must not wait for a hit beat to be taken before it raises ``hsp_ready``,
otherwise the engine can wait for ever.

Registers
---------

The registers are 32 bits wide at byte addresses on AXI4-Lite, little
endian. Address bits [1:0] are ignored. Bits not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 9 53

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] run: hit and subject beats are taken only while it is set
   * - 0x004
     - STATUS
     - RO
     - live
     - [0] busy, [1] clearing, [2] stopped
   * - 0x008
     - QUERY_LENGTH
     - RW*
     - 0
     - [10:0] query length in residues, 0 to 1,024
   * - 0x00C
     - XDROP
     - RW*
     - 0x14
     - [7:0] X-drop value, 1 to 255
   * - 0x010
     - THRESHOLD
     - RW*
     - 0
     - [15:0] HSP score threshold
   * - 0x014
     - HIT_COUNT
     - RO
     - 0
     - hits taken (mask bits set in taken hit beats)
   * - 0x018
     - TRIGGER_COUNT
     - RO
     - 0
     - triggers decided
   * - 0x01C
     - HSP_COUNT
     - RO
     - 0
     - HSP records taken by the seed-lookup block
   * - 0x020
     - SUBJECT_COUNT
     - RO
     - 0
     - hit beats with ``hit_last`` taken
   * - 0x024
     - PARAMETERS
     - RO
     - REACH
     - [7:0] REACH
   * - 0x400 to 0x7FC
     - QUERY window
     - WO*
     -
     - word w holds query residues 6w to 6w+5, residue 6w+j in [5j+4:5j],
       bits [31:30] ignored
   * - 0x800 to 0xBFC
     - MATRIX window
     - WO*
     -
     - byte b of word w is the signed score ``M[4w+b]``

Clearing CONTROL.run stops the intake of hit and subject beats only.
Everything already taken runs to completion, and its records leave.

STATUS.busy is set while any hit, trigger, extension or write-back is in
flight, and during a table clear or the wait before it. STATUS.clearing is
set during a table clear. STATUS.stopped equals (not run) and (not busy).
Records waiting in the HSP output do not count as busy.

The counters are 32 bits and wrap. They are cleared only by core reset.
XDROP = 0 and QUERY_LENGTH above 1,024 are not supported and not tested. The
query and matrix memories are not reset and hold unknown values until
written.

Access rules
~~~~~~~~~~~~

* A write to an RW* register or a WO* window is performed only while
  STATUS.stopped is set. Otherwise it answers SLVERR and changes nothing.
* A write to an RO register, a read of a WO* window, and any access to an
  address outside the map (0x028 to 0x3FC, 0xC00 to 0xFFF) answer SLVERR,
  change nothing, and a read returns 0.
* On registers only the strobed bytes change. In the QUERY window the
  strobes select bytes of the word. In the MATRIX window each strobed byte
  is written into all four copies of the matrix. A write with no strobe set
  changes nothing and answers as it would with strobes set.
* Every other access answers OKAY.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

* A write is taken when both its address and its data have been taken, in
  either order or at the same edge. A read is taken at its address
  handshake.
* One write and one read can be open at a time. The slave takes the next
  write address or data only after the previous write's response handshake,
  and the next read address only after the previous read's data handshake.
* The response of a taken transaction is presented (``s_axi_bvalid`` or
  ``s_axi_rvalid`` high) no later than the eighth ``s_axi_aclk`` rising edge
  after the edge at which it was taken, unless a reset intervenes. It is
  held with stable data until its handshake.
* A write answered OKAY has been performed before the response is
  presented, so a following read returns the new value and a write of
  CONTROL.run takes effect on ``hit_ready`` and ``subj_ready`` before the
  response.
* A read and a write are performed in the order in which they were taken.
  When both are taken at the same edge the write goes first, so a read of
  the same register returns the new value.
* A read of a counter or of STATUS returns the value it had in some cycle
  between the edge at which the read was taken and the response. In the
  cycle after an edge the counters hold what was taken before that edge,
  so a beat taken at the edge that takes the read may be left out.

Latency and throughput
----------------------

Count the edge at which a hit is transferred as edge 0. A hit whose bank has
no hits waiting is decided at edge 5, that is, its outcome and the new entry
are registered at that edge. A write-back takes the bank's issue slot ahead
of hits, so a hit that meets one is decided at edge 6. A hit is decided at
most 6 cycles after it arrives whenever its bank is free.

The trigger-to-write-back latency is the time from a trigger hit's arrival
to the moment its write-back takes the issue slot of its bank. We give it
as a bound W for the case where the trigger hit found its bank free and,
at the trigger's decision, the trigger queue is empty, no window set is
loading or extending, and the HSP output has room. The steps below are the
RTL's, for an extension that reaches both window edges. The window load
and the steps after it are given at their latest over the subject buffer's
schedule (see `HSP latency`_):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - REACH 48
     - 52
     - 56
     - 60
     - 64
   * - trigger decided
     - 5
     - 5
     - 5
     - 5
     - 5
   * - trigger dequeued by the extender
     - 7
     - 7
     - 7
     - 7
     - 7
   * - windows loaded, extension started
     - 27
     - 28
     - 29
     - 29
     - 30
   * - extension ends, end e registered
     - 49
     - 51
     - 53
     - 54
     - 56
   * - write-back takes the bank's issue slot
     - 51
     - 53
     - 55
     - 56
     - 58
   * - W
     - 49
     - 51
     - 53
     - 54
     - 56

W is REACH/2 + 25 at REACH 48 to 56 and REACH/2 + 24 at REACH 60 and 64. A
hit on the trigger's diagonal that arrives at least W cycles after the
trigger hit, at a free bank, is tested after the write-back, because a
hit takes its bank's issue slot two edges after it arrives and the
write-back takes the slot ahead of it. The window load can finish up to
four cycles sooner at REACH 48, three at 52 and 56, two at 60 and one at
64, which only moves the write-back earlier. The testbench places a pair
of hits at W and W + 1 cycles after the trigger hit and expects the
write-back's result.

With one trigger in 64 hits, four hits per beat to four different banks,
every extension reaching both window edges, the next subject streamed
throughout and ``hsp_ready`` held high, the engine must sustain

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Goal
     - Measured as
   * - ``hits_per_cycle``
     - >= 3.9
     - hits taken in a steady stretch of the run divided by the cycles that
       the stretch spans
   * - ``cycles_per_extension``
     - <= 16.5
     - cycles from the first to the last HSP record transfer within the
       same stretch, divided by the records less one
   * - ``window_reach``
     -
     - REACH as read from PARAMETERS

The stretch leaves out the first subjects of the run, while the pipeline
fills. The workload run prints each figure as a line ``FIGURE name
value``.

HSP latency
~~~~~~~~~~~

An extension ends at the edge at which its result is registered, that is,
its record and the end e of its write-back (call it edge E). A record that
passes the threshold is presented at edge E + 1, with ``hsp_valid`` high
and the record on ``hsp_data`` from that edge on, when at that edge the HSP
output holds no other record or its only record is transferred. The HSP
latency is therefore one cycle. Otherwise the record waits behind the
records ahead of it and is presented at the edge at which the record ahead
of it is transferred, so waiting records leave at consecutive edges while
``hsp_ready`` is high.

For a lone trigger the end follows from the ports. Count the edge at which
the trigger hit is transferred as edge 0, under the conditions of W and
with ``hsp_ready`` high. The edges below are those of REACH 64:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Edge
   * - trigger decided
     - 5
   * - trigger dequeued by the extender
     - 7
   * - windows loaded, extension started
     - 30
   * - extension ends (E)
     - 40 + G
   * - ``hsp_valid`` raised with the record
     - 41 + G

G is the number of groups of four steps of the direction that runs longer.
A direction that stops at step t takes ceil(t / 4) groups, one that uses all
of its n available pairs without stopping takes ceil(n / 4), and G is at
least 1. At REACH 64 an extension that reaches both edges has G = 16, and
its record is presented at edge 57.

The edge of 30 holds when the subject window spans 23 buffer words, which
at REACH 64 is the case when s mod 6 = 3. A window of 22 words can be loaded
one cycle sooner, depending on where its load falls in the 16-cycle schedule
of the subject buffer's port 0, and every later edge then comes one cycle
sooner as well. ``hsp_valid`` therefore rises at edge 41 + G exactly when
s mod 6 = 3, and at edge 40 + G or 41 + G otherwise.

Below REACH 64 the load edge depends on the schedule for every s. It lies
between 23 and 27 at REACH 48, 25 and 28 at REACH 52, 26 and 29 at REACH 56,
and 27 and 29 at REACH 60. The extension ends 10 + G edges after the load,
and ``hsp_valid`` rises one edge later.

Where requests meet
-------------------

The outcome for each case in which two requests meet on one address or
resource:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Hits on one diagonal or one table word, at any spacing (one beat, or
       the next one, two or three cycles)
     - Each hit is tested against the entry as left by every earlier hit on
       that word, in arrival order and lane order. Close spacing does
       not change an outcome.
   * - Hits in different banks
     - Independent. The order of their decisions, and of their triggers in
       the trigger queue, is free.
   * - Write-back and hit at one bank's issue slot in the same cycle
     - The write-back goes first and the hit follows one cycle later.
   * - Write-back against later hits on its diagonal
     - See `Write-back window`_ below. Two outcomes are allowed.
   * - Read and write of one macro address in one cycle
     - Never visible at a port. Table words are bypassed, a subject slot is
       not written while its windows load, and the query and matrix are
       written only while the engine is stopped.
   * - AXI read and write taken at the same edge
     - The write is performed first.
   * - AXI read of a MATRIX or QUERY word against a write of that word
     - The read answers SLVERR with ``s_axi_rdata`` 0, because both windows
       are write-only. This holds whether the read is taken at the edge of
       the write, during the four ``clk`` edges at which the bytes of a
       matrix word are written, or waits behind the write. In each case the
       read's response is presented no earlier than the write's. The order
       in which the bytes of a
       matrix word reach the four copies is free, since no port shows it.
       The host learns that a matrix write has been performed only from its
       OKAY response.
   * - Matrix, query, QUERY_LENGTH, XDROP or THRESHOLD write while not
       stopped
     - SLVERR, nothing changes.
   * - Base wrap against hits of the next subject
     - The hits of the next subject wait, with ``hit_ready`` low from the
       edge at which the closing beat is taken, until the extender has
       drained and the clear has ended.
   * - Subject slot hand-over
     - Subject k+2 is taken into the slot of subject k only after the slot
       is freed (see `Subject slots`_).
   * - HSP output full
     - The extender, then the trigger queue, then the hit port wait. No
       record is lost or reordered.
   * - Core reset or AXI reset during traffic
     - See `Resets`_.

Write-back window
~~~~~~~~~~~~~~~~~

After a trigger at c the entry holds the pending mark ``{1, c + 3}``. Until
the write-back of end e arrives, later hits on that diagonal follow the hit
rules on that entry. A hit at c' with c + 3 <= c' < e that is tested before
the write-back and finds the pending mark becomes a first hit (and may form
a new trigger with a following hit). Tested after it, the same hit is
dropped. Both outcomes are correct, and every later hit follows the entry as
either order left it.

The permitted results are exactly those of some sequence in which each
write-back is applied once, after its own trigger and after the write-backs
of earlier triggers on the same bank, among the hits on its diagonal. Under
the conditions of the bound W, it is applied before every hit that arrives
W or more cycles after its trigger hit. A write-back takes its bank's issue
slot at edge E + 2 in every case (E as in `HSP latency`_), so it is applied
before every hit on its diagonal that arrives at edge E or later.

A late write-back never holds back a hit at or past the end e, because a
hit at or past c + 3 is not held back by the pending mark and a write-back
does not lower a stored coordinate. Hits beyond e therefore have one outcome
whenever no earlier hit of the range c + 3 to e reached the bank before the
write-back. When one did, it became a first hit, and a later hit can pair
with it, be dropped as overlapping it, or replace it, so that later pairs on
that diagonal differ between the two orders. For example, with hits at 200
and 203 (a trigger with right length 4, so e = 207), then 206 and 207 before
the write-back, and then 246, the order above gives no trigger at 246 (206
is the first hit, 207 overlaps it, and 246 is 40 past 206), while the
write-back first gives the pair 207 and 246. Both results are permitted. The
protocol model of one table word shows that no rule local to the table can
remove this case, since the bank learns e only from the write-back.

Resets
------

Each reset is asserted asynchronously and released on its own clock. Both
clocks run during and after a reset. We call 4 ``s_axi_aclk`` cycles the
hand-over time. Each reset must stay low for at least the hand-over time,
so that the other domain sees it. At power-up both resets must be low
together for the hand-over time: each side's registers are set only by its
own reset, and the core's write acknowledge only by the AXI reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low with ``s_axi_aresetn`` high:

* ``hit_ready``, ``subj_ready`` and ``hsp_valid`` go low as ``rst_n``
  falls, without waiting for a clock edge. No transfer takes place at an
  edge at which ``rst_n`` is low. The hit and subject senders may lower
  valid while ``rst_n`` is low, and they start again with subject 0.
* Hits, triggers, extensions, write-backs, records in the HSP output and
  subject slots (with a partly sent subject) are lost. The base, the
  subject index and the counters return to 0, and every register to its
  reset value. The query and matrix memories keep their contents, apart
  from a write in progress (below).
* The AXI slave lowers ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` within the hand-over time after ``rst_n`` falls, and
  keeps them low until at most the hand-over time after ``rst_n`` rises.
  A transaction taken while ``rst_n`` is low answers SLVERR and is not
  performed (a read returns 0).
* A transaction taken within 6 ``s_axi_aclk`` cycles before ``rst_n``
  fell answers either OKAY or SLVERR. The window is longer than the
  hand-over time because a read can wait behind a matrix write taken at
  the same edge. OKAY means that the transaction was performed. A read
  then returns a value that the register had in some cycle before
  ``rst_n`` fell, a query or matrix write has written every strobed byte,
  and a register write took effect before the reset returned the register
  to its reset value. SLVERR means that nothing changed. The response of a
  transaction taken earlier is not affected. A transaction still open when
  ``rst_n`` falls is answered by the fifth ``s_axi_aclk`` rising edge after
  the fall.
* A query or matrix write is never left partly performed. A write that the
  engine has started is finished during the reset, so its last bytes can
  reach the memory after ``rst_n`` fell.
* After ``rst_n`` rises the table is cleared. ``hit_ready`` and
  ``subj_ready`` stay low until the clear has ended and CONTROL.run has
  been set again. The next subject beat starts subject 0, and the next hit
  beat carries hits of subject 0.
* A read taken in the first cycle in which the slave takes requests again
  returns the reset values, with STATUS.busy and STATUS.clearing set until
  the clear ends.

AXI reset alone
~~~~~~~~~~~~~~~

``s_axi_aresetn`` low with ``rst_n`` high:

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` go low as ``s_axi_aresetn`` falls.
* An open transaction is dropped and never answered. An open write has
  been performed whole (every strobed byte of a query or matrix word) or
  not at all. A read of the register tells which for a register write,
  and extensions that score the written entries tell which for the query
  and matrix. A write that the engine has started is finished during the
  AXI reset.
* The engine keeps running. Registers, counters and memories keep their
  values, apart from the write that is finished, and the hit, subject and
  HSP ports are not affected.
* The slave takes requests again within the hand-over time after
  ``s_axi_aresetn`` rises. A transaction offered in the first cycle after
  the rise is answered normally, and no response of a dropped transaction
  appears.

Both resets
~~~~~~~~~~~

When both resets are low, each acts from its own fall: the engine as in
core reset and the AXI side as in AXI reset. A response whose handshake
took place before ``s_axi_aresetn`` fell stands, and no response is
presented after that fall, so a write still open at it has been performed
whole or not at all and is never answered. The slave takes requests again
within the hand-over time after the later of the two rises.

Functional use of the test pins
-------------------------------

In functional use ``scan_mode`` and ``scan_en`` are held at 0. ``scan_in``
is ignored and ``scan_out`` carries no information.
