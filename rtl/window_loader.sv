// Window loader: reads query and subject words into the idle window set.
module window_loader #(
  parameter int REACH = 64,
  localparam int WORDS = (REACH + 10) / 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  // trigger intake
  input  logic                          take_valid,
  input  logic                          take_set,
  input  logic                          take_slot,
  input  logic [9:0]                    take_qpos,
  input  logic [9:0]                    take_spos,
  output logic                          can_take,
  output logic                          busy,
  input  logic [1:0]                    load_allowed,   // set has no shift left that a write could meet
  output logic [1:0]                    loaded,         // set complete at the next edge
  // query programming
  input  logic                          query_write_valid,
  input  logic [7:0]                    query_write_address,
  input  logic [31:0]                   query_write_data,
  input  logic [3:0]                    query_write_mask,
  // subject buffer
  input  logic                          read0_grant,
  output logic                          read0_valid,
  output logic [8:0]                    read0_address,
  output logic                          read1_valid,
  output logic [8:0]                    read1_address,
  input  logic [29:0]                   read0_data,   // residue bits of the word
  input  logic [29:0]                   read1_data,
  // window sets
  output logic [1:0][3:0][WORDS-1:0]    set_write_enable,
  output logic [3:0][1:0][29:0]         set_write_bus,
  output logic [1:0]                    set_offset_write,
  output logic [3:0][2:0]               set_offset
);

  // Sequence 0 is the subject, sequence 1 the query. The words of one window
  // are read in ascending order, and each word lands in the right array at slot
  // (word - base), in the left array at slot (base - word), or in both.

  function automatic logic [4:0] right_last(input logic [2:0] r);
    right_last = 5'((int'(r) + REACH - 1) / 6);
  endfunction

  function automatic logic [2:0] left_offset(input logic [2:0] r);
    left_offset = (r == 3'd0) ? 3'd0 : 3'(6 - int'(r));
  endfunction

  function automatic logic [4:0] left_last(input logic [2:0] r);
    left_last = 5'((int'(left_offset(r)) + REACH - 1) / 6);
  endfunction

  // TRIGGER PREPARATION
  // Word = position / 6, taken as (position * 683) >> 12, exact below 2048.
  logic             prep0_q;
  logic             prep1_q;
  logic             prep2_q;
  logic             set0_q;
  logic             set1_q;
  logic             set2_q;
  logic             slot0_q;
  logic             slot1_q;
  logic             slot2_q;
  logic [9:0]       position0_q [2];
  logic [9:0]       position1_q [2];
  logic [9:0]       position2_q [2];
  logic [19:0]      high1_q [2];
  logic [13:0]      low1_q [2];
  logic [7:0]       word2_q [2];
  logic [19:0]      product [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep0_q <= 1'b0;
      prep1_q <= 1'b0;
      prep2_q <= 1'b0;
    end else begin
      prep0_q <= take_valid;
      prep1_q <= prep0_q;
      prep2_q <= prep1_q;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      product[i] = high1_q[i] + {6'd0, low1_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    set0_q <= take_set;
    slot0_q <= take_slot;
    position0_q[0] <= take_spos;
    position0_q[1] <= take_qpos;
    set1_q <= set0_q;
    slot1_q <= slot0_q;
    set2_q <= set1_q;
    slot2_q <= slot1_q;
    for (int i = 0; i < 2; i++) begin
      high1_q[i] <= {position0_q[i], 9'd0} + {2'd0, position0_q[i], 7'd0} + {4'd0, position0_q[i], 5'd0};
      low1_q[i] <= {1'b0, position0_q[i], 3'd0} + {3'd0, position0_q[i], 1'b0} + {4'd0, position0_q[i]};
      position1_q[i] <= position0_q[i];
      word2_q[i] <= product[i][19:12];
      position2_q[i] <= position1_q[i];
    end
  end

  // NEXT TRIGGER
  logic              next_valid_q;
  logic              next_set_q;
  logic              next_slot_q;
  logic [7:0]        next_base_q [2];
  logic signed [6:0] next_right_q [2];
  logic signed [6:0] next_left_q [2];
  logic [4:0]        next_count_q [2];
  logic [2:0]        next_offset_q [4];
  logic [2:0]        residue_index [2];
  logic [2:0]        word_times_six [2];
  logic              aligned [2];
  logic              start;
  logic              last_issue;
  logic              current_valid_q;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      word_times_six[i] = {word2_q[i][1:0], 1'b0} + {word2_q[i][0], 2'b00};
      residue_index[i] = position2_q[i][2:0] - word_times_six[i];
      aligned[i] = (residue_index[i] == 3'd0);
    end
  end

  assign start = next_valid_q & (~current_valid_q | last_issue) & load_allowed[next_set_q];
  assign can_take = ~prep0_q & ~prep1_q & ~prep2_q & ~next_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (prep2_q) begin
      next_valid_q <= 1'b1;
    end else if (start) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep2_q) begin
      next_set_q <= set2_q;
      next_slot_q <= slot2_q;
      for (int i = 0; i < 2; i++) begin
        next_base_q[i] <= word2_q[i];
        next_right_q[i] <= -$signed({2'b00, left_last(residue_index[i])}) - 7'(aligned[i]);
        next_left_q[i] <= $signed({2'b00, left_last(residue_index[i])});
        next_count_q[i] <= right_last(residue_index[i]) + left_last(residue_index[i]) + 5'(aligned[i]) + 5'd1;
        next_offset_q[i] <= residue_index[i];
        next_offset_q[i + 2] <= left_offset(residue_index[i]);
      end
    end
  end

  // WORD ISSUE
  logic              current_set_q;
  logic              current_slot_q;
  logic [7:0]        base_q [2];
  logic signed [6:0] right_q [2];
  logic signed [6:0] left_q [2];
  logic [4:0]        remaining_q [2];
  logic [4:0]        remaining_next [2];
  logic              one_left_q [2];   // at most one word left to issue
  logic              two_left_q [2];   // at most two words left to issue
  logic [2:0]        offset_q [4];
  logic              issue1 [2];
  logic              issue0 [2];
  logic [4:0]        issued [2];
  logic [7:0]        word1 [2];
  logic [7:0]        word0 [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      issue1[i] = current_valid_q & (remaining_q[i] != 5'd0);
      issued[i] = {4'd0, issue1[i]};
      word1[i] = base_q[i] + 8'(right_q[i]);
      word0[i] = word1[i] + 8'd1;
    end
    issue0[0] = current_valid_q & (remaining_q[0] > 5'd1) & read0_grant;
    issue0[1] = current_valid_q & (remaining_q[1] > 5'd1) & ~query_write_valid;
    for (int i = 0; i < 2; i++) begin
      issued[i] = issued[i] + {4'd0, issue0[i]};
    end
    last_issue = current_valid_q
               & two_left_q[0] & (one_left_q[0] | read0_grant)
               & two_left_q[1] & (one_left_q[1] | ~query_write_valid);
  end

  assign read1_valid = issue1[0];
  assign read1_address = {current_slot_q, word1[0]};
  assign read0_valid = issue0[0];
  assign read0_address = {current_slot_q, word0[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (start) begin
      current_valid_q <= 1'b1;
    end else if (last_issue) begin
      current_valid_q <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      remaining_next[i] = start ? next_count_q[i] : remaining_q[i] - issued[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      remaining_q[i] <= remaining_next[i];
      one_left_q[i] <= (remaining_next[i] <= 5'd1);
      two_left_q[i] <= (remaining_next[i] <= 5'd2);
    end
    if (start) begin
      current_set_q <= next_set_q;
      current_slot_q <= next_slot_q;
      for (int i = 0; i < 2; i++) begin
        base_q[i] <= next_base_q[i];
        right_q[i] <= next_right_q[i];
        left_q[i] <= next_left_q[i];
      end
      for (int a = 0; a < 4; a++) begin
        offset_q[a] <= next_offset_q[a];
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        right_q[i] <= right_q[i] + 7'(issued[i]);
        left_q[i] <= left_q[i] - 7'(issued[i]);
      end
    end
  end

  // QUERY BUFFER
  logic        query0_read_q;
  logic        query0_write_q;
  logic        query0_enable;
  logic [3:0]  query0_mask_q;
  logic [7:0]  query0_address_q;
  logic [31:0] query0_wdata_q;
  logic        query1_enable_q;
  logic [7:0]  query1_address_q;
  logic [31:0] query0_data;
  logic [31:0] query1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query0_read_q <= 1'b0;
      query1_enable_q <= 1'b0;
    end else begin
      query0_read_q <= issue0[1];
      query1_enable_q <= issue1[1];
    end
  end

  // A query write that was issued is not cut by the core reset
  always_ff @(posedge clk) begin
    query0_write_q <= query_write_valid;
  end

  assign query0_enable = query0_read_q | query0_write_q;

  always_ff @(posedge clk) begin
    if (query_write_valid) begin
      query0_address_q <= query_write_address;
    end else begin
      query0_address_q <= word0[1];
    end
    query0_mask_q <= query_write_mask;
    query0_wdata_q <= query_write_data;
    query1_address_q <= word1[1];
  end

  sram_256x32 u_query (
    .clk        (clk),
    .p0_enable  (query0_enable),
    .p0_write   (query0_write_q),
    .p0_mask    (query0_mask_q),
    .p0_address (query0_address_q),
    .p0_wdata   (query0_wdata_q),
    .p0_rdata   (query0_data),
    .p1_enable  (query1_enable_q),
    .p1_address (query1_address_q),
    .p1_rdata   (query1_data)
  );

  // WORD TAGS
  typedef struct packed {
    logic              valid1;
    logic              valid0;
    logic signed [6:0] right;   // slot of the port-1 word in the right array
    logic signed [6:0] left;    // slot of the port-1 word in the left array
  } word_tag_t;

  typedef struct packed {
    logic            set;
    logic            last;
    logic [3:0][2:0] offset;
    word_tag_t [1:0] word;
  } tag_t;

  logic [2:0] tag_valid_q;
  tag_t       tag_q [3];
  tag_t       tag_in;
  word_tag_t  word_tag [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      word_tag[i] = {issue1[i], issue0[i], right_q[i], left_q[i]};
    end
  end

  always_comb begin
    tag_in.set = current_set_q;
    tag_in.last = last_issue;
    tag_in.offset = {offset_q[3], offset_q[2], offset_q[1], offset_q[0]};
    tag_in.word = {word_tag[1], word_tag[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], current_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= tag_in;
    tag_q[1] <= tag_q[0];
    tag_q[2] <= tag_q[1];
  end

  // WINDOW SET WRITES
  function automatic logic [29:0] reversed(input logic [29:0] word);
    for (int m = 0; m < 6; m++) begin
      reversed[5*m +: 5] = word[5*(5-m) +: 5];
    end
  endfunction

  tag_t              tag;
  logic              written1 [2];   // word read on port 1 lands this cycle
  logic              written0 [2];
  logic signed [6:0] right_slot [2];
  logic signed [6:0] left_slot [2];
  logic [29:0] data1 [2];
  logic [29:0] data0 [2];
  logic [3:0][WORDS-1:0] enable;

  assign tag = tag_q[2];
  assign {written1[0], written0[0], right_slot[0], left_slot[0]} = tag.word[0];
  assign {written1[1], written0[1], right_slot[1], left_slot[1]} = tag.word[1];
  assign data1[0] = read1_data;
  assign data0[0] = read0_data;
  assign data1[1] = query1_data[29:0];
  assign data0[1] = query0_data[29:0];

  // The two words of one cycle are neighbours, so they always fall on slots
  // of opposite parity and each slot needs one source only.
  for (genvar i = 0; i < 2; i++) begin : g_sequence
    for (genvar w = 0; w < WORDS; w++) begin : g_slot
      assign enable[i][w] = (written1[i] && (right_slot[i] == 7'(w)))
                         || (written0[i] && (right_slot[i] + 7'sd1 == 7'(w)));
      assign enable[i + 2][w] = (written1[i] && (left_slot[i] == 7'(w)))
                             || (written0[i] && (left_slot[i] - 7'sd1 == 7'(w)));
    end

    assign set_write_bus[i][0] = right_slot[i][0] ? data0[i] : data1[i];
    assign set_write_bus[i][1] = right_slot[i][0] ? data1[i] : data0[i];
    assign set_write_bus[i + 2][0] = left_slot[i][0] ? reversed(data0[i]) : reversed(data1[i]);
    assign set_write_bus[i + 2][1] = left_slot[i][0] ? reversed(data1[i]) : reversed(data0[i]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    assign set_write_enable[s] = (tag_valid_q[2] && (tag.set == 1'(s))) ? enable : '0;
    assign set_offset_write[s] = tag_valid_q[2] && tag.last && (tag.set == 1'(s));
    assign loaded[s] = set_offset_write[s];
  end

  assign set_offset = tag.offset;

  assign busy = prep0_q | prep1_q | prep2_q | next_valid_q | current_valid_q | (tag_valid_q != 3'd0);

endmodule
