module xdrop_unit_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  xdrop,
  input  logic        group_valid,
  input  logic        group_first,
  input  logic [2:0]  group_steps,
  input  logic        group_last,
  input  logic        group_full,
  input  logic [31:0] scores
);

  logic        old_valid;
  logic [15:0] old_best;
  logic [6:0]  old_length;
  logic        old_edge;
  logic        gated_valid;
  logic [15:0] gated_best;
  logic [6:0]  gated_length;
  logic        gated_edge;

  xdrop_unit_old u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .xdrop         (xdrop),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_steps   (group_steps),
    .group_last    (group_last),
    .group_full    (group_full),
    .scores        (scores),
    .result_valid  (old_valid),
    .result_best   (old_best),
    .result_length (old_length),
    .result_edge   (old_edge)
  );

  xdrop_unit u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .xdrop         (xdrop),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_steps   (group_steps),
    .group_last    (group_last),
    .group_full    (group_full),
    .scores        (scores),
    .result_valid  (gated_valid),
    .result_best   (gated_best),
    .result_length (gated_length),
    .result_edge   (gated_edge)
  );

  // STAGES THAT HOLD BETWEEN GROUPS
  // A gated stage keeps its last group while the ungated one loads every
  // cycle, so the two agree only while the next stage reads the stage.
  xdrop_stage_check u_stages (
    .valid3           (u_old.valid_q[3]),
    .valid4           (u_old.valid_q[4]),
    .valid5           (u_old.valid_q[5]),
    .active7          (u_old.active7_q),
    .active8          (u_old.active8_q),
    .old_prefix1      (u_old.prefix1_q),
    .gated_prefix1    (u_gated.prefix1_q),
    .old_later2       (u_old.later_q),
    .gated_later2     (u_gated.later_q),
    .old_prefix2      (u_old.prefix2_q),
    .gated_prefix2    (u_gated.prefix2_q),
    .old_limit2       (u_old.limit2_q),
    .gated_limit2     (u_gated.limit2_q),
    .old_fall2        (u_old.fall2_q),
    .gated_fall2      (u_gated.fall2_q),
    .old_rise3        (u_old.rise3_q),
    .gated_rise3      (u_gated.rise3_q),
    .old_inner3       (u_old.inner3_q),
    .gated_inner3     (u_gated.inner3_q),
    .old_peak3        (u_old.peak3_q),
    .gated_peak3      (u_gated.peak3_q),
    .old_peak_fall3   (u_old.peak_fall3_q),
    .gated_peak_fall3 (u_gated.peak_fall3_q),
    .old_prefix3      (u_old.prefix3_q),
    .gated_prefix3    (u_gated.prefix3_q),
    .old_limit3       (u_old.limit3_q),
    .gated_limit3     (u_gated.limit3_q),
    .old_step7        ({u_old.first7_q, u_old.last7_q, u_old.full7_q, u_old.step7_q,
                        u_old.inner7_q, u_old.reach7_q, u_old.rise7_q, u_old.above7_q,
                        u_old.sum7_q, u_old.group7_q}),
    .gated_step7      ({u_gated.first7_q, u_gated.last7_q, u_gated.full7_q, u_gated.step7_q,
                        u_gated.inner7_q, u_gated.reach7_q, u_gated.rise7_q, u_gated.above7_q,
                        u_gated.sum7_q, u_gated.group7_q}),
    .old_prefix7      (u_old.prefix7_q),
    .gated_prefix7    (u_gated.prefix7_q),
    .old_step8        ({u_old.done8_q, u_old.edge8_q, u_old.first8_q, u_old.any_best8_q,
                        u_old.best_step8_q, u_old.best_prefix8_q, u_old.sum8_q, u_old.group8_q}),
    .gated_step8      ({u_gated.done8_q, u_gated.edge8_q, u_gated.first8_q, u_gated.any_best8_q,
                        u_gated.best_step8_q, u_gated.best_prefix8_q, u_gated.sum8_q,
                        u_gated.group8_q})
  );

  // PORTS
  // extend_control takes a direction result only with its result_valid.
  always_comb begin
    same_valid: assert (gated_valid == old_valid);
    same_result: assert (!old_valid || ((gated_best == old_best) && (gated_length == old_length) && (gated_edge == old_edge)));
  end

endmodule
