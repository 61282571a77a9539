module extender_proof
  import hsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [10:0]  query_length,
  input  logic [7:0]   xdrop,
  input  logic [15:0]  threshold,
  input  logic         query_write_valid,
  input  logic [7:0]   query_write_address,
  input  logic [31:0]  query_write_data,
  input  logic [3:0]   query_write_mask,
  input  logic         matrix_write_valid,
  input  logic [9:0]   matrix_write_address,
  input  logic [7:0]   matrix_write_data,
  input  logic         subj_valid,
  input  logic [63:0]  subj_data,
  input  logic         subj_last,
  input  logic         hold_subject,
  input  logic         trigger_valid,
  input  trigger_t     trigger,
  input  logic         hsp_ready
);

  logic         old_subj_ready;
  logic [1:0]   old_slot_loaded;
  logic [10:0]  old_slot_length0;
  logic [10:0]  old_slot_length1;
  logic         old_trigger_ready;
  logic         old_writeback_valid;
  writeback_t   old_writeback;
  logic         old_extender_idle;
  logic         old_hsp_sent;
  logic         old_hsp_valid;
  logic [63:0]  old_hsp_data;
  logic         gated_subj_ready;
  logic [1:0]   gated_slot_loaded;
  logic [10:0]  gated_slot_length0;
  logic [10:0]  gated_slot_length1;
  logic         gated_trigger_ready;
  logic         gated_writeback_valid;
  writeback_t   gated_writeback;
  logic         gated_extender_idle;
  logic         gated_hsp_sent;
  logic         gated_hsp_valid;
  logic [63:0]  gated_hsp_data;

  extender_old u_old (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .subj_ready           (old_subj_ready),
    .subj_data            (subj_data),
    .subj_last            (subj_last),
    .hold_subject         (hold_subject),
    .slot_loaded          (old_slot_loaded),
    .slot_length0         (old_slot_length0),
    .slot_length1         (old_slot_length1),
    .trigger_valid        (trigger_valid),
    .trigger_ready        (old_trigger_ready),
    .trigger              (trigger),
    .writeback_valid      (old_writeback_valid),
    .writeback            (old_writeback),
    .extender_idle        (old_extender_idle),
    .hsp_sent             (old_hsp_sent),
    .hsp_valid            (old_hsp_valid),
    .hsp_ready            (hsp_ready),
    .hsp_data             (old_hsp_data)
  );

  extender u_gated (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .subj_ready           (gated_subj_ready),
    .subj_data            (subj_data),
    .subj_last            (subj_last),
    .hold_subject         (hold_subject),
    .slot_loaded          (gated_slot_loaded),
    .slot_length0         (gated_slot_length0),
    .slot_length1         (gated_slot_length1),
    .trigger_valid        (trigger_valid),
    .trigger_ready        (gated_trigger_ready),
    .trigger              (trigger),
    .writeback_valid      (gated_writeback_valid),
    .writeback            (gated_writeback),
    .extender_idle        (gated_extender_idle),
    .hsp_sent             (gated_hsp_sent),
    .hsp_valid            (gated_hsp_valid),
    .hsp_ready            (hsp_ready),
    .hsp_data             (gated_hsp_data)
  );

  // STAGES THAT HOLD BETWEEN GROUPS
  xdrop_stage_check u_left_stages (
    .valid3           (u_old.u_left_unit.valid_q[3]),
    .valid4           (u_old.u_left_unit.valid_q[4]),
    .valid5           (u_old.u_left_unit.valid_q[5]),
    .active7          (u_old.u_left_unit.active7_q),
    .active8          (u_old.u_left_unit.active8_q),
    .old_prefix1      (u_old.u_left_unit.prefix1_q),
    .gated_prefix1    (u_gated.u_left_unit.prefix1_q),
    .old_later2       (u_old.u_left_unit.later_q),
    .gated_later2     (u_gated.u_left_unit.later_q),
    .old_prefix2      (u_old.u_left_unit.prefix2_q),
    .gated_prefix2    (u_gated.u_left_unit.prefix2_q),
    .old_limit2       (u_old.u_left_unit.limit2_q),
    .gated_limit2     (u_gated.u_left_unit.limit2_q),
    .old_fall2        (u_old.u_left_unit.fall2_q),
    .gated_fall2      (u_gated.u_left_unit.fall2_q),
    .old_rise3        (u_old.u_left_unit.rise3_q),
    .gated_rise3      (u_gated.u_left_unit.rise3_q),
    .old_inner3       (u_old.u_left_unit.inner3_q),
    .gated_inner3     (u_gated.u_left_unit.inner3_q),
    .old_peak3        (u_old.u_left_unit.peak3_q),
    .gated_peak3      (u_gated.u_left_unit.peak3_q),
    .old_peak_fall3   (u_old.u_left_unit.peak_fall3_q),
    .gated_peak_fall3 (u_gated.u_left_unit.peak_fall3_q),
    .old_prefix3      (u_old.u_left_unit.prefix3_q),
    .gated_prefix3    (u_gated.u_left_unit.prefix3_q),
    .old_limit3       (u_old.u_left_unit.limit3_q),
    .gated_limit3     (u_gated.u_left_unit.limit3_q),
    .old_step7        ({u_old.u_left_unit.first7_q,
                        u_old.u_left_unit.last7_q,
                        u_old.u_left_unit.full7_q,
                        u_old.u_left_unit.step7_q,
                        u_old.u_left_unit.inner7_q,
                        u_old.u_left_unit.reach7_q,
                        u_old.u_left_unit.rise7_q,
                        u_old.u_left_unit.above7_q,
                        u_old.u_left_unit.sum7_q,
                        u_old.u_left_unit.group7_q}),
    .gated_step7      ({u_gated.u_left_unit.first7_q,
                        u_gated.u_left_unit.last7_q,
                        u_gated.u_left_unit.full7_q,
                        u_gated.u_left_unit.step7_q,
                        u_gated.u_left_unit.inner7_q,
                        u_gated.u_left_unit.reach7_q,
                        u_gated.u_left_unit.rise7_q,
                        u_gated.u_left_unit.above7_q,
                        u_gated.u_left_unit.sum7_q,
                        u_gated.u_left_unit.group7_q}),
    .old_prefix7      (u_old.u_left_unit.prefix7_q),
    .gated_prefix7    (u_gated.u_left_unit.prefix7_q),
    .old_step8        ({u_old.u_left_unit.done8_q,
                        u_old.u_left_unit.edge8_q,
                        u_old.u_left_unit.first8_q,
                        u_old.u_left_unit.any_best8_q,
                        u_old.u_left_unit.best_step8_q,
                        u_old.u_left_unit.best_prefix8_q,
                        u_old.u_left_unit.sum8_q,
                        u_old.u_left_unit.group8_q}),
    .gated_step8      ({u_gated.u_left_unit.done8_q,
                        u_gated.u_left_unit.edge8_q,
                        u_gated.u_left_unit.first8_q,
                        u_gated.u_left_unit.any_best8_q,
                        u_gated.u_left_unit.best_step8_q,
                        u_gated.u_left_unit.best_prefix8_q,
                        u_gated.u_left_unit.sum8_q,
                        u_gated.u_left_unit.group8_q})
  );

  xdrop_stage_check u_right_stages (
    .valid3           (u_old.u_right_unit.valid_q[3]),
    .valid4           (u_old.u_right_unit.valid_q[4]),
    .valid5           (u_old.u_right_unit.valid_q[5]),
    .active7          (u_old.u_right_unit.active7_q),
    .active8          (u_old.u_right_unit.active8_q),
    .old_prefix1      (u_old.u_right_unit.prefix1_q),
    .gated_prefix1    (u_gated.u_right_unit.prefix1_q),
    .old_later2       (u_old.u_right_unit.later_q),
    .gated_later2     (u_gated.u_right_unit.later_q),
    .old_prefix2      (u_old.u_right_unit.prefix2_q),
    .gated_prefix2    (u_gated.u_right_unit.prefix2_q),
    .old_limit2       (u_old.u_right_unit.limit2_q),
    .gated_limit2     (u_gated.u_right_unit.limit2_q),
    .old_fall2        (u_old.u_right_unit.fall2_q),
    .gated_fall2      (u_gated.u_right_unit.fall2_q),
    .old_rise3        (u_old.u_right_unit.rise3_q),
    .gated_rise3      (u_gated.u_right_unit.rise3_q),
    .old_inner3       (u_old.u_right_unit.inner3_q),
    .gated_inner3     (u_gated.u_right_unit.inner3_q),
    .old_peak3        (u_old.u_right_unit.peak3_q),
    .gated_peak3      (u_gated.u_right_unit.peak3_q),
    .old_peak_fall3   (u_old.u_right_unit.peak_fall3_q),
    .gated_peak_fall3 (u_gated.u_right_unit.peak_fall3_q),
    .old_prefix3      (u_old.u_right_unit.prefix3_q),
    .gated_prefix3    (u_gated.u_right_unit.prefix3_q),
    .old_limit3       (u_old.u_right_unit.limit3_q),
    .gated_limit3     (u_gated.u_right_unit.limit3_q),
    .old_step7        ({u_old.u_right_unit.first7_q,
                        u_old.u_right_unit.last7_q,
                        u_old.u_right_unit.full7_q,
                        u_old.u_right_unit.step7_q,
                        u_old.u_right_unit.inner7_q,
                        u_old.u_right_unit.reach7_q,
                        u_old.u_right_unit.rise7_q,
                        u_old.u_right_unit.above7_q,
                        u_old.u_right_unit.sum7_q,
                        u_old.u_right_unit.group7_q}),
    .gated_step7      ({u_gated.u_right_unit.first7_q,
                        u_gated.u_right_unit.last7_q,
                        u_gated.u_right_unit.full7_q,
                        u_gated.u_right_unit.step7_q,
                        u_gated.u_right_unit.inner7_q,
                        u_gated.u_right_unit.reach7_q,
                        u_gated.u_right_unit.rise7_q,
                        u_gated.u_right_unit.above7_q,
                        u_gated.u_right_unit.sum7_q,
                        u_gated.u_right_unit.group7_q}),
    .old_prefix7      (u_old.u_right_unit.prefix7_q),
    .gated_prefix7    (u_gated.u_right_unit.prefix7_q),
    .old_step8        ({u_old.u_right_unit.done8_q,
                        u_old.u_right_unit.edge8_q,
                        u_old.u_right_unit.first8_q,
                        u_old.u_right_unit.any_best8_q,
                        u_old.u_right_unit.best_step8_q,
                        u_old.u_right_unit.best_prefix8_q,
                        u_old.u_right_unit.sum8_q,
                        u_old.u_right_unit.group8_q}),
    .gated_step8      ({u_gated.u_right_unit.done8_q,
                        u_gated.u_right_unit.edge8_q,
                        u_gated.u_right_unit.first8_q,
                        u_gated.u_right_unit.any_best8_q,
                        u_gated.u_right_unit.best_step8_q,
                        u_gated.u_right_unit.best_prefix8_q,
                        u_gated.u_right_unit.sum8_q,
                        u_gated.u_right_unit.group8_q})
  );



  // PORTS
  always_comb begin
    same_subj_ready: assert (gated_subj_ready == old_subj_ready);
    same_slot_loaded: assert (gated_slot_loaded == old_slot_loaded);
    same_slot_length0: assert (gated_slot_length0 == old_slot_length0);
    same_slot_length1: assert (gated_slot_length1 == old_slot_length1);
    same_trigger_ready: assert (gated_trigger_ready == old_trigger_ready);
    same_writeback_valid: assert (gated_writeback_valid == old_writeback_valid);
    same_writeback: assert (gated_writeback == old_writeback);
    same_extender_idle: assert (gated_extender_idle == old_extender_idle);
    same_hsp_sent: assert (gated_hsp_sent == old_hsp_sent);
    same_hsp_valid: assert (gated_hsp_valid == old_hsp_valid);
    same_hsp_data: assert (gated_hsp_data == old_hsp_data);
 end

endmodule
