Integration notes
=================

``hsp_engine`` is a hard block for sky130A with sky130_fd_sc_hd and the
kit's SRAM macros. It abuts the seed-lookup block along its bottom edge and
reaches the host bridge over AXI4-Lite on its left edge. It is built and
signed off flat, and its ten SRAM macros are placed inside it. The card's
search ASIC places four copies.

The function, ports, registers and reset behaviour are specified in
``interface.rst``, and the design, floorplan and budgets in
``specification.rst``.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Edge
     - Layer
     - Pins
   * - bottom, left part
     - met2
     - ``hit_valid``, ``hit_ready``, ``hit_mask[3:0]``, ``hit_qpos[39:0]``,
       ``hit_spos[39:0]``, ``hit_last``
   * - bottom, middle
     - met2
     - ``subj_valid``, ``subj_ready``, ``subj_data[63:0]``, ``subj_last``
   * - bottom, right part
     - met2
     - ``hsp_valid``, ``hsp_ready``, ``hsp_data[63:0]``
   * - left, between the macro rows
     - met3
     - ``clk``, ``rst_n``, the ``s_axi_`` ports with ``s_axi_aclk`` and
       ``s_axi_aresetn``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, from bottom to top

The bottom edge follows the seed-lookup block's order, and every bus runs
with its bits ascending from left to right. The pin order file in the
hand-off gives the exact sequence and is the reference for the neighbour's
pins. Every input goes straight to a flop and every output comes from a
flop, so the block has no path from an input to an output.

Port budgets
------------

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

The hit, subject and HSP budgets assume abutment, with the neighbour's own
port flops next to the shared edge. The AXI4-Lite budgets cover the route
to the host bridge across the die.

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

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI4-Lite) are active low and
asynchronous to both clocks. Each is synchronised inside the block, so the
chip needs no reset synchroniser of its own. Either may be asserted alone,
at any time. Each must stay low for at least 4 ``s_axi_aclk`` cycles with
both clocks running, so that the other domain sees it. After a core reset
the block clears its table for 256 cycles before it takes hits or subject
beats. In test mode (``scan_mode`` high) the reset pins act on the flops
directly.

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
   * - ``scan_in[7:0]``
     - inputs of the eight chains
   * - ``scan_out[7:0]``
     - outputs of the eight chains

The chains are of equal length and cover every flop of the block. They
contain lockup latches where they pass from one clock domain to the other,
so the chip can shift them with both clocks in phase. The chain length and
order are in the hand-off netlist.

Power
-----

The supply nets are ``VDD`` and ``VSS``, 1.80 V nominal, joined to the
macros' ``vccd1`` and ``vssd1`` pins. The block's grid
uses met4 vertical and met5 horizontal straps, and it is fed at the left and
right ends of its met5 straps. The chip grid connects there. Signals inside
the block use met1 to met4, and the chip routes no signal over the block.

The static IR limit is 3% of the supply on each rail, with each macro taken
as 8 mW. Signed off flat, the whole 3% belongs to this block and is measured
from its met5 feed points. Inside a chip hierarchy the drops of the levels
add, so the 3% is shared out between the chip grid up to the feed points
and the block, and the block is then checked against its own share.

Hand-off views
--------------

The Makefile builds these views from a tagged checkout of the repository:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - full layout, standard cells and SRAM macros merged
   * - LEF
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - timing model at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff
       (1.95 V, -40 C)
   * - netlist
     - gate-level Verilog with the scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - pin order file
     - sequence of the pins on each edge

The kit has only a typical timing view of the SRAM macros, so the block's
slow and fast Liberty rest on a derated typical model of their read and
setup times and are estimates for those arcs. The flow, its technology
set-up, the RC table and the stage margins come with the repository, and
the next block starts from them.
