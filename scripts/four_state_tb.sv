`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS = 12.5;
  localparam int CLEAR_LIMIT = 600;
  localparam int IDLE_CYCLES = 200;

  // CLOCKS
  // s_axi_aclk rises with every other clk edge
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  // Every input is known from the start, every register and memory is not
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic hit_ready;
  logic subj_ready;
  logic hsp_valid;
  logic [63:0] hsp_data;
  logic [7:0] scan_out;

  hsp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .hsp_ready(1'b1),
    .hsp_data(hsp_data),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  wire [7:0] controls = {hit_ready, subj_ready, hsp_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid};

  // Outputs are sampled just before each clk edge, once the resets have acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown(controls))
        fail($sformatf("unknown control output: hit_ready %b subj_ready %b hsp_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                       hit_ready, subj_ready, hsp_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                       s_axi_bvalid, s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown s_axi_bresp while s_axi_bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("unknown read response %b %h while s_axi_rvalid", s_axi_rresp, s_axi_rdata));
    end
  end

  // AXI MASTER
  // Requests change on the falling edge of s_axi_aclk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge s_axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < 50) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      @(negedge s_axi_aclk);
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < 50) begin
      @(negedge s_axi_aclk);
      waited++;
    end
    response = s_axi_bresp;
    @(posedge s_axi_aclk);
    #1;
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= 50)
      fail($sformatf("write to %h never answered", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge s_axi_aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < 50) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      @(negedge s_axi_aclk);
      waited++;
    end
    while (s_axi_rvalid !== 1'b1 && waited < 50) begin
      @(negedge s_axi_aclk);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge s_axi_aclk);
    #1;
    s_axi_rready = 1'b0;
    s_axi_arvalid = 1'b0;
    if (waited >= 50)
      fail($sformatf("read of %h never answered", address));
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic [1:0] response;
  longint start;

  initial begin
    // Both resets fall before the first edge and stay low for 12 clk cycles
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (controls !== 8'd0)
      fail($sformatf("control outputs %b during reset, expected all low", controls));
    checking = 1'b1;
    repeat (10) @(posedge clk);
    #(CLK_NS * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Table clear, seen through STATUS.clearing
    start = cycle;
    do begin
      axi_read(12'h004, data, response);
    end while (data[1] !== 1'b0 && cycle - start < CLEAR_LIMIT);
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS %h: table clear never ended", data));
    $display("[%0t] table clear over after %0d cycles, STATUS %h", $time, cycle - start, data);

    // Idle traffic: registers, run on and off, no beats offered
    axi_write(12'h00c, 32'h20, response);
    axi_write(12'h010, 32'h10, response);
    axi_read(12'h024, data, response);
    axi_write(12'h000, 32'h1, response);
    start = cycle;
    while (cycle - start < IDLE_CYCLES) begin
      axi_read(12'h004, data, response);
      axi_read(12'h014, data, response);
      axi_write(12'h3fc, 32'h0, response);
    end
    axi_write(12'h000, 32'h0, response);
    repeat (20) @(posedge clk);
    axi_read(12'h004, data, response);
    $display("[%0t] STATUS %h after the idle traffic", $time, data);

    $display("[%0t] control outputs checked over %0d clk cycles", $time, cycle);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_NS * 20000);
    $display("ERROR watchdog");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
