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

Release 1.8.1 (run r45) is release 1.8 with a new clock tree. Its RTL,
SDCs, outline, pin settings and placement are those of release 1.8. The
tree stage now splits each tap, branch and trunk net whose loads see a
slow edge, and splits leaves at 0.175 ns of estimated slew. The clock ECO
first sizes every register driver over 0.21 ns at ss (specification, Clock
tree, and ``runs/r44_tree_splits.rst``). The clock tree, the insertion, the
port timing, the input loads and the power are therefore new, and every
measured table below is r45's.

Run r45 was built by ``make all`` from a clean clone of commit 32c93f8 with
an empty build folder. The checkout was then pulled to f74c1e6, which
changes documents only and leaves ``final.def`` as built, and ``make
signoff SIGNOFF_FLAGS=--record`` ran on it. Sign-off gives SIGNOFF PASS
with 29 checks passed (``runs/r45_release.rst``). Against release 1.8 (run
r43, ``runs/r43_release.rst``) the main figures are:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r43 (1.8)
     - r45 (1.8.1)
   * - power over the throughput window (mW)
     - 173.61
     - 173.64
   * - clock network (mW)
     - 18.76
     - 18.70
   * - static IR drop on ``VDD``
     - 0.83%
     - 0.83% (14.97 mV)
   * - setup slack at ss (ns)
     - +2.368
     - +3.079
   * - hold slack at ff (ns)
     - +0.051
     - +0.057
   * - clock skew (ns)
     - 0.341
     - 0.335
   * - port skew (ns)
     - 0.120
     - 0.120
   * - worst clock-pin slew at tt (ps)
     - 148.4
     - 137.9
   * - placed cells
     - 42,593
     - 43,012

Two of the project's own checks failed in the same ``make signoff`` and
are listed in ``signoff/pending`` (see Estimates), so the block is not
signed off.

Release 1.8 (run r43) changed the RTL of the hit port and the register
block (interface, Registers and Resets, and ``runs/r42_rtl_repairs.rst``),
so its layout was new. Its sign-off failed on the slew of two loads of one
clock tap net (0.7501 ns against 0.75 ns at ss), which r45's tree no longer
shows. Figures of release 1.7 and earlier are kept below only for
comparison and name their runs.

We compared r45's pin order file, abstract and SDCs with r43's. The pin
order file is byte-identical. The abstract has the same die, the same 350
pins (348 signal pins and the two supply nets) with the same names,
directions, layers and shapes, and the same obstructions on every layer. It
differs only in the antenna figures of 146 pins, which follow the new
routes to those pins. The func and shift SDCs are equal line for line
except for the register that the ``clk`` budgets count from
(``-reference_pin``), which is chosen on each layout (see Hand-off views).
The ``s_axi_aclk`` budgets count from the same register as in r43.

Figures marked r45 come from that run: its views (with the comparison that
``make liberty_compare`` wrote there), its sign-off report and the clock
reports of its routed database at ss and ff. ``make handoff_tables`` prints
every measured table of these notes from them, and ``make signoff`` ran it
on r45. The clock power by level, the abstract checks, the repeated clock
reports and the LVS of the views come from the other checks of that ``make
signoff``. ``VIEWS``, ``REPORT`` and ``FLOW_RUN`` name the views, the
report and the routed database of another run, and ``CLOCK_REPEAT_FIRST``
the clock reports that it wrote. Two figures were not measured again on
r45: the repeatability of the views' checksums rests on run r13 (see
Hand-off views), and the whole-run power on release 1.7's layout (runs r39
and r41, see Power).

Pins and edges
--------------

Every signal pin lies on the bottom or the left edge, 348 in all. Positions
are the pin centres along the edge, from r45's pin order file.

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
order above. Earlier editions of these notes gave the left-edge pitch as
3.4 um, which the pin order files of r43 and r45 do not show. A bottom pin
is 0.14 um wide and 0.49 um deep, a left pin 0.30 um high and 0.80 um deep.
The pin order file (``hsp_engine.pin_order``) gives one line a pin (edge,
position in um, layer, name) and is the reference for the neighbour's
pins.

Every input goes straight to a flop and every output comes from a flop, so
the block has no path from an input to an output. The func model at ss gives
these input capacitances in fF (r45):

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
     - 3.4
     - 12.4
     - 21.2
     - 29.3
   * - ``subj_``
     - 66
     - 3.4
     - 15.2
     - 37.2
     - 52.0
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
     - 7.6
     - 10.4
   * - ``scan_``
     - 10
     - 3.4
     - 5.6
     - 24.9
     - 45.3
   * - ``resets``
     - 2
     - 4.1
     - 4.8
     - 5.6
     - 5.6
   * - ``clocks``
     - 2
     - 4.5
     - 6.9
     - 9.3
     - 9.3
   * - every input but clocks
     - 230
     - 0.1
     - 7.4
     - 25.3
     - 52.0

The four inputs of 0.1 fF are the low address bits
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``), which the block never
reads. Each presents 0.1 fF at ss, tt and ff, where the least of the other
inputs presents 3.3 fF at ss and ff and 3.4 fF at tt (r45). The largest
loads are ``subj_data[0]`` with 52.0 fF and ``scan_in[5]`` with 45.3 fF.
Each drives a single input buffer (a ``buf_1`` and a ``clkbuf_4``), so
nearly all of its load is the wire from the pin to that buffer. In release
1.7 the largest load was ``scan_en`` with 42.7 fF, and the subject inputs
had a median of 7.5 fF against 15.2 fF now (r38). The clock pins present
these loads in fF (r45):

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
     - 4.5
     - 4.4
     - 4.3

In release 1.7 ``s_axi_aclk`` presented 3.5 to 3.6 fF (r38).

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

The func and shift SDCs of r45's views carry exactly these budgets on every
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
clock pins, which we give from three sources (ns, r45):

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
     - 3.55 to 3.92, 3.69
     - 3.43 to 4.07
     - 3.73
   * - ``clk``
     - ff
     - 1.25 to 1.38, 1.32
     - 1.21 to 1.46
     - 1.34
   * - ``s_axi_aclk``
     - ss
     - 3.62 to 3.69, 3.66
     - 3.53 to 3.60
     - 3.61
   * - ``s_axi_aclk``
     - ff
     - 1.29 to 1.32, 1.31
     - 1.26 to 1.29
     - 1.30

The clock reports written a second time from r45's routed database at ss
and ff (``make clock_report_repeat``) equal those that r45 wrote, and so do
the parasitics that they extract (six files, r45). The chip's clock budget
for each engine can take the clock report's means:

* ``clk``: 3.69 ns at ss and 1.32 ns at ff,
* ``s_axi_aclk``: 3.66 ns at ss and 1.31 ns at ff.

The routed mean on ``clk`` at ss is 3.693 ns by ``make clock_check``
against 4.000 ns in release 1.8 (r43), 0.307 ns earlier. The split taps and
branches bring the late end of the tree forward, so the clock ECO delays
the rest of the tree less (``runs/r44_tree_splits.rst``). Against release
1.7 (3.87 ns at ss and 1.37 ns at ff, r38) the mean is 0.18 ns earlier at
ss and 0.05 ns earlier at ff, and the range at ss has narrowed from 3.74 to
4.04 ns to 3.55 to 3.92 ns. The AXI root chain is set again after the
balance, towards the mean of ``clk`` (specification, Clock tree, Balance).
At ss ``s_axi_aclk`` arrives 0.03 ns before ``clk`` by the clock report and
0.12 ns before it by the sign-off means. These differences are computed
from the figures given.

The model's minimum clock tree paths, and both paths on ``s_axi_aclk``, lie
0.03 to 0.12 ns below the clock report. Its maximum path on ``clk`` lies
above the report's latest sink, by about 0.15 ns at ss and 0.08 ns at ff
(computed from the table), and we have not traced the pin at which it ends.
The chip's budget should therefore take the clock report's figures.

``clk`` drives one ``clkbuf_16`` at the pin, the root of its tree, which
feeds two trunk cells, 7 branch cells and 36 taps in r45 (``make
clock_power_levels``). ``s_axi_aclk`` drives a chain of 14 ``clkbuf_2``
delay cells ahead of its ``clkbuf_16`` root, against 15 in release 1.7
(r38), since the chain is set again after the balance. The specification
(Clock tree) says what sets the insertion, and runs r11, r18, r23, r27 and
r44 compare the trees tried.

The sign-off report gives the port skew as the largest distance of a port
register's clock arrival from the mean over the port registers, against its
limit. In func mode it gives (ns, r45):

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
     - 0.120
     - 0.5
     - 924
     - 3.847, 3.727
     - 0
   * - func
     - ss
     - ``s_axi_aclk``
     - 0.035
     - 0.75
     - 104
     - 3.649, 3.614
     - 0
   * - func
     - tt
     - ``clk``
     - 0.073
     - 0.5
     - 924
     - 2.138, 2.065
     - 0
   * - func
     - tt
     - ``s_axi_aclk``
     - 0.019
     - 0.75
     - 104
     - 1.941, 1.959
     - 0
   * - func
     - ff
     - ``clk``
     - 0.061
     - 0.5
     - 924
     - 1.405, 1.344
     - 0
   * - func
     - ff
     - ``s_axi_aclk``
     - 0.016
     - 0.75
     - 104
     - 1.285, 1.301
     - 0

Shift mode gives the same skews against a limit of 1.2 ns. On ``clk`` the
furthest port register arrives after the mean at every corner. On
``s_axi_aclk`` it arrives after the mean at ss and before it at tt and ff.
The port skew on ``clk`` at ss is 0.120 ns, as in release 1.8 (r43),
against 0.150 ns in release 1.7 (r38). The clock skew that the sign-off
takes over all register and latch clock pins is 0.335 ns (r45), against
0.341 ns in release 1.8 (r43) and 0.296 ns in release 1.7 (r38).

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

The eight chains hold every flop of the block, 11,675 in r45, traced from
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

The block draws 173.64 mW at tt in sustained traffic (r45, an estimate,
with each macro taken as 8 mW on top of its Liberty power), of which
18.70 mW is in its clock network. Both are within the block's own goals of
177.8 mW and 18.9 mW. From release 1.7 sign-off takes these figures over
the testbench's throughput window, which in r45 runs from 70,456.25 to
100,381.25 ns (2,394 cycles) with 3.93 hits per cycle and one extension in
16.281 cycles. The workload's matrix and substitutions make every X-drop
lane and matrix port switch there (specification, Power). The sign-off
report divides the power as follows (r45):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - mW
     - % of block
   * - clock network
     - 18.70
     - 10.8
   * - registers
     - 27.18
     - 15.7
   * - logic
     - 15.75
     - 9.1
   * - SRAM macros
     - 112.01
     - 64.5
   * - block
     - 173.64
     - 100.0

The SRAM macros' figure holds 32.01 mW from their Liberty power and the
8 mW that is added for each of the ten. Up to release 1.6 the figures were
averages over the whole workload run, about 60% of which is matrix and
query set-up over AXI4-Lite with the engine idle. On release 1.7's layout
the whole run gave 145.16 mW against 173.26 mW in the window, and
12.79 mW against 18.61 mW in the clock network (r39 and r41, estimates).
This was not measured again on r45. The chip's power budget should use the
sustained-traffic figure. The specification (Power) divides the power by
the flow's own groups.

The abstract carries each strap end as a port of its own (r45):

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
cut-back abstract and refuses r45's abstract as written for its blocked
ports alone, since the obstruction covers all 88 VDD and 92 VSS port
shapes (``make lef_check_written``, r45), as it did in earlier releases.

The static IR limit is 3% of the supply on each rail (54 mV at 1.80 V),
with each macro taken as 8 mW. The block's own drop is measured from its
strap ends, with every end of both edges taken as a source. In the chip
the drop of the chip grid up to the strap ends adds to it, so the chip grid
gets what the block leaves of the 3% (the limit less the block's drop):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop (r45)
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
at ``u_extender.u_window_loader.u_query.u_macro``. Release 1.7 gave the
same figures at the same macros (r41).

The block's drop rests on 173.64 mW (r45, an estimate), or about 96 mA on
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
(r13). The views of r45 have no manifest, because ``make signoff`` builds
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
``-reference_pin`` and chosen at ss. In r45 the ``clk`` budgets count from
``u_extender.u_extend_control.record[6]`` (``u_regs.threshold[6]`` in r43)
and the ``s_axi_aclk`` budgets from ``u_regs.s_axi_rdata[16]``, as in r43.
The timing models were written from the same constraints without a driving
cell, so no driver of the block's own is counted into their arcs.

Port timing
-----------

The func models give these arcs at each group of data and scan ports, as
the range over the group's pins. They are read as ``make liberty_compare``
reads them, at zero slew on clock and data and at the first load point,
with setup and hold from the clock edge at the clock pin. Figures in ns
(r45):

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
     - -1.508 to 0.153
     - -0.905 to -0.039
     - -0.658 to -0.102
   * - ``hit_``
     - ``clk``
     - hold
     - 86
     - 1.770 to 2.745
     - 1.055 to 1.559
     - 0.711 to 1.037
   * - ``hit_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.020
     - 3.221
     - 2.079
   * - ``hit_``
     - ``clk``
     - clock-to-output min
     - 1
     - 5.865
     - 3.152
     - 2.029
   * - ``subj_``
     - ``clk``
     - setup
     - 66
     - -2.368 to 0.151
     - -1.376 to -0.076
     - -0.946 to -0.126
   * - ``subj_``
     - ``clk``
     - hold
     - 66
     - 2.613 to 3.176
     - 1.495 to 1.800
     - 0.992 to 1.195
   * - ``subj_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.088
     - 3.255
     - 2.114
   * - ``subj_``
     - ``clk``
     - clock-to-output min
     - 1
     - 5.503
     - 2.947
     - 1.899
   * - ``hsp_``
     - ``clk``
     - setup
     - 1
     - 0.116
     - -0.057
     - -0.122
   * - ``hsp_``
     - ``clk``
     - hold
     - 1
     - 2.432
     - 1.342
     - 0.884
   * - ``hsp_``
     - ``clk``
     - clock-to-output max
     - 65
     - 5.243 to 5.978
     - 2.793 to 3.167
     - 1.799 to 2.035
   * - ``hsp_``
     - ``clk``
     - clock-to-output min
     - 65
     - 5.114 to 5.878
     - 2.745 to 3.136
     - 1.780 to 2.029
   * - ``s_axi_``
     - ``s_axi_aclk``
     - setup
     - 61
     - -2.871 to -1.106
     - -1.581 to -0.700
     - -1.054 to -0.539
   * - ``s_axi_``
     - ``s_axi_aclk``
     - hold
     - 61
     - 2.715 to 3.518
     - 1.521 to 1.906
     - 1.039 to 1.263
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 41
     - 4.469 to 4.809
     - 2.361 to 2.556
     - 1.541 to 1.679
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 41
     - 4.391 to 4.763
     - 2.335 to 2.546
     - 1.532 to 1.667
   * - ``scan_``
     - ``clk``
     - setup
     - 8
     - -1.966 to -0.452
     - -1.133 to -0.356
     - -0.750 to -0.255
   * - ``scan_``
     - ``clk``
     - hold
     - 8
     - 1.384 to 2.715
     - 0.832 to 1.523
     - 0.551 to 0.998
   * - ``scan_``
     - ``clk``
     - clock-to-output max
     - 7
     - 5.125 to 6.005
     - 2.739 to 3.232
     - 1.764 to 2.071
   * - ``scan_``
     - ``clk``
     - clock-to-output min
     - 7
     - 4.959 to 5.928
     - 2.672 to 3.184
     - 1.733 to 2.057
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 1
     - 4.962
     - 2.616
     - 1.704
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 1
     - 4.859
     - 2.571
     - 1.681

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
earliest (min) change. All figures are in ns (r45). ``make handoff_tables``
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
     - 0.153
     - 0.503
     - -0.350
     - -0.039
     - 0.311
     - -0.350
     - -0.102
     - 0.248
     - -0.350
   * - ``hit_valid``
     - hold
     - 2.228
     - 2.278
     - -0.050
     - 1.271
     - 1.321
     - -0.050
     - 0.836
     - 0.885
     - -0.050
   * - ``hit_ready``
     - max
     - 6.020
     - 6.661
     - -0.641
     - 3.221
     - 3.729
     - -0.508
     - 2.079
     - 2.532
     - -0.452
   * - ``hit_ready``
     - min
     - 5.865
     - 5.522
     - 0.343
     - 3.152
     - 2.945
     - 0.207
     - 2.030
     - 1.878
     - 0.151
   * - ``subj_data[63]``
     - setup
     - -2.336
     - -1.986
     - -0.350
     - -1.365
     - -1.015
     - -0.350
     - -0.945
     - -0.595
     - -0.350
   * - ``subj_data[63]``
     - hold
     - 3.166
     - 3.216
     - -0.050
     - 1.799
     - 1.849
     - -0.050
     - 1.195
     - 1.245
     - -0.050
   * - ``subj_ready``
     - max
     - 6.088
     - 6.732
     - -0.644
     - 3.255
     - 3.764
     - -0.510
     - 2.114
     - 2.568
     - -0.454
   * - ``subj_ready``
     - min
     - 5.503
     - 5.178
     - 0.325
     - 2.947
     - 2.750
     - 0.197
     - 1.899
     - 1.754
     - 0.145
   * - ``hsp_ready``
     - setup
     - 0.116
     - 0.466
     - -0.350
     - -0.057
     - 0.293
     - -0.350
     - -0.122
     - 0.228
     - -0.350
   * - ``hsp_ready``
     - hold
     - 2.432
     - 2.482
     - -0.050
     - 1.342
     - 1.392
     - -0.050
     - 0.884
     - 0.934
     - -0.050
   * - ``hsp_data[0]``
     - max
     - 5.429
     - 6.043
     - -0.614
     - 2.885
     - 3.378
     - -0.493
     - 1.862
     - 2.304
     - -0.442
   * - ``hsp_data[0]``
     - min
     - 5.294
     - 4.979
     - 0.315
     - 2.830
     - 2.639
     - 0.191
     - 1.835
     - 1.694
     - 0.142
   * - ``s_axi_wdata[0]``
     - setup
     - -2.841
     - -2.491
     - -0.350
     - -1.565
     - -1.215
     - -0.350
     - -1.044
     - -0.694
     - -0.350
   * - ``s_axi_wdata[0]``
     - hold
     - 3.489
     - 3.539
     - -0.050
     - 1.890
     - 1.940
     - -0.050
     - 1.253
     - 1.303
     - -0.050
   * - ``s_axi_rdata[0]``
     - max
     - 4.507
     - 5.082
     - -0.575
     - 2.378
     - 2.846
     - -0.468
     - 1.551
     - 1.979
     - -0.427
   * - ``s_axi_rdata[0]``
     - min
     - 4.413
     - 4.144
     - 0.269
     - 2.347
     - 2.180
     - 0.167
     - 1.539
     - 1.412
     - 0.127
   * - ``scan_in[0]``
     - setup
     - -0.452
     - -0.102
     - -0.350
     - -0.356
     - -0.006
     - -0.350
     - -0.255
     - 0.095
     - -0.350
   * - ``scan_in[0]``
     - hold
     - 1.384
     - 1.434
     - -0.050
     - 0.832
     - 0.882
     - -0.050
     - 0.551
     - 0.601
     - -0.050
   * - ``scan_out[0]``
     - max
     - 6.005
     - 6.645
     - -0.640
     - 3.232
     - 3.742
     - -0.510
     - 2.071
     - 2.523
     - -0.452
   * - ``scan_out[0]``
     - min
     - 5.928
     - 5.582
     - 0.346
     - 3.184
     - 2.975
     - 0.209
     - 2.057
     - 1.904
     - 0.153

The run also covers ``hit_qpos[39]``, ``hsp_valid``, ``s_axi_arvalid`` and
``s_axi_bvalid``, with the same pattern. The differences have these
causes:

* The model carries no clock uncertainty. The chip adds its own, so every
  setup and max figure of the block is 0.35 ns above the model's and every
  hold and min figure 0.05 ns below.
* The model keeps the block's 5% OCV on its setup and hold times, but not
  on its clock-to-output times. The max and min differences therefore add
  5% of the clock-to-output time (0.221 to 0.304 ns at ss, 0.117 to
  0.163 ns at tt, 0.077 to 0.106 ns at ff) to the uncertainty.
* With these two taken out, 168 of the 180 figures of the data and scan
  ports in both modes agree within 3 ps (r45). The other 12 are max
  clock-to-output figures at ss, on which the model lies 3.3 to 9.9 ps
  above the block (on the safe side), worst on ``scan_out[0]``.
  ``make liberty_compare`` fails beyond 20 ps.
* The input arcs include the block's clock insertion delay. An input's
  data reaches its flop about as late as the flop's clock does, so setup
  is small or negative and hold is large, 1.4 to 3.5 ns at ss (see Port
  timing). The neighbour meets that hold only when its flops are clocked
  with the block's registers (see Clocks).
* The model is characterised at zero to 0.75 ns of clock and data slew,
  and from the port's own net to 0.670 pF of output load at ss, 0.316 pF
  at tt and 0.417 pF at ff. The own net is 1.2 to 22.0 fF at ss, 1.1 to
  19.5 fF at tt and 1.1 to 18.1 fF at ff. At the SDC's 10 fF the
  clock-to-output rises by 0.021 to 0.115 ns at ss, 0.019 to 0.070 ns at
  tt and 0.018 to 0.053 ns at ff. Twenty-three outputs have an own net
  above 10 fF, so their tables begin above the SDC's load: ``hsp_valid``,
  18 bits of ``hsp_data`` and ``s_axi_rdata[15]``, ``[17]``, ``[18]`` and
  ``[19]``.

The shift models give every data and scan port the same arcs as the func
models of their corner, within 0.1 ps at the compared ports, since every
input goes straight to a flop and every output comes from one, and a scan
flop checks both its data and its scan input in either mode. The shift
comparison also covers chain 7, whose output is launched by ``s_axi_aclk``
after the lockup latch (r45):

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
     - -1.924
     - -1.574
     - -0.350
     - -0.739
     - -0.389
     - -0.350
   * - ``scan_in[7]``
     - hold
     - 2.598
     - 2.648
     - -0.050
     - 0.935
     - 0.985
     - -0.050
   * - ``scan_out[7]``
     - max
     - 4.962
     - 5.559
     - -0.597
     - 1.704
     - 2.139
     - -0.435
   * - ``scan_out[7]``
     - min
     - 4.859
     - 4.567
     - 0.291
     - 1.681
     - 1.548
     - 0.134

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
reset figures of both modes agree within 0.1 ps. Figures in ns (r45):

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
     - -3.311
     - -2.961
     - -0.350
     - -1.813
     - -1.463
     - -0.350
     - -1.171
     - -0.821
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.746
     - -2.396
     - -0.350
     - -1.542
     - -1.192
     - -0.350
     - -1.035
     - -0.685
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.659
     - -2.309
     - -0.350
     - -1.529
     - -1.179
     - -0.350
     - -1.016
     - -0.666
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -3.551
     - -3.201
     - -0.350
     - -1.914
     - -1.564
     - -0.350
     - -1.256
     - -0.906
     - -0.350

In shift mode the resets bypass their synchronisers, so the worst path of
each reset against its own clock ends at a data input of the register
block (``u_regs``). The worst setup path of each reset against each clock
ends here (r45):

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

The endpoint of ``rst_n`` against ``clk`` in shift mode was
``u_regs.matrix_busy`` in release 1.7 (r38) and is ``u_regs.ack`` in r45,
and we have not traced which change moved it. In shift mode the figures are
as follows, and the two that cross domains equal those of func mode (ns,
r45):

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
     - 2.394
     - 2.744
     - -0.350
     - 1.178
     - 1.528
     - -0.350
     - 0.706
     - 1.056
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.746
     - -2.396
     - -0.350
     - -1.542
     - -1.192
     - -0.350
     - -1.035
     - -0.685
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.659
     - -2.309
     - -0.350
     - -1.529
     - -1.179
     - -0.350
     - -1.016
     - -0.666
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -0.673
     - -0.323
     - -0.350
     - -0.514
     - -0.165
     - -0.350
     - -0.393
     - -0.043
     - -0.350

The chip times the resets against their bounds with the netlist, SPEF and
SDC of each mode, since the models do not carry the bounds.

Four engines on the card
------------------------

The card's search ASIC places four copies of the block. Each copy has its
own seed-lookup neighbour on its bottom edge, its own AXI4-Lite port on the
host bridge, its own resets, its own eight scan chains and its own supply
ports at its strap ends. The four copies draw about 4 x 173.64 mW = 0.69 W
in sustained traffic (an estimate from r45, computed), and take 4 x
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
SIGNOFF PASS on r45, and two of the project's own checks, listed in
``signoff/pending``, failed in its ``make signoff``, so the block is not
signed off:

* ``make rc_check``: 62.3% of nets over 100 um have a global-route
  capacitance estimate within 10% of extraction, against 90%.
* ``make clock_check``: the ``clk`` spread at the clock tree stage is
  0.677 ns against 0.25 ns, and the routed tree has 1,894 clock cells
  against 1,300. The routed mean insertion of 3.693 ns now meets its aim
  of 3.8 ns.

``make margin_check`` passed on r45. The worst clock-pin slew, 137.9 ps at
tt (r45), now meets the release aim of 140 ps, which releases 1.7 and 1.8
missed. The netlist with supply pins matches the GDS in an LVS run of its
own (``make views_lvs``, r45), in which the SRAMs are compared by their
pins only. The sign-off LVS of r45 compared 323,880 instances, 44,124 nets
and 350 ports and passed, also with the SRAMs as black boxes.
