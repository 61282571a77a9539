Integration notes
=================

``hsp_engine`` is a hard block for sky130A with sky130_fd_sc_hd and the
kit's SRAM macros. It abuts the seed-lookup block along its bottom edge and
reaches the host bridge over AXI4-Lite on its left edge. It is built and
signed off flat, its ten SRAM macros are placed inside it, and the die is
2963.78 x 1863.20 um. The card's search ASIC places four copies.

The function, ports, registers and reset behaviour are specified in the
interface description (``interface.rst``), and the design, floorplan and
budgets in the specification (``specification.rst``).

Release 1.8.2 (run r49) is release 1.8.1 with a new RC table and new
setup margins at the clock tree stage and the global route. Its RTL, SDCs,
outline and pin settings are those of release 1.8.1, r49's
``5_place.def`` is byte-identical to r45's, and the tree stage builds r45's
clock tree. The table keeps run r08's per-layer and via values and adds,
for each layer, the capacitance of an isolated and of a dense wire as
shares of the layer's value. The router prices each wire of the global
route between the two by its neighbours there
(``runs/r47_wire_density.rst``). A stage's setup margin is the largest
loss by sign-off among its 200 worst endpoints plus a guard of 0.1 ns. Run
r48 built the block with the new table at release 1.8.1's margins, and its
worst endpoints lost 0.374 ns at the tree stage and 0.222 ns on the global
route, so these two margins are now 0.48 ns and 0.33 ns instead of 0.37 ns
and 0.22 ns (``runs/r48_release.rst``). The repairs at the tree stage and
after, the global route and its clock balance, the detailed route and the
clock ECO are therefore new, and with them the routed clock tree, the
insertion, the port timing, the input loads, the power and the IR drop.
Every measured table below is r49's.

Run r49 was built by ``make all`` from a clean clone of commit 7ebfd0d with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran on
the same checkout. Sign-off gives SIGNOFF PASS with 29 checks passed
(``runs/r49_release.rst``). Against release 1.8.1 (run r45,
``runs/r45_release.rst``) the main figures are:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r45 (1.8.1)
     - r49 (1.8.2)
   * - power over the throughput window (mW)
     - 173.64
     - 173.67
   * - clock network (mW)
     - 18.70
     - 18.82
   * - static IR drop on ``VDD``
     - 0.83% (14.97 mV)
     - 0.83% (14.97 mV)
   * - setup slack at ss (ns)
     - +3.079
     - +2.664
   * - hold slack at ff (ns)
     - +0.057
     - +0.060
   * - clock skew (ns)
     - 0.335
     - 0.333
   * - port skew (ns)
     - 0.120
     - 0.103
   * - worst clock-pin slew at tt (ps)
     - 137.9
     - 137.7
   * - placed cells
     - 43,012
     - 42,589
   * - nets over 100 um within 10% of extraction (``make rc_check``)
     - 62.3%
     - 66.2%
   * - clock cells on ``clk``, routed (``make clock_check``)
     - 1,894
     - 1,909
   * - ``clk`` spread at the clock tree stage (ns)
     - 0.677
     - 0.677
   * - mean ``clk`` insertion at ss, routed (ns)
     - 3.693
     - 3.685

Two of the project's own checks failed in the same ``make signoff``,
``make rc_check`` and ``make clock_check``, so the block is not signed off
(see Estimates).

Release 1.8.1 (run r45) also gave SIGNOFF PASS and failed ``make
rc_check`` and ``make clock_check``. Figures of release 1.8.1 and earlier
are kept below only for comparison and name their runs.

We compared r49's pin order file, abstract and SDCs with r45's. For this,
r45's views were written from a rebuild of its layout whose ``final.def``
equals r45's (md5 9a042301...). The pin order file is byte-identical, as
the placement is. The abstract has the same die, the same 350 pins (348
signal pins and the two supply nets) with the same names, directions,
layers and shapes, and the same obstructions on every layer. It differs
only in the antenna figures of 59 pins, which follow the new routes to
those pins. The func and shift SDCs are equal line for line except for the
registers that the budgets count from (``-reference_pin``), which are
chosen on each layout (see Hand-off views). Both clocks count from a new
register in r49.

Figures marked r49 come from that run: its views (with the comparison that
``make liberty_compare`` wrote there), its sign-off report and the clock
reports of its routed database at ss and ff. ``make handoff_tables`` prints
every measured table of these notes from them, and ``make signoff`` ran it
on r49. The clock power by level, the abstract checks, the repeated clock
reports and the LVS of the views come from the other checks of that ``make
signoff``. ``VIEWS``, ``REPORT`` and ``FLOW_RUN`` name the views, the
report and the routed database of another run, and ``CLOCK_REPEAT_FIRST``
the clock reports that it wrote. Two figures were not measured again on
r49: the repeatability of the views' checksums rests on run r13 (see
Hand-off views), and the whole-run power on release 1.7's layout (runs r39
and r41, see Power).

Pins and edges
--------------

Every signal pin lies on the bottom or the left edge, 348 in all. Positions
are the pin centres along the edge, from r49's pin order file.

.. list-table::
   :header-rows: 1
   :widths: 16 8 44 32

   * - Edge
     - Layer
     - Pins, in order
     - Position (um)
   * - bottom
     - met2
     - ``hit_valid``, ``hit_ready``, ``hit_mask[3:0]``, ``hit_qpos[39:0]``,
       ``hit_spos[39:0]``, ``hit_last``
     - x 98.21 to 1246.37
   * - bottom
     - met2
     - ``subj_valid``, ``subj_ready``, ``subj_data[63:0]``, ``subj_last``
     - x 1364.13 to 1952.93
   * - bottom
     - met2
     - ``hsp_valid``, ``hsp_ready``, ``hsp_data[63:0]``
     - x 2070.69 to 2806.69
   * - left
     - met3
     - ``clk``, ``rst_n``, ``s_axi_aclk``, ``s_axi_aresetn``, the other
       ``s_axi_`` ports in the module's port order, ``scan_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 600.10 to 1183.54, 4.08 or 4.76 um apart

The bottom edge follows the seed-lookup block's order, and every bus runs
with bit 0 on the left. The left-edge pins run from bottom to top in the
order above. A bottom pin is 0.14 um wide and 0.49 um deep, a left pin
0.30 um high and 0.80 um deep. The pin order file
(``hsp_engine.pin_order``) gives one line a pin (edge, position in um,
layer, name) and is the reference for the neighbour's pins.

Every input goes straight to a flop and every output comes from a flop, so
the block has no path from an input to an output. The func model at ss gives
these input capacitances in fF (r49):

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Inputs
     - Pins
     - Min
     - Median
     - 90%
     - Max
   * - ``hit_``
     - 86
     - 3.2
     - 12.4
     - 20.8
     - 26.3
   * - ``subj_``
     - 66
     - 3.4
     - 15.3
     - 38.0
     - 54.7
   * - ``hsp_``
     - 1
     - 26.2
     - 26.2
     - 26.2
     - 26.2
   * - ``s_axi_``
     - 65
     - 0.1
     - 5.0
     - 7.7
     - 10.4
   * - ``scan_``
     - 10
     - 3.4
     - 5.6
     - 24.9
     - 45.6
   * - ``resets``
     - 2
     - 4.1
     - 5.2
     - 6.2
     - 6.2
   * - ``clocks``
     - 2
     - 3.6
     - 6.4
     - 9.3
     - 9.3
   * - every input but clocks
     - 230
     - 0.1
     - 7.4
     - 25.5
     - 54.7

The four inputs of 0.1 fF are the low address bits
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``), which the block never
reads. Each presents 0.1 fF at ss, tt and ff, where the least of the other
inputs (``hit_mask[2]``) presents 3.2 fF at ss and 3.1 fF at tt and ff
(r49). The largest loads are ``subj_data[0]`` with 54.7 fF and
``scan_in[5]`` with 45.6 fF. Each drives a single input buffer (a
``buf_1`` and a ``clkbuf_4``), so nearly all of its load is the wire from
the pin to that buffer. Against r45 the group medians moved by 0.5 fF at
most, and the largest load rose by 2.7 fF. The repairs and routes after
the placement are new, and the input buffers of ``hit_valid``,
``hit_mask[0]``, ``hit_mask[2]`` and ``scan_in[7]`` were sized again. The
clock pins present these loads in fF (r49):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pin
     - ss
     - tt
     - ff
   * - ``clk``
     - 9.3
     - 9.3
     - 9.3
   * - ``s_axi_aclk``
     - 3.6
     - 3.6
     - 3.5

In release 1.8.1 ``s_axi_aclk`` presented 4.3 to 4.5 fF (r45).

The pin order file is for the block placed unmirrored (R0). A copy mirrored
about the y axis reverses the bottom-edge order and moves the left-edge pins
to the right edge, so its neighbour must be mirrored alike.

Port budgets and latencies
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - Input delay (hold, setup)
     - Output delay (hold, setup)
   * - ``hit_``, ``subj_``, ``hsp_``
     - 0.2 ns, 5.0 ns from ``clk``
     - 0 ns, 5.6 ns from ``clk``
   * - ``s_axi_``
     - 0.2 ns, 12.5 ns from ``s_axi_aclk``
     - 0 ns, 12.5 ns from ``s_axi_aclk``
   * - ``scan_in``, ``scan_out`` (func mode)
     - 0.2 ns, 5.0 ns from ``clk``
     - 0 ns, 5.6 ns from ``clk``
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 0.2 ns, 10.0 ns from ``clk``
     - 0 ns, 10.0 ns from ``clk``

The func and shift SDCs of r49's views carry exactly these budgets on every
port. The budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The hit, subject and HSP budgets assume
abutment, with the neighbour's own port flops next to the shared edge and
clocked together with the block's registers. The AXI4-Lite budgets cover the
route to the host bridge across the die. In shift mode the functional ports
keep their functional budgets.

The latencies that the neighbour sees, from a hit's arrival to its trigger
decision and from a trigger to its HSP record, are specified in the
interface description, section Latency and throughput. In short, a hit
whose bank is free is decided 5 cycles after it arrives (6 at most), and
a record leaves one cycle after its extension ends when the HSP output is
empty and ``hsp_ready`` is high. For a lone trigger at REACH 64 whose
extension reaches both window edges, ``hsp_valid`` rises 57 cycles after
the trigger hit arrives. The order in which
records leave is given there in section HSP records.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Functional
     - Relation
   * - ``clk``
     - 80 MHz
     - core clock
   * - ``s_axi_aclk``
     - 40 MHz
     - from the card's clock generator, rising edges aligned with every
       other rising edge of ``clk``

Paths between the two domains are timed inside the block with 12.5 ns and
aligned edges at the clock pins. The chip clock tree must therefore deliver
both clocks to the block's pins in phase. Any skew between them at the pins
comes out of the block's 0.35 ns setup and 0.05 ns hold uncertainty, and
the chip timing must show that the two arrivals match within it. In shift
mode the tester drives both clocks at 25 MHz, in phase.

The block's own clock trees are long. The chip's clock budget needs their
insertion delay from each clock pin to the registers, latches and SRAM
clock pins, which we give from three sources (ns, r49):

* the clock report of the routed database (``make clock_report``, no
  derate), with its minimum, maximum and mean over the sinks,
* the clock tree paths of the func model, at zero slew on the clock pin,
* the mean arrival that the sign-off report gives at each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 26 18

   * - Clock pin
     - Corner
     - Clock report, routed: min to max, mean
     - Model clock tree paths: min to max
     - Sign-off mean arrival
   * - ``clk``
     - ss
     - 3.54 to 3.88, 3.69
     - 3.41 to 4.01
     - 3.72
   * - ``clk``
     - ff
     - 1.25 to 1.38, 1.31
     - 1.21 to 1.44
     - 1.34
   * - ``s_axi_aclk``
     - ss
     - 3.81 to 3.87, 3.84
     - 3.71 to 3.78
     - 3.79
   * - ``s_axi_aclk``
     - ff
     - 1.36 to 1.38, 1.37
     - 1.32 to 1.35
     - 1.36

The clock reports written a second time from r49's routed database at ss
and ff (``make clock_report_repeat``) equal those that r49 wrote, and so do
the parasitics that they extract (six files, r49). The chip's clock budget
for each engine can take the clock report's means:

* ``clk``: 3.69 ns at ss and 1.31 ns at ff,
* ``s_axi_aclk``: 3.84 ns at ss and 1.37 ns at ff.

The routed mean on ``clk`` at ss is 3.685 ns by ``make clock_check``
against 3.693 ns in release 1.8.1 (r45), and its range at ss has moved
from 3.55 to 3.92 ns to 3.54 to 3.88 ns. The clock tree stage builds r45's
tree. The balance on the global route works on the new estimate, and the
clock ECO on the routes that follow from it. Together they leave 408 delay
cells in the tree against 402 in r45 (``make clock_power_levels``), and the
tree has 466 gates and gate copies against 457, so the routed tree has
1,909 clock cells against 1,894.

The AXI root chain is set again on the global route, towards the mean of
``clk`` there (specification, Clock tree, Balance). In r49 that mean is
3.765 ns at ss (``make clock_check``), and the routed mean of ``clk`` is
0.08 ns earlier, while ``s_axi_aclk`` stays at 3.84 ns (3.840 ns on the
global route and 3.836 ns routed). At ss ``s_axi_aclk`` therefore arrives
0.15 ns after ``clk`` by the clock report and 0.07 ns after it by the
sign-off means, where in r45 it arrived 0.03 ns and 0.12 ns before it.
These differences are computed from the figures given. Paths between the
two domains are timed inside the block and pass sign-off.

The model's minimum clock tree paths, and both paths on ``s_axi_aclk``, lie
0.03 to 0.12 ns below the clock report. Its maximum path on ``clk`` lies
above the report's latest sink, by about 0.13 ns at ss and 0.06 ns at ff
(computed from the table), and we have not traced the pin at which it ends.
The chip's budget should therefore take the clock report's figures.

``clk`` drives one ``clkbuf_16`` at the pin, the root of its tree, which
feeds two trunk cells, 7 branch cells and 36 taps in r49, as in r45
(``make clock_power_levels``). ``s_axi_aclk`` drives a chain of 15
``clkbuf_2`` delay cells ahead of its ``clkbuf_16`` root, against 14 in
release 1.8.1 (r45), since the chain is set again after the balance. The
specification (Clock tree) says what sets the insertion, and runs r11,
r18, r23, r27 and r44 compare the trees tried.

The sign-off report gives the port skew as the largest distance of a port
register's clock arrival from the mean over the port registers, against its
limit. In func mode it gives (ns, r49):

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 10 8 14 22 8

   * - Mode
     - Corner
     - Clock
     - Skew
     - Limit
     - Port registers
     - Furthest, mean arrival
     - Over
   * - func
     - ss
     - ``clk``
     - 0.103
     - 0.5
     - 924
     - 3.819, 3.716
     - 0
   * - func
     - ss
     - ``s_axi_aclk``
     - 0.030
     - 0.75
     - 104
     - 3.818, 3.787
     - 0
   * - func
     - tt
     - ``clk``
     - 0.079
     - 0.5
     - 924
     - 2.138, 2.059
     - 0
   * - func
     - tt
     - ``s_axi_aclk``
     - 0.021
     - 0.75
     - 104
     - 2.031, 2.052
     - 0
   * - func
     - ff
     - ``clk``
     - 0.059
     - 0.5
     - 924
     - 1.401, 1.342
     - 0
   * - func
     - ff
     - ``s_axi_aclk``
     - 0.017
     - 0.75
     - 104
     - 1.344, 1.361
     - 0

Shift mode gives the same skews against a limit of 1.2 ns. On ``clk`` the
furthest port register arrives after the mean at every corner. On
``s_axi_aclk`` it arrives after the mean at ss and before it at tt and ff.
The port skew on ``clk`` at ss is 0.103 ns, against 0.120 ns in release
1.8.1 (r45). The clock skew that the sign-off takes over all register and
latch clock pins is 0.333 ns (r49), against 0.335 ns in release 1.8.1
(r45).

The neighbour's port flops must be clocked with the block's registers, so
the chip tree must reach the block's clock pins earlier than those flops by
about this insertion delay. Timed with ideal clocks, before the chip's tree
is built, the timer takes the insertion delay off the block's clock pin, so
the model's arcs then count from the block's registers. With propagated
clocks they count from the pin, as in the comparison below.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI4-Lite) are active low and
asynchronous to both clocks. Each is synchronised inside the block in each
domain, so the chip needs no reset synchroniser of its own. Either may be
asserted alone, at any time, with both clocks running.

* Core reset: ``rst_n`` low for at least 4 ``s_axi_aclk`` cycles.
  ``hit_ready``, ``subj_ready`` and ``hsp_valid`` fall with it. After it
  rises, the block clears its table for 256 ``clk`` cycles, and
  ``hit_ready`` and ``subj_ready`` stay low until the clear has ended and
  the host has set CONTROL.run again.
* AXI reset: ``s_axi_aresetn`` low for at least 4 ``s_axi_aclk`` cycles.
  The slave drops an open transaction and takes requests again within 4
  cycles after the rise.

A core reset alone loses every hit, trigger, extension, record and subject
in flight and returns the counters and registers to their reset values,
while the query and matrix memories keep their contents. The slave answers
SLVERR to transactions taken during it. An AXI reset alone leaves the
engine running with its registers, counters and memories, and leaves the
hit, subject and HSP ports unaffected. Both together act as a core reset,
with the AXI side as in an AXI reset. The exact outcomes at every port are
in the interface description, section Resets. In test mode (``scan_mode``
high) the reset pins act on the flops directly.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_mode``
     - high in test, low in functional use
   * - ``scan_en``
     - high to shift, also the test enable of every clock gate
   * - ``scan_in[i]``
     - input of chain i, i from 0 to 7
   * - ``scan_out[i]``
     - output of chain i

The eight chains hold every flop of the block, 11,675 in r49, traced from
each ``scan_in`` to its ``scan_out`` in the hand-off netlist. Chains 0 to
2 have 1,460 flops and chains 3 to 7 have 1,459. Chain 7
passes from the ``clk`` domain to the ``s_axi_aclk`` domain through one
lockup latch (``scan_lockup_7_0``), so the chip shifts all chains with
both clocks in phase. Each chain is stitched by location, and its order is
in the hand-off netlist. In shift mode the chains run at 25 MHz (40 ns)
with the budgets of the table above, and the shift-mode SDC
(``hsp_engine_shift.sdc``) holds them.

Power
-----

The supply nets are ``VDD`` and ``VSS``, 1.80 V nominal, joined to the
macros' ``vccd1`` and ``vssd1`` pins. The grid has met1 rails, met4
vertical straps and met5 horizontal straps 3.2 um wide, each rail's straps
81.6 um apart. The block is fed only at the left and right ends of its met5
straps, and the chip grid connects there on met5. Signals inside the block
use met1 to met4, and the abstract obstructs every layer up to met5 over
the whole die, so the chip routes nothing over the block.

The block draws 173.67 mW at tt in sustained traffic (r49, an estimate,
with each macro taken as 8 mW on top of its Liberty power), of which
18.82 mW is in its clock network. Both are within the block's own goals of
177.8 mW and 18.9 mW, and 0.03 mW and 0.12 mW above release 1.8.1 (r45).
From release 1.7 sign-off takes these figures over the testbench's
throughput window, which in r49 runs from 70,456.25 to
100,381.25 ns (2,394 cycles) with 3.93 hits per cycle and one extension in
16.281 cycles. The workload's matrix and substitutions make every X-drop
lane and matrix port switch there (specification, Power). The sign-off
report divides the power as follows (r49):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - mW
     - % of block
   * - clock network
     - 18.82
     - 10.8
   * - registers
     - 27.18
     - 15.6
   * - logic
     - 15.66
     - 9.0
   * - SRAM macros
     - 112.01
     - 64.5
   * - block
     - 173.67
     - 100.0

The SRAM macros' figure holds 32.01 mW from their Liberty power and the
8 mW that is added for each of the ten. Up to release 1.6 the figures were
averages over the whole workload run, about 60% of which is matrix and
query set-up over AXI4-Lite with the engine idle. On release 1.7's layout
the whole run gave 145.16 mW against 173.26 mW in the window, and
12.79 mW against 18.61 mW in the clock network (r39 and r41, estimates).
This was not measured again on r49. The chip's power budget should use the
sustained-traffic figure. The specification (Power) divides the power by
the flow's own groups.

The abstract carries each strap end as a port of its own (r49):

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Net
     - Straps
     - Port at each end (met5)
     - Strap positions, bottom edge of the port
   * - ``VSS``
     - 23
     - 6 x 3.2 um, at x 0 to 6 and x 2957.78 to 2963.78
     - y 39.28 + k x 81.6 um, k = 0 to 22 (up to y 1834.48)
   * - ``VDD``
     - 22
     - 6 x 3.2 um, at x 0 to 6 and x 2957.78 to 2963.78
     - y 80.08 + k x 81.6 um, k = 0 to 21 (up to y 1793.68)

The met5 obstruction is cut back 1.6 um (the met5 spacing) around every
port and covers the rest of the die. The abstract as written by the
router blocked met5 over the ports as well. ``scripts/lef_supply_pins.py``
gives the abstract its strap-end ports and cuts the obstruction back. The
abstract check (``make lef_check``, ``scripts/lef_check.py``) passes the
cut-back abstract and refuses r49's abstract as written for its blocked
ports alone, since the obstruction covers all 88 VDD and 92 VSS port
shapes (``make lef_check_written``, r49), as it did in earlier releases.

The static IR limit is 3% of the supply on each rail (54 mV at 1.80 V),
with each macro taken as 8 mW. The block's own drop is measured from its
strap ends, with every end of both edges taken as a source. In the chip
the drop of the chip grid up to the strap ends adds to it, so the chip grid
gets what the block leaves of the 3% (the limit less the block's drop):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop (r49)
     - Limit
     - Left to the chip grid
   * - ``VDD``
     - 15.0 mV (0.83%)
     - 54 mV (3%)
     - 39.0 mV (2.17%)
   * - ``VSS``
     - 12.1 mV (0.67%)
     - 54 mV (3%)
     - 41.9 mV (2.33%)

The worst drop on ``VDD`` is at ``u_bank2.u_table.u_macro`` and on ``VSS``
at ``u_extender.u_window_loader.u_query.u_macro``. Releases 1.7 and 1.8.1
gave the same figures at the same macros (r41 and r45).

The block's drop rests on 173.67 mW (r49, an estimate), or about 96 mA on
each rail at 1.80 V. Spread over 44 VDD and 46 VSS strap ends this is about
2.2 mA an end (both computed), against about 32 mA of average current that
a 3.2 um met5 strap may carry (the kit's limit at 90 C). The drop figure
holds only if the chip joins every strap end on both edges. With fewer ends
joined the block's drop rises, which has not been measured.

Hand-off views
--------------

``make views`` builds every view from the routed database
(``build/pnr/final.odb``) into ``build/views``, with one session for each
corner and mode. The manifest (``hsp_engine.manifest``) names the full
hash of the commit that the views were built from, followed by ``dirty``
when tracked files differed from it, then the date written into the GDS
and the checksum of each view. The GDS carries the commit time of that
commit as its date, so two builds of one commit give the same checksums
(r13). The views of r49 have no manifest, because ``make signoff`` builds
the views that its checks read but not the manifest.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``hsp_engine.gds``
     - full layout, standard cells and SRAM macros merged, pin shapes on
       the drawing and the pin purpose
   * - ``hsp_engine.lef``
     - abstract with the signal pins, the supply ports at the strap ends
       and obstructions on every layer
   * - ``hsp_engine_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - func-mode timing model at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and
       ff (1.95 V, -40 C), each written in a session with only its own
       corner loaded
   * - ``hsp_engine_shift_ss_100C_1v60.lib``,
       ``_shift_tt_025C_1v80.lib``, ``_shift_ff_n40C_1v95.lib``
     - shift-mode timing model at ss, tt and ff, written in the same way from
       the shift-mode SDC
   * - ``hsp_engine.v``
     - gate-level netlist with the scan chains, without supply pins, taps,
       decaps and fill
   * - ``hsp_engine_pg.v``
     - the same netlist with supply pins, taps and decaps, compared with
       the GDS by ``make views_lvs``
   * - ``hsp_engine_ss_100C_1v60.spef`` and the tt and ff files
     - parasitics extracted at each corner (maximum, nominal and minimum
       rules)
   * - ``hsp_engine_func.sdc``, ``hsp_engine_shift.sdc``
     - constraints of each mode as read by the timer
   * - ``hsp_engine.pin_order``
     - sequence of the pins on each edge

Each SDC stands alone. It sources no file and names no driving cell, and
the views session fails if it does. Its port budgets count from the clock
arrival at one register near the mean arrival, named in the file with
``-reference_pin`` and chosen at ss. In r49 the ``clk`` budgets count from
``u_extender.u_window_set0.g_array[3].g_word[3].word_q[5]``
(``u_extender.u_extend_control.record[6]`` in r45) and the ``s_axi_aclk``
budgets from ``u_regs.s_axi_rdata[9]`` (``u_regs.s_axi_rdata[16]`` in
r45).
The timing models were written from the same constraints without a driving
cell, so no driver of the block's own is counted into their arcs.

Port timing
-----------

The func models give these arcs at each group of data and scan ports, as
the range over the group's pins. They are read as ``make liberty_compare``
reads them, at zero slew on clock and data and at the first load point,
with setup and hold from the clock edge at the clock pin. Figures in ns
(r49):

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 8 15 15 14

   * - Ports
     - Clock
     - Check
     - Pins
     - ss
     - tt
     - ff
   * - ``hit_``
     - ``clk``
     - setup
     - 86
     - -1.644 to 0.429
     - -0.975 to 0.043
     - -0.703 to -0.018
   * - ``hit_``
     - ``clk``
     - hold
     - 86
     - 2.033 to 2.890
     - 1.170 to 1.637
     - 0.788 to 1.086
   * - ``hit_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.265
     - 3.348
     - 2.148
   * - ``hit_``
     - ``clk``
     - clock-to-output min
     - 1
     - 6.168
     - 3.320
     - 2.130
   * - ``subj_``
     - ``clk``
     - setup
     - 66
     - -2.346 to 0.391
     - -1.366 to -0.005
     - -0.943 to -0.095
   * - ``subj_``
     - ``clk``
     - hold
     - 66
     - 2.502 to 3.105
     - 1.441 to 1.763
     - 0.956 to 1.174
   * - ``subj_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.198
     - 3.315
     - 2.155
   * - ``subj_``
     - ``clk``
     - clock-to-output min
     - 1
     - 5.670
     - 3.040
     - 1.958
   * - ``hsp_``
     - ``clk``
     - setup
     - 1
     - 0.694
     - 0.267
     - 0.057
   * - ``hsp_``
     - ``clk``
     - hold
     - 1
     - 2.576
     - 1.424
     - 0.939
   * - ``hsp_``
     - ``clk``
     - clock-to-output max
     - 65
     - 5.219 to 6.204
     - 2.780 to 3.299
     - 1.796 to 2.117
   * - ``hsp_``
     - ``clk``
     - clock-to-output min
     - 65
     - 5.104 to 6.074
     - 2.745 to 3.220
     - 1.785 to 2.073
   * - ``s_axi_``
     - ``s_axi_aclk``
     - setup
     - 61
     - -3.044 to -1.279
     - -1.673 to -0.793
     - -1.114 to -0.599
   * - ``s_axi_``
     - ``s_axi_aclk``
     - hold
     - 61
     - 2.896 to 3.709
     - 1.619 to 2.008
     - 1.103 to 1.329
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 41
     - 4.657 to 4.996
     - 2.463 to 2.657
     - 1.606 to 1.743
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 41
     - 4.578 to 4.949
     - 2.435 to 2.646
     - 1.597 to 1.732
   * - ``scan_``
     - ``clk``
     - setup
     - 8
     - -2.301 to -0.306
     - -1.299 to -0.282
     - -0.854 to -0.216
   * - ``scan_``
     - ``clk``
     - hold
     - 8
     - 1.280 to 2.972
     - 0.774 to 1.643
     - 0.518 to 1.076
   * - ``scan_``
     - ``clk``
     - clock-to-output max
     - 7
     - 5.083 to 6.037
     - 2.709 to 3.272
     - 1.750 to 2.123
   * - ``scan_``
     - ``clk``
     - clock-to-output min
     - 7
     - 4.918 to 5.987
     - 2.642 to 3.232
     - 1.719 to 2.092
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 1
     - 5.145
     - 2.714
     - 1.768
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 1
     - 5.041
     - 2.669
     - 1.745

The shift models give the same figures. ``scan_en``, ``scan_mode`` and the
four unread address bits have no arcs in either mode. The resets are given
below in Reset inputs.

Liberty model against the block
-------------------------------

``make liberty_compare`` times a few ports of each interface on the routed
database at ss, tt and ff in func mode and in shift mode, one
corner and mode a session with that corner's SPEF, and reads the same
figures from each model. Both sides take a delay of 0 at the port's clock
pin, zero slew on data and clock, and no external load, which are the first
points of the model's tables. The block is timed as signed off, with 5% OCV
and the clock uncertainty. Setup and hold are given at the port, from the
clock edge at the clock pin, and clock-to-output as the latest (max) and
earliest (min) change. All figures are in ns (r49). ``make handoff_tables``
prints these tables from ``compare/compare.tsv`` of the views.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 8

   * - Port
     - Check
     - ss model
     - ss block
     - ss diff.
     - tt model
     - tt block
     - tt diff.
     - ff model
     - ff block
     - ff diff.
   * - ``hit_valid``
     - setup
     - 0.429
     - 0.779
     - -0.350
     - 0.043
     - 0.393
     - -0.350
     - -0.018
     - 0.332
     - -0.350
   * - ``hit_valid``
     - hold
     - 2.336
     - 2.386
     - -0.050
     - 1.332
     - 1.382
     - -0.050
     - 0.872
     - 0.922
     - -0.050
   * - ``hit_ready``
     - max
     - 6.265
     - 6.918
     - -0.653
     - 3.348
     - 3.862
     - -0.514
     - 2.148
     - 2.603
     - -0.456
   * - ``hit_ready``
     - min
     - 6.168
     - 5.810
     - 0.358
     - 3.320
     - 3.104
     - 0.216
     - 2.130
     - 1.974
     - 0.156
   * - ``subj_data[63]``
     - setup
     - -2.268
     - -1.918
     - -0.350
     - -1.325
     - -0.975
     - -0.350
     - -0.917
     - -0.567
     - -0.350
   * - ``subj_data[63]``
     - hold
     - 3.091
     - 3.141
     - -0.050
     - 1.755
     - 1.805
     - -0.050
     - 1.165
     - 1.214
     - -0.050
   * - ``subj_ready``
     - max
     - 6.198
     - 6.847
     - -0.649
     - 3.315
     - 3.829
     - -0.514
     - 2.155
     - 2.611
     - -0.456
   * - ``subj_ready``
     - min
     - 5.670
     - 5.336
     - 0.333
     - 3.041
     - 2.839
     - 0.202
     - 1.958
     - 1.810
     - 0.148
   * - ``hsp_ready``
     - setup
     - 0.694
     - 1.044
     - -0.350
     - 0.267
     - 0.617
     - -0.350
     - 0.057
     - 0.407
     - -0.350
   * - ``hsp_ready``
     - hold
     - 2.576
     - 2.626
     - -0.050
     - 1.424
     - 1.474
     - -0.050
     - 0.939
     - 0.989
     - -0.050
   * - ``hsp_data[0]``
     - max
     - 5.673
     - 6.299
     - -0.626
     - 3.029
     - 3.529
     - -0.500
     - 1.964
     - 2.412
     - -0.448
   * - ``hsp_data[0]``
     - min
     - 5.661
     - 5.328
     - 0.333
     - 3.010
     - 2.810
     - 0.200
     - 1.946
     - 1.799
     - 0.147
   * - ``s_axi_wdata[0]``
     - setup
     - -3.014
     - -2.664
     - -0.350
     - -1.658
     - -1.308
     - -0.350
     - -1.104
     - -0.754
     - -0.350
   * - ``s_axi_wdata[0]``
     - hold
     - 3.680
     - 3.730
     - -0.050
     - 1.992
     - 2.042
     - -0.050
     - 1.320
     - 1.370
     - -0.050
   * - ``s_axi_rdata[0]``
     - max
     - 4.696
     - 5.280
     - -0.584
     - 2.479
     - 2.952
     - -0.473
     - 1.617
     - 2.047
     - -0.430
   * - ``s_axi_rdata[0]``
     - min
     - 4.600
     - 4.322
     - 0.278
     - 2.446
     - 2.275
     - 0.172
     - 1.604
     - 1.474
     - 0.130
   * - ``scan_in[0]``
     - setup
     - -0.306
     - 0.044
     - -0.350
     - -0.282
     - 0.068
     - -0.350
     - -0.216
     - 0.134
     - -0.350
   * - ``scan_in[0]``
     - hold
     - 1.280
     - 1.330
     - -0.050
     - 0.774
     - 0.824
     - -0.050
     - 0.518
     - 0.568
     - -0.050
   * - ``scan_out[0]``
     - max
     - 5.957
     - 6.595
     - -0.638
     - 3.219
     - 3.729
     - -0.509
     - 2.069
     - 2.521
     - -0.452
   * - ``scan_out[0]``
     - min
     - 5.946
     - 5.599
     - 0.347
     - 3.207
     - 2.997
     - 0.210
     - 2.062
     - 1.909
     - 0.153

The run also covers ``hit_qpos[39]``, ``hsp_valid``, ``s_axi_arvalid`` and
``s_axi_bvalid``, with the same pattern. The differences have these
causes:

* The model carries no clock uncertainty. The chip adds its own, so every
  setup and max figure of the block is 0.35 ns above the model's and every
  hold and min figure 0.05 ns below.
* The model keeps the block's 5% OCV on its setup and hold times, but not
  on its clock-to-output times. The max and min differences therefore add
  5% of the clock-to-output time (0.230 to 0.313 ns at ss, 0.122 to
  0.167 ns at tt, 0.080 to 0.108 ns at ff) to the uncertainty.
* With these two taken out, 168 of the 180 figures of the data and scan
  ports in both modes agree within 3 ps (r49). The other 12 are max
  clock-to-output figures at ss, on which the model lies 3.3 to 10.0 ps
  above the block (on the safe side), worst on ``hit_ready``.
  ``make liberty_compare`` fails beyond 20 ps.
* The input arcs include the block's clock insertion delay. An input's
  data reaches its flop about as late as the flop's clock does, so setup
  is small or negative and hold is large, 1.3 to 3.7 ns at ss (see Port
  timing). The neighbour meets that hold only when its flops are clocked
  with the block's registers (see Clocks).
* The model is characterised at zero to 0.75 ns of clock and data slew,
  and from the port's own net to 0.670 pF of output load at ss, 0.316 pF
  at tt and 0.417 pF at ff. The own net is 1.2 to 22.3 fF at ss, 1.1 to
  19.8 fF at tt and 1.1 to 18.5 fF at ff. At the SDC's 10 fF the
  clock-to-output rises by 0.020 to 0.115 ns at ss, 0.019 to 0.070 ns at
  tt and 0.018 to 0.052 ns at ff. Twenty-three outputs have an own net
  above 10 fF, so their tables begin above the SDC's load: ``hsp_valid``,
  18 bits of ``hsp_data`` and ``s_axi_rdata[15]``, ``[17]``, ``[18]`` and
  ``[19]``.

The shift models give every data and scan port the same arcs as the func
models of their corner, within 0.1 ps at the compared ports, since every
input goes straight to a flop and every output comes from one, and a scan
flop checks both its data and its scan input in either mode. The shift
comparison also covers chain 7, whose output is launched by ``s_axi_aclk``
after the lockup latch (r49):

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8

   * - Port
     - Check
     - ss model
     - ss block
     - ss diff.
     - ff model
     - ff block
     - ff diff.
   * - ``scan_in[7]``
     - setup
     - -2.301
     - -1.951
     - -0.350
     - -0.854
     - -0.504
     - -0.350
   * - ``scan_in[7]``
     - hold
     - 2.971
     - 3.022
     - -0.050
     - 1.076
     - 1.126
     - -0.050
   * - ``scan_out[7]``
     - max
     - 5.145
     - 5.752
     - -0.607
     - 1.768
     - 2.206
     - -0.438
   * - ``scan_out[7]``
     - min
     - 5.042
     - 4.741
     - 0.300
     - 1.745
     - 1.608
     - 0.137

Reset inputs
~~~~~~~~~~~~

The SDCs bound ``rst_n`` and ``s_axi_aresetn`` with a maximum delay from
the port and take them out of hold (5 ns in func mode, 20 ns in shift
mode). A Liberty model cannot hold a delay bound, so each model gives a
reset a setup arc against each clock and no hold arc. The setup arc is the
block's plain setup or recovery check at the register that the reset
reaches, from the clock edge at the clock pin. ``make liberty_compare``
times the block in that way too: the bound is taken off the setup side,
and the reset is launched by one clock at a time and held to that clock's
registers. It fails if either side has a hold figure for a reset. The 24
reset figures of both modes agree within 0.1 ps. Figures in ns (r49):

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 8

   * - Port
     - Check
     - ss model
     - ss block
     - ss diff.
     - tt model
     - tt block
     - tt diff.
     - ff model
     - ff block
     - ff diff.
   * - ``rst_n``
     - setup (clk)
     - -3.306
     - -2.956
     - -0.350
     - -1.810
     - -1.460
     - -0.350
     - -1.170
     - -0.820
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.925
     - -2.575
     - -0.350
     - -1.638
     - -1.288
     - -0.350
     - -1.097
     - -0.747
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.690
     - -2.340
     - -0.350
     - -1.541
     - -1.191
     - -0.350
     - -1.029
     - -0.679
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -3.728
     - -3.378
     - -0.350
     - -2.009
     - -1.659
     - -0.350
     - -1.317
     - -0.967
     - -0.350

In shift mode the resets bypass their synchronisers, so the worst path of
each reset against its own clock ends at a data input of the register
block (``u_regs``). The worst setup path of each reset against each clock
ends here (r49):

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 20 20 20

   * - Mode
     - Port
     - Clock
     - ss
     - tt
     - ff
   * - func
     - ``rst_n``
     - ``clk``
     - ``u_core_reset.stage2`` (RESET_B)
     - ``u_core_reset.stage2`` (RESET_B)
     - ``u_core_reset.stage2`` (RESET_B)
   * - func
     - ``rst_n``
     - ``s_axi_aclk``
     - ``u_core_running.stage1`` (D)
     - ``u_core_running.stage1`` (D)
     - ``u_core_running.stage1`` (D)
   * - func
     - ``s_axi_aresetn``
     - ``clk``
     - ``u_axi_running.stage1`` (D)
     - ``u_axi_running.stage1`` (D)
     - ``u_axi_running.stage1`` (D)
   * - func
     - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - ``u_axi_reset.stage2`` (RESET_B)
     - ``u_axi_reset.stage2`` (RESET_B)
     - ``u_axi_reset.stage2`` (RESET_B)
   * - shift
     - ``rst_n``
     - ``clk``
     - ``u_regs.ack`` (D)
     - ``u_regs.ack`` (D)
     - ``u_regs.ack`` (D)
   * - shift
     - ``rst_n``
     - ``s_axi_aclk``
     - ``u_core_running.stage1`` (D)
     - ``u_core_running.stage1`` (D)
     - ``u_core_running.stage1`` (D)
   * - shift
     - ``s_axi_aresetn``
     - ``clk``
     - ``u_axi_running.stage1`` (D)
     - ``u_axi_running.stage1`` (D)
     - ``u_axi_running.stage1`` (D)
   * - shift
     - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - ``u_regs.req`` (D)
     - ``u_regs.req`` (D)
     - ``u_regs.req`` (D)

The endpoints are those of r45. The endpoint of ``rst_n`` against ``clk``
in shift mode was ``u_regs.matrix_busy`` in release 1.7 (r38), and we have
not traced which change moved it to ``u_regs.ack``. In shift mode the
figures are as follows, and the two that cross domains equal those of func
mode (ns, r49):

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 8

   * - Port
     - Check
     - ss model
     - ss block
     - ss diff.
     - tt model
     - tt block
     - tt diff.
     - ff model
     - ff block
     - ff diff.
   * - ``rst_n``
     - setup (clk)
     - 2.329
     - 2.678
     - -0.350
     - 1.145
     - 1.495
     - -0.350
     - 0.683
     - 1.033
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.925
     - -2.575
     - -0.350
     - -1.638
     - -1.288
     - -0.350
     - -1.097
     - -0.747
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.690
     - -2.340
     - -0.350
     - -1.541
     - -1.191
     - -0.350
     - -1.029
     - -0.679
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -0.850
     - -0.500
     - -0.350
     - -0.610
     - -0.260
     - -0.350
     - -0.455
     - -0.105
     - -0.350

The chip times the resets against their bounds with the netlist, SPEF and
SDC of each mode, since the models do not carry the bounds.

Four engines on the card
------------------------

The card's search ASIC places four copies of the block. Each copy has its
own seed-lookup neighbour on its bottom edge, its own AXI4-Lite port on the
host bridge, its own resets, its own eight scan chains and its own supply
ports at its strap ends. The four copies draw about 4 x 173.67 mW = 0.69 W
in sustained traffic (an estimate from r49, computed), and take 4 x
5.52 mm2 = 22.1 mm2. The chip grid must keep its drop to every strap end
of every copy within the share in the table above, and the chip clock tree
must meet the clock relations above at each copy.

Estimates
---------

The kit has only a typical timing view of the SRAM macros. The block's
models at every corner and mode rest on a derated typical model of their
read and setup times wherever a path passes through a macro, so the models'
internal figures (minimum period among them) are estimates there. The port
arcs above do not pass through a macro. The block's power and IR drop rest
on the macros' typical power and are estimates too. Sign-off gives
SIGNOFF PASS on r49, and two of the project's own checks failed in its
``make signoff``, so the block is not signed off:

* ``make rc_check``: 66.2% of nets over 100 um have a global-route
  capacitance estimate within 10% of extraction, against 90% (62.3% in
  r45). The 100 worst setup slacks agree within 0.231 ns, against 0.4 ns.
  This miss is listed in ``signoff/pending``.
* ``make clock_check``: the ``clk`` spread at the clock tree stage is
  0.677 ns against 0.25 ns, and the routed tree has 1,909 clock cells
  against 1,300. Both misses are listed in ``signoff/pending``. The routed
  mean insertion of 3.685 ns meets its aim of 3.8 ns.

``make margin_check`` passes on r49. Of the 200 worst endpoints of each
stage, none loses more by sign-off than its stage's margin covers. The
largest loss is 0.209 ns at the clock tree stage against its margin of
0.48 ns, and 0.094 ns on the global route against 0.33 ns. At placement
every one of the 200 gains slack by sign-off (largest loss -0.004 ns,
margin 0.46 ns).

The worst clock-pin slew, 137.7 ps at tt (r49), meets the release aim of
140 ps. The netlist with supply pins matches the GDS in an LVS run of its
own (``make views_lvs``, r49), in which the SRAMs are compared by their
pins only. The sign-off LVS of r49 compared 323,654 instances, 43,715 nets
and 350 ports and passed, also with the SRAMs as black boxes.
