module hsp_output_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] threshold,
  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        hsp_ready
);

  logic [1:0]  old_release;
  logic        old_valid;
  logic [63:0] old_data;
  logic        old_sent;
  logic [1:0]  gated_release;
  logic        gated_valid;
  logic [63:0] gated_data;
  logic        gated_sent;

  hsp_output_old u_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .threshold      (threshold),
    .record_valid   (record_valid),
    .record         (record),
    .record_release (old_release),
    .hsp_valid      (old_valid),
    .hsp_ready      (hsp_ready),
    .hsp_data       (old_data),
    .hsp_sent       (old_sent)
  );

  hsp_output u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .threshold      (threshold),
    .record_valid   (record_valid),
    .record         (record),
    .record_release (gated_release),
    .hsp_valid      (gated_valid),
    .hsp_ready      (hsp_ready),
    .hsp_data       (gated_data),
    .hsp_sent       (gated_sent)
  );

  // PORTS
  always_comb begin
    same_release: assert (gated_release == old_release);
    same_valid: assert (gated_valid == old_valid);
    same_data: assert (gated_data == old_data);
    same_sent: assert (gated_sent == old_sent);
  end

endmodule
