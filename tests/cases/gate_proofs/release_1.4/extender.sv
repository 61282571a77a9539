// Extender: subject buffer, window loading, X-drop lanes and HSP output.
module extender
  import hsp_pkg::*;
#(
  parameter int REACH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [10:0] query_length,
  input  logic [7:0]  xdrop,
  input  logic [15:0] threshold,
  input  logic        query_write_valid,
  input  logic [7:0]  query_write_address,
  input  logic [31:0] query_write_data,
  input  logic [3:0]  query_write_mask,
  input  logic        matrix_write_valid,
  input  logic [9:0]  matrix_write_address,
  input  logic [7:0]  matrix_write_data,
  input  logic        subj_valid,
  output logic        subj_ready,
  input  logic [63:0] subj_data,
  input  logic        subj_last,
  input  logic        hold_subject,
  output logic [1:0]  slot_loaded,
  output logic [10:0] slot_length0,
  output logic [10:0] slot_length1,
  input  logic        trigger_valid,
  output logic        trigger_ready,
  input  trigger_t    trigger,
  output logic        writeback_valid,
  output writeback_t  writeback,
  output logic        extender_idle,
  output logic        hsp_sent,
  output logic        hsp_valid,
  input  logic        hsp_ready,
  output logic [63:0] hsp_data
);

  localparam int WORDS = (REACH + 10) / 6;

  // SUBJECT BUFFER
  logic        slot_free_valid;
  logic        slot_free;
  logic        read0_grant;
  logic        read0_valid;
  logic [8:0]  read0_address;
  logic        read1_valid;
  logic [8:0]  read1_address;
  logic [31:0] read0_data;
  logic [31:0] read1_data;

  subject_fill u_subject_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .hold_subject    (hold_subject),
    .subj_valid      (subj_valid),
    .subj_ready      (subj_ready),
    .subj_data       (subj_data),
    .subj_last       (subj_last),
    .slot_loaded     (slot_loaded),
    .slot_length0    (slot_length0),
    .slot_length1    (slot_length1),
    .slot_free_valid (slot_free_valid),
    .slot_free       (slot_free),
    .read0_grant     (read0_grant),
    .read0_valid     (read0_valid),
    .read0_address   (read0_address),
    .read1_valid     (read1_valid),
    .read1_address   (read1_address),
    .read0_data      (read0_data),
    .read1_data      (read1_data)
  );

  // WINDOW LOADER
  logic                       take_valid;
  logic                       take_set;
  logic                       take_slot;
  logic [9:0]                 take_qpos;
  logic [9:0]                 take_spos;
  logic                       loader_can_take;
  logic                       loader_busy;
  logic [1:0]                 load_allowed;
  logic [1:0]                 loaded;
  logic [1:0][3:0][WORDS-1:0] set_write_enable;
  logic [3:0][1:0][29:0]      set_write_bus;
  logic [1:0]                 set_offset_write;
  logic [3:0][2:0]            set_offset;

  window_loader #(.REACH(REACH)) u_window_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .take_valid          (take_valid),
    .take_set            (take_set),
    .take_slot           (take_slot),
    .take_qpos           (take_qpos),
    .take_spos           (take_spos),
    .can_take            (loader_can_take),
    .busy                (loader_busy),
    .load_allowed        (load_allowed),
    .loaded              (loaded),
    .query_write_valid   (query_write_valid),
    .query_write_address (query_write_address),
    .query_write_data    (query_write_data),
    .query_write_mask    (query_write_mask),
    .read0_grant         (read0_grant),
    .read0_valid         (read0_valid),
    .read0_address       (read0_address),
    .read1_valid         (read1_valid),
    .read1_address       (read1_address),
    .read0_data          (read0_data[29:0]),
    .read1_data          (read1_data[29:0]),
    .set_write_enable    (set_write_enable),
    .set_write_bus       (set_write_bus),
    .set_offset_write    (set_offset_write),
    .set_offset          (set_offset)
  );

  // WINDOW SETS
  logic [1:0]            set_shift;
  logic                  head_select;
  logic [3:0][3:0][4:0]  head [2];
  logic [3:0][3:0][4:0]  lane_residue;

  window_set #(.REACH(REACH)) u_window_set0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .shift        (set_shift[0]),
    .write_enable (set_write_enable[0]),
    .write_bus    (set_write_bus),
    .offset_write (set_offset_write[0]),
    .offset       (set_offset),
    .head         (head[0])
  );

  window_set #(.REACH(REACH)) u_window_set1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .shift        (set_shift[1]),
    .write_enable (set_write_enable[1]),
    .write_bus    (set_write_bus),
    .offset_write (set_offset_write[1]),
    .offset       (set_offset),
    .head         (head[1])
  );

  assign lane_residue = head_select ? head[1] : head[0];

  // LANES AND MATRIX COPIES
  // Lane pair k reads matrix copy k: the right lane on port 0, the left lane
  // on port 1. Matrix programming uses port 0 of every copy.
  logic       group_valid;
  logic [3:0] right_enable;
  logic [3:0] right_write;
  logic [3:0][9:0] right_address;
  logic [3:0][7:0] right_wdata;
  logic [3:0][7:0] right_score;
  logic [3:0] left_enable;
  logic [3:0] left_write;
  logic [3:0][9:0] left_address;
  logic [3:0][7:0] left_wdata;
  logic [3:0][7:0] left_score;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    xdrop_lane u_right_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .read_valid      (group_valid),
      .query_residue   (lane_residue[1][k]),
      .subject_residue (lane_residue[0][k]),
      .write_valid     (matrix_write_valid),
      .write_address   (matrix_write_address),
      .write_data      (matrix_write_data),
      .port_enable     (right_enable[k]),
      .port_write      (right_write[k]),
      .port_address    (right_address[k]),
      .port_wdata      (right_wdata[k])
    );

    xdrop_lane #(
      .WRITABLE (1'b0)
    ) u_left_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .read_valid      (group_valid),
      .query_residue   (lane_residue[3][k]),
      .subject_residue (lane_residue[2][k]),
      .write_valid     (1'b0),
      .write_address   (10'd0),
      .write_data      (8'd0),
      .port_enable     (left_enable[k]),
      .port_write      (left_write[k]),
      .port_address    (left_address[k]),
      .port_wdata      (left_wdata[k])
    );
  end

  sram_1024x8 u_matrix0 (
    .clk        (clk),
    .p0_enable  (right_enable[0]),
    .p0_write   (right_write[0]),
    .p0_address (right_address[0]),
    .p0_wdata   (right_wdata[0]),
    .p0_rdata   (right_score[0]),
    .p1_enable  (left_enable[0]),
    .p1_address (left_address[0]),
    .p1_rdata   (left_score[0])
  );

  sram_1024x8 u_matrix1 (
    .clk        (clk),
    .p0_enable  (right_enable[1]),
    .p0_write   (right_write[1]),
    .p0_address (right_address[1]),
    .p0_wdata   (right_wdata[1]),
    .p0_rdata   (right_score[1]),
    .p1_enable  (left_enable[1]),
    .p1_address (left_address[1]),
    .p1_rdata   (left_score[1])
  );

  sram_1024x8 u_matrix2 (
    .clk        (clk),
    .p0_enable  (right_enable[2]),
    .p0_write   (right_write[2]),
    .p0_address (right_address[2]),
    .p0_wdata   (right_wdata[2]),
    .p0_rdata   (right_score[2]),
    .p1_enable  (left_enable[2]),
    .p1_address (left_address[2]),
    .p1_rdata   (left_score[2])
  );

  sram_1024x8 u_matrix3 (
    .clk        (clk),
    .p0_enable  (right_enable[3]),
    .p0_write   (right_write[3]),
    .p0_address (right_address[3]),
    .p0_wdata   (right_wdata[3]),
    .p0_rdata   (right_score[3]),
    .p1_enable  (left_enable[3]),
    .p1_address (left_address[3]),
    .p1_rdata   (left_score[3])
  );

  // X-DROP UNITS
  logic        group_first;
  logic [2:0]  left_steps;
  logic        left_last;
  logic        left_full;
  logic [2:0]  right_steps;
  logic        right_last;
  logic        right_full;
  logic        left_result_valid;
  logic [15:0] left_result_best;
  logic [6:0]  left_result_length;
  logic        left_result_edge;
  logic        right_result_valid;
  logic [15:0] right_result_best;
  logic [6:0]  right_result_length;
  logic        right_result_edge;

  xdrop_unit u_right_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .xdrop         (xdrop),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_steps   (right_steps),
    .group_last    (right_last),
    .group_full    (right_full),
    .scores        (right_score),
    .result_valid  (right_result_valid),
    .result_best   (right_result_best),
    .result_length (right_result_length),
    .result_edge   (right_result_edge)
  );

  xdrop_unit u_left_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .xdrop         (xdrop),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_steps   (left_steps),
    .group_last    (left_last),
    .group_full    (left_full),
    .scores        (left_score),
    .result_valid  (left_result_valid),
    .result_best   (left_result_best),
    .result_length (left_result_length),
    .result_edge   (left_result_edge)
  );

  // CONTROL
  logic        record_valid;
  logic [63:0] record;
  logic [1:0]  record_release;

  extend_control #(.REACH(REACH)) u_extend_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .query_length        (query_length),
    .slot_length0        (slot_length0),
    .slot_length1        (slot_length1),
    .trigger_valid       (trigger_valid),
    .trigger_ready       (trigger_ready),
    .trigger             (trigger),
    .take_valid          (take_valid),
    .take_set            (take_set),
    .take_slot           (take_slot),
    .take_qpos           (take_qpos),
    .take_spos           (take_spos),
    .loader_can_take     (loader_can_take),
    .loader_busy         (loader_busy),
    .load_allowed        (load_allowed),
    .loaded              (loaded),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .set_shift           (set_shift),
    .head_select         (head_select),
    .group_valid         (group_valid),
    .group_first         (group_first),
    .left_steps          (left_steps),
    .left_last           (left_last),
    .left_full           (left_full),
    .right_steps         (right_steps),
    .right_last          (right_last),
    .right_full          (right_full),
    .left_result_valid   (left_result_valid),
    .left_result_best    (left_result_best),
    .left_result_length  (left_result_length),
    .left_result_edge    (left_result_edge),
    .right_result_valid  (right_result_valid),
    .right_result_best   (right_result_best),
    .right_result_length (right_result_length),
    .right_result_edge   (right_result_edge),
    .record_valid        (record_valid),
    .record              (record),
    .record_release      (record_release),
    .writeback_valid     (writeback_valid),
    .writeback           (writeback),
    .extender_idle       (extender_idle)
  );

  // HSP OUTPUT
  hsp_output u_hsp_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .threshold      (threshold),
    .record_valid   (record_valid),
    .record         (record),
    .record_release (record_release),
    .hsp_valid      (hsp_valid),
    .hsp_ready      (hsp_ready),
    .hsp_data       (hsp_data),
    .hsp_sent       (hsp_sent)
  );

  // ASSERTIONS
  no_write_into_shifting_set0: assert property (@(posedge clk) disable iff (!rst_n)
    !(set_shift[0] && (set_write_enable[0] != '0)));
  no_write_into_shifting_set1: assert property (@(posedge clk) disable iff (!rst_n)
    !(set_shift[1] && (set_write_enable[1] != '0)));

endmodule
