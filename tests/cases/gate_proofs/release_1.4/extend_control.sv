// Extension control: trigger intake, window set order, HSP records and write-backs.
module extend_control
  import hsp_pkg::*;
#(
  parameter int REACH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [10:0]           query_length,
  input  logic [10:0]           slot_length0,
  input  logic [10:0]           slot_length1,
  // trigger queue head
  input  logic                  trigger_valid,
  output logic                  trigger_ready,
  input  trigger_t              trigger,
  // window loader
  output logic                  take_valid,
  output logic                  take_set,
  output logic                  take_slot,
  output logic [9:0]            take_qpos,
  output logic [9:0]            take_spos,
  input  logic                  loader_can_take,
  input  logic                  loader_busy,
  output logic [1:0]            load_allowed,
  input  logic [1:0]            loaded,
  // subject slots
  output logic                  slot_free_valid,
  output logic                  slot_free,
  // window sets and lanes
  output logic [1:0]            set_shift,
  output logic                  head_select,
  output logic                  group_valid,
  output logic                  group_first,
  output logic [2:0]            left_steps,
  output logic                  left_last,
  output logic                  left_full,
  output logic [2:0]            right_steps,
  output logic                  right_last,
  output logic                  right_full,
  // direction results
  input  logic                  left_result_valid,
  input  logic [15:0]           left_result_best,
  input  logic [6:0]            left_result_length,
  input  logic                  left_result_edge,
  input  logic                  right_result_valid,
  input  logic [15:0]           right_result_best,
  input  logic [6:0]            right_result_length,
  input  logic                  right_result_edge,
  // records
  output logic                  record_valid,
  output logic [63:0]           record,
  input  logic [1:0]            record_release,   // records discarded or sent
  output logic                  writeback_valid,
  output writeback_t            writeback,
  output logic                  extender_idle
);

  localparam int LOAD_LEAD = 4;        // shifts a set may still make when its next load starts
  localparam int IN_FLIGHT = 4;

  typedef struct packed {
    logic [SUBJECT_BITS-1:0] subject;
    logic [DIAG_BITS-1:0]    diag;
    logic [COORD_BITS-1:0]   coord;
    logic [POS_BITS-1:0]     qpos;
    logic [POS_BITS-1:0]     spos;
  } extension_t;

  // TRIGGER INTAKE
  logic       claim_pointer_q;
  logic [1:0] claimed_q;
  logic [1:0] ready_q;
  logic       take;
  logic       marker;
  logic [1:0] loading_q;        // triggers taken whose windows are not loaded
  logic [1:0] loading_left;
  logic [1:0] older_q;          // of those, triggers taken before the held marker
  logic       marker_held_q;
  logic       marker_slot_q;
  logic       free_now;

  // Ready is qualified with valid so that an empty queue's head, which has no
  // reset, never makes it unknown.
  always_comb begin
    if (!trigger_valid) begin
      trigger_ready = 1'b0;
    end else if (trigger.kind) begin
      trigger_ready = ~marker_held_q;
    end else begin
      trigger_ready = ~claimed_q[claim_pointer_q] & loader_can_take;
    end
  end

  assign take = trigger_ready & ~trigger.kind;
  assign marker = trigger_ready & trigger.kind;
  assign take_valid = take;
  assign take_set = claim_pointer_q;
  assign take_slot = trigger.slot;
  assign take_qpos = trigger.qpos;
  assign take_spos = trigger.spos;

  // SUBJECT MARKERS
  // A marker leaves the queue at once and is held until every trigger taken
  // before it has its window loaded, so the next subject's triggers can load
  // meanwhile. The slot is freed in the cycle after.
  assign loading_left = loading_q - {1'b0, loaded != 2'b00};
  assign free_now = (marker && (loading_left == 2'd0))
                 || (marker_held_q && (older_q == 2'd1) && (loaded != 2'b00));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= '0;
      older_q <= '0;
      marker_held_q <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      loading_q <= loading_left + {1'b0, take};
      slot_free_valid <= free_now;
      if (marker) begin
        marker_held_q <= (loading_left != 2'd0);
        older_q <= loading_left;
      end else if (marker_held_q && (loaded != 2'b00)) begin
        marker_held_q <= (older_q != 2'd1);
        older_q <= older_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (marker) begin
      marker_slot_q <= trigger.slot;
    end
    if (marker && (loading_left == 2'd0)) begin
      slot_free <= trigger.slot;
    end else begin
      slot_free <= marker_slot_q;
    end
  end

  // PER-SET TRIGGER
  // Pairs available on each side are worked out over three cycles after the
  // dequeue, long before the set can finish loading.
  extension_t  set_trigger_q [2];
  logic [6:0]  set_left_q [2];
  logic [6:0]  set_right_q [2];
  logic [4:0]  set_groups_q [2];
  logic [2:0]  calc_q;
  logic        calc_set_q [3];
  logic [9:0]  calc_qpos_q;
  logic [9:0]  calc_spos_q;
  logic        calc_slot_q;
  logic [10:0] subject_length;
  logic [10:0] left_pairs;
  logic [10:0] right_query_q;
  logic [10:0] right_subject_q;
  logic [6:0]  left_pairs_q;
  logic [10:0] right_pairs;
  logic [6:0]  most_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_q <= '0;
    end else begin
      calc_q <= {calc_q[1:0], take};
    end
  end

  always_ff @(posedge clk) begin
    calc_set_q[0] <= claim_pointer_q;
    calc_set_q[1] <= calc_set_q[0];
    calc_set_q[2] <= calc_set_q[1];
    calc_qpos_q <= trigger.qpos;
    calc_spos_q <= trigger.spos;
    calc_slot_q <= trigger.slot;
    if (take) begin
      set_trigger_q[claim_pointer_q] <= {trigger.subject, trigger.diag, trigger.coord, trigger.qpos, trigger.spos};
    end
  end

  // Distances to the sequence ends
  always_comb begin
    subject_length = calc_slot_q ? slot_length1 : slot_length0;
    left_pairs = 11'(REACH);
    if ({1'b0, calc_qpos_q} < left_pairs) begin
      left_pairs = {1'b0, calc_qpos_q};
    end
    if ({1'b0, calc_spos_q} < left_pairs) begin
      left_pairs = {1'b0, calc_spos_q};
    end
  end

  always_ff @(posedge clk) begin
    left_pairs_q <= left_pairs[6:0];
    right_query_q <= (query_length > {1'b0, calc_qpos_q}) ? query_length - {1'b0, calc_qpos_q} : 11'd0;
    right_subject_q <= (subject_length > {1'b0, calc_spos_q}) ? subject_length - {1'b0, calc_spos_q} : 11'd0;
  end

  // Pairs each side, clipped to the reach
  always_comb begin
    right_pairs = 11'(REACH);
    if (right_query_q < right_pairs) begin
      right_pairs = right_query_q;
    end
    if (right_subject_q < right_pairs) begin
      right_pairs = right_subject_q;
    end
  end

  always_ff @(posedge clk) begin
    if (calc_q[1]) begin
      set_left_q[calc_set_q[1]] <= left_pairs_q;
      set_right_q[calc_set_q[1]] <= right_pairs[6:0];
    end
  end

  // Groups of four the set shifts out
  assign most_pairs = (set_left_q[calc_set_q[2]] > set_right_q[calc_set_q[2]]) ? set_left_q[calc_set_q[2]] : set_right_q[calc_set_q[2]];

  always_ff @(posedge clk) begin
    if (calc_q[2]) begin
      if (most_pairs == 7'd0) begin
        set_groups_q[calc_set_q[2]] <= 5'd1;
      end else begin
        set_groups_q[calc_set_q[2]] <= 5'((most_pairs + 7'd3) >> 2);
      end
    end
  end

  // EXTENSION SEQUENCE
  logic       start_pointer_q;
  logic       current_valid_q;
  logic       current_set_q;
  logic       current_first_q;
  logic [4:0] groups_left_q;
  logic [6:0] left_remaining_q;
  logic [6:0] right_remaining_q;
  logic       left_full_q;
  logic       right_full_q;
  logic [3:0] reserved_q;
  logic [2:0] in_flight_q;
  logic       retire;
  logic       early_end;
  logic       ending;
  logic       start;

  assign early_end = retire & (in_flight_q == 3'd1) & current_valid_q;
  assign ending = current_valid_q & ((groups_left_q == 5'd1) | early_end);
  assign start = (ready_q[start_pointer_q] | loaded[start_pointer_q])
               & (~current_valid_q | ending)
               & (reserved_q < 4'(HSP_DEPTH))
               & (in_flight_q < 3'(IN_FLIGHT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pointer_q <= 1'b0;
      claimed_q <= '0;
      ready_q <= '0;
      start_pointer_q <= 1'b0;
      current_valid_q <= 1'b0;
    end else begin
      if (take) begin
        claim_pointer_q <= ~claim_pointer_q;
      end
      for (int s = 0; s < 2; s++) begin
        if (start && (start_pointer_q == 1'(s))) begin
          claimed_q[s] <= 1'b0;
          ready_q[s] <= 1'b0;
        end else begin
          if (take && (claim_pointer_q == 1'(s))) begin
            claimed_q[s] <= 1'b1;
          end
          if (loaded[s]) begin
            ready_q[s] <= 1'b1;
          end
        end
      end
      if (start) begin
        start_pointer_q <= ~start_pointer_q;
        current_valid_q <= 1'b1;
      end else if (ending) begin
        current_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_set_q <= start_pointer_q;
      current_first_q <= 1'b1;
      groups_left_q <= set_groups_q[start_pointer_q];
      left_remaining_q <= set_left_q[start_pointer_q];
      right_remaining_q <= set_right_q[start_pointer_q];
      left_full_q <= (set_left_q[start_pointer_q] == 7'(REACH));
      right_full_q <= (set_right_q[start_pointer_q] == 7'(REACH));
    end else begin
      current_first_q <= 1'b0;
      groups_left_q <= groups_left_q - 5'd1;
      left_remaining_q <= (left_remaining_q > 7'd4) ? left_remaining_q - 7'd4 : 7'd0;
      right_remaining_q <= (right_remaining_q > 7'd4) ? right_remaining_q - 7'd4 : 7'd0;
    end
  end

  // GROUP TAGS
  // A load may start while its set still shifts out the last groups of the
  // running extension, because its first word lands five edges later. This
  // overlap keeps one extension every REACH/4 cycles.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_shift[s] = current_valid_q & (current_set_q == 1'(s));
      load_allowed[s] = ~set_shift[s] | (groups_left_q <= 5'(LOAD_LEAD));
    end
    head_select = current_set_q;
    group_valid = current_valid_q;
    group_first = current_first_q;
    left_steps = (left_remaining_q > 7'd4) ? 3'd4 : left_remaining_q[2:0];
    left_last = (left_remaining_q <= 7'd4);
    left_full = left_full_q;
    right_steps = (right_remaining_q > 7'd4) ? 3'd4 : right_remaining_q[2:0];
    right_last = (right_remaining_q <= 7'd4);
    right_full = right_full_q;
  end

  // EXTENSIONS IN FLIGHT
  extension_t in_flight_entry_q [IN_FLIGHT];
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;

  always_ff @(posedge clk) begin
    if (start) begin
      in_flight_entry_q[write_pointer_q] <= set_trigger_q[start_pointer_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      in_flight_q <= '0;
      reserved_q <= '0;
    end else begin
      if (start) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (retire) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      in_flight_q <= in_flight_q + {2'd0, start} - {2'd0, retire};
      reserved_q <= reserved_q + {3'd0, start} - {3'd0, record_release[0]} - {3'd0, record_release[1]};
    end
  end

  // DIRECTION RESULTS
  logic        left_held_q;
  logic        right_held_q;
  logic [15:0] left_best_q;
  logic [15:0] right_best_q;
  logic [6:0]  left_length_q;
  logic [6:0]  right_length_q;
  logic        left_edge_q;
  logic        right_edge_q;

  assign retire = left_held_q & right_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_held_q <= 1'b0;
      right_held_q <= 1'b0;
    end else begin
      if (left_result_valid) begin
        left_held_q <= 1'b1;
      end else if (retire) begin
        left_held_q <= 1'b0;
      end
      if (right_result_valid) begin
        right_held_q <= 1'b1;
      end else if (retire) begin
        right_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (left_result_valid) begin
      left_best_q <= left_result_best;
      left_length_q <= left_result_length;
      left_edge_q <= left_result_edge;
    end
    if (right_result_valid) begin
      right_best_q <= right_result_best;
      right_length_q <= right_result_length;
      right_edge_q <= right_result_edge;
    end
  end

  // HSP RECORD AND WRITE-BACK
  extension_t done_entry;
  logic [15:0] score;

  assign done_entry = in_flight_entry_q[read_pointer_q];
  assign score = left_best_q + right_best_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      record_valid <= retire;
      writeback_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      record[9:0] <= done_entry.qpos - {3'd0, left_length_q};
      record[19:10] <= done_entry.spos - {3'd0, left_length_q};
      record[27:20] <= {1'b0, left_length_q} + {1'b0, right_length_q};
      record[43:28] <= score;
      record[59:44] <= done_entry.subject;
      record[60] <= left_edge_q;
      record[61] <= right_edge_q;
      record[63:62] <= 2'b00;
      writeback.diag <= done_entry.diag;
      writeback.coord <= done_entry.coord + {8'd0, right_length_q};
    end
  end

  assign extender_idle = ~loader_busy & (claimed_q == 2'b00) & ~current_valid_q & ~marker_held_q
                       & (in_flight_q == 3'd0) & ~record_valid & ~writeback_valid;

  // ASSERTIONS
  at_most_two_loads: assert property (@(posedge clk) disable iff (!rst_n)
    loading_q != 2'd3);
  no_take_without_free_set: assert property (@(posedge clk) disable iff (!rst_n)
    !take || !claimed_q[claim_pointer_q]);
  no_second_left_result: assert property (@(posedge clk) disable iff (!rst_n)
    !left_result_valid || !left_held_q || retire);
  no_second_right_result: assert property (@(posedge clk) disable iff (!rst_n)
    !right_result_valid || !right_held_q || retire);
  no_result_without_extension: assert property (@(posedge clk) disable iff (!rst_n)
    !retire || (in_flight_q != 3'd0));
  reservation_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    reserved_q <= 4'(HSP_DEPTH));

endmodule
