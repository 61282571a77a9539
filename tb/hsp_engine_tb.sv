`timescale 1ns/1ps

module hsp_engine_tb;

  import hsp_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] QUERY_LENGTH = 12'h008;
  localparam logic [11:0] XDROP = 12'h00c;
  localparam logic [11:0] THRESHOLD = 12'h010;
  localparam logic [11:0] HIT_COUNT = 12'h014;
  localparam logic [11:0] TRIGGER_COUNT = 12'h018;
  localparam logic [11:0] HSP_COUNT = 12'h01c;
  localparam logic [11:0] SUBJECT_COUNT = 12'h020;
  localparam logic [11:0] PARAMETERS = 12'h024;
  localparam logic [11:0] QUERY_WINDOW = 12'h400;
  localparam logic [11:0] MATRIX_WINDOW = 12'h800;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int CLEAR_CYCLES = 256;

  // CLOCKS
  real period_ns = 12.5;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  longint cycle = 0;
  longint axi_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge s_axi_aclk)
    axi_cycle <= axi_cycle + 1;

  // PORTS
  logic rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [3:0] hit_mask = '0;
  logic [39:0] hit_qpos = '0;
  logic [39:0] hit_spos = '0;
  logic hit_last = 1'b0;
  logic subj_valid = 1'b0;
  logic subj_ready;
  logic [63:0] subj_data = '0;
  logic subj_last = 1'b0;
  logic hsp_valid;
  logic hsp_ready = 1'b0;
  logic [63:0] hsp_data;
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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hsp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_mask(hit_mask),
    .hit_qpos(hit_qpos),
    .hit_spos(hit_spos),
    .hit_last(hit_last),
    .subj_valid(subj_valid),
    .subj_ready(subj_ready),
    .subj_data(subj_data),
    .subj_last(subj_last),
    .hsp_valid(hsp_valid),
    .hsp_ready(hsp_ready),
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REFERENCE MODEL
  hsp_model model = new();

  // RANDOM SOURCE
  // Own generator, so that a run draws the same stimulus in every simulator.
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    if (high <= low)
      return low;
    span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Second stream for per-cycle handshake choices, so that the stimulus
  // does not depend on how many cycles the design took.
  longint unsigned handshake_state = 64'h9e3779b97f4a7c15;

  function automatic int handshake_range(int low, int high);
    int unsigned span;
    handshake_state = handshake_state ^ (handshake_state << 13);
    handshake_state = handshake_state ^ (handshake_state >> 7);
    handshake_state = handshake_state ^ (handshake_state << 17);
    if (high <= low)
      return low;
    span = high - low + 1;
    return low + int'(handshake_state[63:32] % span);
  endfunction

  function automatic int modulo(int value, int divisor);
    int result;
    result = value % divisor;
    if (result < 0)
      result += divisor;
    return result;
  endfunction

  // ERRORS
  int error_count = 0;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CHECK ENABLES
  bit checks_on = 1'b0;            // reset has acted on the outputs
  longint core_release_cycle = 0;  // rst_n rose before this clk cycle
  longint core_fall_axi_cycle = 0;
  longint core_release_axi_cycle = 0;
  bit core_in_reset = 1'b0;

  `include "hsp_tb_streams.svh"
  `include "hsp_tb_axi.svh"
  `include "hsp_tb_common.svh"
  `include "hsp_tb_stimulus.svh"
  `include "hsp_tb_tests.svh"
  `include "hsp_tb_cases.svh"
  `include "hsp_tb_cuts.svh"
  `include "hsp_tb_status.svh"

  // WATCHDOG
  longint watchdog_cycles = 200000;

  initial begin : watchdog
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    $display("[%0t] ERROR watchdog: %s still running after %0d cycles", $time, test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SELECTION
  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = 64'h2545f4914f6cdd1d ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    for (int i = 0; i < 8; i++)
      void'(random_word());
    handshake_state = handshake_state ^ (64'(seed) << 32);
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": watchdog_cycles = 60000;
      "subject_boundary": watchdog_cycles = 240000;
      "core_reset": watchdog_cycles = 160000;
      default: watchdog_cycles = 80000;
    endcase

    apply_initial_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "same_word": test_same_word();
      "writeback_window": test_writeback_window();
      "bank_conflict": test_bank_conflict();
      "backpressure": test_backpressure();
      "subject_boundary": test_subject_boundary();
      "axi_access": test_axi_access();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    note($sformatf("register reads checked: %0d counters, %0d STATUS; base wraps at the port: %0d",
                   counter_reads_checked, status_reads_checked, port_wraps));
    note($sformatf("%s ends after %0d cycles with %0d errors", test_name, cycle, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
