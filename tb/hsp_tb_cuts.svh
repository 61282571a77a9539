  // WRITES CUT BY A RESET
  localparam int CUT_AXI = 0;
  localparam int CUT_CORE = 1;
  localparam int CUT_BOTH = 2;
  localparam int CUT_EDGES = 14;              // clk edges after the write is taken
  localparam int CORE_RESPONSE_WINDOW = 6;    // AXI cycles before rst_n in which SLVERR is allowed
  localparam int PROBE_ROW = 7;               // matrix row of the words under test
  localparam int PROBE_COLUMN = 28;           // scores 4 x row - 64, one per query residue
  localparam int ZERO_COLUMN = 29;            // scores 0, so a residue adds nothing
  localparam int PROBE_POSITION = 100;        // only query position holding PROBE_ROW
  localparam int PROBE_TRIGGER = 20;          // subject position of each probe trigger
  localparam int PROBE_STEPS = 40;            // subject residues from the trigger on
  localparam int PROBE_LENGTH = PROBE_TRIGGER + PROBE_STEPS;

  string cut_names [3] = '{"AXI reset", "core reset", "both resets"};
  logic [3:0] partial_strobes [7] = '{4'b0110, 4'b1011, 4'b0101, 4'b1100, 4'b0011, 4'b1001, 4'b1110};

  int cut_whole = 0;
  int cut_unchanged = 0;

  int probe_subject [$];
  int probe_query [$];
  bit [5*PROBE_LENGTH-1:0] probe_text [$];

  function automatic bit [4:0] probe_residue();
    bit [4:0] residue;
    do
      residue = 5'(random_word());
    while (residue == PROBE_ROW || residue == PROBE_COLUMN || residue == ZERO_COLUMN);
    return residue;
  endfunction

  function automatic bit [4:0] mismatch_residue(bit [4:0] residue);
    bit [4:0] other;
    do
      other = 5'(random_word());
    while (other == residue || other == PROBE_COLUMN || other == ZERO_COLUMN);
    return other;
  endfunction

  // Identity matrix apart from the probe and zero columns, and a query that
  // holds PROBE_ROW at one position only, so that a probe reads a word of
  // that row at exactly one step.
  task automatic setup_cut_probes();
    bit [7:0] entries [1024];
    int row;
    int column;
    for (int i = 0; i < 1024; i++)
      query_residues[i] = probe_residue();
    query_residues[PROBE_POSITION] = 5'(PROBE_ROW);
    program_query(1024);
    for (int i = 0; i < 1024; i++) begin
      row = i / 32;
      column = i % 32;
      if (column == PROBE_COLUMN)
        entries[i] = 8'(4 * row - 64);
      else if (column == ZERO_COLUMN)
        entries[i] = 8'h00;
      else
        entries[i] = (row == column) ? 8'h05 : 8'hfc;
    end
    program_matrix(entries);
    configure(1024, 255, 0);
  endtask

  // PROBES
  // One subject with one trigger at (q, PROBE_TRIGGER). The right step
  // given pairs the cell under test with column, query positions from
  // zero_low to zero_high pair with the zero column, and the other right
  // steps match. Every left step mismatches. XDROP is 255, so the right
  // direction runs to the subject's end and its best is the full sum.
  function automatic void push_probe(int q, int step, int column, int zero_low, int zero_high);
    int position;
    hit_kind_t kind;
    bit [5*PROBE_LENGTH-1:0] text;
    model.begin_subject(PROBE_LENGTH);
    for (int i = 1; i <= PROBE_TRIGGER; i++)
      model.subject[PROBE_TRIGGER - i] = mismatch_residue(model.query_residue(q - i));
    for (int i = 0; i < PROBE_STEPS; i++) begin
      position = q + i;
      if (i == step)
        model.subject[PROBE_TRIGGER + i] = 5'(column);
      else if (position >= zero_low && position <= zero_high)
        model.subject[PROBE_TRIGGER + i] = 5'(ZERO_COLUMN);
      else
        model.subject[PROBE_TRIGGER + i] = model.query_residue(position);
    end
    push_subject(0, 0);
    for (int i = 0; i < PROBE_LENGTH; i++)
      text[5*i +: 5] = model.subject[i];

    push_single(q - 10, PROBE_TRIGGER - 10, 0);
    kind = model.classify(q - 10, PROBE_TRIGGER - 10);
    if (kind != HIT_FIRST && kind != HIT_REPLACE)
      fail($sformatf("probe stimulus: first hit is %s", kind.name()));
    void'(model.apply_hit(q - 10, PROBE_TRIGGER - 10));
    push_single(q, PROBE_TRIGGER, 0, 1'b1);
    apply_expect(q, PROBE_TRIGGER, HIT_TRIGGER, "probe trigger");
    probe_subject.push_back(model.subject_index);
    probe_query.push_back(q);
    probe_text.push_back(text);
    void'(model.end_subject());
  endfunction

  // Record of a probe from the model's query and matrix as they stand
  function automatic bit [63:0] probe_record(int index);
    direction_t left;
    direction_t right;
    int subject_index;
    int q;
    q = probe_query[index];
    model.begin_subject(PROBE_LENGTH);
    for (int i = 0; i < PROBE_LENGTH; i++)
      model.subject[i] = probe_text[index][5*i +: 5];
    left = model.extend_direction(q, PROBE_TRIGGER, 1'b0);
    right = model.extend_direction(q, PROBE_TRIGGER, 1'b1);
    subject_index = model.subject_index;
    model.subject_index = probe_subject[index];
    probe_record = model.make_record(q, PROBE_TRIGGER, left, right);
    model.subject_index = subject_index;
  endfunction

  function automatic bit [63:0] matrix_probe_record(int index, int entry, bit [7:0] value);
    byte saved;
    saved = model.matrix[entry];
    model.matrix[entry] = value;
    matrix_probe_record = probe_record(index);
    model.matrix[entry] = saved;
  endfunction

  function automatic bit [63:0] query_probe_record(int index, int position, bit [4:0] residue);
    bit [31:0] saved;
    saved = model.query_word[position / 6];
    model.query_word[position / 6][5 * (position % 6) +: 5] = residue;
    query_probe_record = probe_record(index);
    model.query_word[position / 6] = saved;
  endfunction

  // Runs the queued probes with CONTROL.run set and collects one record each
  task automatic run_probes(string what);
    longint start;
    hsp_ready_mode = 0;
    probe_records.delete();
    probe_capture = 1'b1;
    start_engine();
    wait_streams();
    start = cycle;
    while (probe_records.size() < probe_subject.size() && cycle - start < 3000)
      @(posedge clk);
    stop_engine();
    probe_capture = 1'b0;
    model.expected.delete();
    if (probe_records.size() != probe_subject.size())
      fail($sformatf("%s: %0d probe records of %0d", what, probe_records.size(), probe_subject.size()));
  endtask

  // Each byte of a matrix word in each copy, read at step k of the right
  // direction, which lane pair k serves from copy k.
  task automatic read_matrix_word(int word, string what, output bit [31:0] seen [4], output bit readable);
    bit [63:0] record;
    bit [63:0] zero;
    bit [7:0] value;
    int entry;
    int index;
    probe_subject.delete();
    probe_query.delete();
    probe_text.delete();
    for (int copy = 0; copy < 4; copy++)
      for (int b = 0; b < 4; b++)
        push_probe(PROBE_POSITION - copy, copy, (4 * word + b) % 32, -1, -1);
    run_probes(what);
    readable = 1'b1;
    for (int copy = 0; copy < 4; copy++) begin
      seen[copy] = '0;
      for (int b = 0; b < 4; b++) begin
        index = 4 * copy + b;
        entry = 4 * word + b;
        if (!probe_records.exists(probe_subject[index])) begin
          readable = 1'b0;
          continue;
        end
        record = probe_records[probe_subject[index]];
        zero = matrix_probe_record(index, entry, 8'h00);
        value = 8'(record[43:28] - zero[43:28]);
        if (record != matrix_probe_record(index, entry, value)) begin
          fail($sformatf("%s: probe of matrix entry %0d in copy %0d gave %s, which no value explains",
                         what, entry, copy, describe_record(record)));
          readable = 1'b0;
        end
        seen[copy][8*b +: 8] = value;
      end
    end
  endtask

  // Each residue of a query word, paired with the probe column while the
  // word's other residues pair with the zero column
  task automatic read_query_word(int word, string what, output bit [31:0] seen, output bit readable);
    bit [63:0] record;
    int explained;
    int position;
    probe_subject.delete();
    probe_query.delete();
    probe_text.delete();
    for (int j = 0; j < 6; j++)
      push_probe(6 * word - 2, 2 + j, PROBE_COLUMN, 6 * word, 6 * word + 5);
    run_probes(what);
    readable = 1'b1;
    seen = '0;
    for (int j = 0; j < 6; j++) begin
      position = 6 * word + j;
      if (!probe_records.exists(probe_subject[j])) begin
        readable = 1'b0;
        continue;
      end
      record = probe_records[probe_subject[j]];
      explained = 0;
      for (int residue = 0; residue < 32; residue++)
        if (record == query_probe_record(j, position, 5'(residue))) begin
          seen[5*j +: 5] = 5'(residue);
          explained++;
        end
      if (explained != 1) begin
        fail($sformatf("%s: probe of query position %0d gave %s, which %0d residues explain",
                       what, position, describe_record(record), explained));
        readable = 1'b0;
      end
    end
  endtask

  // CUT WRITE
  task automatic assert_cut_reset(int kind, int axi_lag);
    case (kind)
      CUT_AXI: assert_axi_reset();
      CUT_CORE: assert_core_reset();
      default: begin
        if (axi_lag == 0) begin
          s_axi_aresetn = 1'b0;
          axi_idle_outputs();
        end
        assert_core_reset();
        if (axi_lag > 0) begin
          #(axi_lag * period_ns - 0.05 * period_ns);
          assert_axi_reset();
        end else if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
          fail("AXI ports not low as both resets fell");
        end
      end
    endcase
  endtask

  // The reset falls from its own process, so that the task taking the
  // responses holds no fork. A fork inside a task that many tests call
  // makes the simulator copy the whole task into every caller.
  bit cut_armed = 1'b0;
  real cut_delay = 0.0;
  int cut_kind = CUT_AXI;
  int cut_lag = 0;

  initial begin : cut_reset
    forever begin
      wait (cut_armed);
      #(cut_delay * period_ns);
      assert_cut_reset(cut_kind, cut_lag);
      cut_armed = 1'b0;
    end
  end

  // A write, and a read of STATUS when with_read is set, taken at one AXI
  // edge. The reset falls fall clk periods after that edge, and with both
  // resets the AXI reset follows axi_lag periods after the core reset.
  task automatic cut_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit with_read, input real fall, input int kind, input int axi_lag,
                            output int response, output int read_response, output logic [31:0] read_data);
    bit taken;
    response = AXI_TIMEOUT;
    read_response = with_read ? AXI_TIMEOUT : OKAY;
    read_data = '0;
    @(posedge s_axi_aclk);
    axi_settle();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = STATUS;
    s_axi_arvalid = with_read;
    s_axi_rready = with_read;
    @(posedge s_axi_aclk);
    taken = (s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && (!with_read || s_axi_arready === 1'b1));
    axi_settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!taken) begin
      fail($sformatf("access to %h before a %s not taken at the first edge", address, cut_names[kind]));
      axi_idle_outputs();
      return;
    end

    cut_delay = fall - 0.15;
    cut_kind = kind;
    cut_lag = axi_lag;
    cut_armed = 1'b1;
    for (int count = 0; count < 40 && (response == AXI_TIMEOUT || read_response == AXI_TIMEOUT); count++) begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        if (response == AXI_TIMEOUT)
          response = AXI_DROPPED;
        if (read_response == AXI_TIMEOUT)
          read_response = AXI_DROPPED;
      end else begin
        if (response == AXI_TIMEOUT && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
          response = int'(s_axi_bresp);
        if (read_response == AXI_TIMEOUT && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          read_response = int'(s_axi_rresp);
          read_data = s_axi_rdata;
        end
      end
      axi_settle();
      if (response != AXI_TIMEOUT)
        s_axi_bready = 1'b0;
      if (read_response != AXI_TIMEOUT)
        s_axi_rready = 1'b0;
    end
    wait (!cut_armed);

    if (response == AXI_TIMEOUT || read_response == AXI_TIMEOUT)
      fail($sformatf("access to %h cut by %s %0.2f clk periods after it was taken got no response",
                     address, cut_names[kind], fall));
    if (kind == CUT_CORE && (response == AXI_DROPPED || read_response == AXI_DROPPED))
      fail($sformatf("access to %h dropped by a core reset", address));
    if (kind != CUT_AXI && fall >= 2 * CORE_RESPONSE_WINDOW && response != OKAY && response != AXI_DROPPED)
      fail($sformatf("write to %h taken %0.2f clk periods before the core reset answered %0d, expected OKAY",
                     address, fall, response));
    if (with_read && !(read_response == OKAY && read_data == 32'h4) && !(read_response == SLVERR && read_data == 0) &&
        read_response != AXI_DROPPED)
      fail($sformatf("read of STATUS beside a write to %h cut by %s %0.2f clk periods after it was taken: response %0d data %h",
                     address, cut_names[kind], fall, read_response, read_data));
  endtask

  task automatic cut_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int edges, input int kind, output int response);
    int read_response;
    logic [31:0] read_data;
    cut_access(address, data, strobe, 1'b0, edges + 0.3, kind, 0, response, read_response, read_data);
  endtask

  // Holds the reset for the hand-over time and presents a read or a write
  // in the first cycle after the release. With axi_first the AXI reset
  // rises three AXI cycles before the core reset.
  task automatic release_cut_reset(int kind, bit write_first, bit axi_first = 1'b0);
    longint release_axi;
    longint accepted;
    int response;
    if (kind == CUT_AXI) begin
      repeat (5) @(posedge s_axi_aclk);
      #(0.3 * period_ns);
      release_axi = axi_cycle;
      s_axi_aresetn = 1'b1;
    end else begin
      repeat (10) @(posedge clk);
      if (axi_first) begin
        #(0.3 * period_ns);
        s_axi_aresetn = 1'b1;
        repeat (3) @(posedge s_axi_aclk);
      end
      #(0.45 * period_ns);
      if (kind == CUT_BOTH)
        s_axi_aresetn = 1'b1;
      release_core_reset();
      release_axi = core_release_axi_cycle;
    end

    if (!write_first) begin
      if (kind == CUT_AXI)
        first_read(XDROP, 32'd255, release_axi, cut_names[kind]);
      else
        first_read(STATUS, 32'h3, release_axi, cut_names[kind]);
    end else begin
      axi_write_full(kind == CUT_AXI ? THRESHOLD : CONTROL, 32'h1, 4'h1, 0, 0, response);
      accepted = (aw_accept_axi_cycle > w_accept_axi_cycle) ? aw_accept_axi_cycle : w_accept_axi_cycle;
      if (response != OKAY)
        fail($sformatf("first write after %s answered %0d", cut_names[kind], response));
      if (accepted - release_axi > 4)
        fail($sformatf("first write after %s accepted %0d AXI cycles after the release", cut_names[kind],
                       accepted - release_axi));
      if (kind == CUT_AXI) begin
        axi_check(THRESHOLD, 32'h1, "after the first write after AXI reset");
        model.threshold = 1;
      end else begin
        axi_check(CONTROL, 32'h1, "after the first write after core reset");
        clear_run();
      end
    end

    if (kind != CUT_AXI)
      wait_clear_done();
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      AXI_DROPPED: return "dropped";
      default: return "none";
    endcase
  endfunction

  function automatic string cut_text(string target, logic [3:0] strobe, int kind, real fall, int axi_lag,
                                     bit with_read, int response, int read_response = OKAY);
    string text;
    text = $sformatf("%s strobe %b cut by %s %0.2f clk periods after it was taken", target, strobe,
                     cut_names[kind], fall);
    if (axi_lag > 0)
      text = {text, $sformatf(" (AXI reset %0d periods after the core reset)", axi_lag)};
    if (with_read)
      text = {text, " beside a read answered ", response_name(read_response)};
    return {text, ", response ", response_name(response)};
  endfunction

  // A matrix word of PROBE_ROW cut by a reset, then read in every copy
  task automatic matrix_cut(int kind, real fall, logic [3:0] strobe, bit with_read = 1'b0, int axi_lag = 0);
    int word;
    int response;
    int read_response;
    logic [31:0] read_data;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] seen [4];
    bit readable;
    bit permitted;
    string what;
    word = 8 * PROBE_ROW + 2 + int'($floor(fall)) % 4;
    for (int b = 0; b < 4; b++) begin
      previous[8*b +: 8] = 8'(random_range(-100, 100));
      do
        data[8*b +: 8] = 8'(random_range(-100, 100));
      while (data[8*b +: 8] == previous[8*b +: 8]);
    end
    axi_write(MATRIX_WINDOW + 12'(4 * word), previous);
    model.write_matrix_word(word, previous, 4'hf);

    cut_access(MATRIX_WINDOW + 12'(4 * word), data, strobe, with_read, fall, kind, axi_lag,
               response, read_response, read_data);
    what = cut_text($sformatf("matrix word %0d", word), strobe, kind, fall, axi_lag, with_read, response,
                    read_response);
    release_cut_reset(kind, int'($floor(fall)) % 2 == 1, axi_lag > 0);
    if (kind != CUT_AXI)
      configure(1024, 255, 0);

    read_matrix_word(word, what, seen, readable);
    if (verbose || with_read || axi_lag > 0)
      note($sformatf("%s: word %h, write %h, copies hold %h %h %h %h", what, previous, data,
                     seen[0], seen[1], seen[2], seen[3]));
    if (readable) begin
      permitted = 1'b1;
      for (int copy = 0; copy < 4; copy++)
        if (!model.cut_permitted(previous, data, strobe, response, seen[copy], 32'hffff_ffff) ||
            seen[copy] != seen[0])
          permitted = 1'b0;
      if (!permitted)
        fail($sformatf("%s: copies 0 to 3 hold %h %h %h %h, the word was %h and the whole write gives %h",
                       what, seen[0], seen[1], seen[2], seen[3], previous,
                       model.strobed_word(previous, data, strobe)));
      else if (seen[0] == previous)
        cut_unchanged++;
      else
        cut_whole++;
      model.write_matrix_word(word, seen[0], 4'hf);
    end
  endtask

  // A query word cut by a reset, then read residue by residue
  task automatic query_cut(int kind, real fall, logic [3:0] strobe, bit with_read = 1'b0, int axi_lag = 0);
    int word;
    int response;
    int read_response;
    logic [31:0] read_data;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] seen;
    bit readable;
    string what;
    word = 60 + 12 * (int'($floor(fall)) % 8);
    previous = random_word();
    data = random_word();
    for (int j = 0; j < 6; j++) begin
      previous[5*j +: 5] = probe_residue();
      do
        data[5*j +: 5] = probe_residue();
      while (data[5*j +: 5] == previous[5*j +: 5]);
    end
    axi_write(QUERY_WINDOW + 12'(4 * word), previous);
    model.write_query_word(word, previous, 4'hf);

    cut_access(QUERY_WINDOW + 12'(4 * word), data, strobe, with_read, fall, kind, axi_lag,
               response, read_response, read_data);
    what = cut_text($sformatf("query word %0d", word), strobe, kind, fall, axi_lag, with_read, response,
                    read_response);
    release_cut_reset(kind, int'($floor(fall)) % 2 == 0, axi_lag > 0);
    if (kind != CUT_AXI)
      configure(1024, 255, 0);

    read_query_word(word, what, seen, readable);
    if (verbose || with_read || axi_lag > 0)
      note($sformatf("%s: residues %h, write %h, read %h", what, previous[29:0], data[29:0], seen[29:0]));
    if (readable) begin
      if (!model.cut_permitted(previous, data, strobe, response, seen, 32'h3fff_ffff))
        fail($sformatf("%s: residues read %h, the word was %h and the whole write gives %h", what,
                       seen[29:0], previous[29:0], model.strobed_word(previous, data, strobe) & 32'h3fff_ffff));
      else if (seen[29:0] == previous[29:0])
        cut_unchanged++;
      else
        cut_whole++;
      model.write_query_word(word, {previous[31:30], seen[29:0]}, 4'hf);
    end
  endtask

  // THRESHOLD cut at one edge. After the AXI reset it holds the old value
  // or the whole write, after a core reset its reset value.
  task automatic register_cut(int kind, int edges, logic [3:0] strobe);
    int response;
    int read_response;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    longint release_axi;
    string what;
    previous = 32'(random_range(1, 16'hffff));
    value = {16'(random_word()), previous[15:0] ^ 16'h5a81};
    axi_write(THRESHOLD, previous);
    cut_write(THRESHOLD, value, strobe, edges, kind, response);
    what = cut_text("THRESHOLD", strobe, kind, edges + 0.3, 0, 1'b0, response);
    if (kind == CUT_AXI) begin
      repeat (5) @(posedge s_axi_aclk);
      #(0.3 * period_ns);
      release_axi = axi_cycle;
      s_axi_aresetn = 1'b1;
      axi_read_full(THRESHOLD, data, read_response);
      if (ar_accept_axi_cycle - release_axi > 4)
        fail($sformatf("first read after %s accepted late", what));
      if (read_response != OKAY || data[31:16] != 16'h0 ||
          !model.cut_permitted(previous, value, strobe, response, data, 32'h0000_ffff))
        fail($sformatf("%s: reads %h with response %0d, previous %h", what, data, read_response, previous));
      axi_write(THRESHOLD, 32'h0);
    end else begin
      release_cut_reset(kind, edges % 2 == 0);
      axi_check(THRESHOLD, 32'h0, {"reset value after ", what});
      configure(1024, 255, 0);
    end
  endtask

  // Core resets while probe extensions run read the matrix and the query on
  // every lane, and must leave both as they were.
  task automatic extension_cut(int delay);
    int word;
    int query_word;
    bit [31:0] seen [4];
    bit [31:0] residues;
    bit readable;
    string what;
    word = 8 * PROBE_ROW + 2 + delay % 4;
    query_word = 60 + 12 * (delay % 8);
    probe_subject.delete();
    probe_query.delete();
    probe_text.delete();
    for (int copy = 0; copy < 4; copy++)
      for (int b = 0; b < 4; b++)
        push_probe(PROBE_POSITION - copy, copy, (4 * word + b) % 32, -1, -1);
    for (int j = 0; j < 6; j++)
      push_probe(6 * query_word - 2, 2 + j, PROBE_COLUMN, 6 * query_word, 6 * query_word + 5);
    hsp_ready_mode = 0;
    probe_capture = 1'b1;
    start_engine();
    repeat (delay) @(posedge clk);
    #(0.3 * period_ns);
    assert_core_reset();
    repeat (10) @(posedge clk);
    #(0.45 * period_ns);
    release_core_reset();
    first_read(STATUS, 32'h3, core_release_axi_cycle, "core reset during extensions");
    wait_clear_done();
    probe_capture = 1'b0;
    configure(1024, 255, 0);

    what = $sformatf("after a core reset %0d cycles into probe extensions", delay);
    read_matrix_word(word, what, seen, readable);
    for (int copy = 0; copy < 4; copy++)
      if (readable && seen[copy] != model.matrix_word(word))
        fail($sformatf("matrix word %0d %s: copy %0d holds %h, expected %h", word, what, copy, seen[copy],
                       model.matrix_word(word)));
    read_query_word(query_word, what, residues, readable);
    if (readable && residues[29:0] != model.query_word[query_word][29:0])
      fail($sformatf("query word %0d %s: residues read %h, expected %h", query_word, what, residues[29:0],
                     model.query_word[query_word][29:0]));
  endtask

  // CUT RUNNER
  // Every cut runs in this one process and the tests only queue them. The
  // simulator copies a task's body into each of its call sites, and these
  // bodies are large.
  localparam int ACTION_SETUP = 0;
  localparam int ACTION_MATRIX = 1;
  localparam int ACTION_QUERY = 2;
  localparam int ACTION_REGISTER = 3;
  localparam int ACTION_EXTENSION = 4;

  bit plan_pending = 1'b0;
  int plan_action;
  int plan_kind;
  real plan_fall;
  logic [3:0] plan_strobe;
  bit plan_with_read;
  int plan_lag;

  task automatic run_cut(int action, int kind = CUT_AXI, real fall = 0.0, logic [3:0] strobe = 4'hf,
                         bit with_read = 1'b0, int axi_lag = 0);
    plan_action = action;
    plan_kind = kind;
    plan_fall = fall;
    plan_strobe = strobe;
    plan_with_read = with_read;
    plan_lag = axi_lag;
    plan_pending = 1'b1;
    wait (!plan_pending);
  endtask

  initial begin : cut_runner
    forever begin
      wait (plan_pending);
      case (plan_action)
        ACTION_SETUP: setup_cut_probes();
        ACTION_MATRIX: matrix_cut(plan_kind, plan_fall, plan_strobe, plan_with_read, plan_lag);
        ACTION_QUERY: query_cut(plan_kind, plan_fall, plan_strobe, plan_with_read, plan_lag);
        ACTION_REGISTER: register_cut(plan_kind, int'($floor(plan_fall)), plan_strobe);
        default: extension_cut(int'(plan_fall));
      endcase
      plan_pending = 1'b0;
    end
  end

  task automatic cut_writes(int kind);
    longint start;
    start = cycle;
    cut_whole = 0;
    cut_unchanged = 0;
    for (int edges = 0; edges < CUT_EDGES; edges++) begin
      run_cut(ACTION_MATRIX, kind, edges + 0.3, 4'hf);
      run_cut(ACTION_MATRIX, kind, edges + 0.3, partial_strobes[edges % 7]);
      run_cut(ACTION_QUERY, kind, edges + 0.3, (edges % 2 == 0) ? 4'hf : partial_strobes[(edges + 3) % 7]);
      run_cut(ACTION_REGISTER, kind, edges + 0.3, (edges % 3 == 0) ? 4'b0001 : 4'hf);
    end
    note($sformatf("%s: %0d matrix and query words written whole and %0d left unchanged, in %0d cycles",
                   cut_names[kind], cut_whole, cut_unchanged, cycle - start));
  endtask

  // A matrix or query write beside a read of STATUS, with rst_n falling
  // 4.5 and 5.25 AXI cycles after both were taken. The read waits behind the
  // write, so these falls land between the write's and the read's request.
  // Then the AXI reset 2 and 5 AXI cycles after the core reset, released
  // first.
  task automatic mixed_cuts();
    real falls [2] = '{9.1, 10.5};
    int lags [2] = '{4, 10};
    int whole;
    int unchanged;
    whole = cut_whole;
    unchanged = cut_unchanged;
    foreach (falls[i]) begin
      run_cut(ACTION_MATRIX, CUT_CORE, falls[i], 4'hf, 1'b1);
      run_cut(ACTION_MATRIX, CUT_CORE, falls[i], 4'b1101, 1'b1);
      run_cut(ACTION_QUERY, CUT_CORE, falls[i], 4'hf, 1'b1);
      run_cut(ACTION_QUERY, CUT_CORE, falls[i], 4'b0110, 1'b1);
    end
    foreach (lags[i]) begin
      run_cut(ACTION_MATRIX, CUT_BOTH, 2.3 + 3 * i, 4'hf, 1'b0, lags[i]);
      run_cut(ACTION_MATRIX, CUT_BOTH, 5.3 - 3 * i, 4'b0111, 1'b0, lags[i]);
      run_cut(ACTION_QUERY, CUT_BOTH, 3.3, 4'hf, 1'b0, lags[i]);
    end
    note($sformatf("writes beside a read or before a later AXI reset: %0d written whole and %0d left unchanged",
                   cut_whole - whole, cut_unchanged - unchanged));
  endtask

  task automatic extension_cuts();
    int delays [3] = '{40, 150, 330};
    foreach (delays[i])
      run_cut(ACTION_EXTENSION, CUT_CORE, delays[i]);
  endtask
