// X-drop scorer of one extension direction, four steps per cycle.
module xdrop_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  xdrop,
  input  logic        group_valid,   // group at the window head this cycle
  input  logic        group_first,
  input  logic [2:0]  group_steps,   // pairs available in this group, 0..4
  input  logic        group_last,    // the direction's pairs end in this group
  input  logic        group_full,    // the direction has REACH pairs
  input  logic [31:0] scores,        // lane scores, three cycles after the group
  output logic        result_valid,
  output logic [15:0] result_best,
  output logic [6:0]  result_length,
  output logic        result_edge
);

  typedef struct packed {
    logic       first;
    logic [2:0] steps;
    logic       last;
    logic       full;
  } tag_t;

  // GROUP TAGS
  // Tags travel with their group: three cycles to the scores (lane address,
  // macro, capture), then the prefix, order and threshold stages.
  logic [5:0] valid_q;
  tag_t       tag_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:0], group_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= {group_first, group_steps, group_last, group_full};
    for (int i = 1; i < 6; i++) begin
      tag_q[i] <= tag_q[i - 1];
    end
  end

  // PREFIX SUMS
  logic signed [7:0] score [4];
  logic signed [9:0] prefix1_q [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      score[j] = scores[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    prefix1_q[0] <= 10'(score[0]);
    prefix1_q[1] <= 10'(score[0]) + 10'(score[1]);
    prefix1_q[2] <= 10'(score[0]) + 10'(score[1]) + 10'(score[2]);
    prefix1_q[3] <= 10'(score[0]) + 10'(score[1]) + 10'(score[2]) + 10'(score[3]);
  end

  // PAIRWISE ORDER, DROP THRESHOLDS
  // later_q[i][j] is prefix j > prefix i for i < j
  logic               later_q [4][4];
  logic signed [9:0]  prefix2_q [4];
  logic signed [10:0] limit2_q [4];
  logic signed [10:0] fall2_q [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        later_q[i][j] <= (i < j) && (prefix1_q[j] > prefix1_q[i]);
      end
      prefix2_q[i] <= prefix1_q[i];
      limit2_q[i] <= $signed({3'b000, xdrop}) + 11'(prefix1_q[i]);
    end
    for (int i = 0; i < 3; i++) begin
      fall2_q[i] <= 11'(prefix1_q[i]) - 11'(prefix1_q[3]);
    end
  end

  // GROUP MAXIMUM, DROPS INSIDE THE GROUP
  logic [3:0]         rise3_q;    // prefix j above every earlier prefix
  logic [3:0]         inner3_q;   // drop of X reached within the group alone
  logic signed [9:0]  peak3_q;
  logic [7:0]         peak_fall3_q;
  logic signed [9:0]  prefix3_q [4];
  logic signed [10:0] limit3_q [4];
  logic [3:0]         peak_select;
  logic [3:0]         rise;
  logic [3:0]         inner;
  logic signed [9:0]  peak;
  logic signed [10:0] peak_fall;

  always_comb begin
    peak_select[0] = !later_q[0][1] && !later_q[0][2] && !later_q[0][3];
    peak_select[1] = later_q[0][1] && !later_q[1][2] && !later_q[1][3];
    peak_select[2] = later_q[0][2] && later_q[1][2] && !later_q[2][3];
    peak_select[3] = later_q[0][3] && later_q[1][3] && later_q[2][3];
    rise[0] = 1'b1;
    rise[1] = later_q[0][1];
    rise[2] = later_q[0][2] && later_q[1][2];
    rise[3] = later_q[0][3] && later_q[1][3] && later_q[2][3];
    peak = '0;
    peak_fall = '0;
    for (int i = 0; i < 4; i++) begin
      if (peak_select[i]) begin
        peak = peak | prefix2_q[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (peak_select[i]) begin
        peak_fall = peak_fall | fall2_q[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      inner[j] = (xdrop == 8'd0);
      for (int i = 0; i < 3; i++) begin
        if ((i < j) && (11'(prefix2_q[i]) >= limit2_q[j])) begin
          inner[j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rise3_q <= rise;
    inner3_q <= inner;
    peak3_q <= peak;
    peak_fall3_q <= peak_fall[7:0];
    for (int i = 0; i < 4; i++) begin
      prefix3_q[i] <= prefix2_q[i];
      limit3_q[i] <= limit2_q[i];
    end
  end

  // DROP LOOP
  // The only state carried from group to group is the drop below the best
  // score, so the loop is one subtract, one compare and a select.
  tag_t               loop_tag;
  logic [7:0]         drop_q;
  logic signed [14:0] sum_q;
  logic [3:0]         group_q;
  logic               alive_q;
  logic [7:0]         drop_in;
  logic signed [14:0] sum_in;
  logic [3:0]         group_in;
  logic               active;
  logic [3:0]         reach_limit;
  logic [3:0]         above;
  logic [3:0]         step_in;
  logic               dropped;
  logic signed [10:0] drop_wide;
  logic [7:0]         drop_fall;
  logic [7:0]         drop_next;

  assign loop_tag = tag_q[5];

  always_comb begin
    drop_in = loop_tag.first ? 8'd0 : drop_q;
    sum_in = loop_tag.first ? 15'sd0 : sum_q;
    group_in = loop_tag.first ? 4'd0 : group_q;
    active = valid_q[5] && (loop_tag.first || alive_q);
    drop_wide = $signed({3'b000, drop_in});
    dropped = 1'b0;
    for (int j = 0; j < 4; j++) begin
      step_in[j] = (3'(j) < loop_tag.steps);
      reach_limit[j] = (drop_wide >= limit3_q[j]);
      above[j] = (11'(prefix3_q[j]) > drop_wide);
      if (step_in[j] && (inner3_q[j] || reach_limit[j])) begin
        dropped = 1'b1;
      end
    end
    drop_fall = drop_in - prefix3_q[3][7:0];
    if (drop_wide >= 11'(peak3_q)) begin
      drop_next = drop_fall;
    end else begin
      drop_next = peak_fall3_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
    end else if (valid_q[5]) begin
      alive_q <= active && !dropped && !loop_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      drop_q <= drop_next;
      sum_q <= sum_in + 15'(prefix3_q[3]);
      group_q <= group_in + 4'd1;
    end
  end

  // STEP OUTCOMES
  logic               active7_q;
  logic               first7_q;
  logic               last7_q;
  logic               full7_q;
  logic [3:0]         step7_q;
  logic [3:0]         inner7_q;
  logic [3:0]         reach7_q;
  logic [3:0]         rise7_q;
  logic [3:0]         above7_q;
  logic signed [9:0]  prefix7_q [4];
  logic signed [14:0] sum7_q;
  logic [3:0]         group7_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active7_q <= 1'b0;
    end else begin
      active7_q <= active;
    end
  end

  always_ff @(posedge clk) begin
    first7_q <= loop_tag.first;
    last7_q <= loop_tag.last;
    full7_q <= loop_tag.full;
    step7_q <= step_in;
    inner7_q <= inner3_q;
    reach7_q <= reach_limit;
    rise7_q <= rise3_q;
    above7_q <= above;
    for (int i = 0; i < 4; i++) begin
      prefix7_q[i] <= prefix3_q[i];
    end
    sum7_q <= sum_in;
    group7_q <= group_in;
  end

  // NEW BEST IN THE GROUP
  logic [3:0]        drop_at;
  logic [3:0]        best_at;
  logic              any_drop;
  logic              any_best;
  logic [1:0]        best_step;
  logic signed [9:0] best_prefix;
  logic              done;

  always_comb begin
    any_drop = 1'b0;
    any_best = 1'b0;
    best_step = 2'd0;
    best_prefix = prefix7_q[0];
    for (int j = 0; j < 4; j++) begin
      drop_at[j] = step7_q[j] && (inner7_q[j] || reach7_q[j]);
      best_at[j] = step7_q[j] && !any_drop && rise7_q[j] && above7_q[j];
      if (drop_at[j]) begin
        any_drop = 1'b1;
      end
      if (best_at[j]) begin
        any_best = 1'b1;
        best_step = 2'(j);
        best_prefix = prefix7_q[j];
      end
    end
    done = any_drop || last7_q;
  end

  logic               active8_q;
  logic               done8_q;
  logic               edge8_q;
  logic               first8_q;
  logic               any_best8_q;
  logic [1:0]         best_step8_q;
  logic signed [9:0]  best_prefix8_q;
  logic signed [14:0] sum8_q;
  logic [3:0]         group8_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active8_q <= 1'b0;
    end else begin
      active8_q <= active7_q;
    end
  end

  always_ff @(posedge clk) begin
    done8_q <= done;
    edge8_q <= last7_q && full7_q && !any_drop;
    first8_q <= first7_q;
    any_best8_q <= any_best;
    best_step8_q <= best_step;
    best_prefix8_q <= best_prefix;
    sum8_q <= sum7_q;
    group8_q <= group7_q;
  end

  // BEST SCORE AND LENGTH
  logic signed [14:0] best_q;
  logic [6:0]         length_q;
  logic signed [14:0] best_new;
  logic [6:0]         length_new;

  always_comb begin
    best_new = first8_q ? 15'sd0 : best_q;
    length_new = first8_q ? 7'd0 : length_q;
    if (any_best8_q) begin
      best_new = sum8_q + 15'(best_prefix8_q);
      length_new = {1'b0, group8_q, best_step8_q} + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active8_q) begin
      best_q <= best_new;
      length_q <= length_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= active8_q && done8_q;
    end
  end

  always_ff @(posedge clk) begin
    result_best <= {1'b0, best_new};
    result_length <= length_new;
    result_edge <= edge8_q;
  end

endmodule
