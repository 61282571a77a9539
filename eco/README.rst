Functional ECO 1
================

Release 1.1's RTL (frozen at 7fcc1f9) can leave a query or matrix write
partly performed when a reset cuts it: the core writes a matrix word as four
bytes on four ``clk`` edges, and both resets cleared the registers that
carry the write. Release 1.2 fixes this by an ECO on the routed release
database. ``rtl/`` and ``tb/`` stay at their release state, so that make
still rebuilds the release 1.1 layout. Make applies the patches below with
``patch -p1`` to a copy in ``build/eco/src`` (``make eco_sources``), and
``eco/design.json`` names that copy for the ECO's sign-off configuration
``signoff/hsp_engine_eco1.toml``.

``rtl.patch``
-------------

* ``axi_regs.sv``: a started query or matrix write runs to its end under
  either reset. The write sequencer (``matrix_busy``, ``matrix_byte``) and
  the write valids lose their asynchronous clear, and no write starts while
  ``rst_n`` is low. Six flops of reset history clear the sequencer once
  ``rst_n`` has been low for six cycles, which is two cycles after the
  latest end of a word and sets it at power-up. A memory write is
  acknowledged from its own registers with OKAY, a query write one cycle
  after its start, so the response follows the write that was issued. A
  query write cannot start again while its valid is high.
* ``window_loader.sv``: port 0 of the query buffer is enabled by a read
  enable that keeps its clear and a write enable without one.
* ``xdrop_lane.sv``, ``extender.sv``: the same split for the matrix ports
  of the right lanes (parameter ``WRITABLE``). The left lanes never write
  and keep their register as released.

The rules that this gives are in ``doc/interface.rst`` (Resets), and the
review of the change in ``doc/design_review.rst`` (rows 16 to 22).

``tb.patch``
------------

The bench of the patched RTL: the reference model follows the new rule,
and the ``axi_reset`` and ``core_reset`` runs cut full-strobe and partly
strobed matrix writes, query writes and register writes at every ``clk``
edge from the handshake to past the response, with each reset and with
both, read the four bytes back from all four matrix copies through
scoring, and issue a transaction in the first cycle after each reset
ends. These runs fail on the frozen RTL (``doc/verification.rst``).
