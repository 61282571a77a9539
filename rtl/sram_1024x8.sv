// Wrapper of one 1024x8 dual-port SRAM macro with registered read data.
module sram_1024x8 (
  input  logic       clk,
  input  logic       p0_enable,
  input  logic       p0_write,
  input  logic [9:0] p0_address,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic       p1_enable,
  input  logic [9:0] p1_address,
  output logic [7:0] p1_rdata
);

  logic [7:0] p0_dout;
  logic [7:0] p1_dout;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (1'b1),
    .addr0  (p0_address),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~p1_enable),
    .addr1  (p1_address),
    .dout1  (p1_dout)
  );

  // Read data leaves the macro after the falling edge, so it is captured
  // here, next to the pins, before any logic sees it.
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule
