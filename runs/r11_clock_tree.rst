r11: clock tree from the sinks, reset trees and stage margins
=============================================================

Release 1.0 (run r09) had the tree builder's default tree: 3.60 to 4.01 ns
of insertion on ``clk`` at ss and 0.445 ns of skew at sign-off, against the
0.25 ns that ``flow/block.tcl`` gave only to the builder's own option. The
core reset left its synchroniser through a chain of about 25 repair
buffers. This run looked for a tree built from the sinks, measured the
trials at the clock-tree stage and at sign-off timing, and derived the stage
margins again. Band B was 150 um in every trial below (run r12) unless it
says otherwise.

Figures at the clock-tree stage are the stage's own estimate at ss with the
5% late derate, on all register, latch and SRAM clock pins of ``clk``.
Sign-off figures come from ``signoff run --only timing`` on each trial's
final database (``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns``,
worst setup at ss and hold at ff).

Sinks
-----

The stage prints the sink map (specification, Clock tree): 3,920 free
registers, 180 clock gates with 7,564 registers behind them, 20 SRAM clock
pins and one lockup latch on ``clk``, and 121 registers and two gates on
``s_axi_aclk``. The gates drive 10 to 216 registers each; the lane gates'
registers spread up to 1.7 mm along the matrix row.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 12 12

   * - Tree
     - Stage arrival (ns)
     - Latency
     - Skew
     - Port skew
     - Setup / hold
   * - r09: builder, 0.25 ns bound, band B 300 um
     - 3.49 to 4.04
     - 3.94
     - 0.445
     - 0.157
     - +2.26 / +0.058
   * - builder, bound, gates sized and placed
     - 5.70 to 5.98
     - 5.74
     - 0.691
     - 0.344
     - +1.81 / +0.017
   * - builder, no bound, gates sized and placed
     - 4.15 to 4.52
     - 4.36
     - 0.701
     - 0.287
     - +2.12 / +0.027
   * - own levels, balanced by sizing
     - 3.76 to 4.81
     - 4.05
     - 1.257
     - 0.408
     - +1.95 / +0.048
   * - own root and splits to 16 taps, builder below
     - hold -2.0 to -2.8 before repair
     -
     -
     -
     -
   * - own root, splits and gate leaves, builder below
     - 3.67 to 5.97
     -
     -
     -
     -

The own-levels tree put every sink the same number of cells from the port:
root at the pin, five levels of splits at the median of the sinks' longer
extent (means and medians), taps, mid buffers or gates, and leaf buffers,
then sized each level's cells from the leaves up towards the level's median
delay. Its earliest registers came 0.4 ns sooner than any builder tree, but
the arrivals spread over 1.0 ns. A gate is slower than a buffer of its
level, and the gated groups run from 30 registers in 100 um to 216
registers, or 18 registers over 1.7 mm, so equal depths cannot give equal
delays and sizing corrects only about 0.2 ns. The gates that needed a level
of their own hung on branch nets, which then carried up to 40 loads and
broke the fanout limit of 20 and the slew limit at 81 pins.

Splitting the top ourselves and leaving the levels below the taps to the
builder did not work either. The builder does not balance a gate's own
branch against the taps' when they are built as separate trees, so the
gated registers came up to 2.3 ns late.

With the builder making every level, two changes moved the tree. Without
the 0.25 ns bound the builder spends skew where it pays and does not hold
the tree back: insertion fell by 1.4 ns against the bounded tree on the
same placement. The gates' step (each gate at ``sdlclkp_4``, at the centre
of its registers) keeps a weak gate near its enable logic from being the
slowest branch, to which the builder pads the free ones. On the final
placement of this run, built once with it and once without, the stage
measured 4.56 to 4.95 ns with it and 5.12 to 5.33 ns without: 0.5 ns less
insertion for 0.19 ns more spread.

Port buffers and reset trees
----------------------------

On the 150 um band the placer drew the hit port buffers up to 1.1 mm from
their pins (``input6`` at 687, 634 um for ``hit_qpos[0]`` at 179, 0 um), and
the held net from pin to buffer broke the 0.75 ns slew limit at ss (0.93
ns). The buffers are now held at their pins during global placement; no
port pin breaks a limit since.

The core reset's 485 clears now hang on a tree of five levels from the
bypass mux (``buf_8`` leaves over 16 clears within 150 um, ``buf_16``
levels of four above), which took the place of 66 repair buffers. A first
version let the mux drive the four top buffers across the die and broke the
slew limit at 20 pins (1.69 ns); the tree now ends in one root, and the
wire from the mux to it is left to the repairs.

With both changes the three tree choices came out close (sign-off timing):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - Latency
     - Skew
     - Port skew
     - Setup / hold
   * - band B 150 um, builder without bound, gates
     - 4.63
     - 0.598
     - 0.267
     - +1.66 / +0.043
   * - band B 300 um, builder without bound, gates
     - 4.70
     - 0.614
     - 0.260
     - +1.73 / +0.041
   * - band B 300 um, the tree step of r09
     - 4.96
     - 0.594
     - 0.250
     - +1.95 / +0.034

So the short tree of r09 came from that placement, not from band B or the
tree step, and the builder's result moves by a nanosecond with small changes
of placement. We keep band B at 150 um, the gates' step, and the builder
without a bound.

Stage margins
-------------

``make margin_check`` on the first run of this flow (margins of r07) gave
losses of 0.442 ns at placement, 0.561 at the clock tree, 0.156 at global
route, 0.029 at detailed route and 0.042 ns of hold. Margins of those plus
the guard (0.55, 0.67, 0.26, 0.13 and 0.09 ns) then let two placement
endpoints lose 0.857 ns, so the placement margin takes the larger loss of
the two runs (0.96 ns).

Not run
-------

No whole sign-off ran on any trial; each had sign-off timing only. The
trials' figures rest on the SRAMs' typical view.
