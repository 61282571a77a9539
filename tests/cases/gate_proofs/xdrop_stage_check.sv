module xdrop_stage_check (
  input  logic               valid3,
  input  logic               valid4,
  input  logic               valid5,
  input  logic               active7,
  input  logic               active8,
  input  logic signed [9:0]  old_prefix1 [4],
  input  logic signed [9:0]  gated_prefix1 [4],
  input  logic               old_later2 [4][4],
  input  logic               gated_later2 [4][4],
  input  logic signed [9:0]  old_prefix2 [4],
  input  logic signed [9:0]  gated_prefix2 [4],
  input  logic signed [10:0] old_limit2 [4],
  input  logic signed [10:0] gated_limit2 [4],
  input  logic signed [10:0] old_fall2 [3],
  input  logic signed [10:0] gated_fall2 [3],
  input  logic [3:0]         old_rise3,
  input  logic [3:0]         gated_rise3,
  input  logic [3:0]         old_inner3,
  input  logic [3:0]         gated_inner3,
  input  logic signed [9:0]  old_peak3,
  input  logic signed [9:0]  gated_peak3,
  input  logic [7:0]         old_peak_fall3,
  input  logic [7:0]         gated_peak_fall3,
  input  logic signed [9:0]  old_prefix3 [4],
  input  logic signed [9:0]  gated_prefix3 [4],
  input  logic signed [10:0] old_limit3 [4],
  input  logic signed [10:0] gated_limit3 [4],
  input  logic [41:0]        old_step7,      // first, last, full, step, inner, reach, rise, above, sum, group
  input  logic [41:0]        gated_step7,
  input  logic signed [9:0]  old_prefix7 [4],
  input  logic signed [9:0]  gated_prefix7 [4],
  input  logic [34:0]        old_step8,      // done, edge, first, any_best, best_step, best_prefix, sum, group
  input  logic [34:0]        gated_step8
);

  logic prefix1_same;
  logic order2_same;
  logic group3_same;
  logic step7_same;

  always_comb begin
    prefix1_same = 1'b1;
    order2_same = 1'b1;
    group3_same = (gated_rise3 == old_rise3) && (gated_inner3 == old_inner3) && (gated_peak3 == old_peak3)
               && (gated_peak_fall3 == old_peak_fall3);
    step7_same = (gated_step7 == old_step7);
    for (int i = 0; i < 4; i++) begin
      prefix1_same &= (gated_prefix1[i] == old_prefix1[i]);
      order2_same &= (gated_prefix2[i] == old_prefix2[i]) && (gated_limit2[i] == old_limit2[i]);
      group3_same &= (gated_prefix3[i] == old_prefix3[i]) && (gated_limit3[i] == old_limit3[i]);
      step7_same &= (gated_prefix7[i] == old_prefix7[i]);
      for (int j = 0; j < 4; j++) begin
        order2_same &= (gated_later2[i][j] == old_later2[i][j]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      order2_same &= (gated_fall2[i] == old_fall2[i]);
    end
  end

  // Each stage agrees with release 1.4 while the next stage reads it.
  always_comb begin
    prefix1_held: assert (!valid3 || prefix1_same);
    order2_held: assert (!valid4 || order2_same);
    group3_held: assert (!valid5 || group3_same);
    step7_held: assert (!active7 || step7_same);
    step8_held: assert (!active8 || (gated_step8 == old_step8));
  end

endmodule
