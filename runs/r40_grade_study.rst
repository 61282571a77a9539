r40: 100 MHz and 90 MHz grades on release 1.6's layout
========================================================

The block is built for ``clk`` at 12.5 ns (80 MHz) with ``s_axi_aclk`` at
25 ns. This run times release 1.6's routed layout (run r38) as it stands at
two faster grades, so that a later job knows which paths a grade would have
to change:

* 100 MHz: ``clk`` at 10 ns and ``s_axi_aclk`` at 20 ns.
* 90 MHz: ``clk`` at 11.1 ns and ``s_axi_aclk`` at 22.2 ns.

The two clocks stay phase-aligned, with the AXI clock's rising edges on every
other ``clk`` edge. Setup is judged at ss_100C_1v60 and hold at
ff_n40C_1v95, in mode func. Nothing in the design, the constraints, the
limits or the flow was changed, and no layout was built at either period.

How it was run
--------------

We used sign-off's own timing group, which extracts the layout afresh and
times it in OpenSTA with 5% OCV (10% on the typical-only SRAM views) at
every corner and in both modes. Each case ran in a scratch clone of the
repository whose ``build/`` links r38's routed DEF, GDS and netlist, its
synthesized netlist and its technology files::

   signoff run signoff/hsp_engine.toml --only timing --out DIR -j 4

For the two grades, scratch copies that were never committed changed the two
``create_clock`` lines of ``constraints/func.sdc`` (the AXI waveform falls
at half its period), the clock periods in ``design.json`` and the two
functional clock periods of the limits file. Shift mode stays at 40 ns.

The port budgets stay as locked. ``constraints/func.sdc`` gives them as
absolute delays from the mean clock arrival at the registers
(``at_mean_arrival``), not as a share of the period, so they did not move
with it:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Input (ns)
     - Output (ns)
     - Left inside the block at 10 / 20 ns
   * - ``hit_*``, ``subj_*``, ``hsp_*``
     - 5.0
     - 5.6
     - 5.0 in, 4.4 out
   * - ``s_axi_*``
     - 12.5
     - 12.5
     - 7.5 each way

``scripts/grade_study.tcl`` then reads one corner of a sign-off run
(the libraries, layout, SPEF, SDC files and variables that sign-off's own
script named, in its order) and stops unless its worst setup and hold slack
agree with sign-off's within 0.5 ps. It writes the counts by check, the 200
worst setup endpoints grouped by unit, the SRAM read paths, the steps of
the two fixed latencies and their full path reports::

   TIMING_DIR=DIR/timing/func/ss_100C_1v60 STUDY_DIR=OUT \
     openroad -no_splash -no_init -threads 4 -exit scripts/grade_study.tcl

It agreed with sign-off in all six sessions (three periods, two corners).
An unset folder, a folder that is not a sign-off corner, ``ENDPOINTS=0``
and a corner whose ``sta.tsv`` came from another period each end it with an
error.

Reproduction of r38
-------------------

At 12.5 ns the timing group reproduces r38 exactly: setup +2.520 ns at ss
(+2.5197) and hold +0.059 ns at ff (+0.05904). All 49,422 endpoint slacks
in sign-off's ``sta.tsv`` at ss and at ff are identical to those of r38's
own sign-off. Only then were the periods changed.

Results
-------

All eight checks of the timing group pass at both grades (parasitics,
slack, corners, electrical, exceptions, constrained, clocks, sdc). From the
three logs::

   figures: period_ns=12.5 setup_slack_ns=2.5197 hold_slack_ns=0.05904 timed_endpoints=49428 exceptions=8 excepted_endpoints=1024 max_delays_ns=25
   figures: period_ns=11.1 setup_slack_ns=1.1197 hold_slack_ns=0.05904 timed_endpoints=49428 exceptions=8 excepted_endpoints=1024 max_delays_ns=25
   figures: period_ns=10 setup_slack_ns=0.019654 hold_slack_ns=0.05904 timed_endpoints=49428 exceptions=8 excepted_endpoints=1024 max_delays_ns=25

and the slack check's items at 10 ns::

   setup/func/ss_100C_1v60          0.019654 ns (at least 0), u_bank3.decision_trigger$_DFF_PN0_/Q to u_ingress.credit_ok$_DFF_PN1_/D
   output_setup/func/ss_100C_1v60   0.40749 ns (at least 0), u_ingress.clearing$_DFFE_PN1P_/Q to subj_ready
   setup/func/ff_n40C_1v95          3.2033 ns (at least 0), hsp_ready to u_extender.u_hsp_output.hsp_data[49]$_DFFE_PP_/D
   hold/func/ff_n40C_1v95           0.05904 ns (at least 0), u_extender.u_right_unit.sum7_q[9]$_DFF_P_/Q to u_extender.u_right_unit.sum8_q[9]$_DFF_P_/D
   min_period/func/ss_100C_1v60     8.044 ns (at least 0), u_extender.u_subject_fill.u_subject.u_macro/clk0

The counts are over the 24,715 setup-side endpoints (setup, output setup,
recovery and the lockup latch) and the 24,707 hold-side ones.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run r40 on r38's layout)
     - 12.5 / 25 ns
     - 11.1 / 22.2 ns
     - 10.0 / 20 ns
   * - setup WNS at ss (ns)
     - +2.520
     - +1.120
     - +0.020
   * - setup TNS at ss (ns)
     - 0
     - 0
     - 0
   * - failing setup endpoints at ss
     - 0
     - 0
     - 0
   * - endpoints under +0.5 / +1.0 / +2.0 ns at ss
     - 0 / 0 / 0
     - 0 / 0 / 213
     - 83 / 263 / 1,454
   * - output setup at ss (``subj_ready``, ns)
     - +2.907
     - +1.507
     - +0.407
   * - setup WNS at tt / ff (ns)
     - +4.309 / +4.563
     - +3.178 / +3.874
     - +2.078 / +2.774
   * - hold WNS at ff (ns)
     - +0.059
     - +0.059
     - +0.059
   * - hold TNS and failing endpoints at ff
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold WNS at ss (ns)
     - +0.119
     - +0.119
     - +0.119

Every full-cycle path loses exactly the change of period (1.400 ns at
11.1 ns, 2.500 ns at 10 ns), because the port budgets are absolute and the
worst paths all lie in ``clk``. The AXI ports keep +4.24 ns in and +5.62 ns
out at 20 ns. Hold does not move, since no hold check near the worst depends
on the period. Paths through the SRAMs are estimates, because their views
are typical only.

Worst setup endpoints by unit
-----------------------------

The 200 worst setup endpoints at 10 ns lie between +0.020 and +0.873 ns
(197 register inputs, two clock gate enables and ``subj_ready``). At
11.1 ns they are the same 200 endpoints, 1.100 ns better. At 12.5 ns
(+2.520 to +3.372 ns) the path from the lockup latch ``scan_lockup_7_0`` to
a scan data pin in ``u_core_running`` takes the place of one ``u_ingress``
endpoint. A unit is
the instance under the top or under ``u_extender``, and a port counts by
its bus.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 12 12 12

   * - Start unit
     - End unit
     - Endpoints
     - Worst, 12.5 ns
     - Worst, 11.1 ns
     - Worst, 10 ns
   * - ``u_bank3``
     - ``u_ingress``
     - 3
     - +2.520
     - +1.120
     - +0.020
   * - ``u_extender.u_matrix1``
     - ``u_extender.u_right_unit``
     - 4
     - +2.535
     - +1.135
     - +0.035
   * - ``u_regs``
     - ``u_extender.u_extend_control``
     - 11
     - +2.538
     - +1.138
     - +0.038
   * - ``u_ingress``
     - ``u_ingress``
     - 34
     - +2.549
     - +1.149
     - +0.049
   * - ``u_extender.u_window_loader``
     - ``u_extender.u_subject_fill``
     - 3
     - +2.606
     - +1.206
     - +0.106
   * - ``u_bank1``
     - ``u_ingress``
     - 1
     - +2.672
     - +1.272
     - +0.172
   * - ``u_extender.u_right_unit``
     - ``u_extender.u_right_unit``
     - 13
     - +2.690
     - +1.290
     - +0.190
   * - ``hsp_*`` (port)
     - ``u_extender.u_hsp_output``
     - 58
     - +2.705
     - +1.305
     - +0.205
   * - ``u_extender.u_extend_control``
     - ``u_extender.u_extend_control``
     - 17
     - +2.744
     - +1.344
     - +0.244
   * - ``u_extender.u_left_unit``
     - ``u_extender.u_left_unit``
     - 20
     - +2.799
     - +1.399
     - +0.299
   * - ``u_extender.u_window_loader``
     - ``u_extender.u_window_loader``
     - 9
     - +2.871
     - +1.471
     - +0.371
   * - ``u_ingress``
     - ``subj_*`` (port)
     - 1
     - +2.907
     - +1.507
     - +0.407
   * - ``u_regs``
     - ``u_regs``
     - 4
     - +2.919
     - +1.519
     - +0.419
   * - ``u_extender.u_matrix1``
     - ``u_extender.u_left_unit``
     - 3
     - +2.926
     - +1.526
     - +0.426
   * - ``subj_*`` (port)
     - ``u_extender.u_subject_fill``
     - 1
     - +2.928
     - +1.528
     - +0.428
   * - ``hit_*`` (port)
     - ``u_ingress``
     - 10
     - +3.056
     - +1.656
     - +0.556
   * - ``u_bank3``
     - ``u_regs``
     - 4
     - +3.086
     - +1.686
     - +0.586
   * - ``u_ingress``
     - ``u_bank1``
     - 2
     - +3.108
     - +1.708
     - +0.608
   * - ``u_regs``
     - ``u_extender.u_right_unit``
     - 2
     - +3.280
     - +1.880
     - +0.780

Causes and fixes
----------------

Nearly every group ends in a carry chain. Synthesis maps the adders,
subtractors and magnitude compares to ripple chains of ``fa_1`` and
``fa_2`` cells, which take 0.75 to 1.15 ns each at ss, and a path of seven
to ten of them fills most of a 10 ns cycle. Only two groups are set by the
locked port budgets and one by a long wire. The credit path at 10 ns::

   4.925 v u_bank3.decision_trigger$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   5.773 v _39451_/Y (sky130_fd_sc_hd__nand2_1)
   6.872 v _39453_/COUT (sky130_fd_sc_hd__fa_1)
   ...      four more full adders
  11.587 v _39470_/COUT (sky130_fd_sc_hd__fa_2)
  12.716 ^ _39472_/SUM (sky130_fd_sc_hd__fa_2)
  12.857 v u_ingress.credit_ok$_DFF_PN1_/D (sky130_fd_sc_hd__sdfstp_1)
   0.020   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Groups
     - Cause
     - Fix a grade would need
   * - ``u_bank*`` to ``u_ingress``, and ``u_ingress`` to itself
     - The trigger credits and the pending counts add the banks' issue and
       decision flags and compare with ``CREDIT_LIMIT`` in the cycle after
       the decision registers (seven full adders, 6.9 ns). ``pending``
       also waits for the FIFO room compare through ``steer_move``, so two
       adders lie in series.
     - RTL: a compressor for the flag counts with one fast final add, and
       the room of each FIFO kept as registered flags. Counting the flags a
       cycle later would need ``CREDIT_LIMIT`` lowered by four issues and
       a design review of the queue's room.
   * - ``u_matrix*`` to ``u_right_unit`` and ``u_left_unit``
     - ``prefix1_q[3]`` adds the four scores of a group as one chain of
       nine full adders (7.5 ns).
     - RTL: add as a tree, ``(s0 + s1) + (s2 + s3)``, in the same stage. A
       new stage here would need the extension timing checked again
       against the goal of 16.5 cycles per extension.
   * - ``u_regs`` to ``u_extend_control``, and ``u_extend_control`` to
       itself
     - ``right_query_q`` and ``right_subject_q`` compare, subtract and
       select through nine full adders from ``query_length`` and the
       slot length.
     - RTL: one subtract whose borrow is the compare. ``query_length``
       holds still during a search, so the difference can also be formed a
       stage earlier.
   * - ``u_right_unit`` and ``u_left_unit`` to themselves,
       ``u_window_loader`` to itself, ``u_regs`` to itself and to
       ``u_right_unit``
     - Best score and length sums, the pairwise order compares
       (``later_q``), the window bounds, the 32-bit event counters and
       the X-drop limit add, all ripple chains of seven to ten cells.
     - Synthesis: carry-lookahead or prefix adders for these widths, which
       the repair cannot make from ripple cells. Splitting the counters
       into two halves with a registered carry would also serve.
   * - ``u_window_loader`` to ``u_subject_fill``
     - The subject port-0 address is added from ``base_q`` in six
       ``fa_1`` cells and then crosses the extender to the buffer's
       address register through four inverters (1.2 ns of wire).
     - Layout: place the loader's address logic beside the subject
       buffer, or send the address registered. The add wants the same
       fast adder.
   * - ``hsp_*`` to ``u_hsp_output``, ``subj_*`` and ``hit_*`` inputs
     - ``hsp_ready`` arrives 5.0 ns into the cycle and selects the load of
       all 64 ``hsp_data`` bits through about 3.5 ns of logic. The
       ``subj_valid`` and ``hit_valid`` paths are alike.
     - RTL: a register slice at each port, so that the input enters only a
       register. The budgets are locked and cannot give the time back.
   * - ``u_ingress`` to ``subj_ready``
     - ``subj_ready`` is formed from ``ready_q``, ``run`` and
       ``clearing`` after the registers, and ``clearing`` reaches it from
       ``u_ingress`` through four buffers (1.5 ns) ahead of the 5.6 ns
       output budget.
     - RTL and layout: drive ``subj_ready`` from one register placed at
       its pin.
   * - ``u_ingress`` to ``u_bank1``
     - Room compare to ``hit_pop`` to the issue clock gate's enable.
     - Comes with the registered room flags above.

What margin a grade must keep is for the later job to set. The 20 ps at
10 ns cannot be counted on after a rebuild, because the same flow gave
+2.520 ns at seed 2 and +3.125 ns at seed 3 (run r37). The repairs aimed at
2.26 ns at global route and 2.14 ns in the ECO at 12.5 ns (run r37), so
these paths were repaired only as far as 12.5 ns asked. How much a flow run
at 10 ns would gain was not measured.

SRAM reads against the falling edge
-----------------------------------

Each macro's Liberty view gives ``dout0`` and ``dout1`` a ``falling_edge``
arc from their clock (0.34 to 0.48 ns in the 256x32 view, with the SDC's
10% derate on top). A read therefore has half a period from the falling
edge to the wrapper's register, and its slack falls by half of the change
of period, 1.25 ns at 10 ns. Port 0 of the four table macros is never read,
so it has no path. Worst read path of each macro port at ss:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Macro and port
     - 12.5 ns
     - 11.1 ns
     - 10 ns
   * - ``u_bank0.u_table.u_macro`` ``dout1``
     - +4.517
     - +3.817
     - +3.267
   * - ``u_bank1.u_table.u_macro`` ``dout1``
     - +4.720
     - +4.020
     - +3.470
   * - ``u_bank2.u_table.u_macro`` ``dout1``
     - +5.007
     - +4.307
     - +3.757
   * - ``u_bank3.u_table.u_macro`` ``dout1``
     - +4.351
     - +3.651
     - +3.101
   * - ``u_extender.u_matrix0.u_macro`` ``dout0`` / ``dout1``
     - +4.893 / +4.856
     - +4.193 / +4.156
     - +3.643 / +3.606
   * - ``u_extender.u_matrix1.u_macro`` ``dout0`` / ``dout1``
     - +5.098 / +5.183
     - +4.398 / +4.483
     - +3.848 / +3.933
   * - ``u_extender.u_matrix2.u_macro`` ``dout0`` / ``dout1``
     - +4.748 / +4.347
     - +4.048 / +3.647
     - +3.498 / +3.097
   * - ``u_extender.u_matrix3.u_macro`` ``dout0`` / ``dout1``
     - +4.519 / +4.059
     - +3.819 / +3.359
     - +3.269 / +2.809
   * - ``u_extender.u_subject_fill.u_subject.u_macro`` ``dout0`` / ``dout1``
     - +4.296 / +4.975
     - +3.596 / +4.275
     - +3.046 / +3.725
   * - ``u_extender.u_window_loader.u_query.u_macro`` ``dout0`` / ``dout1``
     - +4.220 / +5.057
     - +3.520 / +4.357
     - +2.970 / +3.807

The worst read at 10 ns, abridged::

   5.000    5.000   clock clk (fall edge)
   0.001    8.559 v u_extender.u_matrix3.u_macro/clk1 (sky130_sram_1kbyte_1rw1r_8x1024_8)
   0.448    9.007 v u_extender.u_matrix3.u_macro/dout1[3] (sky130_sram_1kbyte_1rw1r_8x1024_8)
   0.209    9.216 ^ rebuffer1673/Y (sky130_fd_sc_hd__inv_4)
   0.238    9.454 v rebuffer1672/Y (sky130_fd_sc_hd__inv_6)
   0.393    9.847 ^ rebuffer12434/Y (sky130_fd_sc_hd__inv_4)
   0.259   10.106 v rebuffer12435/Y (sky130_fd_sc_hd__inv_6)
   0.056   10.162 v u_extender.u_matrix3.p1_rdata[3]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
  10.000   10.000   clock clk (rise edge)
   0.001   13.696 ^ u_extender.u_matrix3.p1_rdata[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
  -0.494   12.970   library setup time
            2.809   slack (MET)

No read limits either grade. Note that the wrapper's capture register,
which the RTL means to sit at the pins, is four inverters (1.10 ns) away
from ``dout1[3]``. A faster grade could place these registers beside their
macros. The hold of a falling-edge read is checked half a period before
the capture edge and also shrinks, from +6.348 to +5.098 ns at ff
(``u_bank2``). The macros' minimum period and pulse width pass (+8.044 ns
of period slack at 10 ns).

Fixed latencies
---------------

The specification (Hit pipeline, and Latency under Sizes and margins)
fixes two latencies. The same-diagonal forward in ``diag_bank`` takes one
cycle (edge 5, the window test on the in-flight word, then the bypass
select), and a hit's trigger decision comes at most 6 cycles after it
arrives. No
stage can be added to either, so a grade must fit each step in one cycle.
Worst path of each step over all four banks at ss:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - Step
     - 12.5 ns
     - 11.1 ns
     - 10 ns
     - Worst path at 10 ns
   * - edge 0: ``hit_*`` to port register
     - +3.056
     - +1.656
     - +0.556
     - ``hit_valid`` to ``u_ingress.port_subject[7]``
   * - edge 1: port register to steering
     - +2.592
     - +1.192
     - +0.092
     - ``main_qpos[30]`` to ``steer_entry[141]`` (coordinate add)
   * - edge 2: steering and FIFOs to issue
     - +3.108
     - +1.708
     - +0.608
     - ``steer_count[1]`` to ``u_bank1.u_issue_gate``
   * - edge 3: issue to macro read port
     - +8.847
     - +7.447
     - +6.347
     - ``u_bank3.issue_valid`` to ``csb1``
   * - edge 3: issue to read stage
     - +9.129
     - +7.729
     - +6.629
     - ``u_bank3.issue_valid`` to ``u_read_gate``
   * - edge 4: table read data (falling edge)
     - +4.351
     - +3.651
     - +3.101
     - ``u_bank3`` ``dout1[28]`` to ``p1_rdata[28]``
   * - edge 4: bypass match, read to test stage
     - +4.447
     - +3.047
     - +1.947
     - ``u_bank3.read_coord[3]`` to ``test_limit_start[14]``
   * - edge 5: forward, decided word to decision
     - +4.011
     - +2.611
     - +1.511
     - ``u_bank2.decision_word[1]`` to ``decision_trigger``
   * - edge 5: older words to decision
     - +4.257
     - +2.857
     - +1.757
     - ``u_bank3.older_word[1]`` to ``decision_word[6]``
   * - edge 5: table read data to decision
     - +3.761
     - +2.361
     - +1.261
     - ``u_bank1.u_table.p1_rdata[1]`` to ``decision_word[13]``
   * - edge 5: test stage to decision
     - +3.463
     - +2.063
     - +0.963
     - ``u_bank1.test_high[3]`` to ``decision_word[7]``
   * - edge 6: decision to macro write port
     - +9.355
     - +7.955
     - +6.855
     - ``u_bank0.decision_address[5]`` to ``addr0[5]``
   * - credit: decision to credit register
     - +2.520
     - +1.120
     - +0.020
     - ``u_bank3.decision_trigger`` to ``u_ingress.credit_ok``
   * - write-back: extender to issue
     - +3.457
     - +2.057
     - +0.957
     - ``bank_writeback_valid[1]`` to ``u_bank1.u_issue_gate``

The forward itself keeps +1.511 ns at 10 ns. Its path runs from
``decision_word`` through the AND-OR select of the old entry (an ``or4_1``
of 1.31 ns) into the compare chain of the window test, 6.4 ns of logic. The
step a grade most needs is edge 1, where ``lane_coord`` adds the subject
base to the subject position in nine full adders (+0.092 ns). Edges 3 and 6
keep over 6 ns, so that add could move behind the issue register, with the
base of each subject slot kept beside the banks. The forward could compare
each bypass candidate with the limits in parallel and select the result,
which keeps its one cycle. Both are design changes for review, and neither
was written. The credit step is the first group above.

Outcome
-------

On r38's layout a 100 MHz grade passes sign-off's timing with no failing
endpoint (+0.020 ns setup, +0.059 ns hold) and a 90 MHz grade with
+1.120 ns. At 100 MHz there is no margin left: 263 endpoints lie within
1.0 ns. A grade would need the carry chains of the table above made fast
(adder trees and lookahead adders from synthesis or the RTL), registered
ports for ``hsp_ready``, the stream valids and ``subj_ready``, and the
credit and coordinate steps reworked without adding cycles. The SRAM reads
against the falling edge do not limit either grade.

Not run
-------

* Synthesis, placement, repair or routing at 10 or 11.1 ns. No figure here
  says what a layout built for a grade would reach, and none of the fixes
  above was written or simulated.
* Shift mode at other periods (it stays at 40 ns and was timed as before).
* Power, clock power, IR drop and the workload at the faster clocks.
  Switching power grows with the clock, so the power goals (177.8 mW for
  the block and 18.9 mW for the clock network over the throughput window,
  from release 1.7) need their own run for any grade.
* DRC, LVS and the other sign-off groups, since the layout is r38's.
* Other seeds, and the tt corner beyond the sign-off figures above.
* SRAM paths rest on typical-only views and are estimates.
