// One bank of the last-hit table: issue, read, two-hit test with bypass, write.
module diag_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_valid,
  output logic        hit_pop,
  input  logic [7:0]  hit_word,
  input  logic        hit_half,
  input  logic [14:0] hit_coord,
  input  logic [9:0]  hit_qpos,
  input  logic [9:0]  hit_spos,
  input  logic        hit_slot,
  input  logic        credit_ok,

  input  logic        writeback_valid,
  input  logic [7:0]  writeback_word,
  input  logic        writeback_half,
  input  logic [14:0] writeback_coord,

  input  logic        clear_valid,
  input  logic [7:0]  clear_word,

  output logic        issued,
  output logic        decided,
  output logic        decided_slot,
  output logic        trigger_valid,
  output logic [9:0]  trigger_qpos,
  output logic [9:0]  trigger_spos,
  output logic [8:0]  trigger_diag_high,  // diag[10:2]
  output logic [14:0] trigger_coord,
  output logic        trigger_slot,
  output logic        busy
);

  localparam logic [31:0] CLEAR_WORD = 32'h8000_8000;

  // ISSUE
  // A write-back takes the issue slot ahead of a waiting hit.
  logic        issue;
  logic        issue_valid;
  logic        issue_writeback;
  logic [7:0]  issue_word;
  logic        issue_half;
  logic [14:0] issue_coord;
  logic [9:0]  issue_qpos;
  logic [9:0]  issue_spos;
  logic        issue_slot;
  logic        issue_clk;

  assign hit_pop = hit_valid & credit_ok & ~writeback_valid;
  assign issue = hit_pop | writeback_valid;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_writeback <= writeback_valid;
    issue_word <= writeback_valid ? writeback_word : hit_word;
    issue_half <= writeback_valid ? writeback_half : hit_half;
    issue_coord <= writeback_valid ? writeback_coord : hit_coord;
    issue_qpos <= hit_qpos;
    issue_spos <= hit_spos;
    issue_slot <= hit_slot;
  end

  // TABLE MACRO
  logic        decision_write;
  logic [7:0]  decision_address;
  logic [31:0] decision_word;
  logic [31:0] table_rdata;

  sram_256x32 u_table (
    .clk        (clk),
    .p0_enable  (decision_write),
    .p0_write   (decision_write),
    .p0_mask    (4'hf),
    .p0_address (decision_address),
    .p0_wdata   (decision_word),
    /* verilator lint_off PINCONNECTEMPTY */
    .p0_rdata   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .p1_enable  (issue_valid),
    .p1_address (issue_word),
    .p1_rdata   (table_rdata)
  );

  // READ STAGE
  // The macro latches the address at this edge; data is captured by the wrapper one edge later.
  logic        read_valid;
  logic        read_writeback;
  logic [7:0]  read_word;
  logic        read_half;
  logic [14:0] read_coord;
  logic [9:0]  read_qpos;
  logic [9:0]  read_spos;
  logic        read_slot;
  logic        read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_writeback <= issue_writeback;
    read_word <= issue_word;
    read_half <= issue_half;
    read_coord <= issue_coord;
    read_qpos <= issue_qpos;
    read_spos <= issue_spos;
    read_slot <= issue_slot;
  end

  // BYPASS MATCH AND LIMITS
  // The last three decided words can still be missing from the macro when this op reads
  // it, so their word addresses are compared one stage early and the newest match wins.
  logic              test_valid;
  logic [7:0]        test_word;
  logic              decision_valid;
  logic              older_valid;
  logic [7:0]        older_address;
  logic [31:0]       older_word;
  logic [31:0]       oldest_word;
  logic              match_test;
  logic              match_decision;
  logic              match_older;
  logic signed [15:0] limit_start;
  logic signed [15:0] limit_overlap;
  logic signed [15:0] limit_window;
  logic [15:0]       entry_plain;
  logic [15:0]       entry_trigger;

  assign match_test = test_valid & (test_word == read_word);
  assign match_decision = decision_valid & (decision_address == read_word);
  assign match_older = older_valid & (older_address == read_word);

  // newest first: decision, older, oldest, table
  logic [3:0] source_select;

  assign source_select[0] = match_test;
  assign source_select[1] = ~match_test & match_decision;
  assign source_select[2] = ~match_test & ~match_decision & match_older;
  assign source_select[3] = ~match_test & ~match_decision & ~match_older;

  // x <= limit_start: hit at or past x, or write-back end beyond x
  assign limit_start = read_writeback ? $signed({1'b0, read_coord}) - 16'sd1 : $signed({1'b0, read_coord});
  assign limit_overlap = $signed({1'b0, read_coord}) - 16'sd3;
  assign limit_window = $signed({1'b0, read_coord}) - 16'sd40;
  assign entry_plain = {read_writeback, read_coord};
  assign entry_trigger = {1'b1, read_coord + 15'd3};

  // TEST STAGE
  logic              test_writeback;
  logic              test_half;
  logic [14:0]       test_coord;
  logic [9:0]        test_qpos;
  logic [9:0]        test_spos;
  logic              test_slot;
  logic [3:0]        test_low;   // source of the entry when it is in bits [15:0]
  logic [3:0]        test_high;  // source of the entry when it is in bits [31:16]
  logic signed [15:0] test_limit_start;
  logic signed [15:0] test_limit_overlap;
  logic signed [15:0] test_limit_window;
  logic [15:0]       test_entry_plain;
  logic [15:0]       test_entry_trigger;
  logic              test_clk;

  clock_gate u_test_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (test_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= read_valid;
    end
  end

  always_ff @(posedge test_clk) begin
    test_writeback <= read_writeback;
    test_word <= read_word;
    test_half <= read_half;
    test_coord <= read_coord;
    test_qpos <= read_qpos;
    test_spos <= read_spos;
    test_slot <= read_slot;
    test_low <= read_half ? 4'b0000 : source_select;
    test_high <= read_half ? source_select : 4'b0000;
    test_limit_start <= limit_start;
    test_limit_overlap <= limit_overlap;
    test_limit_window <= limit_window;
    test_entry_plain <= entry_plain;
    test_entry_trigger <= entry_trigger;
  end

  // WINDOW TEST
  logic [15:0]       old_entry;
  logic [15:0]       kept_entry;
  logic              old_extended;
  logic signed [15:0] old_coord;
  logic              at_or_past;
  logic              past_overlap;
  logic              past_window;
  logic              first_hit;
  logic              two_hit;
  logic              replace;
  logic              end_write;
  logic              write;
  logic [15:0]       new_entry;
  logic [31:0]       new_word;

  assign old_entry = ({16{test_low[0]}} & decision_word[15:0]) | ({16{test_high[0]}} & decision_word[31:16])
                   | ({16{test_low[1]}} & older_word[15:0]) | ({16{test_high[1]}} & older_word[31:16])
                   | ({16{test_low[2]}} & oldest_word[15:0]) | ({16{test_high[2]}} & oldest_word[31:16])
                   | ({16{test_low[3]}} & table_rdata[15:0]) | ({16{test_high[3]}} & table_rdata[31:16]);
  assign kept_entry = ({16{test_high[0]}} & decision_word[15:0]) | ({16{test_low[0]}} & decision_word[31:16])
                    | ({16{test_high[1]}} & older_word[15:0]) | ({16{test_low[1]}} & older_word[31:16])
                    | ({16{test_high[2]}} & oldest_word[15:0]) | ({16{test_low[2]}} & oldest_word[31:16])
                    | ({16{test_high[3]}} & table_rdata[15:0]) | ({16{test_low[3]}} & table_rdata[31:16]);
  assign old_extended = old_entry[15];
  assign old_coord = $signed({1'b0, old_entry[14:0]});

  assign at_or_past = old_coord <= test_limit_start;
  assign past_overlap = old_coord <= test_limit_overlap;
  assign past_window = old_coord <= test_limit_window;

  assign first_hit = ~test_writeback & old_extended & at_or_past;
  assign two_hit = ~test_writeback & ~old_extended & past_overlap & ~past_window;
  assign replace = ~test_writeback & ~old_extended & past_window;
  assign end_write = test_writeback & at_or_past;
  assign write = first_hit | two_hit | replace | end_write;

  always_comb begin
    new_entry = old_entry;
    if (two_hit) begin
      new_entry = test_entry_trigger;
    end else if (write) begin
      new_entry = test_entry_plain;
    end
  end

  assign new_word = test_half ? {new_entry, kept_entry} : {kept_entry, new_entry};

  // DECISION
  // The table clear is written through the decision register, so the bypass
  // history holds cleared words afterwards and needs no flush.
  logic       decision_trigger;
  logic       decision_hit;
  logic       decision_slot;
  logic       decision_half;
  logic [14:0] decision_coord;
  logic [9:0] decision_qpos;
  logic [9:0] decision_spos;
  logic       decision_clk;
  logic       older_clk;
  logic       oldest_clk;

  clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (test_valid | clear_valid),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_write <= 1'b0;
      decision_trigger <= 1'b0;
      decision_hit <= 1'b0;
    end else begin
      decision_valid <= test_valid | clear_valid;
      decision_write <= (test_valid & write) | clear_valid;
      decision_trigger <= test_valid & two_hit;
      decision_hit <= test_valid & ~test_writeback;
    end
  end

  always_ff @(posedge decision_clk) begin
    decision_address <= clear_valid ? clear_word : test_word;
    decision_word <= clear_valid ? CLEAR_WORD : new_word;
    decision_slot <= test_slot;
    decision_half <= test_half;
    decision_coord <= test_coord;
    decision_qpos <= test_qpos;
    decision_spos <= test_spos;
  end

  // BYPASS HISTORY
  clock_gate u_older_gate (
    .clk       (clk),
    .enable    (decision_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  clock_gate u_oldest_gate (
    .clk       (clk),
    .enable    (older_valid),
    .scan_en   (scan_en),
    .gated_clk (oldest_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
    end else begin
      older_valid <= decision_valid;
    end
  end

  always_ff @(posedge older_clk) begin
    older_address <= decision_address;
    older_word <= decision_word;
  end

  always_ff @(posedge oldest_clk) begin
    oldest_word <= older_word;
  end

  // OUTPUTS
  assign issued = issue_valid & ~issue_writeback;
  assign decided = decision_hit;
  assign decided_slot = decision_slot;
  assign trigger_valid = decision_trigger;
  assign trigger_qpos = decision_qpos;
  assign trigger_spos = decision_spos;
  assign trigger_diag_high = {decision_address, decision_half};
  assign trigger_coord = decision_coord;
  assign trigger_slot = decision_slot;
  assign busy = issue_valid | read_valid | test_valid | decision_valid;

  // PIPELINE CHECKS
  // Ops never stall once issued, and nothing is in flight while the table clears.
  assert property (@(posedge clk) disable iff (!rst_n) (!$past(issue_valid) || read_valid));
  assert property (@(posedge clk) disable iff (!rst_n) (!$past(read_valid) || test_valid));
  assert property (@(posedge clk) disable iff (!rst_n) (!$past(test_valid) || decision_valid));
  assert property (@(posedge clk) disable iff (!rst_n) (!clear_valid || !(issue | issue_valid | read_valid | test_valid)));

endmodule
