// Subject stream unpacking into two slots of the subject buffer.
module subject_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        hold_subject,
  input  logic        subj_valid,
  output logic        subj_ready,
  input  logic [63:0] subj_data,
  input  logic        subj_last,
  output logic [1:0]  slot_loaded,
  output logic [10:0] slot_length0,
  output logic [10:0] slot_length1,
  input  logic        slot_free_valid,
  input  logic        slot_free,
  output logic        read0_grant,     // window reads may use port 0 this cycle
  input  logic        read0_valid,
  input  logic [8:0]  read0_address,
  input  logic        read1_valid,
  input  logic [8:0]  read1_address,
  output logic [31:0] read0_data,
  output logic [31:0] read1_data
);

  // PORT ZERO SCHEDULE
  // Window reads own port 0 in phases 0 to 6, so the stream keeps at least
  // 9 of every 16 cycles.
  logic [3:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 4'd1;
    end
  end

  assign read0_grant = (phase_q < 4'd7);

  // BEAT BUFFER
  logic [63:0] beat_q [2];
  logic [1:0]  beat_last_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic        half_q;
  logic        accept;
  logic        drain;
  logic        pop;
  logic [1:0]  count_next;
  logic        ready_q;

  assign subj_ready = ready_q & run & ~hold_subject;
  assign accept = subj_valid & subj_ready;
  assign drain = (count_q != 2'd0) & ~read0_valid;
  assign pop = drain & half_q;
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q[write_pointer_q] <= subj_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= '0;
      half_q <= 1'b0;
    end else begin
      if (accept) begin
        beat_last_q[write_pointer_q] <= subj_last;
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      if (drain) begin
        half_q <= ~half_q;
      end
      count_q <= count_next;
    end
  end

  // SLOTS
  logic        fill_slot_q;
  logic        accept_slot_q;
  logic [7:0]  word_address_q;
  logic [10:0] length_q;
  logic [63:0] head_beat;
  logic        slot_done;
  logic [1:0]  loaded_next;
  logic        accept_slot_next;
  logic [10:0] length_next;

  assign head_beat = beat_q[read_pointer_q];
  assign slot_done = pop & beat_last_q[read_pointer_q];
  assign length_next = length_q + {7'd0, head_beat[63:60]};
  assign accept_slot_next = accept_slot_q ^ (accept & subj_last);

  always_comb begin
    loaded_next = slot_loaded;
    if (slot_done) begin
      loaded_next[fill_slot_q] = 1'b1;
    end
    if (slot_free_valid) begin
      loaded_next[slot_free] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_loaded <= '0;
      fill_slot_q <= 1'b0;
      accept_slot_q <= 1'b0;
      word_address_q <= '0;
      length_q <= '0;
      ready_q <= 1'b0;
    end else begin
      slot_loaded <= loaded_next;
      accept_slot_q <= accept_slot_next;
      ready_q <= (count_next != 2'd2) & ~loaded_next[accept_slot_next];
      if (drain) begin
        word_address_q <= word_address_q + 8'd1;
      end
      if (pop) begin
        length_q <= length_next;
      end
      if (slot_done) begin
        fill_slot_q <= ~fill_slot_q;
        word_address_q <= '0;
        length_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done && !fill_slot_q) begin
      slot_length0 <= length_next;
    end
    if (slot_done && fill_slot_q) begin
      slot_length1 <= length_next;
    end
  end

  // BUFFER PORTS
  logic        port0_enable_q;
  logic        port0_write_q;
  logic [8:0]  port0_address_q;
  logic [31:0] port0_wdata_q;
  logic        port1_enable_q;
  logic [8:0]  port1_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable_q <= 1'b0;
      port0_write_q <= 1'b0;
      port1_enable_q <= 1'b0;
    end else begin
      port0_enable_q <= read0_valid | drain;
      port0_write_q <= ~read0_valid & drain;
      port1_enable_q <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read0_valid) begin
      port0_address_q <= read0_address;
    end else begin
      port0_address_q <= {fill_slot_q, word_address_q};
    end
    if (half_q) begin
      port0_wdata_q <= {2'b00, head_beat[59:30]};
    end else begin
      port0_wdata_q <= {2'b00, head_beat[29:0]};
    end
    port1_address_q <= read1_address;
  end

  sram_512x32 u_subject (
    .clk        (clk),
    .p0_enable  (port0_enable_q),
    .p0_write   (port0_write_q),
    .p0_mask    (4'hF),
    .p0_address (port0_address_q),
    .p0_wdata   (port0_wdata_q),
    .p0_rdata   (read0_data),
    .p1_enable  (port1_enable_q),
    .p1_address (port1_address_q),
    .p1_rdata   (read1_data)
  );

  // ASSERTIONS
  no_fill_into_loaded_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !drain || !slot_loaded[fill_slot_q]);

endmodule
