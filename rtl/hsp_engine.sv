// Protein search engine: two-hit trigger over a diagonal table and ungapped X-drop extension.
module hsp_engine
  import hsp_pkg::*;
#(
  parameter int REACH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [3:0]  hit_mask,
  input  logic [39:0] hit_qpos,
  input  logic [39:0] hit_spos,
  input  logic        hit_last,
  input  logic        subj_valid,
  output logic        subj_ready,
  input  logic [63:0] subj_data,
  input  logic        subj_last,
  output logic        hsp_valid,
  input  logic        hsp_ready,
  output logic [63:0] hsp_data,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS
  // Each reset drives its own domain through a synchroniser. The other domain sees
  // its level only through a two-flop synchroniser and never as an asynchronous clear.
  logic core_rst_n;
  logic axi_rst_n;
  logic core_running;
  logic axi_running;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk          (s_axi_aclk),
    .reset_n      (s_axi_aresetn),
    .scan_mode    (scan_mode),
    .sync_reset_n (axi_rst_n)
  );

  sync_bit u_core_running (
    .clk        (s_axi_aclk),
    .level      (rst_n),
    .sync_level (core_running)
  );

  sync_bit u_axi_running (
    .clk        (clk),
    .level      (s_axi_aresetn),
    .sync_level (axi_running)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // REGISTERS
  logic        run;
  logic        run_next;
  logic [10:0] query_length;
  logic [7:0]  xdrop;
  logic [15:0] threshold;
  logic        query_write_valid;
  logic [7:0]  query_write_address;
  logic [31:0] query_write_data;
  logic [3:0]  query_write_mask;
  logic        matrix_write_valid;
  logic [9:0]  matrix_write_address;
  logic [7:0]  matrix_write_data;
  logic        busy;
  logic        clearing;
  logic [2:0]  hits_taken;
  logic [2:0]  triggers_decided;
  logic        hsp_sent;
  logic        subject_taken;

  axi_regs #(
    .REACH (REACH)
  ) u_regs (
    .s_axi_aclk           (s_axi_aclk),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (scan_en),
    .core_running         (core_running),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .axi_in_reset         (~axi_running),
    .run                  (run),
    .run_next             (run_next),
    .query_length         (query_length),
    .xdrop                (xdrop),
    .threshold            (threshold),
    .query_write_valid    (query_write_valid),
    .query_write_address  (query_write_address),
    .query_write_data     (query_write_data),
    .query_write_mask     (query_write_mask),
    .matrix_write_valid   (matrix_write_valid),
    .matrix_write_address (matrix_write_address),
    .matrix_write_data    (matrix_write_data),
    .busy                 (busy),
    .clearing             (clearing),
    .hits_taken           (hits_taken),
    .triggers_decided     (triggers_decided),
    .hsp_sent             (hsp_sent),
    .subject_taken        (subject_taken)
  );

  // HIT INGRESS
  logic [3:0]       bank_hit_valid;
  logic [3:0]       bank_hit_pop;
  logic [3:0][7:0]  bank_hit_word;
  logic [3:0]       bank_hit_half;
  logic [3:0][14:0] bank_hit_coord;
  logic [3:0][9:0]  bank_hit_qpos;
  logic [3:0][9:0]  bank_hit_spos;
  logic [3:0]       bank_hit_slot;
  logic             credit_ok;
  logic [3:0]       bank_writeback_valid;
  logic [7:0]       writeback_word;
  logic             writeback_half;
  logic [14:0]      writeback_coord;
  logic             clear_valid;
  logic [7:0]       clear_word;
  logic [3:0]       bank_issued;
  logic [3:0]       bank_decided;
  logic [3:0]       bank_decided_slot;
  logic [3:0]       bank_trigger;
  logic [3:0][9:0]  bank_trigger_qpos;
  logic [3:0][9:0]  bank_trigger_spos;
  logic [3:0][8:0]  bank_trigger_diag_high;
  logic [3:0][14:0] bank_trigger_coord;
  logic [3:0]       bank_trigger_slot;
  logic [3:0]       bank_busy;
  logic             marker_valid;
  logic             marker_slot;
  logic             marker_taken;
  logic             trigger_dequeue;
  logic             queue_empty;
  logic [1:0][15:0] slot_subject;
  logic [1:0]       slot_loaded;
  logic [10:0]      slot_length0;
  logic [10:0]      slot_length1;
  logic             extender_idle;
  logic             writeback_valid;
  writeback_t       writeback;
  logic             trigger_valid;
  logic             trigger_ready;
  trigger_t         trigger;

  hit_ingress #(
    .REACH (REACH)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .hit_valid            (hit_valid),
    .hit_ready            (hit_ready),
    .hit_mask             (hit_mask),
    .hit_qpos             (hit_qpos),
    .hit_spos             (hit_spos),
    .hit_last             (hit_last),
    .run_next             (run_next),
    .slot_loaded          (slot_loaded),
    .slot_length0         (slot_length0),
    .slot_length1         (slot_length1),
    .extender_idle        (extender_idle),
    .bank_hit_valid       (bank_hit_valid),
    .bank_hit_pop         (bank_hit_pop),
    .bank_hit_word        (bank_hit_word),
    .bank_hit_half        (bank_hit_half),
    .bank_hit_coord       (bank_hit_coord),
    .bank_hit_qpos        (bank_hit_qpos),
    .bank_hit_spos        (bank_hit_spos),
    .bank_hit_slot        (bank_hit_slot),
    .credit_ok            (credit_ok),
    .writeback_valid      (writeback_valid),
    .writeback            (writeback),
    .bank_writeback_valid (bank_writeback_valid),
    .writeback_word       (writeback_word),
    .writeback_half       (writeback_half),
    .writeback_coord      (writeback_coord),
    .clear_valid          (clear_valid),
    .clear_word           (clear_word),
    .bank_issued          (bank_issued),
    .bank_decided         (bank_decided),
    .bank_decided_slot    (bank_decided_slot),
    .bank_trigger         (bank_trigger),
    .bank_busy            (bank_busy),
    .marker_valid         (marker_valid),
    .marker_slot          (marker_slot),
    .marker_taken         (marker_taken),
    .trigger_dequeue      (trigger_dequeue),
    .queue_empty          (queue_empty),
    .slot_subject         (slot_subject),
    .clearing             (clearing),
    .busy                 (busy),
    .hits_taken           (hits_taken),
    .subject_taken        (subject_taken)
  );

  // TABLE BANKS
  diag_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_valid         (bank_hit_valid[0]),
    .hit_pop           (bank_hit_pop[0]),
    .hit_word          (bank_hit_word[0]),
    .hit_half          (bank_hit_half[0]),
    .hit_coord         (bank_hit_coord[0]),
    .hit_qpos          (bank_hit_qpos[0]),
    .hit_spos          (bank_hit_spos[0]),
    .hit_slot          (bank_hit_slot[0]),
    .credit_ok         (credit_ok),
    .writeback_valid   (bank_writeback_valid[0]),
    .writeback_word    (writeback_word),
    .writeback_half    (writeback_half),
    .writeback_coord   (writeback_coord),
    .clear_valid       (clear_valid),
    .clear_word        (clear_word),
    .issued            (bank_issued[0]),
    .decided           (bank_decided[0]),
    .decided_slot      (bank_decided_slot[0]),
    .trigger_valid     (bank_trigger[0]),
    .trigger_qpos      (bank_trigger_qpos[0]),
    .trigger_spos      (bank_trigger_spos[0]),
    .trigger_diag_high (bank_trigger_diag_high[0]),
    .trigger_coord     (bank_trigger_coord[0]),
    .trigger_slot      (bank_trigger_slot[0]),
    .busy              (bank_busy[0])
  );

  diag_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_valid         (bank_hit_valid[1]),
    .hit_pop           (bank_hit_pop[1]),
    .hit_word          (bank_hit_word[1]),
    .hit_half          (bank_hit_half[1]),
    .hit_coord         (bank_hit_coord[1]),
    .hit_qpos          (bank_hit_qpos[1]),
    .hit_spos          (bank_hit_spos[1]),
    .hit_slot          (bank_hit_slot[1]),
    .credit_ok         (credit_ok),
    .writeback_valid   (bank_writeback_valid[1]),
    .writeback_word    (writeback_word),
    .writeback_half    (writeback_half),
    .writeback_coord   (writeback_coord),
    .clear_valid       (clear_valid),
    .clear_word        (clear_word),
    .issued            (bank_issued[1]),
    .decided           (bank_decided[1]),
    .decided_slot      (bank_decided_slot[1]),
    .trigger_valid     (bank_trigger[1]),
    .trigger_qpos      (bank_trigger_qpos[1]),
    .trigger_spos      (bank_trigger_spos[1]),
    .trigger_diag_high (bank_trigger_diag_high[1]),
    .trigger_coord     (bank_trigger_coord[1]),
    .trigger_slot      (bank_trigger_slot[1]),
    .busy              (bank_busy[1])
  );

  diag_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_valid         (bank_hit_valid[2]),
    .hit_pop           (bank_hit_pop[2]),
    .hit_word          (bank_hit_word[2]),
    .hit_half          (bank_hit_half[2]),
    .hit_coord         (bank_hit_coord[2]),
    .hit_qpos          (bank_hit_qpos[2]),
    .hit_spos          (bank_hit_spos[2]),
    .hit_slot          (bank_hit_slot[2]),
    .credit_ok         (credit_ok),
    .writeback_valid   (bank_writeback_valid[2]),
    .writeback_word    (writeback_word),
    .writeback_half    (writeback_half),
    .writeback_coord   (writeback_coord),
    .clear_valid       (clear_valid),
    .clear_word        (clear_word),
    .issued            (bank_issued[2]),
    .decided           (bank_decided[2]),
    .decided_slot      (bank_decided_slot[2]),
    .trigger_valid     (bank_trigger[2]),
    .trigger_qpos      (bank_trigger_qpos[2]),
    .trigger_spos      (bank_trigger_spos[2]),
    .trigger_diag_high (bank_trigger_diag_high[2]),
    .trigger_coord     (bank_trigger_coord[2]),
    .trigger_slot      (bank_trigger_slot[2]),
    .busy              (bank_busy[2])
  );

  diag_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hit_valid         (bank_hit_valid[3]),
    .hit_pop           (bank_hit_pop[3]),
    .hit_word          (bank_hit_word[3]),
    .hit_half          (bank_hit_half[3]),
    .hit_coord         (bank_hit_coord[3]),
    .hit_qpos          (bank_hit_qpos[3]),
    .hit_spos          (bank_hit_spos[3]),
    .hit_slot          (bank_hit_slot[3]),
    .credit_ok         (credit_ok),
    .writeback_valid   (bank_writeback_valid[3]),
    .writeback_word    (writeback_word),
    .writeback_half    (writeback_half),
    .writeback_coord   (writeback_coord),
    .clear_valid       (clear_valid),
    .clear_word        (clear_word),
    .issued            (bank_issued[3]),
    .decided           (bank_decided[3]),
    .decided_slot      (bank_decided_slot[3]),
    .trigger_valid     (bank_trigger[3]),
    .trigger_qpos      (bank_trigger_qpos[3]),
    .trigger_spos      (bank_trigger_spos[3]),
    .trigger_diag_high (bank_trigger_diag_high[3]),
    .trigger_coord     (bank_trigger_coord[3]),
    .trigger_slot      (bank_trigger_slot[3]),
    .busy              (bank_busy[3])
  );

  // TRIGGER QUEUE
  trigger_queue u_queue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_trigger    (bank_trigger),
    .bank_qpos       (bank_trigger_qpos),
    .bank_spos       (bank_trigger_spos),
    .bank_diag_high  (bank_trigger_diag_high),
    .bank_coord      (bank_trigger_coord),
    .bank_slot       (bank_trigger_slot),
    .marker_valid    (marker_valid),
    .marker_slot     (marker_slot),
    .marker_taken    (marker_taken),
    .slot_subject    (slot_subject),
    .trigger_valid   (trigger_valid),
    .trigger_ready   (trigger_ready),
    .trigger         (trigger),
    .trigger_dequeue (trigger_dequeue),
    .queue_empty     (queue_empty)
  );

  assign triggers_decided = {2'b0, bank_trigger[0]} + {2'b0, bank_trigger[1]} + {2'b0, bank_trigger[2]} + {2'b0, bank_trigger[3]};

  // EXTENDER
  extender #(
    .REACH (REACH)
  ) u_extender (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .run                  (run),
    .query_length         (query_length),
    .xdrop                (xdrop),
    .threshold            (threshold),
    .query_write_valid    (query_write_valid),
    .query_write_address  (query_write_address),
    .query_write_data     (query_write_data),
    .query_write_mask     (query_write_mask),
    .matrix_write_valid   (matrix_write_valid),
    .matrix_write_address (matrix_write_address),
    .matrix_write_data    (matrix_write_data),
    .subj_valid           (subj_valid),
    .subj_ready           (subj_ready),
    .subj_data            (subj_data),
    .subj_last            (subj_last),
    .hold_subject         (clearing),
    .slot_loaded          (slot_loaded),
    .slot_length0         (slot_length0),
    .slot_length1         (slot_length1),
    .trigger_valid        (trigger_valid),
    .trigger_ready        (trigger_ready),
    .trigger              (trigger),
    .writeback_valid      (writeback_valid),
    .writeback            (writeback),
    .extender_idle        (extender_idle),
    .hsp_sent             (hsp_sent),
    .hsp_valid            (hsp_valid),
    .hsp_ready            (hsp_ready),
    .hsp_data             (hsp_data)
  );

endmodule
