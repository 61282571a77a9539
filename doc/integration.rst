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
1.2 (run r22), so the pin and boundary figures below stand. Figures marked
r24 come from that run and the views and checks that ``make signoff`` built
in it. Figures marked r15 come from the whole sign-off run r15
(``runs/r15_signoff.rst``) on the layout of release 1.1, those marked r13
from the views run r13 on the layout of release 1.0, and those marked r17
and r19 from the views that runs r17 and r19 built on the release 1.1
layout. They describe earlier layouts of the same outline and pins, and
were not measured again on release 1.3 unless a section says so.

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
the block has no path from an input to an output. In the ss model of the
release 1.1 layout (r17) nine inputs in ten present at most 24 fF (median
8 fF); 22 bits of ``subj_data``, ``hit_qpos``, ``hit_spos`` and
``hit_mask`` and ``scan_en`` reach 24 to 39 fF. ``clk`` presents 22 fF and ``s_axi_aclk`` 5 fF.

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

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The hit, subject and HSP budgets assume abutment, with
the neighbour's own port flops next to the shared edge and clocked together
with the block's registers. The AXI4-Lite budgets cover the route to the
host bridge across the die. In shift mode the functional ports keep their
functional budgets.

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

The block's own clock trees are long, and the Liberty model gives their
insertion delay from each clock pin to the registers as clock tree paths.
The arrivals at the registers, latches and SRAM clock pins of the released
layout (``make clock_report``, no derate, r24) are:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock pin
     - ss_100C_1v60, min to max, mean (ns)
     - ff_n40C_1v95, min to max, mean (ns)
   * - ``clk``
     - 3.32 to 4.14, 3.76
     - 1.19 to 1.45, 1.34
   * - ``s_axi_aclk``
     - 3.57 to 3.81, 3.76
     - 1.27 to 1.38, 1.35

Release 1.1 and 1.2 had 4.40 to 4.98 ns at ss (mean 4.72) and release 1.0
3.60 to 4.01 ns. The chip's clock budget for each engine can take the mean
of 3.76 ns at ss and 1.34 ns at ff. Each clock pin drives one
``clkbuf_16`` at the pin, the root of the block's tree. The specification
(Clock tree) says what sets the insertion, and runs r11, r18 and r23
compare the trees tried.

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

The eight chains hold every flop of the block, 11,604 in r15:
chains 0 to 3 have 1,451 flops and chains 4 to 7 have 1,450. Chain 7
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
which 12.96 mW is in its clock network. The specification (Power) gives
it by group against release 1.2 (154.4 mW).

The abstract carries each strap end as a port of its own (r15,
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
     - 6.0 x 3.2 um, at x 0 to 6.0 and x 2957.78 to 2963.78
     - y 39.28 + k x 81.6 um, k = 0 to 22 (up to y 1834.48)
   * - ``VDD``
     - 22
     - 6.0 x 3.2 um, at x 0 to 6.0 and x 2957.78 to 2963.78
     - y 80.08 + k x 81.6 um, k = 0 to 21 (up to y 1793.68)

The met5 obstruction is cut back 1.6 um (the met5 spacing) around every
port and covers the rest of the die. The abstract as written by the
router blocked met5 over the ports as well. ``scripts/lef_supply_pins.py``
gives the abstract its strap-end ports and cuts the obstruction back, and
``make lef_check`` refused the abstract as written (the obstruction
covered all 88 VDD and 92 VSS port shapes) and passes the cut-back one.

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
   * - worst rail
     - 13.9 mV (0.77%)
     - 54 mV (3%)
     - 40.1 mV (2.23%)

Release 1.1 (r15) had 14.2 mV on ``VDD`` and 11.4 mV on ``VSS``. Run r24
gives the worse rail only.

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
(r13). The views of release 1.0 were built by run r10 from a clean
checkout of tag ``v1.0``, on the layout of run r09.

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
earliest (min) change. All figures are in ns (r15). The tables are
generated from ``build/views/compare/compare.tsv`` by
``scripts/liberty_table.py`` (``--corners`` and ``--ports`` name the
columns and rows shown).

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
     - -0.661
     - -0.311
     - -0.350
     - -0.483
     - -0.134
     - -0.350
     - -0.373
     - -0.023
     - -0.350
   * - ``hit_valid``
     - hold
     - 3.565
     - 3.615
     - -0.050
     - 1.969
     - 2.019
     - -0.050
     - 1.302
     - 1.352
     - -0.050
   * - ``hit_ready``
     - max
     - 6.685
     - 7.357
     - -0.672
     - 3.614
     - 4.138
     - -0.524
     - 2.368
     - 2.834
     - -0.467
   * - ``hit_ready``
     - min
     - 6.648
     - 6.266
     - 0.382
     - 3.593
     - 3.363
     - 0.230
     - 2.351
     - 2.183
     - 0.168
   * - ``subj_data[63]``
     - setup
     - -2.659
     - -2.309
     - -0.350
     - -1.566
     - -1.216
     - -0.350
     - -1.107
     - -0.757
     - -0.350
   * - ``subj_data[63]``
     - hold
     - 3.595
     - 3.645
     - -0.050
     - 2.057
     - 2.107
     - -0.050
     - 1.404
     - 1.454
     - -0.050
   * - ``subj_ready``
     - max
     - 8.152
     - 8.899
     - -0.747
     - 4.410
     - 4.975
     - -0.565
     - 2.881
     - 3.374
     - -0.493
   * - ``subj_ready``
     - min
     - 6.700
     - 6.315
     - 0.385
     - 3.622
     - 3.391
     - 0.231
     - 2.380
     - 2.211
     - 0.169
   * - ``hsp_ready``
     - setup
     - -0.326
     - 0.024
     - -0.350
     - -0.347
     - 0.003
     - -0.350
     - -0.318
     - 0.032
     - -0.350
   * - ``hsp_ready``
     - hold
     - 3.325
     - 3.375
     - -0.050
     - 1.885
     - 1.935
     - -0.050
     - 1.284
     - 1.334
     - -0.050
   * - ``hsp_data[0]``
     - max
     - 6.036
     - 6.680
     - -0.644
     - 3.272
     - 3.784
     - -0.513
     - 2.152
     - 2.609
     - -0.457
   * - ``hsp_data[0]``
     - min
     - 5.811
     - 5.471
     - 0.340
     - 3.157
     - 2.949
     - 0.207
     - 2.087
     - 1.933
     - 0.154
   * - ``s_axi_wdata[0]``
     - setup
     - -3.739
     - -3.389
     - -0.350
     - -2.057
     - -1.707
     - -0.350
     - -1.372
     - -1.022
     - -0.350
   * - ``s_axi_wdata[0]``
     - hold
     - 4.549
     - 4.599
     - -0.050
     - 2.463
     - 2.513
     - -0.050
     - 1.631
     - 1.681
     - -0.050
   * - ``s_axi_rdata[0]``
     - max
     - 5.445
     - 6.065
     - -0.620
     - 2.883
     - 3.376
     - -0.493
     - 1.884
     - 2.327
     - -0.444
   * - ``s_axi_rdata[0]``
     - min
     - 5.358
     - 5.042
     - 0.316
     - 2.856
     - 2.664
     - 0.192
     - 1.875
     - 1.731
     - 0.143
   * - ``scan_in[0]``
     - setup
     - -1.577
     - -1.227
     - -0.350
     - -0.957
     - -0.607
     - -0.350
     - -0.672
     - -0.322
     - -0.350
   * - ``scan_in[0]``
     - hold
     - 2.523
     - 2.573
     - -0.050
     - 1.439
     - 1.489
     - -0.050
     - 0.978
     - 1.028
     - -0.050
   * - ``scan_out[0]``
     - max
     - 6.762
     - 7.440
     - -0.678
     - 3.638
     - 4.165
     - -0.527
     - 2.368
     - 2.835
     - -0.467
   * - ``scan_out[0]``
     - min
     - 6.497
     - 6.122
     - 0.375
     - 3.530
     - 3.304
     - 0.227
     - 2.324
     - 2.158
     - 0.166

The run also covers ``hit_qpos[39]``, ``hsp_valid``, ``s_axi_arvalid`` and
``s_axi_bvalid``, with the same pattern. The differences have these
causes:

* The model carries no clock uncertainty. The chip adds its own, so every
  setup and max figure of the block is 0.35 ns above the model's and every
  hold and min figure 0.05 ns below.
* The model keeps the block's 5% OCV on its setup and hold times, but not
  on its clock-to-output times. The max and min differences therefore add
  5% of the clock-to-output time (0.27 to 0.41 ns at ss, 0.14 to 0.22 ns at
  tt, 0.09 to 0.14 ns at ff) to the uncertainty.
* With these two taken out, 131 of the 148 figures of the data and scan
  ports in both modes agree within 3 ps (run r15). The model's max clock-to-output lies 5 to 11.6 ps
  above the block's on six ports at ss, in both modes, and 3.4 to 6.2 ps on
  four ports at tt (on the safe side), and ``make liberty_compare`` fails
  beyond 20 ps.
* The input arcs include the block's clock insertion delay. An input's
  data reaches its flop about as late as the flop's clock does, so setup
  is small or negative and hold is large, 2 to 3 ns at ss. The neighbour
  meets that hold only when its flops are clocked with the block's
  registers (see Clocks).
* The model is characterised at zero to 0.75 ns of clock and data slew and
  from the port's own net (1.1 to 1.9 fF) to 0.27 pF of output load at ss
  (0.17 pF at ff). At the SDC's 10 fF the clock-to-output rises by 0.08 to
  0.13 ns at ss and 0.03 to 0.06 ns at ff.

The shift models give every data and scan port the same arcs as the func
models of their corner, within 0.2 ps, since every input goes straight to a
flop and every output comes from one, and a scan flop checks both its data
and its scan input in either mode. The shift comparison also covers chain
7, whose output is launched by ``s_axi_aclk`` after the lockup latch
(r15):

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
     - -2.656
     - -2.307
     - -0.350
     - -1.011
     - -0.661
     - -0.350
   * - ``scan_in[7]``
     - hold
     - 3.470
     - 3.519
     - -0.050
     - 1.280
     - 1.330
     - -0.050
   * - ``scan_out[7]``
     - max
     - 6.746
     - 7.428
     - -0.682
     - 2.333
     - 2.797
     - -0.464
   * - ``scan_out[7]``
     - min
     - 6.724
     - 6.339
     - 0.385
     - 2.303
     - 2.138
     - 0.165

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
reset figures of both modes agree within 0.1 ps. Figures in ns (run r19,
on the layout of r16):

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
     - -4.034
     - -3.683
     - -0.350
     - -2.194
     - -1.844
     - -0.350
     - -1.447
     - -1.097
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -3.742
     - -3.392
     - -0.350
     - -2.073
     - -1.723
     - -0.350
     - -1.385
     - -1.035
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -3.167
     - -2.817
     - -0.350
     - -1.793
     - -1.443
     - -0.350
     - -1.206
     - -0.856
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -4.628
     - -4.277
     - -0.350
     - -2.488
     - -2.138
     - -0.350
     - -1.634
     - -1.284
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
     - 2.563
     - 2.913
     - -0.350
     - 1.227
     - 1.577
     - -0.350
     - 0.756
     - 1.106
     - -0.350
   * - ``rst_n``
     - setup (s_axi_aclk)
     - -3.742
     - -3.392
     - -0.350
     - -2.073
     - -1.723
     - -0.350
     - -1.385
     - -1.035
     - -0.350
   * - ``s_axi_aresetn``
     - setup (clk)
     - -3.167
     - -2.817
     - -0.350
     - -1.793
     - -1.443
     - -0.350
     - -1.206
     - -0.856
     - -0.350
   * - ``s_axi_aresetn``
     - setup (s_axi_aclk)
     - -1.676
     - -1.326
     - -0.350
     - -0.998
     - -0.648
     - -0.350
     - -0.711
     - -0.361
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
an LVS run of its own (r13, and r16 on the release 1.1 layout), in which
the SRAMs are compared by their pins only.
