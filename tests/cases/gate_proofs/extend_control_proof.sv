module extend_control_proof
  import hsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] query_length,
  input  logic [10:0] slot_length0,
  input  logic [10:0] slot_length1,
  input  logic        trigger_valid,
  input  trigger_t    trigger,
  input  logic        loader_can_take,
  input  logic        loader_busy,
  input  logic [1:0]  loaded,
  input  logic        left_result_valid,
  input  logic [15:0] old_left_best,
  input  logic [6:0]  old_left_length,
  input  logic        old_left_edge,
  input  logic [15:0] gated_left_best,
  input  logic [6:0]  gated_left_length,
  input  logic        gated_left_edge,
  input  logic        right_result_valid,
  input  logic [15:0] old_right_best,
  input  logic [6:0]  old_right_length,
  input  logic        old_right_edge,
  input  logic [15:0] gated_right_best,
  input  logic [6:0]  gated_right_length,
  input  logic        gated_right_edge,
  input  logic [1:0]  record_release
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic       trigger_ready;
    logic       take_valid;
    logic       take_set;
    logic       take_slot;
    logic [9:0] take_qpos;
    logic [9:0] take_spos;
    logic [1:0] load_allowed;
    logic       slot_free_valid;
    logic       slot_free;
    logic [1:0] set_shift;
    logic       head_select;
    logic       group_valid;
    logic       group_first;
    logic [2:0] left_steps;
    logic       left_last;
    logic       left_full;
    logic [2:0] right_steps;
    logic       right_last;
    logic       right_full;
    logic       record_valid;
    logic [63:0] record;
    logic       writeback_valid;
    writeback_t writeback;
    logic       extender_idle;
  } outputs_t;

  outputs_t old_out;
  outputs_t gated_out;

  extend_control_old u_old (
    .clk                 (clk),
    .rst_n               (rst_n),
    .query_length        (query_length),
    .slot_length0        (slot_length0),
    .slot_length1        (slot_length1),
    .trigger_valid       (trigger_valid),
    .trigger_ready       (old_out.trigger_ready),
    .trigger             (trigger),
    .take_valid          (old_out.take_valid),
    .take_set            (old_out.take_set),
    .take_slot           (old_out.take_slot),
    .take_qpos           (old_out.take_qpos),
    .take_spos           (old_out.take_spos),
    .loader_can_take     (loader_can_take),
    .loader_busy         (loader_busy),
    .load_allowed        (old_out.load_allowed),
    .loaded              (loaded),
    .slot_free_valid     (old_out.slot_free_valid),
    .slot_free           (old_out.slot_free),
    .set_shift           (old_out.set_shift),
    .head_select         (old_out.head_select),
    .group_valid         (old_out.group_valid),
    .group_first         (old_out.group_first),
    .left_steps          (old_out.left_steps),
    .left_last           (old_out.left_last),
    .left_full           (old_out.left_full),
    .right_steps         (old_out.right_steps),
    .right_last          (old_out.right_last),
    .right_full          (old_out.right_full),
    .left_result_valid   (left_result_valid),
    .left_result_best    (old_left_best),
    .left_result_length  (old_left_length),
    .left_result_edge    (old_left_edge),
    .right_result_valid  (right_result_valid),
    .right_result_best   (old_right_best),
    .right_result_length (old_right_length),
    .right_result_edge   (old_right_edge),
    .record_valid        (old_out.record_valid),
    .record              (old_out.record),
    .record_release      (record_release),
    .writeback_valid     (old_out.writeback_valid),
    .writeback           (old_out.writeback),
    .extender_idle       (old_out.extender_idle)
  );

  extend_control u_gated (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .query_length        (query_length),
    .slot_length0        (slot_length0),
    .slot_length1        (slot_length1),
    .trigger_valid       (trigger_valid),
    .trigger_ready       (gated_out.trigger_ready),
    .trigger             (trigger),
    .take_valid          (gated_out.take_valid),
    .take_set            (gated_out.take_set),
    .take_slot           (gated_out.take_slot),
    .take_qpos           (gated_out.take_qpos),
    .take_spos           (gated_out.take_spos),
    .loader_can_take     (loader_can_take),
    .loader_busy         (loader_busy),
    .load_allowed        (gated_out.load_allowed),
    .loaded              (loaded),
    .slot_free_valid     (gated_out.slot_free_valid),
    .slot_free           (gated_out.slot_free),
    .set_shift           (gated_out.set_shift),
    .head_select         (gated_out.head_select),
    .group_valid         (gated_out.group_valid),
    .group_first         (gated_out.group_first),
    .left_steps          (gated_out.left_steps),
    .left_last           (gated_out.left_last),
    .left_full           (gated_out.left_full),
    .right_steps         (gated_out.right_steps),
    .right_last          (gated_out.right_last),
    .right_full          (gated_out.right_full),
    .left_result_valid   (left_result_valid),
    .left_result_best    (gated_left_best),
    .left_result_length  (gated_left_length),
    .left_result_edge    (gated_left_edge),
    .right_result_valid  (right_result_valid),
    .right_result_best   (gated_right_best),
    .right_result_length (gated_right_length),
    .right_result_edge   (gated_right_edge),
    .record_valid        (gated_out.record_valid),
    .record              (gated_out.record),
    .record_release      (record_release),
    .writeback_valid     (gated_out.writeback_valid),
    .writeback           (gated_out.writeback),
    .extender_idle       (gated_out.extender_idle)
  );

  // DIRECTION RESULTS
  // The X-drop units agree on a result only in its valid cycle, so each
  // copy gets its own result fields, equal only there.
  always_comb begin
    left_result_given: assume (!left_result_valid || ((gated_left_best == old_left_best)
      && (gated_left_length == old_left_length) && (gated_left_edge == old_left_edge)));
    right_result_given: assume (!right_result_valid || ((gated_right_best == old_right_best)
      && (gated_right_length == old_right_length) && (gated_right_edge == old_right_edge)));
  end

  // PORTS
  always_comb begin
    same_outputs: assert (gated_out == old_out);
  end

endmodule
