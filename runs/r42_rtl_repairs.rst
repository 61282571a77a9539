r42: four RTL repairs and their layout trials
=============================================

Release 1.8 mends four faults of release 1.7's RTL against the interface:
hit counters that lagged the hit port, hit beats taken during the wait
before a base-wrap clear, STATUS showing clearing without busy as a clear
starts, and a register block that decided a request from inputs that the
core reset's asynchronous fall reaches in no set order. All four went into
one RTL change (commits 5e460e4, 9561eaa and c494bd9 on the way to
4d43fcf) and one new layout, because the change adds about 70 registers
in ``hit_ingress`` and ``axi_regs`` and moves logic on the hit-ready and
request paths, which no metal change can carry. The release run on that
layout is r43.

Faults and mends
----------------

* Counters. HIT_COUNT and SUBJECT_COUNT were fed from the beat leaving the
  port register, so a beat held there or in the skid buffer was not
  counted. They now count the mask bits and ``hit_last`` of each transfer
  (``hits_taken``, ``subject_taken``).
* Base wrap. ``hit_ready`` was gated by a compare of the registered base,
  which moves only when the closing beat leaves the port register, so
  one or two beats of the next subject were taken behind a wrapping
  close. The port now keeps its own base, moved at the transfer of each
  closing beat, with a registered sum and wrap test for the next close of
  each slot, and ``hit_ready`` falls at the edge that takes a wrapping
  close. The sums and tests take two cycles to follow a move of the port
  base or the loading of a slot, and ``hit_ready`` is held low for those
  two cycles.
* Busy. ``busy`` was loaded from the state before the edge, so at the edge
  that started a clear it fell for one cycle while ``clearing`` rose, and
  the wait before the clear was not part of it. It now also takes the
  transfer at the edge and the port's wrap flag, which holds from the
  wrapping close to the end of the clear.
* Register block. ``ack``, ``ack_resp``, ``ack_data``, the matrix
  sequencer and the query write strobe each sampled ``rst_n`` or state
  that the reset clears asynchronously, at the same edge. A request is now
  decided at one edge (data, response and a write's permission from a copy
  of STATUS.stopped registered the edge before) and committed at the next,
  where only one flop per kind of request samples ``rst_n``.

The tests (commits a2c3517 and 4d43fcf) fail on release 1.7's RTL::

   ERROR HIT_COUNT reads 1474, read taken at cycle 14624 after 1482 at the port and answered at cycle 14630 with 1482
   ERROR register 014 with the HSP port stopped reads 000005c2, expected 000005ca
   ERROR hit_ready high 1 edges after the close that wrapped the base, before the table clear can have ended
   ERROR wrap 5: STATUS read 1 cycles after the close reads 00000002, busy low before the clear ended
   ERROR STATUS reads 00000006, clearing without busy

Each mend put back alone into the mended RTL fails only its own check
(counters at the old point: 11 monitor errors and the directed check;
``hit_ready`` without the wrap term: 20 errors; the old busy: 3
clearing-without-busy, 2 stopped and 3 window errors). SUBJECT_COUNT's lag
is not caught by any read of the existing runs; the directed check passes
on release 1.7 because no closing beat is held when it reads.

The register block's race cannot fail in a simulation without delays, and
the flow has no simulation of the routed netlist with its delays, so no
test was added for it. The mend was shown by listing, on the elaborated
RTL (read into Yosys, flattened, registers traced back through logic to
``core_rst_n`` and to registers that it clears), the registers of the
register block that have no reset and whose input depends on the reset:

=========================== ======================================= ===========================
Register                    Release 1.7 sources                     Release 1.8 sources
=========================== ======================================= ===========================
``ack``                     ``rst_n``, ``run``, ``busy``             ``rst_n``
``ack_resp``                ``run``, ``busy``                        none
``ack_data``                counters, registers, ``run``, ``busy``   the same
``matrix_busy``             ``rst_n``, ``run``, ``busy``             ``rst_n``
``query_write_valid``       ``rst_n``, ``run``, ``busy``             ``rst_n``
``stopped_q``               (new)                                    ``run``, ``busy``
``matrix_byte``             ``rst_n``                                ``rst_n``
``reset_history``           ``rst_n``                                ``rst_n``
=========================== ======================================= ===========================

``ack_data`` is read only with an ``ack`` that saw ``rst_n`` high a
cycle after it was loaded, and ``stopped_q`` only by a decision that
commits a cycle later. ``matrix_byte`` sees ``rst_n`` only through the
sequencer clear, which needs six cycles of low reset, and
``reset_history`` is the reset's synchroniser. The same listing finds 127
datapath register groups elsewhere in the design whose inputs depend on
state that the reset clears. Their valid flags are cleared by the reset,
and the state that outlives a core reset is the query and matrix
memories and the AXI response, whose write strobes and acknowledge are
the three committing flops above. Those groups were not reviewed one by
one.

Response times
--------------

Deciding a request and committing it a cycle later first added an AXI
cycle to every access. A read waiting behind a matrix write taken at the
same edge was then presented at the eighth ``s_axi_aclk`` edge, at the
interface's bound, and a read taken six and a half cycles before a core
reset could answer SLVERR, outside the interface's six-cycle window. The
register block now decides a request in the cycle in which the slave
starts it, from the slave's own start signals, and holds the query or
matrix word of the decision (``decided_word``); a first version read the
word from the slave after the decision and wrote a matrix word cut by an
AXI reset to the read address, which ``axi_reset`` caught (11 errors).
Measured with a scratch monitor of the bench:

=============================================== =========== ============ ===========
Response (``s_axi_aclk`` edge after taken)      Release 1.7 Interim      Release 1.8
=============================================== =========== ============ ===========
latest write (``axi_access``)                   4           5            4
read behind a matrix write taken at its edge    6           8            6
latest response after a core reset's fall       4           not measured 4
=============================================== =========== ============ ===========

The interim column is the RTL that committed a cycle after deciding from
``req`` (commit 5e460e4). The matrix case was added to a scratch copy of ``axi_access``; the bench's
runs had no read behind a matrix write without a reset. The latest
response after a fall is from ``core_reset``, where ``s_axi_bvalid`` rose
at most 3.85 AXI periods after the fall.

The core reset run now finishes 36 matrix and query words whole and
leaves 6 unchanged (release 1.7: 30 and 12), since requests are decided
earlier.

Layout trials
-------------

Each trial is ``make all`` at 8 threads from the commit named.

======= ======= ============================================ ===========================================
Trial   Commit  Change                                       Result
======= ======= ============================================ ===========================================
a       5e460e4 first RTL repair                             setup +1.03 ns at ss (flow): ``port_subject``
                                                             through a 16-bit ripple adder and the wrap
                                                             compare to ``hit_ready``
b       c494bd9 sums and wrap tests registered, ECO aim      setup +2.366 ns; clock power 19.018 mW
                0.30 ns                                      against 18.9; 520 delay cells from the clock
                                                             ECO
c       6c0cac3 clock ECO aim 0.34 ns                        setup +2.366 ns; clock power 18.757 mW;
                                                             437 delay cells; layout of the release run,
                                                             whose sign-off finds two pins of one tap net
                                                             at 0.7501 ns of slew (r43)
d       scratch each clock ECO round splits the driver of    electrical passes; the split half arrives
                a tree net over 0.72 ns of slew              0.13 ns early and takes 131 more delay
                                                             cells: clock power 19.246 mW, skew
                                                             0.339 ns
e       scratch the driver moves to the middle of its        the tap net stays over 0.72 ns in every
                loads instead                                round and the spread grows; stopped
======= ======= ============================================ ===========================================

In trial b the clock ECO's first round found the core clock at 3.976 to
4.318 ns (5% to 95%) with late ends of 4.48 to 4.50 ns under the gates of
``u_bank2``, the trigger queue's last entry and the steering stage, all
at their largest size. It then delays every sink below the latest less
the aim, so the wide middle of the distribution cost 520 delay cells,
against 172 in r38. By level (``make clock_power_levels``) the leaves drew
11.29 mW and the delay cells 1.44 mW, against 10.95 and 1.21 mW in r41.
A wider aim leaves more of the middle as it is. The aim of 0.34 ns keeps
0.06 ns to the sign-off skew goal of 0.40 ns, which run r33 (trial f)
had already tried on release 1.5's layout.

Not done
--------

* No simulation of the routed netlist with delays, so the register block's
  race is shown by the listing above and the argument in the
  specification (Clocks, resets and modes), not by a failing run.
* The 127 datapath register groups that the listing finds outside the
  register block were not reviewed one by one.
* The clock ECO's late ends under the bank gates were not worked on; the
  aim was widened instead.
* The tap net ``clock_tap15740`` of trial c (21 loads over 435 x 626 um,
  driven by a ``clkbuf_16`` at its largest) is 0.1 ps over the SDC's slew
  limit at two loads. A first try at trial d sized its clock-buffer loads
  down one step at a time; the slew stayed over 0.72 ns and the spread grew
  to 0.47 ns, so it was dropped. Trials d and e were not kept in the flow,
  and no ECO for the two pins was written.
