`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 40.0;

  // CLOCKS
  // Both clocks in phase, as the tester drives them in shift mode
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // DESIGN
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic hit_ready;
  logic subj_ready;
  logic hsp_valid;
  logic [63:0] hsp_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  hsp_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_mask(4'd0),
    .hit_qpos(40'd0),
    .hit_spos(40'd0),
    .hit_last(1'b0),
    .subj_valid(1'b0),
    .subj_ready(subj_ready),
    .subj_data(64'd0),
    .subj_last(1'b0),
    .hsp_valid(hsp_valid),
    .hsp_ready(1'b0),
    .hsp_data(hsp_data),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(1'b1),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERNS
  // Alternating bits, a walking one placed by the chain number and a word of
  // its own per chain, so that neither a length off by some bits nor two
  // chains crossed can repeat the expected stream.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int length [CHAINS];

  function automatic logic stream_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS)
      return 1'b0;
    return pattern[chain][index];
  endfunction

  // SHIFT
  int errors = 0;
  int longest = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("ERROR no length given for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      pattern[k][15:0] = 16'haaaa;
      pattern[k][31:16] = 16'h0001 << (2 * k + 1);
      pattern[k][63:32] = 32'h9e3779b9 * (k + 1) ^ 32'h5bd1e995;
    end

    // Inputs change on the falling edge, outputs are read just before the
    // rising edge, so cycle n carries stream bit n in and bit n - length out.
    for (int n = 0; n < longest + PATTERN_BITS + 4; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stream_bit(k, n);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k] && n < length[k] + PATTERN_BITS + 4 && scan_out[k] !== stream_bit(k, n - length[k])) begin
          errors++;
          if (errors <= 16)
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected stream bit %0d = %b", k, n, scan_out[k],
                     n - length[k], stream_bit(k, n - length[k]));
        end
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d length %0d checked over %0d bits", k, length[k], PATTERN_BITS + 4);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL (%0d wrong bits)", errors);
    $finish;
  end

endmodule
