// Hit port, steering into the bank FIFOs, subject tracking, table clear and trigger credits.
module hit_ingress
  import hsp_pkg::*;
#(
  parameter int REACH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hit_valid,
  output logic                  hit_ready,
  input  logic [3:0]            hit_mask,
  input  logic [39:0]           hit_qpos,
  input  logic [39:0]           hit_spos,
  input  logic                  hit_last,

  input  logic                  run_next,
  input  logic [1:0]            slot_loaded,
  input  logic [10:0]           slot_length0,
  input  logic [10:0]           slot_length1,
  input  logic                  extender_idle,

  output logic [3:0]            bank_hit_valid,
  input  logic [3:0]            bank_hit_pop,
  output logic [3:0][7:0]       bank_hit_word,
  output logic [3:0]            bank_hit_half,
  output logic [3:0][14:0]      bank_hit_coord,
  output logic [3:0][9:0]       bank_hit_qpos,
  output logic [3:0][9:0]       bank_hit_spos,
  output logic [3:0]            bank_hit_slot,
  output logic                  credit_ok,

  input  logic                  writeback_valid,
  input  writeback_t            writeback,
  output logic [3:0]            bank_writeback_valid,
  output logic [7:0]            writeback_word,
  output logic                  writeback_half,
  output logic [14:0]           writeback_coord,

  output logic                  clear_valid,
  output logic [7:0]            clear_word,

  input  logic [3:0]            bank_issued,
  input  logic [3:0]            bank_decided,
  input  logic [3:0]            bank_decided_slot,
  input  logic [3:0]            bank_trigger,
  input  logic [3:0]            bank_busy,

  output logic                  marker_valid,
  output logic                  marker_slot,
  input  logic                  marker_taken,
  input  logic                  trigger_dequeue,
  input  logic                  queue_empty,
  output logic [1:0][15:0]      slot_subject,

  output logic                  clearing,
  output logic                  busy,
  output logic [2:0]            hits_taken,
  output logic                  subject_taken
);

  localparam int ENTRY_BITS = 45;
  localparam logic [15:0] BASE_LIMIT = 16'(32767 - 1023 - REACH);
  localparam logic [5:0] CREDIT_LIMIT = 6'd23;  // room for two cycles of issues and one marker

  // PORT REGISTER AND SKID BUFFER
  logic        transfer;
  logic        move;
  logic        main_free;
  logic        main_valid;
  logic [3:0]  main_mask;
  logic [39:0] main_qpos;
  logic [39:0] main_spos;
  logic        main_last;
  logic        main_slot;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [3:0]  skid_mask;
  logic [39:0] skid_qpos;
  logic [39:0] skid_spos;
  logic        skid_last;
  logic        skid_slot;
  logic [15:0] port_subject;
  logic        port_slot;
  logic        next_slot;
  logic [1:0]  slot_done;
  logic [1:0]  slot_done_next;
  logic        slot_open;
  logic        base_over;
  logic        port_over_next;
  logic        close_known;

  assign transfer = hit_valid & hit_ready;
  assign main_free = ~main_valid | move;
  assign skid_valid_next = (skid_valid & ~main_free) | (transfer & ~main_free);
  assign port_slot = port_subject[0];
  assign next_slot = (transfer & hit_last) ? ~port_slot : port_slot;

  // A slot whose last beat has passed stays closed until the extender drops slot_loaded.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_done_next[s] = (slot_done[s] & slot_loaded[s]) | (transfer & hit_last & (port_slot == 1'(s)));
    end
  end

  assign slot_open = slot_loaded[next_slot] & ~slot_done_next[next_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_subject <= 16'd0;
      slot_done <= 2'b00;
    end else begin
      hit_ready <= run_next & ~skid_valid_next & slot_open & ~clearing & ~port_over_next & close_known;
      if (main_free) begin
        main_valid <= skid_valid | transfer;
      end
      skid_valid <= skid_valid_next;
      if (transfer & hit_last) begin
        port_subject <= port_subject + 16'd1;
      end
      slot_done <= slot_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_mask <= skid_valid ? skid_mask : hit_mask;
      main_qpos <= skid_valid ? skid_qpos : hit_qpos;
      main_spos <= skid_valid ? skid_spos : hit_spos;
      main_last <= skid_valid ? skid_last : hit_last;
      main_slot <= skid_valid ? skid_slot : port_slot;
    end
    if (transfer & ~main_free) begin
      skid_mask <= hit_mask;
      skid_qpos <= hit_qpos;
      skid_spos <= hit_spos;
      skid_last <= hit_last;
      skid_slot <= port_slot;
    end
    if (transfer) begin
      slot_subject[port_slot] <= port_subject;
    end
  end

  // DIAGONALS AND COORDINATES
  logic [15:0]                base;
  logic [3:0][10:0]           lane_diag;
  logic [3:0][14:0]           lane_coord;
  logic [3:0][ENTRY_BITS-1:0] lane_entry;
  logic [3:0][3:0]            lane_to_bank;  // lane_to_bank[b][j]
  logic [3:0][1:0]            lane_rank;
  logic [3:0][2:0]            bank_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_diag[j] = {1'b0, main_spos[10*j +: 10]} - {1'b0, main_qpos[10*j +: 10]};
      lane_coord[j] = base[14:0] + {5'b0, main_spos[10*j +: 10]};
      lane_entry[j] = {main_slot, main_spos[10*j +: 10], main_qpos[10*j +: 10], lane_coord[j], lane_diag[j][2], lane_diag[j][10:3]};
      for (int b = 0; b < 4; b++) begin
        lane_to_bank[b][j] = main_mask[j] & (lane_diag[j][1:0] == 2'(b));
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_count[b] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        bank_count[b] = bank_count[b] + {2'b0, lane_to_bank[b][j]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      lane_rank[j] = 2'd0;
      for (int i = 0; i < j; i++) begin
        lane_rank[j] = lane_rank[j] + {1'b0, main_mask[i] & (lane_diag[i][1:0] == lane_diag[j][1:0])};
      end
    end
  end

  // STEERING STAGE
  // The beat waits here, with its diagonals and lane order already known, until
  // every FIFO that it targets has room for all of its hits.
  logic                       steer_valid;
  logic                       steer_move;
  logic [3:0][ENTRY_BITS-1:0] steer_entry;
  logic [3:0][3:0]            steer_to_bank;
  logic [3:0][1:0]            steer_rank;
  logic [3:0][2:0]            steer_count;
  logic                       steer_clk;

  assign move = main_valid & (~steer_valid | steer_move) & ~clearing;

  clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
    end else if (move) begin
      steer_valid <= 1'b1;
    end else if (steer_move) begin
      steer_valid <= 1'b0;
    end
  end

  always_ff @(posedge steer_clk) begin
    steer_entry <= lane_entry;
    steer_to_bank <= lane_to_bank;
    steer_rank <= lane_rank;
    steer_count <= bank_count;
  end

  // BANK FIFOS
  // An empty FIFO is bypassed: its bank issues the beat's first hit for it straight
  // from the steering stage, and the copy written into the FIFO is popped at once.
  logic [3:0][2:0]            fifo_count;
  logic [3:0][ENTRY_BITS-1:0] head_entry;
  logic [3:0][ENTRY_BITS-1:0] bypass_entry;
  logic [3:0]                 fifo_empty;
  logic [3:0]                 select_bypass;
  logic [3:0]                 head_issue;
  logic [3:0]                 room;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_empty[b] = fifo_count[b] == 3'd0;
      head_issue[b] = ~fifo_empty[b] & credit_ok & ~bank_writeback_valid[b];
      room[b] = fifo_empty[b] | (({1'b0, fifo_count[b]} + {1'b0, steer_count[b]}) <= (4'd4 + {3'b0, head_issue[b]}));
      bypass_entry[b] = '0;
      for (int j = 0; j < 4; j++) begin
        if (steer_to_bank[b][j] & (steer_rank[j] == 2'd0)) begin
          bypass_entry[b] = bypass_entry[b] | steer_entry[j];
        end
      end
    end
  end

  assign steer_move = steer_valid & (&room);

  for (genvar b = 0; b < 4; b++) begin : g_fifo
    bank_fifo #(
      .WIDTH (ENTRY_BITS)
    ) u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (steer_move),
      .lane_write   (steer_to_bank[b]),
      .lane_rank    (steer_rank),
      .lane_count   (steer_count[b]),
      .lane_entry   (steer_entry),
      .pop          (bank_hit_pop[b]),
      .head_entry   (head_entry[b]),
      .count        (fifo_count[b]),
      .empty        (select_bypass[b])
    );

    assign bank_hit_valid[b] = ~fifo_empty[b] | (steer_move & (steer_count[b] != 3'd0));
    assign {bank_hit_slot[b], bank_hit_spos[b], bank_hit_qpos[b], bank_hit_coord[b], bank_hit_half[b], bank_hit_word[b]} =
      select_bypass[b] ? bypass_entry[b] : head_entry[b];
  end

  // SUBJECT BASE
  // Each subject starts REACH past the end of the previous one, so no old entry reaches it.
  logic [11:0] step0;
  logic [11:0] step1;
  logic [2:0]  beat_hits;
  logic [2:0]  taken_hits;

  assign beat_hits = {2'b0, main_mask[0]} + {2'b0, main_mask[1]} + {2'b0, main_mask[2]} + {2'b0, main_mask[3]};
  assign taken_hits = {2'b0, hit_mask[0]} + {2'b0, hit_mask[1]} + {2'b0, hit_mask[2]} + {2'b0, hit_mask[3]};
  assign base_over = base > BASE_LIMIT;

  always_ff @(posedge clk) begin
    step0 <= {1'b0, slot_length0} + 12'(REACH);
    step1 <= {1'b0, slot_length1} + 12'(REACH);
  end

  logic clear_end;

  // PORT BASE
  // The port keeps its own base, moved when a closing beat is transferred, so that
  // hit_ready falls at the edge that takes a close which wraps the base. The sum and
  // the test of each slot's next close are registered one after the other, to keep
  // the adder off the hit_ready path, so hit_ready stays low for two cycles after
  // every move of the port base and after a slot is loaded.
  logic [15:0]      port_base;
  logic [1:0][15:0] port_sum;       // port base after the next close of each slot
  logic [1:0]       sum_valid;
  logic [1:0]       close_wraps;    // the next close of each slot wraps the base
  logic [1:0]       wraps_valid;
  logic [1:0]       wraps_valid_next;
  logic             port_moves;
  logic             port_over;

  assign port_moves = (transfer & hit_last) | clear_end;
  assign wraps_valid_next = port_moves ? 2'b00 : sum_valid;
  assign close_known = wraps_valid_next[next_slot];
  assign port_over_next = ~clear_end & (port_over | (transfer & hit_last & close_wraps[port_slot]));

  always_ff @(posedge clk) begin
    port_sum[0] <= port_base + {5'b0, slot_length0} + 16'(REACH);
    port_sum[1] <= port_base + {5'b0, slot_length1} + 16'(REACH);
    close_wraps[0] <= port_sum[0] > BASE_LIMIT;
    close_wraps[1] <= port_sum[1] > BASE_LIMIT;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_base <= 16'd0;
      port_over <= 1'b0;
      sum_valid <= 2'b00;
      wraps_valid <= 2'b00;
    end else begin
      if (clear_end) begin
        port_base <= 16'd0;
      end else if (transfer & hit_last) begin
        port_base <= port_sum[port_slot];
      end
      port_over <= port_over_next;
      sum_valid <= port_moves ? 2'b00 : slot_loaded;
      wraps_valid <= wraps_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 16'd0;
      hits_taken <= 3'd0;
      subject_taken <= 1'b0;
    end else begin
      if (clear_end) begin
        base <= 16'd0;
      end else if (move & main_last) begin
        base <= base + {4'b0, main_slot ? step1 : step0};
      end
      hits_taken <= transfer ? taken_hits : 3'd0;
      subject_taken <= transfer & hit_last;
    end
  end

  // END-OF-SUBJECT MARKER
  // The marker of a closed subject is queued once all of its hits are decided, in subject order.
  logic [1:0][5:0] pending;
  logic [1:0][5:0] pending_next;
  logic [1:0]      closed;
  logic            marker_turn;
  logic            marker_request;

  assign marker_request = closed[marker_turn] & (pending[marker_turn] == 6'd0) & credit_ok & ~marker_valid;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] added;
      logic [2:0] removed;
      added = (move & (main_slot == 1'(s))) ? beat_hits : 3'd0;
      removed = 3'd0;
      for (int b = 0; b < 4; b++) begin
        removed = removed + {2'b0, bank_decided[b] & (bank_decided_slot[b] == 1'(s))};
      end
      pending_next[s] = pending[s] + {3'b0, added} - {3'b0, removed};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      closed <= 2'b00;
      marker_turn <= 1'b0;
      marker_valid <= 1'b0;
      marker_slot <= 1'b0;
    end else begin
      pending <= pending_next;
      for (int s = 0; s < 2; s++) begin
        if (move & main_last & (main_slot == 1'(s))) begin
          closed[s] <= 1'b1;
        end else if (marker_request & (marker_turn == 1'(s))) begin
          closed[s] <= 1'b0;
        end
      end
      if (marker_request) begin
        marker_turn <= ~marker_turn;
        marker_valid <= 1'b1;
        marker_slot <= marker_turn;
      end else if (marker_taken) begin
        marker_valid <= 1'b0;
      end
    end
  end

  // TRIGGER CREDITS
  // Every issued hit holds a queue slot until it is decided as a non-trigger or
  // its trigger is dequeued, so the queue never overflows and issued ops never stall.
  // Issues are counted from the banks' issue registers, one cycle late, so the
  // limit leaves room for the issues of this cycle and of the next.
  logic [5:0] credits_used;
  logic [5:0] credits_next;

  logic [2:0] issued;
  logic [2:0] returned;

  always_comb begin
    issued = 3'd0;
    returned = {2'b0, trigger_dequeue};
    for (int b = 0; b < 4; b++) begin
      issued = issued + {2'b0, bank_issued[b]};
      returned = returned + {2'b0, bank_decided[b] & ~bank_trigger[b]};
    end
    credits_next = credits_used + {3'b0, issued} + {5'b0, marker_request} - {3'b0, returned};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= 6'd0;
      credit_ok <= 1'b1;
    end else begin
      credits_used <= credits_next;
      credit_ok <= credits_next <= CREDIT_LIMIT;
    end
  end

  // WRITE-BACK REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_writeback_valid <= 4'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_writeback_valid[b] <= writeback_valid & (writeback.diag[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    writeback_word <= writeback.diag[10:3];
    writeback_half <= writeback.diag[2];
    writeback_coord <= writeback.coord;
  end

  // TABLE CLEAR
  // Runs after reset, and after a subject leaves the base too high once the extender has drained.
  logic drained;
  logic clear_start;

  assign drained = ~(|bank_busy) & (&fifo_empty) & ~steer_valid & ~(|bank_writeback_valid) & ~writeback_valid
                 & ~(|closed) & ~marker_valid & queue_empty & extender_idle;
  assign clear_start = base_over & drained & ~clearing;
  assign clear_end = clearing & (clear_word == 8'hff);
  assign clear_valid = clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= 8'd0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clear_end) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_word <= clear_word + 8'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= transfer | main_valid | skid_valid | ~drained | clearing | port_over;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (credits_used + {3'b0, issued}) <= 6'd32);
  assert property (@(posedge clk) disable iff (!rst_n) (!(|bank_hit_pop) || credit_ok));
  assert property (@(posedge clk) disable iff (!rst_n) (!transfer || !clearing));
  assert property (@(posedge clk) disable iff (!rst_n) (!transfer || !port_over));
  assert property (@(posedge clk) disable iff (!rst_n) (!transfer || wraps_valid[port_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) (!clearing || busy));

endmodule
