r17: reset arcs of the timing models against the block
=======================================================

Release 1.1 (run r16) compared 148 figures of the timing models with the
block's own timing, at the data, scan and AXI ports. The reset ports were
left out: the SDCs bound ``rst_n`` and ``s_axi_aresetn`` with a maximum
delay from the port (5 ns in func mode, 20 ns in shift mode) and take them
out of hold, and no model can hold a delay bound. This run finds what the
models give there and compares it with the block.

Layout
------

The run rebuilt the layout from the working tree after 13d93c8, whose
layout stages and settings are those of v1.1: ``final.def`` came out
byte for byte the same before and after the new block value was added
(``md5sum`` d1252f85c1e9be72eff3404945312c5d), so the figures are those of
the r16 layout. ``make views`` wrote the models one corner and mode a
session, as for r16.

What the models give
--------------------

Each model gives each reset one ``setup_rising`` arc against each clock
and no hold arc, in both modes. On the block with the bound in place,
``rst_n`` reaches the core reset synchroniser with 4.95 ns of slack against
the 5 ns bound at ss, which counts from the port and ignores the clock
tree, so no arc against the clock pin can express it. With the bound taken
off the setup side, and the reset launched by ``clk`` at 0 ns and held to
the registers of ``clk``, the block gives a setup time of -4.0335 ns, and
the model -4.034 ns: the model's arc is the plain recovery
check of the core reset synchroniser against the clock pin, with the
block's 5% OCV and no uncertainty, as for every other input. The same held
at ff (-1.4466 ns in both) and for the other clock.

The check
---------

``compare_reset_ports`` in ``flow/block.tcl`` names the four pairs
(each reset against each clock). ``scripts/liberty_compare.tcl`` takes the
bound off the setup side of the resets (``unset_path_exceptions -setup``),
launches each reset from one clock at a time, takes the worst path to
that clock's registers, and writes ``none`` for hold after seeing that no
hold path from it is timed. ``scripts/liberty_compare.py`` now keys each
figure by port and clock, and fails where one side has a hold figure for a
port and the other has none.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make liberty_compare``
     - pass: 168 figures within 11.6 ps (148 before); the 20 reset figures
       within 0.1 ps; 20 hold checks absent on both sides
   * - ``make liberty_compare_bad``
     - fails as it must, three times: slow models against fast timing in
       each mode (31 of 32 and 35 of 36 figures beyond 20 ps), and the ss
       model against a block table that gives ``hit_valid`` no hold check
       (``hit_valid has a hold arc to clk, which the block does not
       time``)

Figures (ns, setup at the port from the clock edge at the clock pin):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``rst_n``, ``clk``
     - ``rst_n``, ``s_axi_aclk``
     - ``s_axi_aresetn``, ``clk``
     - ``s_axi_aresetn``, ``s_axi_aclk``
   * - func ss
     - -4.034
     - -3.742
     - -3.167
     - -4.628
   * - func ff
     - -1.447
     - -1.385
     - -1.206
     - -1.634
   * - shift ss
     - 2.563
     - -3.742
     - -3.167
     - -1.676
   * - shift ff
     - 0.756
     - -1.385
     - -1.206
     - -0.711

In shift mode the resets bypass their synchronisers, and the worst path
from ``rst_n`` against ``clk`` ends at the data input of ``u_regs.ack``,
from ``s_axi_aresetn`` against ``s_axi_aclk`` at ``u_regs.req``.

What stays open
---------------

The models do not carry the bounds themselves. ``doc/integration.rst``
says so, and the chip times the bounds with the netlist, SPEF and SDC of
each mode. No whole sign-off ran in this run; the layout is that of r16.
