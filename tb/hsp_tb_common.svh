  // RESETS
  // Both resets fall between clock edges, as an asynchronous source would.
  task automatic apply_initial_reset();
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    repeat (2) @(posedge clk);
    checks_on = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    core_release_cycle = cycle;
    core_release_axi_cycle = axi_cycle;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_in_reset = 1'b0;
    model.reset();
  endtask

  // STATUS POLLING
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles,
                             input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      axi_read(STATUS, data);
      if ((data & mask) == value)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS %h never reached %s", data, what));
        return;
      end
      repeat (4) @(posedge clk);
    end
  endtask

  task automatic wait_clear_done();
    wait_status(32'h2, 32'h0, 4 * CLEAR_CYCLES + 200, "end of table clear");
  endtask

  task automatic wait_stopped();
    wait_status(32'h4, 32'h4, 20000, "stopped");
  endtask

  task automatic wait_not_busy(int limit = 20000);
    wait_status(32'h1, 32'h0, limit, "not busy");
  endtask

  // PROGRAMMING
  bit [4:0] query_residues [1024];

  task automatic read_reach();
    logic [31:0] data;
    axi_read(PARAMETERS, data);
    model.reach = int'(data[7:0]);
    if (model.reach < 48 || model.reach > 64 || model.reach % 4 != 0)
      fail($sformatf("PARAMETERS reach %0d outside 48..64", model.reach));
  endtask

  // Whole-word query writes, or pairs of partial writes when split is set
  task automatic program_query(int length, bit split = 1'b0);
    bit [31:0] word;
    bit [3:0] first;
    int words;
    words = (length + 5) / 6;
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int j = 0; j < 6; j++)
        word[5*j +: 5] = (6 * w + j < 1024) ? query_residues[6 * w + j] : 5'(random_word());
      word[31:30] = 2'(random_word());
      if (split && random_chance(30)) begin
        first = 4'(random_range(1, 14));
        axi_write(QUERY_WINDOW + 12'(4 * w), word, first);
        axi_write(QUERY_WINDOW + 12'(4 * w), word, ~first);
      end else begin
        axi_write(QUERY_WINDOW + 12'(4 * w), word);
      end
      model.write_query_word(w, word, 4'hf);
    end
  endtask

  task automatic program_matrix(bit [7:0] entries [1024], bit split = 1'b0);
    bit [31:0] word;
    bit [3:0] first;
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 4; b++)
        word[8*b +: 8] = entries[4 * w + b];
      if (split && random_chance(30)) begin
        first = 4'(random_range(1, 14));
        axi_write(MATRIX_WINDOW + 12'(4 * w), word, first);
        axi_write(MATRIX_WINDOW + 12'(4 * w), word, ~first);
      end else begin
        axi_write(MATRIX_WINDOW + 12'(4 * w), word);
      end
      model.write_matrix_word(w, word, 4'hf);
    end
  endtask

  // Substitution scores: +5 for equal residues, -4 otherwise
  task automatic program_identity_matrix();
    bit [7:0] entries [1024];
    for (int i = 0; i < 1024; i++)
      entries[i] = (i / 32 == i % 32) ? 8'h05 : 8'hfc;
    program_matrix(entries);
  endtask

  // Workload scores: 4 + (code mod 8) for equal residues, +1 for codes that
  // differ in bit 0 only, and -1 - ((query + 3 x subject) mod 4) otherwise
  task automatic program_workload_matrix();
    bit [7:0] entries [1024];
    int query;
    int subject;
    for (int i = 0; i < 1024; i++) begin
      query = i / 32;
      subject = i % 32;
      if (query == subject)
        entries[i] = 8'(4 + query % 8);
      else if ((query ^ subject) == 1)
        entries[i] = 8'd1;
      else
        entries[i] = 8'(-1 - (query + 3 * subject) % 4);
    end
    program_matrix(entries);
  endtask

  task automatic program_random_matrix(bit split);
    bit [7:0] entries [1024];
    for (int i = 0; i < 1024; i++) begin
      if (random_chance(2))
        entries[i] = random_chance(50) ? 8'h7f : 8'h80;
      else if (i / 32 == i % 32)
        entries[i] = 8'(random_range(1, 12));
      else if (random_chance(20))
        entries[i] = 8'h00;
      else
        entries[i] = 8'(random_range(-10, 4));
    end
    program_matrix(entries, split);
  endtask

  task automatic configure(int query_length, int xdrop, int threshold);
    axi_write(QUERY_LENGTH, 32'(query_length));
    axi_write(XDROP, 32'(xdrop));
    axi_write(THRESHOLD, 32'(threshold));
    axi_check(QUERY_LENGTH, 32'(query_length), "QUERY_LENGTH");
    axi_check(XDROP, 32'(xdrop), "XDROP");
    axi_check(THRESHOLD, 32'(threshold), "THRESHOLD");
    model.query_length = query_length;
    model.xdrop = xdrop;
    model.threshold = threshold;
  endtask

  task automatic start_engine();
    run_known_clear = 1'b0;
    axi_write(CONTROL, 32'h1);
  endtask

  // Once the write is answered no beat may be taken
  task automatic clear_run();
    axi_write(CONTROL, 32'h0);
    run_known_clear = 1'b1;
  endtask

  task automatic stop_engine();
    clear_run();
    wait_stopped();
  endtask

  // Standard start: reach, identity matrix, query, registers, run
  task automatic setup_engine(int query_length, int xdrop, int threshold);
    wait_clear_done();
    read_reach();
    program_identity_matrix();
    program_query(query_length);
    configure(query_length, xdrop, threshold);
    start_engine();
  endtask

  // DRAIN AND COUNTERS
  task automatic wait_streams(int limit_cycles = 60000);
    longint start;
    start = cycle;
    while (!(hits_drained() && subjects_drained())) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("streams stuck: %0d hit beats and %0d subject beats left, hit_ready %b subj_ready %b",
                       hit_queue.size() + hit_pending, subject_queue.size() + subject_pending,
                       hit_ready, subj_ready));
        return;
      end
    end
  endtask

  task automatic finish_traffic();
    longint start;
    wait_streams();
    hsp_ready_mode = 0;
    wait_not_busy();
    start = cycle;
    while (model.expected.size() > 0 && cycle - start < 4000)
      @(posedge clk);
    repeat (100) @(posedge clk);
    foreach (model.expected[i])
      fail($sformatf("missing HSP %s", describe_record(model.expected[i].record)));
    model.expected.delete();
  endtask

  task automatic check_counters();
    axi_check(HIT_COUNT, 32'(model.hit_count), "HIT_COUNT");
    axi_check(TRIGGER_COUNT, 32'(model.trigger_count + optional_seen), "TRIGGER_COUNT");
    axi_check(HSP_COUNT, 32'(hsp_received), "HSP_COUNT");
    axi_check(SUBJECT_COUNT, 32'(model.subject_count), "SUBJECT_COUNT");
    note($sformatf("hits %0d triggers %0d (optional %0d of %0d) HSPs %0d subjects %0d table clears %0d",
                   model.hit_count, model.trigger_count + optional_seen, optional_seen,
                   model.optional_trigger_count, hsp_received, model.subject_count,
                   model.table_clears));
  endtask
