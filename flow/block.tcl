# DESIGN
set design_name hsp_engine
set thread_count 8

# OUTLINE
# Core area = (cell area + macro area) / utilization, width:height = aspect,
# from the netlist frozen at 7fcc1f9. Later netlists keep that core, so that
# the outline, macro places and pins stay as released.
set core_utilization 0.45
set core_aspect 1.6
set core_size {2943.54 1841.44}         ;# um, the frozen netlist's core
set core_margin 10.0                    ;# die edge to core edge, um
set utilization_limits {0.43 0.55}      ;# placed design, taps included

# MACROS
# Every master of the macro rows, once. The technology set-up prepares
# run-time views of these only.
set sram_masters {
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

# MACRO ROWS
# Each row lists its macros from left to right as {master, instance pattern,
# orientation}. A slot takes the first unplaced instance, by name, that matches.
set row_a_macros {
  {sky130_sram_1kbyte_1rw1r_32x256_8 *u_table* MX}
  {sky130_sram_1kbyte_1rw1r_32x256_8 *u_table* MX}
  {sky130_sram_1kbyte_1rw1r_32x256_8 *u_table* MX}
  {sky130_sram_1kbyte_1rw1r_32x256_8 *u_table* MX}
  {sky130_sram_2kbyte_1rw1r_32x512_8 *u_subject* R0}
}
set row_b_macros {
  {sky130_sram_1kbyte_1rw1r_8x1024_8 *u_matrix* MX}
  {sky130_sram_1kbyte_1rw1r_8x1024_8 *u_matrix* MX}
  {sky130_sram_1kbyte_1rw1r_32x256_8 *u_query* MX}
  {sky130_sram_1kbyte_1rw1r_8x1024_8 *u_matrix* MX}
  {sky130_sram_1kbyte_1rw1r_8x1024_8 *u_matrix* MX}
}
set band_b_height 150.0                 ;# core bottom to row A
set band_d_height 200.0                 ;# row B to core top
set channel_min_width 60.0
set row_end_gap 20.0                    ;# pin-access gap between a row's end macro and the core edge
set macro_halo 4.0
set pin_face_band 20.0                  ;# um above row A held to a lower density
set pin_face_density 50                 ;# percent

# SRAM top edges are put 0.8 um above a multiple of 6.9 um, where their
# pins were seen to route cleanly.
set macro_top_grid 6.9
set macro_top_offset 0.8

# ROWS AND TAPS
set tap_distance 14.0
set min_row_segment 25.0                ;# shorter row pieces beside macros are removed

# PINS
# Bottom edge, left to right, each group spread over its share of the core
# width. Buses run with bit 0 on the left.
set pin_layer_bottom met2
set pin_layer_left met3
set pins_bottom {
  {hits    0.03 0.42 {hit_valid hit_ready hit_mask hit_qpos hit_spos hit_last}}
  {subject 0.46 0.66 {subj_valid subj_ready subj_data subj_last}}
  {hsps    0.70 0.95 {hsp_valid hsp_ready hsp_data}}
}
# Left edge, bottom to top, within the spine between the macro rows
set pins_left {
  {clocks  {clk rst_n}}
  {axi     {s_axi_aclk s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb
            s_axi_wvalid s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid
            s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}}
  {scan    {scan_mode scan_en scan_in scan_out}}
}
set pin_left_margin 20.0                ;# keep left pins this far from the macro rows

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers met3-met4

# POWER GRID
set supply_layers {met1 met4 met5}
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 110.4
set strap4_offset 20.0
set strap5_width 3.2
set strap5_pitch 81.6
set strap5_offset 30.0
set supply_pin_length 6.0               ;# block pins at each end of the met5 straps

# PLACEMENT
set placement_density 0.70
set placement_seed 2
set cell_padding 1                      ;# sites each side in global placement

# SCAN
set scan_chain_count 8
set scan_band_height 60.0               ;# height of the serpentine bands that order each chain
# Synchronizer first stages never end a chain: each is stitched straight into
# its own second stage.
set synchronizer_first_stage *stage1*
set synchronizer_second_stage *stage2*

# MARGINS BY STAGE (ns)
# Each setup margin is the largest loss of its stage's 200 worst endpoints
# by sign-off timing, measured by margin_check, plus a guard of 0.1 ns.
# Sign-off's side is timed on OpenROAD's extraction, as sign-off extracts.
# On release 1.5.1's layout (run r34) the losses were 0.363, 0.274 and
# 0.115 ns at placement, clock tree and global route. With the RC table's
# isolated and dense wires (run r48) the clock tree stage lost 0.374 ns and
# the global route 0.222 ns, and placement 0.280 ns, which 0.46 still
# covers with the guard. The ECO's repair
# reads the routed layout on that same extraction, so its loss is only what
# its own changes and fill cost (none on r34), and the detailed-route
# margin is the guard alone. Hold lost 0.065 ns from global route to
# sign-off, which 0.09 ns covers. The ECO keeps 0.05 ns of hold on
# sign-off's extraction; r34's repair lost up to 0.029 ns on the layout
# tool's own.
set setup_margin_place 0.46
set setup_margin_cts 0.48
set setup_margin_groute 0.33
set setup_margin_droute 0.10
set hold_margin 0.09
set hold_margin_eco 0.05

# The global-route and ECO repairs aim at this slack on top of their
# margins, which is what sign-off is to keep: the release goal of
# +2.037 ns.
set setup_target 2.04

# CORNERS
# Setup is closed at the slow corner and hold at the slow and fast ones.
# The hand-off views are written at all three.
set slow_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner ff_n40C_1v95

# EXTRACTION
# Slow corner with the maximum rules, typical with the nominal, fast with
# the minimum, as sign-off does.
set rcx_rules($slow_corner) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules($typical_corner) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rcx_rules($fast_corner) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# PORTS AND TIES
set port_buffer sky130_fd_sc_hd__buf_4
set tie_separation 1.0                  ;# um between a tie cell and its load
set enable_fanout_limit 20              ;# the SDC's set_max_fanout, held by the scan_en tree

# RESET TREES
set reset_net_pattern *sync_reset_n     ;# the bypass mux behind each reset synchroniser
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_leaf_fanout 16                ;# clears on a leaf buffer
set reset_leaf_span 150.0               ;# um, twice as much at each level above
set reset_buffer sky130_fd_sc_hd__buf_16
set reset_fanout 4                      ;# buffers on each buffer above the leaves

# CLOCK TREE
# The clock ports, the core clock first: every other clock's mean arrival
# at its registers is brought up to the core clock's. The SDCs name each
# clock after its port.
set clock_ports {clk s_axi_aclk}
set clock_max_skew 0.25                 ;# ns, target spread of clock arrivals at the slow corner
set clock_max_insertion 3.8             ;# ns, mean clk arrival on the routed database at the slow corner
set clock_max_cells 1300                ;# buffers, inverters and gates on clk

# Core clock levels, from the pin: root, trunk and branch levels (each cut
# into the given number of parts), taps, gates or mid buffers, leaves
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_branch_cell sky130_fd_sc_hd__clkbuf_16
set clock_branching {clk {4} s_axi_aclk {}}   ;# branch levels above the taps
set clock_tap_fanout 20
set clock_tap_span 800.0                ;# um
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_mid_cell sky130_fd_sc_hd__clkbuf_8
set clock_gate_fanout 3                 ;# leaves on a gate
set clock_gate_span 150.0               ;# um
set clock_mid_fanout 8                  ;# leaves on a mid buffer
set clock_mid_span 300.0                ;# um
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_leaf_fanout 20
set clock_leaf_span 300.0               ;# um

# Sizing after the tree, at the slow corner with the placement's wires
set clock_sizing_rounds 3
set clock_sizing_quantile 0.5           ;# of the registers' arrivals, the target
set clock_size_tolerance 0.04          ;# ns of arrival traded for a smaller cell
set clock_balance_tolerance 0.04       ;# the same in the balance steps
set clock_sink_slew 0.19                ;# ns at a register clock pin, about 0.15 ns at typical
set clock_branch_slew 0.55              ;# ns at the output of a sized cell
set clock_split_slew 0.35               ;# ns at the leaves of a gate or mid buffer at its largest size
# A leaf is split where its registers see more than this at its largest
# size, below clock_sink_slew: the placement's estimate gave the trigger
# queue's leaves of 16 registers 0.18 to 0.19 ns, and routed they saw
# 0.23 to 0.24 ns at ss and up to 0.146 ns at tt (runs/r44_tree_splits.rst).
set clock_leaf_split_slew 0.175         ;# ns at the registers of a leaf at its largest size
set clock_branch_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set clock_mid_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}

# Balance after sizing, at the slow corner with the placement's wires, and
# again on the global route, whose estimate is the closer one
set clock_delay_rounds 4
set clock_delay_quantile 0.5            ;# of the registers' arrivals, the target
set clock_delay_window 0.60             ;# ns about the target left as it is
set clock_route_delay_rounds 4
set clock_route_delay_quantile 0.75
set clock_route_delay_window 0.16
set clock_route_spread_aim 0.30          ;# ns, full spread at which the balance stops
set clock_delay_fanout 6                ;# early cells on one delay cell
set clock_delay_span 200.0              ;# um
set clock_delay_sizes {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}

# The routed core clock is trimmed on extracted parasitics towards this
# full spread at the slow corner with the SDC's late derate of 1.05, against
# the sign-off goal of 0.40. Each delay cell that the trim adds draws power
# in every cycle, so the aim keeps 0.06 ns to the goal rather than 0.10.
set clock_eco_rounds 4
set clock_eco_spread 0.34             ;# ns
set clock_eco_tolerance 0.01          ;# ns of window error traded for a smaller cell
# The trim sizes every driver of registers towards this slew at them, on
# the extraction at ss. Sign-off's clock-pin slew is taken at tt, where the
# clock pins of run r43 saw 0.59 to 0.68 of their slew at ss.
set clock_eco_sink_slew 0.21          ;# ns

# The AXI clock's mean arrival is brought up to the core clock's.
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_step 0.10             ;# ns, each other clock's mean arrival within this of the core clock's
set clock_balance_stages 24

# REPAIR
set repair_slew_margin 10               ;# percent of each slew limit kept in hand
set repair_cap_margin 20                ;# percent of each capacitance limit kept in hand

# GLOBAL ROUTE
set groute_adjustments {met1 0.10 met2 0.15 met3 0.10 met4 0.10}
set groute_iterations 100
set antenna_ratio_margin 30             ;# percent

# DETAILED ROUTE
set droute_end_iteration 64
set droute_time_limit 1200              ;# s, used by the router's own option only

# HAND-OFF VIEWS
# Ports whose timing each Liberty model is held to, as port:clock, a few of
# every interface; the shift models also at the last scan chain's ports.
set compare_ports {
  hit_valid:clk hit_qpos[39]:clk hit_ready:clk subj_data[63]:clk subj_ready:clk
  hsp_ready:clk hsp_data[0]:clk hsp_valid:clk s_axi_wdata[0]:s_axi_aclk s_axi_arvalid:s_axi_aclk
  s_axi_rdata[0]:s_axi_aclk s_axi_bvalid:s_axi_aclk scan_in[0]:clk scan_out[0]:clk
}
set compare_shift_ports {scan_in[7]:clk scan_out[7]:s_axi_aclk}
# The asynchronous resets, in both modes, against each clock. A model holds
# their synchronisers' setup and recovery at the clock pin and no hold; the
# SDC's delay bound on them has no form in Liberty and stays in the views'
# SDCs.
set compare_reset_ports {rst_n:clk rst_n:s_axi_aclk s_axi_aresetn:clk s_axi_aresetn:s_axi_aclk}
