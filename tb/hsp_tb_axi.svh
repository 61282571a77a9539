  // AXI MASTER
  // Tasks return the response code, -1 when an AXI reset dropped the
  // transaction and -2 on a time-out.
  localparam int AXI_DROPPED = -1;
  localparam int AXI_TIMEOUT = -2;

  int axi_ready_delay_max = 0;     // random bready and rready delays
  int axi_timeout_cycles = 3000;
  bit axi_busy = 1'b0;             // serialises tests' background accesses

  // Requests change a little after the clock edge and responses are sampled
  // on it, so that no simulator's ordering of one time step matters.
  task automatic axi_settle();
    #(period_ns * 0.15);
  endtask

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int address_delay,
                                input int data_delay, output int response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit in_reset;
    logic [1:0] response_code;
    int count;
    int done_count;
    int ready_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    done_count = 0;
    response = AXI_TIMEOUT;
    axi_settle();
    if (s_axi_aresetn !== 1'b1) begin
      response = AXI_DROPPED;
      return;
    end
    ready_delay = handshake_range(0, axi_ready_delay_max);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (address_delay == 0);
    s_axi_wvalid = (data_delay == 0);
    s_axi_bready = (ready_delay == 0);
    forever begin
      @(posedge s_axi_aclk);
      in_reset = (s_axi_aresetn !== 1'b1);
      response_taken = (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1);
      response_code = s_axi_bresp;
      address_taken = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
      data_taken = (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
      axi_settle();
      if (in_reset || s_axi_aresetn !== 1'b1) begin
        axi_idle_outputs();
        response = AXI_DROPPED;
        return;
      end
      if (response_taken) begin
        response = int'(response_code);
        s_axi_bready = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      count++;
      if (!address_done && count == address_delay)
        s_axi_awvalid = 1'b1;
      if (!data_done && count == data_delay)
        s_axi_wvalid = 1'b1;
      if (address_done && data_done) begin
        done_count++;
        if (done_count >= ready_delay)
          s_axi_bready = 1'b1;
      end
      if (count > axi_timeout_cycles) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_idle_outputs();
        return;
      end
    end
  endtask

  task automatic axi_read_full(input logic [11:0] address, output logic [31:0] data,
                               output int response);
    bit address_done;
    bit address_taken;
    bit response_taken;
    bit in_reset;
    logic [1:0] response_code;
    logic [31:0] response_data;
    int count;
    int done_count;
    int ready_delay;
    address_done = 1'b0;
    count = 0;
    done_count = 0;
    data = '0;
    response = AXI_TIMEOUT;
    axi_settle();
    if (s_axi_aresetn !== 1'b1) begin
      response = AXI_DROPPED;
      return;
    end
    ready_delay = handshake_range(0, axi_ready_delay_max);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (ready_delay == 0);
    forever begin
      @(posedge s_axi_aclk);
      in_reset = (s_axi_aresetn !== 1'b1);
      response_taken = (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1);
      response_code = s_axi_rresp;
      response_data = s_axi_rdata;
      address_taken = (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
      axi_settle();
      if (in_reset || s_axi_aresetn !== 1'b1) begin
        axi_idle_outputs();
        response = AXI_DROPPED;
        return;
      end
      if (response_taken) begin
        data = response_data;
        response = int'(response_code);
        s_axi_rready = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      count++;
      if (address_done) begin
        done_count++;
        if (done_count >= ready_delay)
          s_axi_rready = 1'b1;
      end
      if (count > axi_timeout_cycles) begin
        fail($sformatf("AXI read of %h got no response", address));
        axi_idle_outputs();
        return;
      end
    end
  endtask

  // Write and read presented on the same edge
  task automatic axi_write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [3:0] strobe, input logic [11:0] read_address,
                                output int write_response, output logic [31:0] read_data,
                                output int read_response);
    bit write_done;
    bit read_done;
    bit b_taken;
    bit r_taken;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    int count;
    write_done = 1'b0;
    read_done = 1'b0;
    count = 0;
    write_response = AXI_TIMEOUT;
    read_response = AXI_TIMEOUT;
    read_data = '0;
    axi_settle();
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(posedge s_axi_aclk);
      b_taken = (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1);
      r_taken = (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1);
      aw_taken = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1);
      w_taken = (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
      ar_taken = (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1);
      if (b_taken)
        write_response = int'(s_axi_bresp);
      if (r_taken) begin
        read_response = int'(s_axi_rresp);
        read_data = s_axi_rdata;
      end
      axi_settle();
      if (b_taken) begin
        write_done = 1'b1;
        s_axi_bready = 1'b0;
      end
      if (r_taken) begin
        read_done = 1'b1;
        s_axi_rready = 1'b0;
      end
      if (aw_taken)
        s_axi_awvalid = 1'b0;
      if (w_taken)
        s_axi_wvalid = 1'b0;
      if (ar_taken)
        s_axi_arvalid = 1'b0;
      count++;
      if (count > axi_timeout_cycles) begin
        fail("AXI write and read on the same edge got no response");
        axi_idle_outputs();
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf, input int expected = OKAY);
    int response;
    axi_write_full(address, data, strobe, 0, 0, response);
    if (response != expected)
      fail($sformatf("AXI write %h to %h strobe %b: response %0d, expected %0d",
                     data, address, strobe, response, expected));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          input int expected = OKAY);
    int response;
    axi_read_full(address, data, response);
    if (response != expected)
      fail($sformatf("AXI read of %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic axi_check(input logic [11:0] address, input logic [31:0] value,
                           input string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value)
      fail($sformatf("register %h %s reads %h, expected %h", address, what, data, value));
  endtask

  // AXI PROTOCOL
  int axi_address_open = 0;
  int axi_data_open = 0;
  int axi_read_open = 0;
  longint aw_accept_axi_cycle = -100;
  longint w_accept_axi_cycle = -100;
  longint ar_accept_axi_cycle = -100;
  logic previous_b_stall = 1'b0;
  logic previous_r_stall = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic [33:0] previous_r_payload = '0;
  longint write_taken_axi_cycle = 0;
  longint read_taken_axi_cycle = 0;
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;

  always @(posedge s_axi_aclk) begin
    if (s_axi_aresetn !== 1'b1) begin
      if (checks_on && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI port active during AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      axi_address_open = 0;
      axi_data_open = 0;
      axi_read_open = 0;
      write_waiting = 1'b0;
      read_waiting = 1'b0;
      previous_b_stall = 1'b0;
      previous_r_stall = 1'b0;
    end else if (checks_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown AXI control output");
      if (previous_b_stall && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
        fail("write response changed while stalled");
      if (previous_r_stall && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== previous_r_payload))
        fail("read response changed while stalled");
      if (s_axi_bvalid === 1'b1 && (axi_address_open == 0 || axi_data_open == 0))
        fail("write response with no accepted write");
      if (s_axi_rvalid === 1'b1 && axi_read_open == 0)
        fail("read response with no accepted read");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail("unknown rresp or rdata");
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        axi_address_open--;
        axi_data_open--;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
        axi_read_open--;
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        axi_address_open++;
        aw_accept_axi_cycle = axi_cycle;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        axi_data_open++;
        w_accept_axi_cycle = axi_cycle;
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        axi_read_open++;
        ar_accept_axi_cycle = axi_cycle;
      end
      // Response within eight edges of the request being taken
      if (s_axi_bvalid === 1'b1 || core_in_reset)
        write_waiting = 1'b0;
      if (s_axi_rvalid === 1'b1 || core_in_reset)
        read_waiting = 1'b0;
      if (write_waiting && axi_cycle - write_taken_axi_cycle > 8) begin
        fail("write response later than eight AXI cycles");
        write_waiting = 1'b0;
      end
      if (read_waiting && axi_cycle - read_taken_axi_cycle > 8) begin
        fail("read response later than eight AXI cycles");
        read_waiting = 1'b0;
      end
      if (axi_address_open > 0 && axi_data_open > 0 && !write_waiting && s_axi_bvalid !== 1'b1 &&
          (aw_accept_axi_cycle == axi_cycle || w_accept_axi_cycle == axi_cycle)) begin
        write_waiting = 1'b1;
        write_taken_axi_cycle = axi_cycle;
      end
      if (ar_accept_axi_cycle == axi_cycle) begin
        read_waiting = 1'b1;
        read_taken_axi_cycle = axi_cycle;
      end

      // Readies stay low while the slave sees the core in reset
      if (core_in_reset && axi_cycle >= core_fall_axi_cycle + 4 &&
          {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AXI ready high %0d AXI cycles into a core reset", axi_cycle - core_fall_axi_cycle));
      previous_b_stall = s_axi_bvalid && !s_axi_bready;
      previous_r_stall = s_axi_rvalid && !s_axi_rready;
      previous_bresp = s_axi_bresp;
      previous_r_payload = {s_axi_rresp, s_axi_rdata};
    end
  end

  // REGISTER READS
  // A counter read must lie between the port's count before the edge at which
  // the read was taken and the count at its response. A beat transferred at the
  // taking edge itself may or may not be in the value. Every STATUS read must
  // show busy with clearing, and stopped only when neither is set. Reads cut by
  // a reset are left out.
  bit read_watched = 1'b0;
  bit read_cut = 1'b0;
  logic [9:0] read_word;
  longint read_taken_cycle = 0;
  longint read_low_hits = 0;
  longint read_low_closes = 0;
  int counter_reads_checked = 0;
  int status_reads_checked = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      read_cut = 1'b1;
  end

  function automatic void check_counter_read(string name, logic [31:0] data, longint low, longint high);
    if (data < 32'(low) || data > 32'(high))
      fail($sformatf("%s reads %0d, read taken at cycle %0d after %0d at the port and answered at cycle %0d with %0d",
                     name, data, read_taken_cycle, low, cycle, high));
  endfunction

  always @(posedge s_axi_aclk) begin
    if (s_axi_aresetn !== 1'b1) begin
      read_watched = 1'b0;
    end else if (checks_on) begin
      if (read_watched && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        read_watched = 1'b0;
        if (!read_cut && rst_n === 1'b1 && s_axi_rresp === 2'(OKAY)) begin
          case (read_word)
            HIT_COUNT[11:2]: begin
              check_counter_read("HIT_COUNT", s_axi_rdata, read_low_hits, port_hits_now());
              counter_reads_checked++;
            end
            SUBJECT_COUNT[11:2]: begin
              check_counter_read("SUBJECT_COUNT", s_axi_rdata, read_low_closes, port_closes_now());
              counter_reads_checked++;
            end
            STATUS[11:2]: begin
              if (s_axi_rdata[1] && !s_axi_rdata[0])
                fail($sformatf("STATUS reads %h, clearing without busy (read taken at cycle %0d)",
                               s_axi_rdata, read_taken_cycle));
              if (s_axi_rdata[2] && s_axi_rdata[1:0] != 2'b00)
                fail($sformatf("STATUS reads %h, stopped while busy or clearing (read taken at cycle %0d)",
                               s_axi_rdata, read_taken_cycle));
              status_reads_checked++;
            end
            default: ;
          endcase
        end
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        read_watched = 1'b1;
        read_cut = (rst_n !== 1'b1);
        read_word = s_axi_araddr[11:2];
        read_taken_cycle = cycle;
        read_low_hits = port_hits;
        read_low_closes = port_closes;
      end
    end
  end
