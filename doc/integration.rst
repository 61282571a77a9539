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

Release 1.8 (run r43) changes the RTL of the hit port and the register
block (interface, Registers and Resets; ``runs/r42_rtl_repairs.rst``), so
its layout is new. Its sign-off gives SIGNOFF FAIL on the slew of two loads
of one clock tap net (0.7501 ns against 0.75 ns), with every goal met:
173.61 mW in sustained traffic with 18.76 mW in the clock network, 0.83%
of static drop on ``VDD``, +2.368 ns of setup at ss, +0.051 ns of hold at
ff and 0.341 ns of clock skew (``runs/r43_release.rst``). ``make
handoff_tables`` ran on r43's views within ``make signoff``, but the tables
below were not brought to r43. They and every figure marked r38 or r41
below describe release 1.7's layout.

Release 1.7 (run r41) was built from a clean checkout of commit 202fc6c
with an empty build folder, and its sign-off gives SIGNOFF PASS. It
changes the testbench's workload and takes power over the throughput
window, and keeps release 1.6's RTL, SDCs, flow, outline and pins. Its
routed DEF is byte-identical to release 1.6's (run r38), and so is every
view but the GDS, whose date fields carry the commit time, and the
manifest, which names 202fc6c with no changed file. Every table that
``make handoff_tables`` prints is equal to r38's except the power and IR
drop tables, so the figures marked r38 below stand for r41 as well.

Release 1.6 (run r38) was built from a clean checkout of commit 3c0b3a8.
Against release 1.5.1 (run r34) the stage margins are derived on
sign-off's extraction, and the ECO makes its setup and hold repairs on
OpenROAD's extraction of the routed layout (specification, Sizes and
margins, Stage margins). The placement and the clock tree are therefore
new, and with them the insertion, the port timing and the input loads
(``runs/r37_stage_margins.rst``).

We compared r38's views with those of release 1.5.1 (r34). The pin order
file is byte-identical. The abstract is equal line for line except for the
antenna figures of the pins, so it has the same die, the same 350 pins
(348 signal pins and the two supply nets) with the same shapes, and the
same obstructions. The func and shift SDCs differ only in the register
that the port budgets count from (``-reference_pin``), which is chosen on
each layout (see Hand-off views). The pins have not moved since release
1.2 (run r22), so the pin positions below stand.

Figures marked r38 come from that run: its views (with the comparison that
``make liberty_compare`` wrote there), its sign-off report and the clock
reports of its routed database at ss and ff. ``make handoff_tables``
prints every measured table of these notes from them. Two figures are
checks rather than tables: ``make clock_report_repeat`` writes the clock
reports a second time and compares them with the first, and ``make
lef_check_written`` runs the abstract check on the abstract as the router
writes it. ``VIEWS``, ``REPORT`` and ``FLOW_RUN`` name the views, the
report and the routed database of another run, and ``CLOCK_REPEAT_FIRST``
the clock reports that it wrote. The figures of earlier releases name
their runs and are given only for comparison. The repeatability of the
views' checksums rests on an earlier run (r13, in Hand-off views) and was
not measured again on r38 or r41. The power and IR drop figures are
marked r41 and come from its sign-off report.

Pins and edges
--------------

Every signal pin lies on the bottom or the left edge, 348 in all. Positions
are the pin centres along the edge, from the pin order file of the views
build.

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
     - y 600.10 to 1183.54, 3.4 um apart

The bottom edge follows the seed-lookup block's order, and every bus runs
with bit 0 on the left. The left-edge pins run from bottom to top in the
order above. A bottom pin is 0.14 um wide and 0.49 um deep, a left pin
0.30 um high and 0.80 um deep. The pin order file
(``hsp_engine.pin_order``) gives one line a pin (edge, position in um,
layer, name) and is the reference for the neighbour's pins.

Every input goes straight to a flop and every output comes from a flop, so
the block has no path from an input to an output. The func model at ss gives
these input capacitances in fF (r38):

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
     - 3.6
     - 10.4
     - 18.1
     - 25.4
   * - ``subj_``
     - 66
     - 3.4
     - 7.5
     - 15.9
     - 24.9
   * - ``hsp_``
     - 1
     - 30.5
     - 30.5
     - 30.5
     - 30.5
   * - ``s_axi_``
     - 65
     - 0.1
     - 9.1
     - 11.9
     - 14.7
   * - ``scan_``
     - 10
     - 3.4
     - 4.3
     - 11.9
     - 42.7
   * - ``resets``
     - 2
     - 4.2
     - 6.6
     - 9.0
     - 9.0
   * - ``clocks``
     - 2
     - 3.6
     - 6.4
     - 9.3
     - 9.3
   * - every input but clocks
     - 230
     - 0.1
     - 8.8
     - 16.3
     - 42.7

The four inputs of 0.1 fF are the low address bits
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``), which the block never
reads. Each presents 0.1 fF at ss, tt and ff, where the least of the other
inputs presents 3.4 fF (r38). Release 1.4 gave them 0.1 to 0.2 fF (r28).
The largest load is ``scan_en`` with 42.7 fF. It drives a single inverter,
which is an ``inv_6`` in r38 and was an ``inv_1`` of 3.7 fF in release
1.5.1 (r34). The release 1.1 layout (r17) had a median of 8 fF, nine
inputs in ten at most 24 fF and a maximum of 39 fF. The clock pins present
these loads in fF (r38):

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

On the release 1.1 layout (r17) ``clk`` presented 22 fF and ``s_axi_aclk``
5 fF.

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

The func and shift SDCs of r38's views carry exactly these budgets on every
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
clock pins, which we give from three sources (ns, r38):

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
     - 3.74 to 4.04, 3.87
     - 3.62 to 4.17
     - 3.93
   * - ``clk``
     - ff
     - 1.32 to 1.45, 1.37
     - 1.27 to 1.49
     - 1.42
   * - ``s_axi_aclk``
     - ss
     - 3.85 to 3.93, 3.90
     - 3.76 to 3.84
     - 3.86
   * - ``s_axi_aclk``
     - ff
     - 1.39 to 1.43, 1.41
     - 1.36 to 1.40
     - 1.40

The clock reports written a second time from r38's routed database at ss
and ff (``make clock_report_repeat``) equal those that r38 wrote byte for
byte, and so do the parasitics that they extract (r38), as the reports did
for release 1.4 (r28) and release 1.5.1 (r34). The chip's clock budget for
each engine can take the clock report's means:

* ``clk``: 3.87 ns at ss and 1.37 ns at ff,
* ``s_axi_aclk``: 3.90 ns at ss and 1.41 ns at ff.

The mean on ``clk`` is 0.05 ns later at ss and 0.02 ns later at ff than in
release 1.5.1 (3.811 ns and 1.354 ns, r34), and 0.12 ns and 0.03 ns later
than in release 1.4 (3.745 ns and 1.339 ns, r28). Its range has narrowed
from 3.555 to 3.960 ns in release 1.4 to 3.74 to 4.04 ns at ss, and from
1.266 to 1.433 ns to 1.32 to 1.45 ns at ff. The mean on ``s_axi_aclk`` is
0.305 ns later at ss and 0.110 ns later at ff than in release 1.4 (3.600 ns
and 1.300 ns), since from release 1.5 the AXI root chain is set again after
the balance, towards the mean of ``clk`` (specification, Clock tree,
Balance). At ss ``s_axi_aclk`` now arrives 0.04 ns after ``clk`` by the
clock report and 0.08 ns before it by the sign-off means. Release 1.3 had a
mean of 3.76 ns at ss on ``clk`` with a range of 3.32 to 4.14 ns. Release
1.1 and 1.2 had 4.40 to 4.98 ns at ss (mean 4.72) and 1.62 to 1.79 ns at ff,
and release 1.0 3.60 to 4.01 ns at ss.

The model's minimum clock tree paths, and both paths on ``s_axi_aclk``, lie
0.03 to 0.12 ns below the clock report. Its maximum path on ``clk`` lies
above the report's latest sink, by 0.135 ns at ss and 0.034 ns at ff, and we
have not traced the pin at which it ends. The chip's budget should therefore
take the clock report's figures.

``clk`` drives one ``clkbuf_16`` at the pin, the root of its tree, and
``s_axi_aclk`` a chain of ``clkbuf_2`` delay cells ahead of its
``clkbuf_16`` root, 13 in release 1.4 (r28) and 15 in releases 1.5.1 (r34)
and 1.6 (r38, ``make clock_power_levels``), since release 1.5 sets the chain
again after the balance. The specification (Clock tree) says what sets the
insertion, and runs r11, r18, r23 and r27 compare the trees tried.

The sign-off report gives the port skew as the largest distance of a port
register's clock arrival from the mean over the port registers, against its
limit. In func mode it gives (ns, r38):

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
     - 0.150
     - 0.5
     - 865
     - 4.084, 3.934
     - 0
   * - func
     - ss
     - ``s_axi_aclk``
     - 0.066
     - 0.75
     - 104
     - 3.790, 3.856
     - 0
   * - func
     - tt
     - ``clk``
     - 0.074
     - 0.5
     - 865
     - 2.250, 2.176
     - 0
   * - func
     - tt
     - ``s_axi_aclk``
     - 0.031
     - 0.75
     - 104
     - 2.077, 2.107
     - 0
   * - func
     - ff
     - ``clk``
     - 0.059
     - 0.5
     - 865
     - 1.475, 1.416
     - 0
   * - func
     - ff
     - ``s_axi_aclk``
     - 0.024
     - 0.75
     - 104
     - 1.377, 1.400
     - 0

Shift mode gives the same skews against a limit of 1.2 ns. On ``clk`` the
furthest port register arrives after the mean at every corner, and on
``s_axi_aclk`` before it. Release 1.5.1 had 0.112 ns on ``clk`` at ss
(r34), release 1.4 0.154 ns (r28), release 1.3 0.373 ns (r24) and release
1.2 0.174 ns (r22). The clock skew that the sign-off takes over all
register and latch clock pins is 0.296 ns (r38), as in release 1.5.1
(r34), against 0.475 ns in release 1.5 (r32), 0.395 ns in
release 1.4 (r28) and 0.822 ns in release 1.3 (r24).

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

The eight chains hold every flop of the block, 11,610 in r38, traced from
each ``scan_in`` to its ``scan_out`` in the hand-off netlist. Chains 0 and
1 have 1,452 flops and chains 2 to 7 have 1,451. Chain 7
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

The block draws 173.26 mW at tt in sustained traffic (r41, an estimate,
with each macro taken as 8 mW on top of its Liberty power), of which
18.61 mW is in its clock network. Both are within the block's own goals of
177.8 mW and 18.9 mW. From release 1.7 sign-off takes these figures over
the testbench's throughput window (cycles 5,975 to 8,369, 3.93 hits per
cycle, one extension in 16.3 cycles), and the workload's matrix and
substitutions make every X-drop lane and matrix port switch there
(specification, Power). The sign-off report divides the power as follows
(r41):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - mW
     - % of block
   * - clock network
     - 18.61
     - 10.7
   * - registers
     - 26.80
     - 15.5
   * - logic
     - 15.83
     - 9.1
   * - SRAM macros
     - 112.02
     - 64.7
   * - block
     - 173.26
     - 100.0

The SRAM macros' figure holds 32.02 mW from their Liberty power and the
8 mW that is added for each of the ten. Up to release 1.6 the figures were
averages over the whole workload run, about 60% of which is matrix and
query set-up over AXI4-Lite with the engine idle, and the workload left
the X-drop lanes still. On the same layout the two definitions and the
two workloads give (all estimates):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, mW
     - Whole run
     - Sustained traffic
   * - block, release 1.6 workload (r38, r39)
     - 144.39
     - 171.28
   * - block, release 1.7 workload (r39, r41)
     - 145.16
     - 173.26
   * - clock network, either workload
     - 12.79
     - 18.61

The chip's power budget should use the sustained-traffic figure. Release
1.5.1 drew 144.44 mW over the whole run, with 12.81 mW in the clock
network (r34), and release 1.4 150.76 mW with 14.28 mW (r28). The
specification (Power) divides the power by the flow's own groups.

The abstract carries each strap end as a port of its own (r38):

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
cut-back abstract and refuses r38's abstract as written for its blocked
ports alone, since the obstruction covers all 88 VDD and 92 VSS port
shapes (``make lef_check_written``, r38). The abstracts as written of
release 1.5.1 (r34) and release 1.4 (r28) gave the same counts.

The static IR limit is 3% of the supply on each rail (54 mV at 1.80 V),
with each macro taken as 8 mW. The block's own drop is measured from its
strap ends, with every end of both edges taken as a source. In the chip
the drop of the chip grid up to the strap ends adds to it, so the chip grid
gets what the block leaves of the 3%:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop (r41)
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
at ``u_extender.u_window_loader.u_query.u_macro``. Over the whole run
release 1.6 (r38) had 13.6 mV on ``VDD`` and 11.0 mV on ``VSS``, release
1.5.1 (r34) 13.7 mV and 11.0 mV, release 1.4 (r28) 13.9 mV and
11.3 mV, release 1.3 (r24) 13.9 mV and 11.2 mV, and release 1.1 (r15) 14.2
mV and 11.4 mV.

The block's drop rests on 173.26 mW (r41, an estimate), or about 96 mA on
each rail. Spread over 44 VDD and 46 VSS strap ends this is about 2.2 mA
an end, against about 32 mA of average current that a 3.2 um met5 strap may
carry (the kit's limit at 90 C). The drop figure holds only if the chip
joins every strap end on both edges. With fewer ends joined the block's
drop rises, which has not been measured.

Hand-off views
--------------

``make views`` builds every view from the routed database
(``build/pnr/final.odb``) into ``build/views``, with one session for each
corner and mode. The manifest (``hsp_engine.manifest``) names the full
hash of the commit that the views were built from, followed by ``dirty``
when tracked files differed from it, then the date written into the GDS
and the checksum of each view. The GDS carries the commit time of that
commit as its date, so two builds of one commit give the same checksums
(r13). The manifest of r38's views names commit 3c0b3a8 with no changed
file, since the views were built from the clean tree. Its GDS date is the
commit time of 3c0b3a8.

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
``-reference_pin`` and chosen at ss. The timing models were written from
the same constraints without a driving cell, so no driver of the block's
own is counted into their arcs.

Port timing
-----------

The func models give these arcs at each group of data and scan ports, as
the range over the group's pins. They are read as ``make liberty_compare``
reads them, at zero slew on clock and data and at the first load point,
with setup and hold from the clock edge at the clock pin. Figures in ns
(r38):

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
     - -1.793 to 0.022
     - -1.071 to -0.132
     - -0.741 to -0.132
   * - ``hit_``
     - ``clk``
     - hold
     - 86
     - 2.085 to 3.051
     - 1.212 to 1.728
     - 0.798 to 1.133
   * - ``hit_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.170
     - 3.306
     - 2.126
   * - ``hit_``
     - ``clk``
     - clock-to-output min
     - 1
     - 6.012
     - 3.235
     - 2.079
   * - ``subj_``
     - ``clk``
     - setup
     - 66
     - -2.547 to 0.184
     - -1.462 to -0.058
     - -0.997 to -0.106
   * - ``subj_``
     - ``clk``
     - hold
     - 66
     - 2.533 to 3.380
     - 1.471 to 1.894
     - 0.997 to 1.246
   * - ``subj_``
     - ``clk``
     - clock-to-output max
     - 1
     - 7.146
     - 3.862
     - 2.493
   * - ``subj_``
     - ``clk``
     - clock-to-output min
     - 1
     - 5.551
     - 2.991
     - 1.938
   * - ``hsp_``
     - ``clk``
     - setup
     - 1
     - 0.448
     - 0.133
     - 0.006
   * - ``hsp_``
     - ``clk``
     - hold
     - 1
     - 2.779
     - 1.568
     - 1.023
   * - ``hsp_``
     - ``clk``
     - clock-to-output max
     - 65
     - 5.314 to 6.431
     - 2.833 to 3.430
     - 1.821 to 2.196
   * - ``hsp_``
     - ``clk``
     - clock-to-output min
     - 65
     - 5.047 to 6.250
     - 2.719 to 3.353
     - 1.761 to 2.152
   * - ``s_axi_``
     - ``s_axi_aclk``
     - setup
     - 61
     - -3.087 to -1.153
     - -1.707 to -0.754
     - -1.139 to -0.582
   * - ``s_axi_``
     - ``s_axi_aclk``
     - hold
     - 61
     - 3.062 to 3.756
     - 1.728 to 2.045
     - 1.165 to 1.357
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 41
     - 4.697 to 5.250
     - 2.510 to 2.776
     - 1.638 to 1.806
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 41
     - 4.592 to 5.078
     - 2.473 to 2.727
     - 1.625 to 1.788
   * - ``scan_``
     - ``clk``
     - setup
     - 8
     - -2.667 to -1.202
     - -1.468 to -0.719
     - -0.953 to -0.477
   * - ``scan_``
     - ``clk``
     - hold
     - 8
     - 1.978 to 3.381
     - 1.108 to 1.834
     - 0.722 to 1.187
   * - ``scan_``
     - ``clk``
     - clock-to-output max
     - 7
     - 5.555 to 6.063
     - 2.994 to 3.269
     - 1.932 to 2.105
   * - ``scan_``
     - ``clk``
     - clock-to-output min
     - 7
     - 5.406 to 6.042
     - 2.922 to 3.255
     - 1.885 to 2.084
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 1
     - 5.128
     - 2.759
     - 1.808
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 1
     - 5.081
     - 2.715
     - 1.773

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
earliest (min) change. All figures are in ns (r38). ``make handoff_tables``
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
     - 0.022
     - 0.372
     - -0.350
     - -0.133
     - 0.217
     - -0.350
     - -0.132
     - 0.218
     - -0.350
   * - ``hit_valid``
     - hold
     - 2.085
     - 2.135
     - -0.050
     - 1.212
     - 1.262
     - -0.050
     - 0.798
     - 0.848
     - -0.050
   * - ``hit_ready``
     - max
     - 6.170
     - 6.818
     - -0.647
     - 3.306
     - 3.818
     - -0.512
     - 2.126
     - 2.580
     - -0.454
   * - ``hit_ready``
     - min
     - 6.012
     - 5.661
     - 0.351
     - 3.235
     - 3.024
     - 0.211
     - 2.079
     - 1.925
     - 0.154
   * - ``subj_data[63]``
     - setup
     - -2.161
     - -1.811
     - -0.350
     - -1.266
     - -0.916
     - -0.350
     - -0.869
     - -0.519
     - -0.350
   * - ``subj_data[63]``
     - hold
     - 3.040
     - 3.090
     - -0.050
     - 1.717
     - 1.767
     - -0.050
     - 1.135
     - 1.185
     - -0.050
   * - ``subj_ready``
     - max
     - 7.146
     - 7.843
     - -0.697
     - 3.862
     - 4.400
     - -0.538
     - 2.493
     - 2.967
     - -0.473
   * - ``subj_ready``
     - min
     - 5.551
     - 5.224
     - 0.328
     - 2.991
     - 2.792
     - 0.199
     - 1.938
     - 1.791
     - 0.147
   * - ``hsp_ready``
     - setup
     - 0.448
     - 0.798
     - -0.350
     - 0.133
     - 0.483
     - -0.350
     - 0.006
     - 0.356
     - -0.350
   * - ``hsp_ready``
     - hold
     - 2.779
     - 2.829
     - -0.050
     - 1.568
     - 1.618
     - -0.050
     - 1.023
     - 1.073
     - -0.050
   * - ``hsp_data[0]``
     - max
     - 5.451
     - 6.066
     - -0.615
     - 2.912
     - 3.407
     - -0.495
     - 1.874
     - 2.316
     - -0.443
   * - ``hsp_data[0]``
     - min
     - 5.220
     - 4.909
     - 0.311
     - 2.808
     - 2.618
     - 0.190
     - 1.816
     - 1.675
     - 0.141
   * - ``s_axi_wdata[0]``
     - setup
     - -3.001
     - -2.651
     - -0.350
     - -1.666
     - -1.316
     - -0.350
     - -1.114
     - -0.764
     - -0.350
   * - ``s_axi_wdata[0]``
     - hold
     - 3.642
     - 3.692
     - -0.050
     - 1.984
     - 2.034
     - -0.050
     - 1.323
     - 1.373
     - -0.050
   * - ``s_axi_rdata[0]``
     - max
     - 4.697
     - 5.280
     - -0.583
     - 2.510
     - 2.984
     - -0.474
     - 1.638
     - 2.069
     - -0.431
   * - ``s_axi_rdata[0]``
     - min
     - 4.592
     - 4.314
     - 0.278
     - 2.473
     - 2.300
     - 0.173
     - 1.625
     - 1.494
     - 0.131
   * - ``scan_in[0]``
     - setup
     - -1.202
     - -0.852
     - -0.350
     - -0.719
     - -0.369
     - -0.350
     - -0.477
     - -0.127
     - -0.350
   * - ``scan_in[0]``
     - hold
     - 1.978
     - 2.028
     - -0.050
     - 1.108
     - 1.158
     - -0.050
     - 0.722
     - 0.772
     - -0.050
   * - ``scan_out[0]``
     - max
     - 6.063
     - 6.706
     - -0.643
     - 3.269
     - 3.781
     - -0.512
     - 2.105
     - 2.559
     - -0.454
   * - ``scan_out[0]``
     - min
     - 6.042
     - 5.690
     - 0.352
     - 3.255
     - 3.043
     - 0.212
     - 2.084
     - 1.930
     - 0.154

The run also covers ``hit_qpos[39]``, ``hsp_valid``, ``s_axi_arvalid`` and
``s_axi_bvalid``, with the same pattern. The differences have these
causes:

* The model carries no clock uncertainty. The chip adds its own, so every
  setup and max figure of the block is 0.35 ns above the model's and every
  hold and min figure 0.05 ns below.
* The model keeps the block's 5% OCV on its setup and hold times, but not
  on its clock-to-output times. The max and min differences therefore add
  5% of the clock-to-output time (0.230 to 0.357 ns at ss, 0.124 to
  0.193 ns at tt, 0.081 to 0.125 ns at ff) to the uncertainty.
* With these two taken out, 163 of the 180 figures of the data and scan
  ports in both modes agree within 3 ps (r38). The other 17 are max
  clock-to-output figures, thirteen at ss and four at tt, on which the
  model lies 3.1 to 10.7 ps above the block (on the safe side).
  ``make liberty_compare`` fails beyond 20 ps.
* The input arcs include the block's clock insertion delay. An input's
  data reaches its flop about as late as the flop's clock does, so setup
  is small or negative and hold is large, 2.0 to 3.8 ns at ss (see Port
  timing). The neighbour meets that hold only when its flops are clocked
  with the block's registers (see Clocks).
* The model is characterised at zero to 0.75 ns of clock and data slew and
  from the port's own net (1.2 to 24.9 fF) to 0.275 pF of output load at
  ss (1.1 to 21.1 fF and 0.175 pF at ff), where r34's tables reached
  0.67 pF and 0.42 pF. At the SDC's 10 fF the clock-to-output rises by
  0.002 to 0.115 ns at ss and 0.010 to 0.053 ns at ff. Twenty-four bits of
  ``hsp_data`` and ``hsp_valid`` have an own net above 10 fF, so their
  tables begin above the SDC's load.

The shift models give every data and scan port the same arcs as the func
models of their corner, within 0.1 ps at the compared ports, since every
input goes straight to a flop and every output comes from one, and a scan
flop checks both its data and its scan input in either mode. The shift
comparison also covers chain 7, whose output is launched by ``s_axi_aclk``
after the lockup latch (r38):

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
     - -2.667
     - -2.317
     - -0.350
     - -0.953
     - -0.603
     - -0.350
   * - ``scan_in[7]``
     - hold
     - 3.381
     - 3.431
     - -0.050
     - 1.187
     - 1.237
     - -0.050
   * - ``scan_out[7]``
     - max
     - 5.128
     - 5.729
     - -0.601
     - 1.808
     - 2.247
     - -0.439
   * - ``scan_out[7]``
     - min
     - 5.081
     - 4.778
     - 0.302
     - 1.773
     - 1.634
     - 0.138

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
reset figures of both modes agree within 0.1 ps. Figures in ns (r38):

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
     - -3.408
     - -3.058
     - -0.350
     - -1.853
     - -1.504
     - -0.350
     - -1.192
     - -0.842
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -3.034
     - -2.684
     - -0.350
     - -1.710
     - -1.360
     - -0.350
     - -1.147
     - -0.797
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.164
     - -1.814
     - -0.350
     - -1.271
     - -0.921
     - -0.350
     - -0.836
     - -0.486
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -3.831
     - -3.481
     - -0.350
     - -2.074
     - -1.724
     - -0.350
     - -1.361
     - -1.011
     - -0.350

In shift mode the resets bypass their synchronisers, so the worst path of
each reset against its own clock ends at a data input of the register
block (``u_regs``). The worst setup path of each reset against each clock
ends here in shift mode (r38):

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Clock
     - Endpoint of the worst setup path
   * - ``rst_n``
     - ``clk``
     - ``u_regs.matrix_busy`` (D) at ss, tt and ff
   * - ``rst_n``
     - ``s_axi_aclk``
     - ``u_core_running.stage1`` (D), as in func mode
   * - ``s_axi_aresetn``
     - ``clk``
     - ``u_axi_running.stage1`` (D), as in func mode
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - ``u_regs.req`` (D)

In release 1.4 the path from ``rst_n`` against ``clk`` ended at the data
input of ``u_regs.ack``, and that from ``s_axi_aresetn`` against
``s_axi_aclk`` at ``u_regs.req`` (r28). In release 1.5.1 the first ended at
``u_regs.matrix_byte[1]`` at ff (r34). The register block's RTL has not
changed since, so the first endpoint moved with the layout. The other two
figures are those of func mode (ns, r38):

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
     - 1.609
     - 1.959
     - -0.350
     - 0.766
     - 1.116
     - -0.350
     - 0.467
     - 0.817
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -3.034
     - -2.684
     - -0.350
     - -1.710
     - -1.360
     - -0.350
     - -1.147
     - -0.797
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.164
     - -1.814
     - -0.350
     - -1.271
     - -0.921
     - -0.350
     - -0.836
     - -0.486
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -0.751
     - -0.401
     - -0.350
     - -0.561
     - -0.211
     - -0.350
     - -0.420
     - -0.070
     - -0.350

The chip times the resets against their bounds with the netlist, SPEF and
SDC of each mode, since the models do not carry the bounds.

Four engines on the card
------------------------

The card's search ASIC places four copies of the block. Each copy has its
own seed-lookup neighbour on its bottom edge, its own AXI4-Lite port on the
host bridge, its own resets, its own eight scan chains and its own supply
ports at its strap ends. The four copies draw about 4 x 173 mW = 0.69 W
in sustained traffic (an estimate, r41), and take 4 x 5.52 mm2 =
22.1 mm2. The chip grid must keep its drop to every strap end of every
copy within the share in the table above, and the chip clock tree must
meet the clock relations above at each copy.

Estimates
---------

The kit has only a typical timing view of the SRAM macros. The block's
models at every corner and mode rest on a derated typical model of their
read and setup times wherever a path passes through a macro, so the models'
internal figures (minimum period among them) are estimates there. The port
arcs above do not pass through a macro. The block's power and IR drop rest
on the macros' typical power and are estimates too. Sign-off gives
SIGNOFF PASS on r41, but two of the project's own checks failed in its
``make signoff``, so by the project's rule the block is not signed off.
Both misses are listed in ``signoff/pending``:

* ``make rc_check``: 63.0% of nets over 100 um have a global-route
  capacitance estimate within 10% of extraction, against 90%.
* ``make clock_check``: the ``clk`` spread at the clock tree stage is
  0.698 ns against 0.25 ns, the routed mean insertion 3.865 ns against
  3.8 ns and the routed tree has 1,939 clock cells against 1,300.

``make margin_check`` passed on r41 with r38's figures. The clock-pin
slew aim of 140 ps stays open with 145.4 ps at tt (r41). The netlist with supply pins matches
the GDS in an LVS run of its own (``make views_lvs``, r38), in which the
SRAMs are compared by their pins only. The sign-off LVS of r38 compared
323,934 instances, 43,548 nets and 350 ports and passed, also with the
SRAMs as black boxes.
