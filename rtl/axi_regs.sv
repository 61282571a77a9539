// AXI4-Lite slave and the engine's register block, joined by a four-phase handshake.
module axi_regs #(
  parameter int REACH = 64
) (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        core_running,      // core reset released, seen through this domain's synchroniser
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_in_reset,      // AXI reset asserted, seen through this domain's synchroniser

  output logic        run,
  output logic        run_next,
  output logic [10:0] query_length,
  output logic [7:0]  xdrop,
  output logic [15:0] threshold,
  output logic        query_write_valid,
  output logic [7:0]  query_write_address,
  output logic [31:0] query_write_data,
  output logic [3:0]  query_write_mask,
  output logic        matrix_write_valid,
  output logic [9:0]  matrix_write_address,
  output logic [7:0]  matrix_write_data,

  input  logic        busy,
  input  logic        clearing,
  input  logic [2:0]  hits_taken,
  input  logic [2:0]  triggers_decided,
  input  logic        hsp_sent,
  input  logic        subject_taken
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Handshake between the domains. The clocks are phase aligned and timed together, so
  // these are ordinary timed paths. req and ack are cleared only synchronously, so
  // neither domain ever samples a transition caused by the other domain's reset.
  logic        req;
  logic        req_write;
  logic [9:0]  req_address;
  logic        ack;
  logic [1:0]  ack_resp;
  logic [31:0] ack_data;

  // AXI CHANNEL CAPTURE
  logic        core_stop;
  logic        aw_full;
  logic [9:0]  aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [9:0]  ar_address;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;
  assign aw_full_next = (aw_full & ~write_done) | aw_take;
  assign w_full_next = (w_full & ~write_done) | w_take;
  assign ar_full_next = (ar_full & ~read_done) | ar_take;

  // The readies fall in the same cycle as core_stop rises, so nothing is accepted while it is seen.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_stop <= 1'b1;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      core_stop <= ~core_running;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axi_awready <= ~aw_full_next & core_running;
      s_axi_wready <= ~w_full_next & core_running;
      s_axi_arready <= ~ar_full_next & core_running;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr[11:2];
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr[11:2];
    end
  end

  // Write data stays here until the response, so the core reads it from these flops.
  logic w_clk;

  clock_gate u_w_gate (
    .clk       (s_axi_aclk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strobe <= s_axi_wstrb;
  end

  // AXI REQUEST AND RESPONSE
  // A transaction that was accepted while the core reset was seen, or whose request
  // is still open when it is seen, answers SLVERR and is never forwarded.
  logic write_sent;
  logic read_sent;
  logic write_poison;
  logic read_poison;
  logic write_ready;
  logic read_ready;
  logic handshake_idle;
  logic response_taken;
  logic request_abort;
  logic start_write;
  logic start_read;
  logic refuse_write;
  logic refuse_read;
  logic read_response;

  assign write_ready = aw_full & w_full & ~write_sent;
  assign read_ready = ar_full & ~read_sent;
  assign handshake_idle = ~req & ~ack;
  assign response_taken = req & ack;
  assign request_abort = req & ~ack & core_stop;
  assign refuse_write = handshake_idle & write_ready & (write_poison | core_stop);
  assign start_write = handshake_idle & write_ready & ~write_poison & ~core_stop;
  assign refuse_read = handshake_idle & ~write_ready & read_ready & (read_poison | core_stop);
  assign start_read = handshake_idle & ~write_ready & read_ready & ~read_poison & ~core_stop;
  assign read_response = refuse_read | ((response_taken | request_abort) & ~req_write);

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      req <= 1'b0;
    end else if (start_write | start_read) begin
      req <= 1'b1;
    end else if (response_taken | request_abort) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (start_write | start_read) begin
      req_write <= start_write;
      req_address <= start_write ? aw_address : ar_address;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_sent <= 1'b0;
      read_sent <= 1'b0;
      write_poison <= 1'b0;
      read_poison <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      if (write_done) begin
        write_sent <= 1'b0;
        write_poison <= 1'b0;
      end else if (start_write | refuse_write) begin
        write_sent <= 1'b1;
      end else if (core_stop & (aw_full | w_full) & ~write_sent) begin
        write_poison <= 1'b1;
      end
      if (read_done) begin
        read_sent <= 1'b0;
        read_poison <= 1'b0;
      end else if (start_read | refuse_read) begin
        read_sent <= 1'b1;
      end else if (core_stop & ar_full & ~read_sent) begin
        read_poison <= 1'b1;
      end

      if (write_done) begin
        s_axi_bvalid <= 1'b0;
      end else if (refuse_write | ((response_taken | request_abort) & req_write)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response_taken ? ack_resp : SLVERR;
      end
      if (read_done) begin
        s_axi_rvalid <= 1'b0;
      end else if (read_response) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response_taken ? ack_resp : SLVERR;
      end
    end
  end

  logic r_clk;

  clock_gate u_r_gate (
    .clk       (s_axi_aclk),
    .enable    (read_response),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    s_axi_rdata <= response_taken ? ack_data : 32'd0;
  end

  // CORE ADDRESS DECODE
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] QUERY_LENGTH = 10'h002;
  localparam logic [9:0] XDROP = 10'h003;
  localparam logic [9:0] THRESHOLD = 10'h004;
  localparam logic [9:0] HIT_COUNT = 10'h005;
  localparam logic [9:0] TRIGGER_COUNT = 10'h006;
  localparam logic [9:0] HSP_COUNT = 10'h007;
  localparam logic [9:0] SUBJECT_COUNT = 10'h008;
  localparam logic [9:0] PARAMETERS = 10'h009;

  logic [9:0]  word_address;
  logic        request_write;
  logic        in_registers;
  logic        in_query;
  logic        in_matrix;
  logic        stopped;
  logic        stopped_q;
  logic [31:0] register_data;
  logic        register_readable;
  logic        register_writable;
  logic        register_guarded;
  logic [31:0] hit_count;
  logic [31:0] trigger_count;
  logic [31:0] hsp_count;
  logic [31:0] subject_count;

  // A request is decided in the cycle in which the slave starts it, before req is
  // seen, to gain back the cycle that the commit below takes.
  assign word_address = req ? req_address : (start_write ? aw_address : ar_address);
  assign request_write = req ? req_write : start_write;
  assign in_registers = word_address[9:8] == 2'b00;
  assign in_query = word_address[9:8] == 2'b01;
  assign in_matrix = word_address[9:8] == 2'b10;
  assign stopped = ~run & ~busy;

  // The core reset clears run and sets busy without a clock, so write requests are
  // judged from a copy taken at the edge before.
  always_ff @(posedge clk) begin
    stopped_q <= stopped;
  end

  always_comb begin
    register_data = 32'd0;
    register_readable = in_registers;
    register_writable = 1'b0;
    register_guarded = 1'b0;
    case (word_address)
      CONTROL: begin
        register_data = {31'd0, run};
        register_writable = 1'b1;
      end
      STATUS: begin
        register_data = {29'd0, stopped, clearing, busy};
      end
      QUERY_LENGTH: begin
        register_data = {21'd0, query_length};
        register_writable = 1'b1;
        register_guarded = 1'b1;
      end
      XDROP: begin
        register_data = {24'd0, xdrop};
        register_writable = 1'b1;
        register_guarded = 1'b1;
      end
      THRESHOLD: begin
        register_data = {16'd0, threshold};
        register_writable = 1'b1;
        register_guarded = 1'b1;
      end
      HIT_COUNT: begin
        register_data = hit_count;
      end
      TRIGGER_COUNT: begin
        register_data = trigger_count;
      end
      HSP_COUNT: begin
        register_data = hsp_count;
      end
      SUBJECT_COUNT: begin
        register_data = subject_count;
      end
      PARAMETERS: begin
        register_data = 32'(REACH);
      end
      default: begin
        register_readable = 1'b0;
      end
    endcase
  end

  // CORE REQUEST HANDLING
  // A request is decided at one edge and committed at the next, and only the commit
  // looks at rst_n. The reset fall reaches the decision's inputs in no set order, so
  // one flop per kind of request (ack, matrix_busy or query_write_valid) samples it.
  // When that flop sees rst_n high, the fall came after the decision's inputs were
  // captured, and the response matches what was performed. A matrix word is written
  // as four single-entry writes, one per cycle, before the acknowledge. A query or
  // matrix write that has started is finished whole under either reset, so the
  // registers that carry it have no asynchronous clear.
  logic       request;
  logic       write_allowed;
  logic       decided;           // request decided at the last edge
  logic       decided_query;
  logic       decided_matrix;
  logic [7:0] decided_word;      // query or matrix word of the decided request
  logic       commit;
  logic       matrix_busy;
  logic [1:0] matrix_byte;
  logic       matrix_end;
  logic       register_write;
  logic [5:0] reset_history;     // rst_n over the last six cycles
  logic       matrix_clear;

  assign request = (req ? ~ack : (start_write | start_read)) & ~decided & ~matrix_busy & ~query_write_valid & ~axi_in_reset;
  assign write_allowed = in_registers ? (register_writable & register_readable & (~register_guarded | stopped_q))
                                      : ((in_query | in_matrix) & stopped_q);
  assign register_write = request & request_write & in_registers & write_allowed;
  assign matrix_end = matrix_busy & (matrix_byte == 2'd3);
  assign commit = decided & rst_n;

  always_ff @(posedge clk) begin
    decided <= request;
    decided_query <= request_write & in_query & write_allowed;
    decided_matrix <= request_write & in_matrix & write_allowed;
    if (request) begin
      decided_word <= word_address[7:0];
    end
  end

  // A memory write is acknowledged from its own registers, with OKAY, so that the
  // response follows the write that was issued.
  always_ff @(posedge clk) begin
    if (axi_in_reset) begin
      ack <= 1'b0;
    end else if (commit & ~decided_query & ~decided_matrix) begin
      ack <= 1'b1;
    end else if (query_write_valid | matrix_end) begin
      ack <= 1'b1;
    end else if (~req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_write_valid | matrix_end) begin
      ack_resp <= OKAY;
    end else if (request) begin
      if (request_write) begin
        ack_resp <= write_allowed ? OKAY : SLVERR;
      end else begin
        ack_resp <= register_readable ? OKAY : SLVERR;
      end
    end
    if (request) begin
      ack_data <= (~request_write & register_readable) ? register_data : 32'd0;
    end
  end

  // The sequencer is cleared once rst_n has been low for six cycles, two cycles
  // after a word started at the fall of rst_n has ended. This also sets it at power-up.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], rst_n};
  end

  assign matrix_clear = ~rst_n & ~reset_history[5];

  always_ff @(posedge clk) begin
    if (matrix_clear) begin
      matrix_busy <= 1'b0;
      matrix_byte <= 2'd0;
    end else begin
      if (commit & decided_matrix) begin
        matrix_busy <= 1'b1;
      end else if (matrix_byte == 2'd3) begin
        matrix_busy <= 1'b0;
      end
      matrix_byte <= matrix_busy ? matrix_byte + 2'd1 : 2'd0;
    end
    query_write_valid <= commit & decided_query;
    matrix_write_valid <= matrix_busy & w_strobe[matrix_byte];
  end

  always_ff @(posedge clk) begin
    query_write_address <= decided_word;
    query_write_data <= w_data;
    query_write_mask <= w_strobe;
    matrix_write_address <= {decided_word, matrix_byte};
    matrix_write_data <= w_data[8*matrix_byte +: 8];
  end

  // REGISTERS
  assign run_next = (register_write & (word_address == CONTROL) & w_strobe[0]) ? w_data[0] : run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      query_length <= 11'd0;
      xdrop <= 8'h14;
      threshold <= 16'd0;
    end else begin
      run <= run_next;
      if (register_write & (word_address == QUERY_LENGTH)) begin
        if (w_strobe[0]) begin
          query_length[7:0] <= w_data[7:0];
        end
        if (w_strobe[1]) begin
          query_length[10:8] <= w_data[10:8];
        end
      end
      if (register_write & (word_address == XDROP) & w_strobe[0]) begin
        xdrop <= w_data[7:0];
      end
      if (register_write & (word_address == THRESHOLD)) begin
        if (w_strobe[0]) begin
          threshold[7:0] <= w_data[7:0];
        end
        if (w_strobe[1]) begin
          threshold[15:8] <= w_data[15:8];
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= 32'd0;
      trigger_count <= 32'd0;
      hsp_count <= 32'd0;
      subject_count <= 32'd0;
    end else begin
      hit_count <= hit_count + {29'd0, hits_taken};
      trigger_count <= trigger_count + {29'd0, triggers_decided};
      hsp_count <= hsp_count + {31'd0, hsp_sent};
      subject_count <= subject_count + {31'd0, subject_taken};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (!query_write_valid || !run));
  assert property (@(posedge s_axi_aclk) disable iff (!axi_rst_n) (!s_axi_bvalid || aw_full));

endmodule
