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

Release 1.3 (run r24, ``runs/r24_release.rst``) rebuilt the layout from
sources with release 1.2's change folded in, with a clock tree of the flow's
own (specification, Clock tree). The floorplan holds the core of the frozen
netlist, and the final DEF's 350 pins and ten macros equal those of release
1.2 (run r22), so the pin positions below stand. Figures marked r24 come
from that run: its views (``build/views``, with the comparison that
``make liberty_compare`` wrote there), its sign-off report and the clock
reports of its routed database at ss and ff. ``make handoff_tables`` prints
every measured table of these notes from them, and ``VIEWS``, ``REPORT`` and
``FLOW_RUN`` name the views, the report and the routed database of another
run. The figures of earlier releases name their runs and are given only for
comparison. The one figure not measured again on release 1.3 is the
repeatability of the views' checksums (r13, in Hand-off views).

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
these input capacitances in fF (r24):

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
     - 3.5
     - 10.1
     - 17.1
     - 24.2
   * - ``subj_``
     - 66
     - 3.7
     - 7.3
     - 17.8
     - 26.3
   * - ``hsp_``
     - 1
     - 28.5
     - 28.5
     - 28.5
     - 28.5
   * - ``s_axi_``
     - 65
     - 0.1
     - 9.5
     - 16.9
     - 31.4
   * - ``scan_``
     - 10
     - 3.6
     - 6.2
     - 10.6
     - 30.7
   * - ``resets``
     - 2
     - 7.3
     - 12.4
     - 17.5
     - 17.5
   * - ``clocks``
     - 2
     - 4.7
     - 7.0
     - 9.3
     - 9.3
   * - every input but clocks
     - 230
     - 0.1
     - 8.2
     - 18.2
     - 31.4

The four inputs of 0.1 to 0.2 fF are the low address bits
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``), which the block never
reads. The release 1.1 layout (r17) had a median of 8 fF, nine inputs in ten
at most 24 fF and a maximum of 39 fF. The clock pins present these loads in
fF (r24):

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
     - 9.2
   * - ``s_axi_aclk``
     - 4.7
     - 4.6
     - 4.5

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

The func and shift SDCs of r24's views carry exactly these budgets on every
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
clock pins, which we give from three sources (ns, r24):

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
     - 3.32 to 4.14, 3.76
     - 3.20 to 4.01
     - 3.79
   * - ``clk``
     - ff
     - 1.19 to 1.45, 1.34
     - 1.15 to 1.40
     - 1.37
   * - ``s_axi_aclk``
     - ss
     - 3.57 to 3.81, 3.76
     - 3.47 to 3.71
     - 3.74
   * - ``s_axi_aclk``
     - ff
     - 1.27 to 1.38, 1.35
     - 1.23 to 1.35
     - 1.35

The ss clock report written again from r24's routed database equals the one
that r24 wrote, and the ff report was written from the same database. The
model's clock tree paths lie 0.04 to 0.12 ns below the clock report. The
chip's clock budget for each engine can take the clock report's mean of
3.76 ns at ss and 1.34 ns at ff. Release 1.1 and 1.2 had 4.40 to 4.98 ns at
ss (mean 4.72) and 1.62 to 1.79 ns at ff, and release 1.0 3.60 to 4.01 ns
at ss. Each clock pin drives one ``clkbuf_16`` at the pin, the root of the
block's tree. The specification (Clock tree) says what sets the insertion,
and runs r11, r18 and r23 compare the trees tried.

The sign-off report gives the spread of clock arrival at the port
registers, from the earliest to the mean, against its limit. In func mode
it gives (ns, r24):

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 10 8 14 22 8

   * - Mode
     - Corner
     - Clock
     - Skew
     - Limit
     - Port registers
     - Earliest, mean arrival
     - Over
   * - func
     - ss
     - ``clk``
     - 0.373
     - 0.5
     - 865
     - 3.420, 3.792
     - 0
   * - func
     - ss
     - ``s_axi_aclk``
     - 0.202
     - 0.75
     - 104
     - 3.542, 3.744
     - 0
   * - func
     - tt
     - ``clk``
     - 0.200
     - 0.5
     - 865
     - 1.906, 2.107
     - 0
   * - func
     - tt
     - ``s_axi_aclk``
     - 0.122
     - 0.75
     - 104
     - 1.918, 2.040
     - 0
   * - func
     - ff
     - ``clk``
     - 0.131
     - 0.5
     - 865
     - 1.238, 1.369
     - 0
   * - func
     - ff
     - ``s_axi_aclk``
     - 0.085
     - 0.75
     - 104
     - 1.268, 1.353
     - 0

Shift mode gives the same skews against a limit of 1.2 ns. Release 1.2
had 0.174 ns on ``clk`` at ss (r22).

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

The eight chains hold every flop of the block, 11,610 in r24, traced from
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

At the testbench's workload the block draws 149.4 mW at tt (r24, an
estimate, with each macro taken as 8 mW on top of its Liberty power), of
which 12.96 mW is in its clock network. The sign-off report divides it
as follows (r24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - mW
     - % of block
   * - clock network
     - 12.96
     - 8.7
   * - registers
     - 18.77
     - 12.6
   * - logic
     - 5.74
     - 3.8
   * - SRAM macros
     - 111.92
     - 74.9
   * - block
     - 149.40
     - 100.0

The SRAM macros' figure holds 31.92 mW from their Liberty power and the
8 mW that is added for each of the ten. The specification (Power) divides
the power by the flow's own groups against release 1.2 (154.4 mW).

The abstract carries each strap end as a port of its own (r24,
checked by ``make lef_check``):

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
gives the abstract its strap-end ports and cuts the obstruction back, and
the abstract check (``scripts/lef_check.py``) refused r24's abstract as
written (the obstruction covered all 88 VDD and 92 VSS port shapes) and
passes the cut-back one.

The static IR limit is 3% of the supply on each rail (54 mV at 1.80 V),
with each macro taken as 8 mW. The block's own drop is measured from its
strap ends, with every end of both edges taken as a source. In the chip
the drop of the chip grid up to the strap ends adds to it, so the chip grid
gets what the block leaves of the 3%:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop (r24)
     - Limit
     - Left to the chip grid
   * - ``VDD``
     - 13.9 mV (0.77%)
     - 54 mV (3%)
     - 40.1 mV (2.23%)
   * - ``VSS``
     - 11.2 mV (0.62%)
     - 54 mV (3%)
     - 42.8 mV (2.38%)

The worst drop on ``VDD`` is at ``u_bank2.u_table.u_macro`` and on ``VSS``
at ``u_extender.u_window_loader.u_query.u_macro``. Release 1.1 (r15) had
14.2 mV on ``VDD`` and 11.4 mV on ``VSS``.

The block's drop rests on 149.4 mW (r24, an estimate), or about 83 mA on
each rail. Spread over 44 VDD and 46 VSS strap ends this is about 2 mA an
end, against about 32 mA of average current that a 3.2 um met5 strap may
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
(r13). The manifest of r24's views names commit 21b177c followed by
``dirty``, since the sign-off run's ``--record`` had rewritten
``runs/signoff.csv`` in that clone before ``make views``. Run r25 built the
views of tag ``v1.3`` from a clean checkout, and its manifest names no
changed file.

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
(r24):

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
     - -1.564 to 0.404
     - -0.917 to 0.111
     - -0.667 to 0.026
   * - ``hit_``
     - ``clk``
     - hold
     - 86
     - 1.893 to 2.837
     - 1.103 to 1.592
     - 0.730 to 1.034
   * - ``hit_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.146
     - 3.286
     - 2.112
   * - ``hit_``
     - ``clk``
     - clock-to-output min
     - 1
     - 6.072
     - 3.254
     - 2.083
   * - ``subj_``
     - ``clk``
     - setup
     - 66
     - -2.201 to 0.145
     - -1.278 to -0.035
     - -0.871 to -0.096
   * - ``subj_``
     - ``clk``
     - hold
     - 66
     - 2.234 to 2.971
     - 1.308 to 1.682
     - 0.884 to 1.109
   * - ``subj_``
     - ``clk``
     - clock-to-output max
     - 1
     - 6.393
     - 3.390
     - 2.173
   * - ``subj_``
     - ``clk``
     - clock-to-output min
     - 1
     - 5.830
     - 3.198
     - 2.070
   * - ``hsp_``
     - ``clk``
     - setup
     - 1
     - 0.360
     - 0.047
     - -0.037
   * - ``hsp_``
     - ``clk``
     - hold
     - 1
     - 2.778
     - 1.541
     - 0.996
   * - ``hsp_``
     - ``clk``
     - clock-to-output max
     - 65
     - 5.223 to 6.094
     - 2.812 to 3.291
     - 1.813 to 2.123
   * - ``hsp_``
     - ``clk``
     - clock-to-output min
     - 65
     - 5.096 to 5.934
     - 2.762 to 3.203
     - 1.785 to 2.071
   * - ``s_axi_``
     - ``s_axi_aclk``
     - setup
     - 61
     - -2.935 to -1.052
     - -1.620 to -0.703
     - -1.079 to -0.551
   * - ``s_axi_``
     - ``s_axi_aclk``
     - hold
     - 61
     - 2.796 to 3.585
     - 1.582 to 1.947
     - 1.075 to 1.290
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 41
     - 4.582 to 4.906
     - 2.428 to 2.599
     - 1.586 to 1.691
   * - ``s_axi_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 41
     - 4.497 to 4.803
     - 2.404 to 2.560
     - 1.580 to 1.680
   * - ``scan_``
     - ``clk``
     - setup
     - 8
     - -2.579 to -0.848
     - -1.433 to -0.533
     - -0.924 to -0.354
   * - ``scan_``
     - ``clk``
     - hold
     - 8
     - 1.627 to 3.276
     - 0.943 to 1.791
     - 0.616 to 1.153
   * - ``scan_``
     - ``clk``
     - clock-to-output max
     - 7
     - 5.773 to 6.389
     - 3.076 to 3.369
     - 1.960 to 2.180
   * - ``scan_``
     - ``clk``
     - clock-to-output min
     - 7
     - 5.594 to 6.311
     - 3.006 to 3.355
     - 1.939 to 2.175
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output max
     - 1
     - 5.541
     - 2.917
     - 1.927
   * - ``scan_``
     - ``s_axi_aclk``
     - clock-to-output min
     - 1
     - 5.499
     - 2.884
     - 1.894

The shift models give the same figures, except 5.933 for 5.934 ns on the
``hsp_`` minimum. ``scan_en``, ``scan_mode`` and the four unread address
bits have no arcs in either mode. The resets are given below in Reset
inputs.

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
earliest (min) change. All figures are in ns (r24). ``make handoff_tables``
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
     - 0.404
     - 0.754
     - -0.350
     - 0.111
     - 0.461
     - -0.350
     - 0.026
     - 0.376
     - -0.350
   * - ``hit_valid``
     - hold
     - 2.364
     - 2.414
     - -0.050
     - 1.332
     - 1.382
     - -0.050
     - 0.858
     - 0.907
     - -0.050
   * - ``hit_ready``
     - max
     - 6.146
     - 6.793
     - -0.647
     - 3.286
     - 3.797
     - -0.511
     - 2.112
     - 2.566
     - -0.454
   * - ``hit_ready``
     - min
     - 6.072
     - 5.719
     - 0.354
     - 3.254
     - 3.042
     - 0.212
     - 2.083
     - 1.929
     - 0.154
   * - ``subj_data[63]``
     - setup
     - -1.581
     - -1.231
     - -0.350
     - -0.946
     - -0.596
     - -0.350
     - -0.687
     - -0.337
     - -0.350
   * - ``subj_data[63]``
     - hold
     - 2.642
     - 2.692
     - -0.050
     - 1.506
     - 1.556
     - -0.050
     - 0.990
     - 1.040
     - -0.050
   * - ``subj_ready``
     - max
     - 6.393
     - 7.053
     - -0.659
     - 3.390
     - 3.908
     - -0.518
     - 2.173
     - 2.630
     - -0.457
   * - ``subj_ready``
     - min
     - 5.830
     - 5.488
     - 0.342
     - 3.198
     - 2.989
     - 0.209
     - 2.070
     - 1.917
     - 0.153
   * - ``hsp_ready``
     - setup
     - 0.360
     - 0.710
     - -0.350
     - 0.047
     - 0.397
     - -0.350
     - -0.037
     - 0.313
     - -0.350
   * - ``hsp_ready``
     - hold
     - 2.778
     - 2.828
     - -0.050
     - 1.541
     - 1.591
     - -0.050
     - 0.996
     - 1.046
     - -0.050
   * - ``hsp_data[0]``
     - max
     - 5.491
     - 6.104
     - -0.614
     - 2.937
     - 3.433
     - -0.495
     - 1.892
     - 2.335
     - -0.443
   * - ``hsp_data[0]``
     - min
     - 5.338
     - 5.021
     - 0.317
     - 2.880
     - 2.686
     - 0.194
     - 1.865
     - 1.721
     - 0.143
   * - ``s_axi_wdata[0]``
     - setup
     - -2.865
     - -2.515
     - -0.350
     - -1.585
     - -1.235
     - -0.350
     - -1.057
     - -0.707
     - -0.350
   * - ``s_axi_wdata[0]``
     - hold
     - 3.569
     - 3.619
     - -0.050
     - 1.933
     - 1.983
     - -0.050
     - 1.279
     - 1.329
     - -0.050
   * - ``s_axi_rdata[0]``
     - max
     - 4.663
     - 5.245
     - -0.582
     - 2.466
     - 2.938
     - -0.472
     - 1.607
     - 2.036
     - -0.429
   * - ``s_axi_rdata[0]``
     - min
     - 4.542
     - 4.267
     - 0.275
     - 2.426
     - 2.256
     - 0.171
     - 1.593
     - 1.464
     - 0.129
   * - ``scan_in[0]``
     - setup
     - -0.848
     - -0.497
     - -0.350
     - -0.533
     - -0.183
     - -0.350
     - -0.354
     - -0.004
     - -0.350
   * - ``scan_in[0]``
     - hold
     - 1.627
     - 1.677
     - -0.050
     - 0.943
     - 0.993
     - -0.050
     - 0.616
     - 0.666
     - -0.050
   * - ``scan_out[0]``
     - max
     - 6.057
     - 6.699
     - -0.642
     - 3.225
     - 3.735
     - -0.510
     - 2.050
     - 2.501
     - -0.451
   * - ``scan_out[0]``
     - min
     - 5.911
     - 5.565
     - 0.345
     - 3.159
     - 2.952
     - 0.207
     - 2.022
     - 1.871
     - 0.151

The run also covers ``hit_qpos[39]``, ``hsp_valid``, ``s_axi_arvalid`` and
``s_axi_bvalid``, with the same pattern. The differences have these
causes:

* The model carries no clock uncertainty. The chip adds its own, so every
  setup and max figure of the block is 0.35 ns above the model's and every
  hold and min figure 0.05 ns below.
* The model keeps the block's 5% OCV on its setup and hold times, but not
  on its clock-to-output times. The max and min differences therefore add
  5% of the clock-to-output time (0.23 to 0.32 ns at ss, 0.12 to 0.17 ns at
  tt, 0.08 to 0.11 ns at ff) to the uncertainty.
* With these two taken out, 169 of the 180 figures of the data and scan
  ports in both modes agree within 3 ps (r24). The other 11 are max
  clock-to-output figures at ss, in both modes, on which the model lies 5.5
  to 10.1 ps above the block (on the safe side). ``make liberty_compare``
  fails beyond 20 ps.
* The input arcs include the block's clock insertion delay. An input's
  data reaches its flop about as late as the flop's clock does, so setup
  is small or negative and hold is large, 1.6 to 3.6 ns at ss (see Port
  timing). The neighbour meets that hold only when its flops are clocked
  with the block's registers (see Clocks).
* The model is characterised at zero to 0.75 ns of clock and data slew and
  from the port's own net (1.2 to 21.5 fF) to 0.34 pF of output load at ss
  (1.1 to 17.2 fF and 0.20 pF at ff). At the SDC's 10 fF the clock-to-output
  rises by 0.01 to 0.12 ns at ss and 0.02 to 0.05 ns at ff. Twelve bits of
  ``hsp_data`` have an own net above 10 fF, so their tables begin above the
  SDC's load.

The shift models give every data and scan port the same arcs as the func
models of their corner, within 0.01 ps at the compared ports, since every
input goes straight to a flop and every output comes from one, and a scan
flop checks both its data and its scan input in either mode. The shift
comparison also covers chain 7, whose output is launched by ``s_axi_aclk``
after the lockup latch (r24):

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
     - -1.998
     - -1.648
     - -0.350
     - -0.749
     - -0.399
     - -0.350
   * - ``scan_in[7]``
     - hold
     - 2.676
     - 2.726
     - -0.050
     - 0.934
     - 0.984
     - -0.050
   * - ``scan_out[7]``
     - max
     - 5.541
     - 6.163
     - -0.621
     - 1.927
     - 2.372
     - -0.445
   * - ``scan_out[7]``
     - min
     - 5.499
     - 5.176
     - 0.323
     - 1.894
     - 1.750
     - 0.144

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
reset figures of both modes agree within 0.1 ps. Figures in ns (r24):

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
     - -3.546
     - -3.196
     - -0.350
     - -1.950
     - -1.600
     - -0.350
     - -1.265
     - -0.915
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.932
     - -2.582
     - -0.350
     - -1.646
     - -1.296
     - -0.350
     - -1.105
     - -0.755
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.927
     - -2.577
     - -0.350
     - -1.684
     - -1.334
     - -0.350
     - -1.116
     - -0.766
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -3.667
     - -3.317
     - -0.350
     - -1.979
     - -1.629
     - -0.350
     - -1.298
     - -0.948
     - -0.350

In shift mode the resets bypass their synchronisers. The worst path from
``rst_n`` against ``clk`` then ends at the data input of ``u_regs.ack``,
and from ``s_axi_aresetn`` against ``s_axi_aclk`` at ``u_regs.req``; the
other two figures are those of func mode:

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
     - 3.581
     - 3.931
     - -0.350
     - 1.726
     - 2.076
     - -0.350
     - 1.051
     - 1.401
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -2.932
     - -2.582
     - -0.350
     - -1.646
     - -1.296
     - -0.350
     - -1.105
     - -0.755
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -2.927
     - -2.577
     - -0.350
     - -1.684
     - -1.334
     - -0.350
     - -1.116
     - -0.766
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -0.912
     - -0.562
     - -0.350
     - -0.633
     - -0.283
     - -0.350
     - -0.471
     - -0.121
     - -0.350

The chip times the resets against their bounds with the netlist, SPEF and
SDC of each mode, since the models do not carry the bounds.

Four engines on the card
------------------------

The card's search ASIC places four copies of the block. Each copy has its
own seed-lookup neighbour on its bottom edge, its own AXI4-Lite port on the
host bridge, its own resets, its own eight scan chains and its own supply
ports at its strap ends. The four copies draw about 4 x 149 mW = 0.60 W
(an estimate) and take 4 x 5.52 mm2 = 22.1 mm2. The chip grid must keep its
drop to every strap end of every copy within the share in the table above,
and the chip clock tree must meet the clock relations above at each copy.

Estimates
---------

The kit has only a typical timing view of the SRAM macros. The block's
models at every corner and mode rest on a derated typical model of their
read and setup times wherever a path passes through a macro, so the models'
internal figures (minimum period among them) are estimates there. The port
arcs above do not pass through a macro. The block's power and IR drop rest
on the macros' typical power and are estimates too. The block is not signed
off, as the README states. The netlist with supply pins matches the GDS in
an LVS run of its own (``make views_lvs``, r24), in which the SRAMs are
compared by their pins only. The sign-off LVS of r24 compared 324,314
instances, 43,285 nets and 350 ports and passed, also with the SRAMs as
black boxes.
