// Two-flop synchroniser of one level into this clock domain.
module sync_bit (
  input  logic clk,
  input  logic level,
  output logic sync_level
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= level;
    stage2 <= stage1;
  end

  assign sync_level = stage2;

endmodule
