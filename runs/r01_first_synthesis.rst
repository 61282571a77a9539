r01: first synthesis at full size
=================================

The first synthesis of the complete RTL ran at REACH 64 with kept registers
and the instantiated clock gates, against the slow library (ss_100C_1v60)
and the func constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (without macros)
     - 32,250
   * - flip-flops
     - 11,592
   * - clock gates
     - 182
   * - standard-cell area
     - 385,425 um2
   * - macro area
     - 2,051,194 um2
   * - worst slack, unsized, wires by fan-out
     - -2.62 ns

The planned size is 34,000 cells. REACH can only shrink the window sets and
the X-drop units, so any REACH below 64 moves the count further from the
plan. We keep REACH at 64, which is also the value at which one extension
takes 16 cycles. The count is 5% short of the plan with nothing added to
reach it.

The worst paths before sizing were the 32-bit event counters of the register
block (25 levels of ripple carry) and the hit port's subject index. Both
close once the cells are sized: the placed design of run r03 has +1.01 ns
with ideal clocks. Later syntheses of the same RTL with small fixes give
32,008 to 32,198 cells (run r03: 32,198).
