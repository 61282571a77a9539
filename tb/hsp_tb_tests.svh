  // AXI LOCK
  // Background accesses and the test body share the master.
  task automatic axi_lock();
    while (axi_busy)
      @(posedge s_axi_aclk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  function automatic void random_query();
    for (int i = 0; i < 1024; i++)
      query_residues[i] = 5'(random_word());
  endfunction

  function automatic bit [4:0] other_residue(bit [4:0] residue);
    return residue + 5'(random_range(1, 31));
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int subjects;
    int blocks;
    int phase;
    int first_beat [];
    longint start_cycle;
    longint end_cycle;
    longint first_hsp;
    longint last_hsp;
    int hsp_in_window;
    int hits_in_window;
    real hits_per_cycle;
    real cycles_per_extension;
    subjects = 10;
    blocks = 21;
    first_beat = new[subjects];
    make_pattern();
    wait_clear_done();
    read_reach();
    program_workload_matrix();
    program_query(1024);
    configure(1024, 20, 64);
    start_engine();
    for (int k = 0; k < subjects; k++) begin
      phase = random_range(0, PERIOD - 1);
      periodic_subject(1024, phase);
      substitute_subject(phase);
      push_subject(0, 0);
      first_beat[k] = build_workload_subject(phase, blocks);
      void'(model.end_subject());
    end
    finish_traffic();
    check_counters();

    start_cycle = beat_cycle[first_beat[2]];
    end_cycle = beat_cycle[first_beat[subjects - 1]];
    hits_in_window = 4 * (first_beat[subjects - 1] - first_beat[2]);
    hits_per_cycle = real'(hits_in_window) / real'(end_cycle - start_cycle);
    hsp_in_window = 0;
    first_hsp = 0;
    last_hsp = 0;
    foreach (hsp_cycle_log[i]) begin
      if (hsp_cycle_log[i] >= start_cycle && hsp_cycle_log[i] < end_cycle) begin
        if (hsp_in_window == 0)
          first_hsp = hsp_cycle_log[i];
        last_hsp = hsp_cycle_log[i];
        hsp_in_window++;
      end
    end
    cycles_per_extension = (hsp_in_window > 1) ? real'(last_hsp - first_hsp) / real'(hsp_in_window - 1) : 1.0e9;
    note($sformatf("window: cycles %0d to %0d, %0d hits, %0d HSPs", start_cycle, end_cycle,
                   hits_in_window, hsp_in_window));

    // An extension that stops early would shorten cycles_per_extension
    foreach (hsp_cycle_log[i])
      if (hsp_cycle_log[i] >= start_cycle && hsp_cycle_log[i] < end_cycle && hsp_record_log[i][61:60] != 2'b11)
        fail($sformatf("workload HSP %s in the window does not reach both edges",
                       describe_record(hsp_record_log[i])));

    // Power window: the rising edges that open and close the throughput window
    $display("FIGURE window_start_ns %0.3f", (real'(start_cycle) + 0.5) * period_ns);
    $display("FIGURE window_end_ns %0.3f", (real'(end_cycle) + 0.5) * period_ns);
    $display("FIGURE hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE cycles_per_extension %0.3f", cycles_per_extension);
    $display("FIGURE window_reach %0d", model.reach);
    if (hits_per_cycle < 3.9)
      fail($sformatf("hits_per_cycle %0.3f below the goal of 3.9", hits_per_cycle));
    if (cycles_per_extension > 16.5)
      fail($sformatf("cycles_per_extension %0.3f above the goal of 16.5", cycles_per_extension));
  endtask

  // RANDOM
  task automatic random_phase(int subjects, int density_low, int density_high, bit first);
    int query_length;
    int xdrop;
    int threshold;
    int length;
    int density;
    query_length = random_chance(30) ? random_range(20, 299) : random_range(300, 1024);
    random_query();
    program_query(query_length, 1'b1);
    if (first || random_chance(50))
      program_random_matrix(1'b1);
    case (random_range(0, 4))
      0: xdrop = random_range(1, 9);
      1: xdrop = random_range(41, 255);
      default: xdrop = random_range(10, 40);
    endcase
    threshold = random_chance(25) ? 0 : random_range(1, 120);
    configure(query_length, xdrop, threshold);
    note($sformatf("phase: query length %0d xdrop %0d threshold %0d", query_length, xdrop, threshold));
    start_engine();
    for (int k = 0; k < subjects; k++) begin
      length = random_length();
      density = random_range(density_low, density_high);
      build_random_subject(length, 20, density);
    end
  endtask

  task automatic test_random();
    wait_clear_done();
    read_reach();
    hit_gap_percent = 20;
    hit_gap_max = 4;
    axi_ready_delay_max = 3;
    for (int phase = 0; phase < 2; phase++) begin
      hsp_ready_mode = 1;
      hsp_ready_percent = random_range(40, 95);
      random_phase(8, 10, 80, phase == 0);
      finish_traffic();
      stop_engine();
    end
    check_counters();
  endtask

  // SAME WORD
  // Patterns of (half, offset): half 0 and 1 are the two diagonals of one
  // table word, half 2 the same bank's next word.
  function automatic void same_word_pattern(int index, output int halves [$], output int offsets [$]);
    case (index)
      0: begin halves = '{0, 1, 0, 1};          offsets = '{0, 1, 5, 7}; end
      1: begin halves = '{0, 0, 0, 1, 1};       offsets = '{0, 45, 50, 51, 55}; end
      2: begin halves = '{0, 0, 0, 0};          offsets = '{0, 1, 2, 3}; end
      3: begin halves = '{0, 0, 0, 0, 1, 1};    offsets = '{0, 5, 6, 7, 8, 12}; end
      4: begin halves = '{2, 0, 2, 0};          offsets = '{0, 1, 5, 6}; end
      5: begin halves = '{0, 1, 0, 1, 0, 1};    offsets = '{0, 2, 4, 6, 8, 10}; end
      6: begin halves = '{0, 1, 1, 0, 0};       offsets = '{0, 0, 4, 40, 44}; end
      default: begin halves = '{0, 1, 1, 1, 0}; offsets = '{0, 0, 2, 3, 39}; end
    endcase
  endfunction

  typedef struct {
    int first_id;
    int count;
    int spacing;
  } pattern_beats_t;

  pattern_beats_t same_word_log [$];

  // Sends one pattern with its hits spacing cycles apart (0: shared beats).
  // swap selects which half of the word plays half 0.
  task automatic send_same_word_pattern(int index, int spacing, bit swap, int start);
    int halves [$];
    int offsets [$];
    int offset [3];
    int q0;
    int s;
    int q;
    int lane;
    int beat_q [4];
    int beat_s [4];
    logic [3:0] mask;
    bit ok;
    pattern_beats_t entry;
    same_word_pattern(index, halves, offsets);
    ok = 1'b0;
    for (int attempt = 0; attempt < 200 && !ok; attempt++) begin
      q0 = random_range(100, 850);
      offset[0] = start - q0;
      if (((offset[0] >> 2) & 1) != int'(swap))
        offset[0] += 4;
      offset[1] = (((offset[0] >> 2) & 1) == 1) ? offset[0] - 4 : offset[0] + 4;
      offset[2] = offset[0] + 8;
      ok = 1'b1;
      for (int h = 0; h < 3; h++)
        if (model.classify(start - offset[h], start) != HIT_FIRST)
          ok = 1'b0;
    end
    if (!ok)
      fail("same_word stimulus: no fresh word");
    entry.first_id = hit_beat_total;
    entry.count = 0;
    entry.spacing = spacing;
    mask = '0;
    lane = (spacing == 0) ? random_range(0, 4 - (halves.size() > 4 ? 4 : halves.size())) : 0;
    for (int i = 0; i < halves.size(); i++) begin
      s = start + offsets[i];
      q = s - offset[halves[i]];
      if (model.classify(q, s) == HIT_UNSURE)
        continue;
      void'(model.apply_hit(q, s));
      if (spacing > 0) begin
        mask = '0;
        lane = random_range(0, 3);
      end else if (lane > 3) begin
        void'(push_hit_beat(mask, beat_q, beat_s, 1'b0, entry.count == 0 ? 24 : 0));
        entry.count++;
        mask = '0;
        lane = 0;
      end
      mask[lane] = 1'b1;
      beat_q[lane] = q;
      beat_s[lane] = s;
      lane++;
      if (spacing > 0) begin
        void'(push_hit_beat(mask, beat_q, beat_s, 1'b0, entry.count == 0 ? 24 : spacing - 1));
        entry.count++;
        mask = '0;
      end
    end
    if (mask != '0) begin
      void'(push_hit_beat(mask, beat_q, beat_s, 1'b0, entry.count == 0 ? 24 : 0));
      entry.count++;
    end
    same_word_log.push_back(entry);
  endtask

  function automatic void random_subject_residues(int length);
    model.begin_subject(length);
    for (int s = 0; s < length; s++)
      model.subject[s] = 5'(random_word());
  endfunction

  function automatic void close_subject();
    void'(push_hit_beat(4'h0, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 1'b1, 0));
    void'(model.end_subject());
  endfunction

  task automatic run_same_word(int spacing_low, int spacing_high, int patterns);
    int start;
    int misses;
    int checks;
    random_query();
    setup_engine(1024, 20, 0);
    random_subject_residues(1024);
    push_subject(0, 0);
    start = 0;
    for (int spacing = spacing_low; spacing <= spacing_high; spacing++) begin
      for (int index = 0; index < patterns; index++) begin
        for (int swap = 0; swap < 2; swap++) begin
          if (start + 60 > 1024) begin
            close_subject();
            random_subject_residues(1024);
            push_subject(0, 0);
            start = 0;
          end
          send_same_word_pattern(index, spacing, swap[0], start);
          start += 60;
        end
      end
    end
    close_subject();
    finish_traffic();
    check_counters();

    // Spacing reached at the port
    misses = 0;
    checks = 0;
    foreach (same_word_log[i]) begin
      if (same_word_log[i].spacing == 0)
        continue;
      for (int b = 1; b < same_word_log[i].count; b++) begin
        checks++;
        if (beat_cycle[same_word_log[i].first_id + b] - beat_cycle[same_word_log[i].first_id + b - 1] !=
            same_word_log[i].spacing)
          misses++;
      end
    end
    note($sformatf("same-word spacing held at the port for %0d of %0d hit pairs", checks - misses, checks));
    if (misses > checks / 10)
      fail("hit_ready stalled too many same-word patterns to test their spacing");
  endtask

  task automatic test_same_word();
    run_same_word(0, 4, 8);
  endtask

  // WRITE-BACK WINDOW
  // Subject whose diagonal through (q0, trigger) matches for exactly
  // match_length residues to the right and not at all to the left.
  function automatic void window_subject(int length, int q0, int trigger, int match_length);
    random_subject_residues(length);
    for (int j = 0; j < match_length && trigger + j < length; j++)
      model.subject[trigger + j] = query_residues[q0 + j];
    for (int j = match_length; j < match_length + 30 && trigger + j < length; j++)
      model.subject[trigger + j] = other_residue(query_residues[q0 + j]);
    for (int j = 1; j <= 30 && trigger - j >= 0; j++)
      model.subject[trigger - j] = other_residue(query_residues[q0 - j]);
  endfunction

  function automatic void push_single(int q, int s, int gap, bit last = 1'b0);
    int beat_q [4];
    int beat_s [4];
    logic [3:0] mask;
    int lane;
    lane = random_range(0, 3);
    mask = '0;
    mask[lane] = 1'b1;
    beat_q = '{0, 0, 0, 0};
    beat_s = '{0, 0, 0, 0};
    beat_q[lane] = q;
    beat_s[lane] = s;
    void'(push_hit_beat(mask, beat_q, beat_s, last, gap));
  endfunction

  task automatic wait_engine_idle();
    wait_streams();
    repeat (4) @(posedge clk);
    wait_not_busy();
  endtask

  function automatic int probe_seen(bit [63:0] records [$]);
    int count;
    count = 0;
    foreach (records[i])
      if (record_cycle(records[i]) >= 0)
        count++;
    return count;
  endfunction

  task automatic test_writeback_window();
    int delays [$];
    int q0;
    int offset;
    int early;
    int early_seen;
    int bound;
    int trigger_beat;
    int bound_beats [$];
    int probe_beats [$];
    bit [63:0] probe_records [$];
    bit [63:0] bound_records [$];
    random_query();
    setup_engine(1024, 20, 0);

    // End ten residues past the trigger, then hits at 150 and 170: the
    // hit at 170 triggers whenever the write-back arrives.
    delays = '{0, 1, 2, 4, 8, 16, 32, 64, -1};
    foreach (delays[i]) begin
      q0 = random_range(200, 800);
      offset = 100 - q0;
      window_subject(220, q0, 100, 10);
      push_subject(0, 0);
      push_single(90 - offset, 90, 0);
      apply_expect(90 - offset, 90, HIT_FIRST, "window first hit");
      push_single(100 - offset, 100, 0);
      apply_expect(100 - offset, 100, HIT_TRIGGER, "window trigger");
      if (model.last_end != model.base + 110)
        fail($sformatf("window stimulus: end %0d, planned %0d", model.last_end - model.base, 110));
      if (delays[i] < 0)
        wait_engine_idle();
      push_single(150 - offset, 150, delays[i] < 0 ? 0 : delays[i]);
      apply_expect(150 - offset, 150, HIT_FIRST, "window hit at 150");
      push_single(170 - offset, 170, 0, 1'b1);
      apply_expect(170 - offset, 170, HIT_TRIGGER, "window hit at 170");
      void'(model.end_subject());
    end

    // Two hits between the pending mark and the end: they trigger again
    // only when both beat the write-back.
    // Delay -1: after the engine went idle. Delay -2: W cycles after the
    // trigger hit on an idle engine, where the write-back must have landed.
    // Delay -10-k: W + k cycles, either outcome, reported to measure the
    // latency of the write-back.
    delays = '{0, 0, 1, 3, 6, 12, -1, -1, -2, -2, -10, -12, -14, -16, -18, -22};
    early = 0;
    early_seen = optional_seen;
    bound = model.reach / 2 + 24;
    foreach (delays[i]) begin
      q0 = random_range(200, 700);
      offset = 100 - q0;
      window_subject(300, q0, 100, model.reach);
      push_subject(0, 0);
      if (delays[i] <= -2)
        wait_engine_idle();
      trigger_beat = hit_beat_total + 1;
      push_single(90 - offset, 90, 0);
      apply_expect(90 - offset, 90, HIT_FIRST, "unsure first hit");
      push_single(100 - offset, 100, 0);
      apply_expect(100 - offset, 100, HIT_TRIGGER, "unsure trigger");
      if (delays[i] == -1 || delays[i] == -2) begin
        if (delays[i] == -1) begin
          wait_engine_idle();
        end else begin
          bound_beats.push_back(trigger_beat);
          bound_records.push_back(model.last_record);
        end
        push_single(108 - offset, 108, delays[i] == -2 ? bound - 1 : 0);
        push_single(116 - offset, 116, 0);
        if (model.apply_hit_settled(108 - offset, 108) != HIT_DROP ||
            model.apply_hit_settled(116 - offset, 116) != HIT_DROP)
          fail("unsure stimulus: settled hits not dropped");
      end else begin
        push_single(108 - offset, 108, delays[i] >= 0 ? delays[i] : bound - 10 - delays[i]);
        push_single(116 - offset, 116, 0);
        model.apply_unsure_pair(108 - offset, 108, 116 - offset, 116);
        if (delays[i] >= 0) begin
          early++;
        end else begin
          probe_beats.push_back(trigger_beat);
          probe_records.push_back(model.last_record);
        end
      end
      push_single(100 + model.reach + 2 - offset, 100 + model.reach + 2, 0);
      apply_expect(100 + model.reach + 2 - offset, 100 + model.reach + 2, HIT_FIRST, "first hit past the end");
      push_single(100 + model.reach + 8 - offset, 100 + model.reach + 8, 0, 1'b1);
      apply_expect(100 + model.reach + 8 - offset, 100 + model.reach + 8, HIT_TRIGGER, "trigger past the end");
      void'(model.end_subject());
    end
    finish_traffic();
    note($sformatf("hits inside the write-back window triggered again in %0d early cases of %0d",
                   optional_seen - early_seen - probe_seen(probe_records), early));
    foreach (probe_beats[i])
      note($sformatf("write-back probe: hit %0d cycles after its trigger %s", 
                     beat_cycle[probe_beats[i] + 1] - beat_cycle[probe_beats[i]],
                     record_cycle(probe_records[i]) >= 0 ? "met the pending mark (triggered again)" : "met the end"));
    foreach (bound_beats[i])
      if (beat_cycle[bound_beats[i] + 1] - beat_cycle[bound_beats[i]] < bound)
        fail($sformatf("hit meant to follow its trigger by W = %0d cycles came after %0d", bound,
                       beat_cycle[bound_beats[i] + 1] - beat_cycle[bound_beats[i]]));
    status_at_transfer();
    check_counters();
  endtask

  // BANK CONFLICT
  typedef struct {
    int bank;
    int offset;
    int s1;
    int s2;
  } open_pair_t;

  open_pair_t open_pairs [$];

  // One hit at s in the bank: closes a due pair of that bank, may open a
  // new one, or else goes to a free diagonal.
  function automatic int conflict_hit(int bank, int s, int phase);
    int q;
    open_pair_t pair;
    foreach (open_pairs[i]) begin
      if (open_pairs[i].bank == bank && open_pairs[i].s2 <= s) begin
        q = s - open_pairs[i].offset;
        reserved_diagonal[open_pairs[i].offset & 2047] = 1'b0;
        open_pairs.delete(i);
        if (q >= 0 && q < model.query_length && model.classify(q, s) != HIT_UNSURE) begin
          void'(model.apply_hit(q, s));
          return q;
        end
        break;
      end
    end
    if (random_chance(15) && s + 40 < model.subject_length) begin
      pair.bank = bank;
      pair.s1 = s;
      pair.s2 = s + random_range(3, 30);
      if (pick_matching_diagonal(bank, phase, pair.s1, pair.s2, pair.offset)) begin
        reserved_diagonal[pair.offset & 2047] = 1'b1;
        open_pairs.push_back(pair);
        q = s - pair.offset;
        void'(model.apply_hit(q, s));
        return q;
      end
    end
    if (!pick_plain(bank, s, q))
      fail("bank_conflict stimulus: no free diagonal");
    void'(model.apply_hit(q, s));
    return q;
  endfunction

  function automatic void release_pairs();
    foreach (open_pairs[i])
      reserved_diagonal[open_pairs[i].offset & 2047] = 1'b0;
    open_pairs.delete();
  endfunction

  task automatic test_bank_conflict();
    int phase;
    int s;
    int bank;
    int banks [4];
    int beat_q [4];
    int beat_s [4];
    int id;
    int calibration;
    int latency;
    int offset;
    int first_q;
    int kind;
    int rate_first;
    int rate_last;
    int trigger_ids [$];
    bit [63:0] trigger_records [$];
    int trigger_kinds [$];
    make_pattern();
    setup_engine(1024, 20, 0);
    hsp_ready_mode = 1;
    hsp_ready_percent = 80;

    // Beats to one bank, then beats mixing two or three banks
    for (int k = 0; k < 2; k++) begin
      phase = random_range(0, PERIOD - 1);
      periodic_subject(1024, phase);
      push_subject(10, 3);
      s = 0;

      // A bank issues one hit per cycle: 40 full beats to one bank, no gaps
      if (k == 0) begin
        rate_first = hit_beat_total;
        for (int i = 0; i < 40; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            beat_s[lane] = s;
            if (!pick_plain(0, s, beat_q[lane]))
              fail("bank_conflict stimulus: no free diagonal");
            void'(model.apply_hit(beat_q[lane], s));
          end
          void'(push_hit_beat(4'hf, beat_q, beat_s, 1'b0, 0));
          s++;
        end
        rate_last = hit_beat_total - 1;
      end

      for (int i = 0; i < 240 && s < 1000; i++) begin
        bank = random_range(0, 3);
        for (int lane = 0; lane < 4; lane++) begin
          if (i < 120)
            banks[lane] = bank;
          else
            banks[lane] = random_chance(60) ? bank : random_range(0, 3);
        end
        for (int lane = 0; lane < 4; lane++) begin
          beat_s[lane] = s;
          beat_q[lane] = conflict_hit(banks[lane], s, phase);
          if (random_chance(40))
            s++;
        end
        void'(push_hit_beat(4'hf, beat_q, beat_s, 1'b0, random_chance(10) ? random_range(1, 3) : 0));
      end
      release_pairs();
      close_subject();
    end
    finish_traffic();
    note($sformatf("40 beats to one bank taken in %0d cycles", beat_cycle[rate_last] - beat_cycle[rate_first]));
    if (beat_cycle[rate_last] - beat_cycle[rate_first] > 39 * 4 + 8)
      fail($sformatf("40 beats to one bank took %0d cycles, beyond one hit per cycle",
                     beat_cycle[rate_last] - beat_cycle[rate_first]));

    // Decision latency of a trigger to an empty bank, seen as the time from
    // its beat to its HSP against a lone trigger on an idle engine.
    phase = random_range(0, PERIOD - 1);
    periodic_subject(1024, phase);
    push_subject(0, 0);
    s = model.reach + 10;
    for (int step = 0; step < 7; step++) begin
      kind = step < 3 ? 0 : step - 2;
      bank = (step + 1) % 4;
      if (!pick_matching_diagonal(bank, phase, s, s + 12, offset))
        fail("bank_conflict stimulus: no matching diagonal");
      first_q = s - offset;
      push_single(first_q, s, 100);
      void'(model.apply_hit(first_q, s));
      s += 12;
      beat_q = '{0, 0, 0, 0};
      beat_s = '{0, 0, 0, 0};
      if (kind == 1 || kind == 2 || kind == 4) begin
        // three or four hits to another bank in the beat ahead
        for (int lane = 0; lane < (kind == 1 ? 3 : 4); lane++) begin
          beat_s[lane] = s;
          if (!pick_plain((bank + 2) % 4, s, beat_q[lane]))
            fail("bank_conflict stimulus: no free diagonal");
          void'(model.apply_hit(beat_q[lane], s));
        end
        void'(push_hit_beat(kind == 1 ? 4'b0111 : 4'b1111, beat_q, beat_s, 1'b0, 100));
        if (kind == 4) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (!pick_plain((bank + 2) % 4, s, beat_q[lane]))
              fail("bank_conflict stimulus: no free diagonal");
            void'(model.apply_hit(beat_q[lane], s));
          end
          void'(push_hit_beat(4'b1111, beat_q, beat_s, 1'b0, 0));
        end
        beat_q = '{0, 0, 0, 0};
        beat_s[0] = s;
        beat_q[0] = s - offset;
        id = push_hit_beat(4'b0001, beat_q, beat_s, 1'b0, 0);
      end else if (kind == 3) begin
        // three hits to another bank in the same beat
        for (int lane = 0; lane < 3; lane++) begin
          beat_s[lane] = s;
          if (!pick_plain((bank + 2) % 4, s, beat_q[lane]))
            fail("bank_conflict stimulus: no free diagonal");
          void'(model.apply_hit(beat_q[lane], s));
        end
        beat_s[3] = s;
        beat_q[3] = s - offset;
        id = push_hit_beat(4'b1111, beat_q, beat_s, 1'b0, 100);
      end else begin
        beat_s[0] = s;
        beat_q[0] = s - offset;
        id = push_hit_beat(4'b0001, beat_q, beat_s, 1'b0, 100);
      end
      if (model.apply_hit(s - offset, s) != HIT_TRIGGER)
        fail("bank_conflict stimulus: latency trigger did not trigger");
      trigger_ids.push_back(id);
      trigger_records.push_back(model.last_record);
      trigger_kinds.push_back(kind);
      s += 40;
    end
    close_subject();
    finish_traffic();
    check_counters();

    calibration = 1000000;
    foreach (trigger_ids[i]) begin
      latency = int'(record_cycle(trigger_records[i]) - beat_cycle[trigger_ids[i]]);
      note($sformatf("trigger latency case %0d: %0d cycles from beat to HSP", trigger_kinds[i], latency));
      if (trigger_kinds[i] == 0 && latency < calibration)
        calibration = latency;
    end
    foreach (trigger_ids[i]) begin
      latency = int'(record_cycle(trigger_records[i]) - beat_cycle[trigger_ids[i]]);
      if (trigger_kinds[i] != 4 && latency > calibration + 1)
        fail($sformatf("trigger to an empty bank took %0d cycles to its HSP, lone trigger %0d (case %0d)",
                       latency, calibration, trigger_kinds[i]));
    end

    // Threshold at the full-window score, then one above it
    for (int round = 0; round < 2; round++) begin
      stop_engine();
      axi_write(THRESHOLD, 32'(10 * model.reach + round));
      model.threshold = 10 * model.reach + round;
      start_engine();
      phase = random_range(0, PERIOD - 1);
      periodic_subject(1024, phase);
      push_subject(0, 0);
      s = model.reach + 10;
      for (int k = 0; k < 8; k++) begin
        if (!pick_matching_diagonal(k % 4, phase, s, s + 6, offset))
          fail("bank_conflict stimulus: no matching diagonal");
        push_single(s - offset, s, 0);
        void'(model.apply_hit(s - offset, s));
        push_single(s + 6 - offset, s + 6, 0);
        if (model.apply_hit(s + 6 - offset, s + 6) != HIT_TRIGGER || model.last_sent == round[0])
          fail("bank_conflict stimulus: threshold trigger not as planned");
        s += 100;
      end
      close_subject();
      finish_traffic();
    end

    // Record latency from the trigger hit
    hsp_latency_cases();
    check_counters();
  endtask

  // HSP LATENCY
  // Lone triggers on an idle engine, one subject each. hsp_valid must rise
  // 41 + G edges after the trigger hit, G being the groups of the direction
  // that runs longer. A window at s = 3 mod 6 spans 23 subject words and
  // loads in the same time wherever it falls in the port-0 schedule, so
  // only those cases are exact.
  localparam int HSP_LATENCY_BASE = 41;

  typedef struct {
    int left_match;
    int right_match;
    int q;          // -1: a full reach of query on both sides
    int s;
    int length;
  } latency_case_t;

  // The diagonal through (q, s) matches for left_match residues to the left
  // of s and right_match from s on, then mismatches, so that with the
  // identity matrix and XDROP 20 each direction stops 5 steps later.
  function automatic void latency_subject(int length, int q, int s, int left_match, int right_match);
    random_subject_residues(length);
    for (int j = 0; j < model.reach + 8 && s + j < length && q + j < model.query_length; j++)
      model.subject[s + j] = (j < right_match) ? query_residues[q + j] : other_residue(query_residues[q + j]);
    for (int j = 1; j <= model.reach + 8 && s - j >= 0 && q - j >= 0; j++)
      model.subject[s - j] = (j <= left_match) ? query_residues[q - j] : other_residue(query_residues[q - j]);
  endfunction

  function automatic int direction_groups(direction_t direction);
    return (direction.steps <= 4) ? 1 : (direction.steps + 3) / 4;
  endfunction

  // Sends one lone trigger and returns its record and the trigger hit's edge
  task automatic lone_trigger(latency_case_t one, output bit [63:0] record, output int groups,
                              output int beat);
    int q;
    int distance;
    direction_t left;
    direction_t right;
    hit_kind_t kind;
    wait_engine_idle();
    repeat (20) @(posedge clk);
    q = (one.q >= 0) ? one.q : random_range(model.reach + 8, model.query_length - model.reach - 8);
    latency_subject(one.length, q, one.s, one.left_match, one.right_match);
    push_subject(0, 0);
    distance = random_range(3, q < 39 ? q : 39);
    push_single(q - distance, one.s - distance, 0);
    kind = model.apply_hit(q - distance, one.s - distance);
    if (kind != HIT_FIRST && kind != HIT_REPLACE)
      fail($sformatf("latency stimulus: first hit is %s", kind.name()));
    beat = hit_beat_total;
    push_single(q, one.s, 10, 1'b1);
    apply_expect(q, one.s, HIT_TRIGGER, "latency trigger");
    left = model.extend_direction(q, one.s, 1'b0);
    right = model.extend_direction(q, one.s, 1'b1);
    groups = direction_groups(left);
    if (direction_groups(right) > groups)
      groups = direction_groups(right);
    record = model.last_record;
    void'(model.end_subject());
    wait_streams();
  endtask

  // Edges from the trigger hit to the record at the port, against 41 + G
  function automatic void check_latency(string what, int s, bit [63:0] record, int groups, int beat);
    int expected;
    int presented;
    if (!hsp_presented.exists(record)) begin
      fail($sformatf("%s: record %s never presented", what, describe_record(record)));
      return;
    end
    expected = HSP_LATENCY_BASE + groups;
    presented = int'(hsp_presented[record] - beat_cycle[beat]);
    note($sformatf("%s: s %0d, %0d groups, hsp_valid %0d edges after the trigger hit, %0d expected",
                   what, s, groups, presented, expected));
    if (s % 6 == 3 && presented != expected)
      fail($sformatf("%s: hsp_valid %0d edges after the trigger hit, expected %0d", what, presented, expected));
    if (s % 6 != 3 && presented != expected && presented != expected - 1)
      fail($sformatf("%s: hsp_valid %0d edges after the trigger hit, expected %0d or %0d", what, presented,
                     expected - 1, expected));
  endfunction

  task automatic hsp_latency_cases();
    latency_case_t cases [$];
    int r;
    int groups;
    int beat;
    longint start;
    bit [63:0] record;
    bit [63:0] queued [3];
    stop_engine();
    axi_write(THRESHOLD, 32'h0);
    model.threshold = 0;
    start_engine();
    r = model.reach;
    if (r != 64)
      fail($sformatf("HSP latency is specified at REACH 64, PARAMETERS gives %0d", r));

    // One record at a time, hsp_ready high
    hsp_ready_mode = 0;
    cases = '{
      '{0, 0, -1, 201, 400},
      '{0, 4, -1, 201, 400},
      '{0, 12, -1, 201, 400},
      '{0, 27, -1, 201, 400},
      '{0, r - 6, -1, 201, 400},
      '{0, r - 5, -1, 201, 400},
      '{0, r, -1, 201, 400},
      '{8, 0, -1, 201, 400},
      '{r - 14, 0, -1, 201, 400},
      '{r, r, -1, 201, 400},
      '{0, r, -1, 201, 211},
      '{r, 0, 20, 201, 400},
      '{r, r, 3, 3, 6},
      '{0, r, -1, 200, 400},
      '{0, 0, -1, 202, 400},
      '{r, r, -1, 204, 400}
    };
    foreach (cases[i]) begin
      lone_trigger(cases[i], record, groups, beat);
      start = cycle;
      while (!hsp_presented.exists(record) && cycle - start < 2000)
        @(posedge clk);
      check_latency($sformatf("HSP latency case %0d", i), cases[i].s, record, groups, beat);
    end

    // hsp_ready low: the first record is still presented on time, the next
    // two wait, and all three leave on consecutive edges once it rises
    hsp_ready_mode = 3;
    cases = '{'{0, 12, -1, 201, 400}, '{r, r, -1, 207, 400}, '{8, 0, -1, 213, 400}};
    foreach (cases[i]) begin
      lone_trigger(cases[i], queued[i], groups, beat);
      if (i == 0) begin
        start = cycle;
        while (!hsp_presented.exists(queued[0]) && cycle - start < 2000)
          @(posedge clk);
        check_latency("HSP latency with hsp_ready low", cases[i].s, queued[0], groups, beat);
      end
    end
    wait_engine_idle();
    repeat (20) @(posedge clk);
    hsp_ready_mode = 0;
    start = cycle;
    while (record_cycle(queued[2]) < 0 && cycle - start < 200)
      @(posedge clk);
    for (int i = 1; i < 3; i++) begin
      if (record_cycle(queued[i]) < 0 || record_cycle(queued[i]) != record_cycle(queued[i - 1]) + 1 ||
          !hsp_presented.exists(queued[i]) || hsp_presented[queued[i]] != record_cycle(queued[i - 1]))
        fail($sformatf("queued record %0d presented at %0d and taken at %0d, the one ahead taken at %0d", i,
                       hsp_presented.exists(queued[i]) ? hsp_presented[queued[i]] : -1,
                       record_cycle(queued[i]), record_cycle(queued[i - 1])));
    end
    note($sformatf("queued records taken at edges %0d, %0d and %0d", record_cycle(queued[0]),
                   record_cycle(queued[1]), record_cycle(queued[2])));
    finish_traffic();
  endtask

  // BACKPRESSURE
  bit traffic_done = 1'b0;

  task automatic background_axi(bit allow_control);
    logic [31:0] data;
    logic [31:0] last_hits;
    last_hits = 0;
    while (!traffic_done) begin
      axi_lock();
      case (handshake_range(0, 3))
        0: begin
          axi_read(HIT_COUNT, data);
          if (data < last_hits || data > 32'(hits_accepted))
            fail($sformatf("HIT_COUNT %0d outside %0d..%0d", data, last_hits, hits_accepted));
          last_hits = data;
        end
        1: axi_read(STATUS, data);
        2: begin
          if (allow_control)
            axi_write(CONTROL, 32'h1);
          else
            axi_read(XDROP, data);
        end
        default: begin
          axi_read(HSP_COUNT, data);
          if (data > 32'(hsp_received))
            fail($sformatf("HSP_COUNT %0d above the %0d records taken", data, hsp_received));
        end
      endcase
      axi_unlock();
      repeat (handshake_range(0, 30)) @(posedge clk);
    end
  endtask

  // Counter reads close behind the hit port's transfers, judged by the
  // register read monitor
  task automatic background_counters();
    logic [31:0] data;
    while (!traffic_done) begin
      axi_lock();
      axi_read(SUBJECT_COUNT, data);
      axi_read(HIT_COUNT, data);
      axi_unlock();
      repeat (handshake_range(0, 6)) @(posedge clk);
    end
  endtask

  task automatic test_backpressure();
    int length;
    int xdrop;
    int threshold;
    int total_beats;
    int hits_before;
    int subjects_before;
    wait_clear_done();
    read_reach();
    random_query();
    program_query(1024);
    program_random_matrix(1'b0);
    length = random_range(600, 1024);
    xdrop = random_range(15, 40);
    threshold = random_range(0, 40);
    configure(length, xdrop, threshold);
    start_engine();
    hit_gap_percent = 30;
    hit_gap_max = 12;
    hsp_ready_mode = 2;
    hsp_stretch_low_max = 1000;
    axi_ready_delay_max = 40;
    for (int k = 0; k < 10; k++) begin
      length = random_range(100, 700);
      build_random_subject(length, 30, random_range(60, 120));
    end
    total_beats = hit_beat_total;
    traffic_done = 1'b0;
    fork
      background_axi(1'b0);
      background_counters();
      begin
        // Run cleared in mid-traffic: no transfer once the write is answered
        while (hit_beats_accepted < total_beats / 2)
          @(posedge clk);
        axi_lock();
        clear_run();
        axi_unlock();
        hits_before = hit_beats_accepted;
        subjects_before = subject_beats_accepted;
        repeat (300) @(posedge clk);
        if (hit_beats_accepted != hits_before || subject_beats_accepted != subjects_before)
          fail("hit or subject beats accepted while CONTROL.run is 0");
        axi_lock();
        start_engine();
        axi_unlock();
        wait_streams(200000);
        traffic_done = 1'b1;
      end
    join
    axi_ready_delay_max = 0;
    finish_traffic();
    check_counters();
    trigger_storm();
  endtask

  // Two triggers a beat while no record is taken: the output, the extender
  // and the trigger queue fill, and then the hit port must stop.
  task automatic trigger_storm();
    int phase;
    int s;
    int beat_q [4];
    int beat_s [4];
    int offsets [2];
    int next_offsets [2];
    int next_banks [2];
    int beats;
    int total;
    int taken;
    stop_engine();
    make_pattern();
    program_query(1024);
    program_identity_matrix();
    configure(1024, 20, 0);
    start_engine();
    phase = random_range(0, PERIOD - 1);
    periodic_subject(1024, phase);
    push_subject(0, 0);
    beats = 100;
    s = model.reach + 4;
    for (int i = 0; i <= beats; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        beat_s[lane] = s;
        beat_q[lane] = 0;
        if (i > 0) begin
          beat_q[lane] = s - offsets[lane];
          reserved_diagonal[offsets[lane] & 2047] = 1'b0;
          if (model.apply_hit(beat_q[lane], s) != HIT_TRIGGER)
            fail("storm stimulus: planned trigger did not trigger");
        end
      end
      for (int lane = 2; lane < 4; lane++) begin
        beat_s[lane] = s;
        beat_q[lane] = 0;
        if (i < beats) begin
          next_banks[lane - 2] = random_range(0, 3);
          do begin
            if (!pick_plain(next_banks[lane - 2], s, beat_q[lane]))
              fail("storm stimulus: no free diagonal");
          end while (beat_q[lane] + 4 >= model.query_length);
          next_offsets[lane - 2] = s - beat_q[lane];
          reserved_diagonal[next_offsets[lane - 2] & 2047] = 1'b1;
          void'(model.apply_hit(beat_q[lane], s));
        end
      end
      offsets = next_offsets;
      void'(push_hit_beat(i == 0 ? 4'b1100 : (i == beats ? 4'b0011 : 4'b1111), beat_q, beat_s, i == beats, 0));
      s += 4;
    end
    void'(model.end_subject());
    total = hit_beats_accepted;
    hsp_ready_mode = 3;
    repeat (1200) @(posedge clk);
    taken = hit_beats_accepted;
    repeat (400) @(posedge clk);
    if (hit_beats_accepted != taken)
      fail("hit beats still taken 1200 cycles into a stop of the HSP port");
    if (hits_drained())
      fail("every hit beat of the storm was taken while no record left");
    note($sformatf("storm: %0d of %0d beats taken while the HSP port was stopped", taken - total, beats + 1));

    // Counters while beats wait behind the stopped HSP port
    clear_run();
    axi_check(HIT_COUNT, 32'(hits_accepted), "with the HSP port stopped");
    axi_check(SUBJECT_COUNT, 32'(closing_beats_accepted), "with the HSP port stopped");
    start_engine();
    hsp_ready_mode = 0;
    finish_traffic();
    check_counters();
  endtask

  // SUBJECT BOUNDARY
  function automatic void add_pair(ref longint keys [$], input int s1, input int s2, input int offset);
    keys.push_back((longint'(s1) << 11) | longint'(s1 - offset));
    keys.push_back((longint'(s2) << 11) | longint'(s2 - offset));
  endfunction

  // Applies sorted hits to the model and packs them; returns the number of
  // triggers among them.
  function automatic int send_keys(longint keys [$]);
    hit_t hits [$];
    hit_t hit;
    int triggers;
    triggers = 0;
    keys.sort();
    foreach (keys[i]) begin
      hit.s = int'(keys[i] >> 11);
      hit.q = int'(keys[i] & 2047);
      if (hit.q >= model.query_length || model.classify(hit.q, hit.s) == HIT_UNSURE)
        continue;
      if (model.apply_hit(hit.q, hit.s) == HIT_TRIGGER)
        triggers++;
      hits.push_back(hit);
    end
    pack_hits(hits, 4);
    return triggers;
  endfunction

  // One subject whose diagonal through (q, s) matches everywhere except the
  // pairs listed in spoil (offsets from s, right side from 0, left below 0).
  function automatic void edge_case(int length, int q, int s, int spoil [$]);
    longint keys [$];
    int offset;
    random_subject_residues(length);
    offset = s - q;
    for (int i = -model.reach - 2; i < model.reach + 2; i++)
      if (s + i >= 0 && s + i < length && q + i >= 0 && q + i < model.query_length)
        model.subject[s + i] = query_residues[q + i];
    foreach (spoil[k])
      if (s + spoil[k] >= 0 && s + spoil[k] < length && q + spoil[k] >= 0 && q + spoil[k] < model.query_length)
        model.subject[s + spoil[k]] = other_residue(query_residues[q + spoil[k]]);
    push_subject(0, 0);
    add_pair(keys, s - 3, s, offset);
    if (send_keys(keys) != 1)
      fail($sformatf("edge stimulus: pair at q %0d s %0d did not trigger", q, s));
    if (model.last_record[61:60] == 2'b11)
      edge_flags_both++;
    void'(model.end_subject());
  endfunction

  int edge_flags_both = 0;

  task automatic edge_cases();
    int r;
    int spoil [$];
    r = model.reach;
    spoil = '{};
    // right side cut by the subject end and by the query end
    for (int k = r - 1; k <= r + 1; k++) begin
      edge_case(300 + k, 400, 300, spoil);
      edge_case(600, model.query_length - k, 200, spoil);
    end
    // left side cut by the subject start and by the query start
    for (int k = r - 1; k <= r + 1; k++) begin
      edge_case(400, 300, k, spoil);
      edge_case(400, k, 200, spoil);
    end
    edge_case(400, 3, 3, spoil);
    edge_case(400, 500, 4, spoil);
    // stop test true exactly at the last step, and one short of it
    spoil = '{r - 5, r - 4, r - 3, r - 2, r - 1};
    edge_case(500, 400, 200, spoil);
    spoil = '{r - 4, r - 3, r - 2, r - 1};
    edge_case(500, 400, 200, spoil);
    spoil = '{-r + 4, -r + 3, -r + 2, -r + 1, -r};
    edge_case(500, 400, 200, spoil);
    spoil = '{-r + 3, -r + 2, -r + 1, -r};
    edge_case(500, 400, 200, spoil);
    // last pair only mismatched: full length one short, edge still reached
    spoil = '{r - 1, -r};
    edge_case(500, 400, 200, spoil);
  endtask

  // DROPS INSIDE ONE GROUP OF FOUR STEPS
  // Scores depend on the subject residue alone. Each pattern drops by exactly
  // the XDROP of 20 from one earlier step of its group to a later one (every
  // pair of the four steps once), never from the best before the group, and a
  // later step would give a new best, so a drop taken late or missed changes
  // the record.
  localparam int GROUP_SCORES [13] = '{10, -20, 5, 50, -5, -15, 60, -2, -13, 15, 0, -30, 4};
  localparam int GROUP_FILL = 11;
  localparam int GROUP_PATTERNS [6][5] = '{
    '{0, 1, 2, 3, 11},     // 10 -20 5 50: steps 1 to 2
    '{0, 4, 5, 6, 11},     // 10 -5 -15 60: steps 1 to 3
    '{0, 4, 7, 8, 6},      // 10 -5 -2 -13, then 60: steps 1 to 4
    '{4, 9, 1, 9, 3},      // -5 15 -20 15, then 50: steps 2 to 3
    '{4, 9, 4, 5, 6},      // -5 15 -5 -15, then 60: steps 2 to 4
    '{4, 10, 9, 1, 6}      // -5 0 15 -20, then 60: steps 3 to 4
  };

  task automatic xdrop_group_cases();
    bit [7:0] entries [1024];
    longint keys [$];
    int steps [$];
    int s;
    int offset;
    int cases;
    if (model.xdrop != 20)
      fail($sformatf("group drop patterns need XDROP 20, not %0d", model.xdrop));
    stop_engine();
    for (int i = 0; i < 1024; i++)
      entries[i] = 8'(GROUP_SCORES[(i % 32 < 13) ? i % 32 : GROUP_FILL]);
    program_matrix(entries);
    start_engine();

    // Each pattern after 0 to 3 neutral steps, on the left and on the right
    for (int half = 0; half < 2; half++) begin
      keys.delete();
      model.begin_subject(30 * 25);
      for (int i = 0; i < model.subject_length; i++)
        model.subject[i] = 5'(GROUP_FILL);
      cases = 0;
      for (int p = 0; p < 6; p++) begin
        for (int shift = 0; shift < 4; shift++) begin
          steps.delete();
          repeat (shift)
            steps.push_back(10);
          for (int k = 0; k < 5; k++)
            steps.push_back(GROUP_PATTERNS[p][k]);
          s = 20 + 30 * cases;
          foreach (steps[k]) begin
            if (half == 0)
              model.subject[s - 1 - k] = 5'(steps[k]);
            else
              model.subject[s + k] = 5'(steps[k]);
          end
          if (half == 0)
            model.subject[s] = 5'(12);
          offset = s - random_range(100, 900);
          add_pair(keys, s - 10, s, offset);
          cases++;
        end
      end
      push_subject(0, 0);
      if (send_keys(keys) != cases)
        fail("group drop stimulus: not every pair triggered");
      void'(model.end_subject());
    end
    finish_traffic();
    check_counters();
  endtask

  // SUBJECT INDEX PAST 4096
  // Closing beats alone up to subject 4094, then a pair in each of subjects
  // 4094 to 4097 with the trigger hit in the closing beat. The trigger of
  // 4095 is decided after the index has moved to 4096, and a beat of 4096
  // follows at once, so its record must still carry 4095.
  task automatic subject_index_cases();
    int length;
    int offset;
    hit_kind_t kind;
    while (model.subject_index < 4094) begin
      length = random_range(1, 12);
      random_subject_residues(length);
      push_subject(0, 0);
      close_subject();
    end
    for (int k = 0; k < 4; k++) begin
      random_subject_residues(48);
      push_subject(0, 0);
      offset = -random_range(0, 900);
      push_single(10 - offset, 10, k == 1 ? 60 : 0);
      kind = model.apply_hit(10 - offset, 10);
      if (kind != HIT_FIRST && kind != HIT_REPLACE)
        fail($sformatf("subject index stimulus: first hit is %s", kind.name()));
      push_single(30 - offset, 30, 0, 1'b1);
      apply_expect(30 - offset, 30, HIT_TRIGGER, "subject index trigger");
      void'(model.end_subject());
    end
    finish_traffic();
    check_counters();
  endtask

  // WRAPS AGAINST THE NEXT SUBJECT
  // Closing beats alone bring the base to within 600 of its limit, then a
  // subject with triggers wraps it while the next subject is already streamed.
  // STATUS is read back to back around every wrap. There are three kinds:
  //   phase: an idle engine takes the close at each of the 8 positions against
  //          the STATUS reads, so that a one-cycle gap at the clear start is seen
  //   drain: a record taken in about 3 cycles of 10 after the close, CONTROL.run
  //          cleared at every second close, the next subject held past the window
  //   close: hsp_ready high, the next subject's beats offered right behind the close
  localparam int WRAP_WINDOW = 900;
  localparam int WRAP_CLOSE = 0;
  localparam int WRAP_DRAIN = 1;
  localparam int WRAP_PHASE = 2;

  function automatic void wrap_filler(int length);
    random_subject_residues(length);
    push_subject(0, 0);
    close_subject();
  endfunction

  // Reads STATUS until WRAP_WINDOW cycles after the close; reads presented
  // after the close are judged. Every one up to the last that saw the clear
  // was answered before the clear ended, so it must show busy.
  task automatic wrap_status_window(int wrap, int close_beat, output int reads);
    logic [31:0] values [$];
    longint called [$];
    logic [31:0] data;
    longint close_cycle;
    int last_clearing;
    int busy_low;
    longint start;
    start = cycle;
    forever begin
      if (beat_cycle.exists(close_beat) && cycle - beat_cycle[close_beat] >= WRAP_WINDOW)
        break;
      if (cycle - start > 20000) begin
        fail($sformatf("wrap %0d: closing beat not taken", wrap));
        return;
      end
      called.push_back(cycle);
      axi_read(STATUS, data);
      values.push_back(data);
    end
    close_cycle = beat_cycle[close_beat];
    while (called.size() > 0 && called[0] <= close_cycle) begin
      void'(called.pop_front());
      void'(values.pop_front());
    end
    last_clearing = -1;
    foreach (values[i])
      if (values[i][1])
        last_clearing = i;
    reads = values.size();
    if (last_clearing < 0) begin
      fail($sformatf("wrap %0d: no STATUS read within %0d cycles of the close showed the table clear", wrap, WRAP_WINDOW));
      return;
    end
    busy_low = 0;
    for (int i = 0; i <= last_clearing; i++)
      if (!values[i][0]) begin
        if (busy_low == 0)
          fail($sformatf("wrap %0d: STATUS read %0d cycles after the close reads %h, busy low before the clear ended",
                         wrap, called[i] - close_cycle, values[i]));
        busy_low++;
      end
    if (busy_low > 1)
      fail($sformatf("wrap %0d: %0d of %0d STATUS reads up to the end of the clear show busy low",
                     wrap, busy_low, last_clearing + 1));
  endtask

  task automatic wrap_cases(int drain_wraps, int close_wraps);
    longint keys [$];
    bit used_diagonal [2048];
    hit_beat_t held [$];
    int kind;
    int wraps;
    int limit;
    int target;
    int planned;
    int triggers;
    int q;
    int s;
    int length;
    int close_beat;
    int next_beat;
    longint close_cycle;
    longint wait_low;
    longint wait_high;
    int reads;
    int read_total;
    bit stop_run;
    limit = 32767 - 1023 - model.reach;
    wraps = 8 + drain_wraps + close_wraps;
    wait_low = 1 << 30;
    wait_high = 0;
    read_total = 0;
    for (int w = 0; w < wraps; w++) begin
      kind = (w < 8) ? WRAP_PHASE : (w < 8 + drain_wraps) ? WRAP_DRAIN : WRAP_CLOSE;
      target = limit - random_range(0, 600);
      while (model.base + 1024 + model.reach <= target)
        wrap_filler(1024);
      if (target - model.base - model.reach >= 1)
        wrap_filler(target - model.base - model.reach);
      wait_streams();
      hit_hold = 1'b1;

      // Subject k: pairs on their own diagonals, every one a trigger
      random_subject_residues(1024);
      push_subject(0, 0);
      keys.delete();
      foreach (used_diagonal[i])
        used_diagonal[i] = 1'b0;
      planned = (kind == WRAP_CLOSE) ? random_range(3, 6) : random_range(2, 10);
      for (int p = 0; p < planned; p++) begin
        do begin
          q = random_range(0, model.query_length - 41);
          s = random_range(0, 1024 - 41);
        end while (used_diagonal[(s - q) & 2047]);
        used_diagonal[(s - q) & 2047] = 1'b1;
        add_pair(keys, s, s + random_range(3, 39), s - q);
      end
      if (kind == WRAP_PHASE)
        empty_last_percent = 100;
      triggers = send_keys(keys);
      empty_last_percent = 0;
      if (triggers != planned)
        fail($sformatf("wrap stimulus: %0d of %0d pairs triggered", triggers, planned));
      close_beat = hit_beat_total - 1;
      if (!model.end_subject())
        fail($sformatf("wrap stimulus: subject did not wrap the base %0d", model.base));

      // Subject k+1: two one-hit beats and a close, held past the window
      // where a beat waiting in the engine would keep busy set
      length = random_range(100, 1024);
      random_subject_residues(length);
      push_subject(0, 0);
      next_beat = hit_beat_total;
      for (int h = 0; h < 2; h++) begin
        s = random_range(0, length - 1);
        q = random_range(0, model.query_length - 1);
        push_single(q, s, (h == 0 && kind != WRAP_CLOSE) ? WRAP_WINDOW + 100 : 0);
        void'(model.apply_hit(q, s));
      end
      close_subject();

      // Both subjects are in before the hits of k go
      while (!subjects_drained())
        @(posedge clk);
      held.delete();
      if (kind == WRAP_PHASE)
        while (hit_queue.size() > 0 && hit_queue[hit_queue.size() - 1].id >= close_beat)
          held.push_front(hit_queue.pop_back());
      hit_hold = 1'b0;

      case (kind)
        WRAP_CLOSE, WRAP_DRAIN: begin
          while (!beat_cycle.exists(close_beat))
            @(posedge clk);
          stop_run = (kind == WRAP_DRAIN && w % 2 == 1);
          if (kind == WRAP_DRAIN) begin
            hsp_ready_mode = 1;
            hsp_ready_percent = 30;
          end
          fork
            if (stop_run)
              clear_run();
            wrap_status_window(w, close_beat, reads);
          join
          hsp_ready_mode = 0;
          if (stop_run)
            start_engine();
        end
        default: begin
          // The close goes w % 2 edges after an AXI edge and the reads start
          // w / 2 AXI cycles later, so the eight wraps place the close at
          // every position of the 8-cycle read period.
          wait_streams();
          wait_not_busy();
          @(posedge s_axi_aclk);
          repeat (w % 2) @(posedge clk);
          axi_settle();
          foreach (held[i])
            hit_queue.push_back(held[i]);
          repeat (w / 2) @(posedge s_axi_aclk);
          wrap_status_window(w, close_beat, reads);
        end
      endcase
      read_total += reads;

      wait_streams();
      close_cycle = beat_cycle[close_beat];
      if (beat_cycle[next_beat] - close_cycle <= CLEAR_CYCLES)
        fail($sformatf("wrap %0d: next subject's first hit beat taken %0d edges after the wrapping close",
                       w, beat_cycle[next_beat] - close_cycle));
      if (beat_cycle[next_beat] - close_cycle < wait_low)
        wait_low = beat_cycle[next_beat] - close_cycle;
      if (beat_cycle[next_beat] - close_cycle > wait_high)
        wait_high = beat_cycle[next_beat] - close_cycle;
    end
    finish_traffic();
    check_counters();
    note($sformatf("wraps: %0d, next subject taken %0d to %0d edges after the close, %0d STATUS reads after the closes",
                   wraps, wait_low, wait_high, read_total));
  endtask

  task automatic test_subject_boundary();
    longint keys [$];
    int carried [$];
    int single;
    int offset;
    int length;
    int lengths [$];
    int wrap_last_beat;
    int next_first_beat;
    int clearing_seen;
    int old_offsets [$];
    int wrap_target;
    int wrap_length;
    int step_left;
    int fillers_left;
    bit wrapped;
    logic [31:0] data;
    random_query();
    setup_engine(1024, 20, 0);
    empty_last_percent = 0;

    // First subject after reset: lone hits below 40 never trigger
    random_subject_residues(300);
    push_subject(0, 0);
    for (int s = 0; s < 40; s += random_range(3, 8))
      keys.push_back((longint'(s) << 11) | longint'(random_range(100, 1000)));
    add_pair(keys, 2, 10, -random_range(50, 500));
    add_pair(keys, 5, 38, -random_range(50, 500));
    add_pair(keys, 1, 4, -random_range(50, 500));
    // pairs ending in the last reach residues
    for (int k = 0; k < 4; k++) begin
      offset = -random_range(50, 600);
      carried.push_back(offset);
    end
    add_pair(keys, 300 - 40, 300 - 30, carried[0]);
    add_pair(keys, 300 - 12, 300 - 4, carried[1]);
    add_pair(keys, 300 - 10, 300 - 1, carried[2]);
    add_pair(keys, 300 - model.reach + 1, 300 - model.reach + 20, carried[3]);
    single = -random_range(50, 600);
    keys.push_back((longint'(295) << 11) | longint'(295 - single));
    void'(send_keys(keys));
    void'(model.end_subject());

    // Next subject: pairs at its start on the same diagonals
    keys.delete();
    random_subject_residues(200);
    push_subject(0, 0);
    foreach (carried[i])
      add_pair(keys, i, 5 + 2 * i, carried[i]);
    keys.push_back((longint'(10) << 11) | longint'(10 - single));
    void'(send_keys(keys));
    void'(model.end_subject());

    // Extensions cut by the sequence ends one residue either side of REACH
    edge_cases();

    // Short and odd lengths
    lengths = '{1, 2, 12, 13, 24, 25, 3, 1024};
    foreach (lengths[i]) begin
      keys.delete();
      random_subject_residues(lengths[i]);
      push_subject(0, 0);
      if (lengths[i] == 1) begin
        keys.push_back(longint'(random_range(0, 1000)));
      end else if (lengths[i] >= 4) begin
        add_pair(keys, 0, 3, random_range(-900, 0));
        add_pair(keys, lengths[i] - 4, lengths[i] - 1, random_range(-900, 0));
      end
      void'(send_keys(keys));
      void'(model.end_subject());
    end

    // Enough subjects to wrap the base. The last fillers share out the
    // remaining step evenly, so that the wrapping subject lands the base
    // exactly one past the limit. It is a slot-1 subject whose length is 2
    // or 3 mod 4, so a base that is short by 2 would not wrap.
    wrap_target = 32768 - 1023 - model.reach;
    wrap_length = 4 * random_range(75, 255) + random_range(2, 3);
    fillers_left = 0;
    wrapped = 1'b0;
    while (!wrapped) begin
      keys.delete();
      step_left = wrap_target - wrap_length - model.reach - model.base;
      if (step_left > 0 && fillers_left == 0 && step_left <= 4 * (1024 + model.reach))
        fillers_left = (model.subject_index % 2 == 0) ? 5 : 4;
      if (step_left == 0) begin
        if (model.subject_index % 2 != 1)
          fail("wrap stimulus: the wrapping subject is not in slot 1");
        length = wrap_length;
      end else if (fillers_left > 0) begin
        length = (step_left + fillers_left - 1) / fillers_left - model.reach;
        fillers_left--;
      end else begin
        length = random_chance(80) ? 1024 : random_range(300, 1023);
      end
      random_subject_residues(length);
      push_subject(0, 0);
      offset = -random_range(0, 10);
      old_offsets.push_back(offset);
      add_pair(keys, length - 24, length - 14, offset);
      keys.push_back((longint'(20) << 11) | longint'(20 - random_range(-900, 0)));
      void'(send_keys(keys));
      wrap_last_beat = hit_beat_total - 1;
      wrapped = model.end_subject();
    end

    // First subject after the wrap: old diagonals start afresh
    keys.delete();
    random_subject_residues(300);
    push_subject(0, 0);
    next_first_beat = hit_beat_total;
    for (int k = 0; k < 4; k++)
      add_pair(keys, 5 + k, 20 + k, old_offsets[old_offsets.size() - 1 - k]);
    for (int k = 4; k < 8; k++)
      keys.push_back((longint'(30 + k) << 11) | longint'(30 + k - old_offsets[old_offsets.size() - 1 - k]));
    void'(send_keys(keys));
    void'(model.end_subject());

    // STATUS shows the clear after the closing beat
    while (!beat_cycle.exists(wrap_last_beat))
      @(posedge clk);
    clearing_seen = 0;
    repeat (40) begin
      axi_read(STATUS, data);
      if (data[1])
        clearing_seen++;
      repeat (8) @(posedge clk);
    end
    finish_traffic();
    check_counters();
    if (model.table_clears != 1)
      fail($sformatf("stimulus made %0d base wraps", model.table_clears));
    if (clearing_seen == 0)
      fail("STATUS never showed the table clear after the base wrap");
    if (beat_cycle[next_first_beat] - beat_cycle[wrap_last_beat] < CLEAR_CYCLES)
      fail($sformatf("hits accepted %0d cycles after the wrapping subject closed, within the table clear",
                     beat_cycle[next_first_beat] - beat_cycle[wrap_last_beat]));
    note($sformatf("base wrap: next hit beat %0d cycles after the closing beat, clear seen in %0d STATUS reads",
                   beat_cycle[next_first_beat] - beat_cycle[wrap_last_beat], clearing_seen));

    // Drops inside one group, with their own matrix
    xdrop_group_cases();

    subject_index_cases();

    wrap_cases(8, 4);
  endtask

  // AXI ACCESS
  task automatic check_register_values(logic [31:0] query_length, logic [31:0] xdrop,
                                       logic [31:0] threshold, string when);
    axi_check(QUERY_LENGTH, query_length, {"QUERY_LENGTH ", when});
    axi_check(XDROP, xdrop, {"XDROP ", when});
    axi_check(THRESHOLD, threshold, {"THRESHOLD ", when});
  endtask

  task automatic test_axi_access();
    logic [31:0] data;
    logic [31:0] parameters;
    int write_response;
    int read_response;
    logic [11:0] read_only [$];
    logic [11:0] write_only [$];
    logic [11:0] unmapped [$];

    // Reset values, first read while the table clear runs
    axi_read(STATUS, data);
    if (data[2:0] !== 3'b011)
      fail($sformatf("STATUS %h during the table clear, expected busy and clearing", data));
    axi_check(CONTROL, 32'h0, "reset value");
    axi_check(QUERY_LENGTH, 32'h0, "reset value");
    axi_check(XDROP, 32'h14, "reset value");
    axi_check(THRESHOLD, 32'h0, "reset value");
    axi_check(HIT_COUNT, 32'h0, "reset value");
    axi_check(TRIGGER_COUNT, 32'h0, "reset value");
    axi_check(HSP_COUNT, 32'h0, "reset value");
    axi_check(SUBJECT_COUNT, 32'h0, "reset value");
    axi_read(PARAMETERS, parameters);
    model.reach = int'(parameters[7:0]);
    if (model.reach < 48 || model.reach > 64 || model.reach % 4 != 0)
      fail($sformatf("PARAMETERS %h: reach outside 48..64", parameters));
    wait_clear_done();
    axi_check(STATUS, 32'h4, "stopped after reset");

    // Read and write, unused bits read zero
    axi_write(QUERY_LENGTH, 32'h0000_0400);
    axi_check(QUERY_LENGTH, 32'h400);
    axi_write(QUERY_LENGTH, 32'hffff_f155);
    axi_check(QUERY_LENGTH, 32'h155);
    axi_write(XDROP, 32'hffff_ffa5);
    axi_check(XDROP, 32'ha5);
    axi_write(THRESHOLD, 32'hffff_5a3c);
    axi_check(THRESHOLD, 32'h5a3c);
    axi_write(CONTROL, 32'hffff_fffe);
    axi_check(CONTROL, 32'h0);

    // Partial strobes change only their bytes
    axi_write(THRESHOLD, 32'h0000_1234);
    axi_write(THRESHOLD, 32'hffff_ab00, 4'b0010);
    axi_check(THRESHOLD, 32'hab34, "after a byte-1 write");
    axi_write(THRESHOLD, 32'h0000_00cd, 4'b0001);
    axi_check(THRESHOLD, 32'habcd, "after a byte-0 write");
    axi_write(THRESHOLD, 32'h7777_7777, 4'b1100);
    axi_check(THRESHOLD, 32'habcd, "after an upper-half write");
    axi_write(THRESHOLD, 32'h0000_0000, 4'b0000);
    axi_check(THRESHOLD, 32'habcd, "after an empty strobe");
    axi_write(QUERY_LENGTH, 32'h0000_0123);
    axi_write(QUERY_LENGTH, 32'h0000_0300, 4'b0010);
    axi_check(QUERY_LENGTH, 32'h323, "after a byte-1 write");
    axi_write(QUERY_LENGTH, 32'h0000_0055, 4'b0001);
    axi_check(QUERY_LENGTH, 32'h355, "after a byte-0 write");
    axi_write(XDROP, 32'h0000_3300, 4'b1110);
    axi_check(XDROP, 32'ha5, "after an upper-byte write");
    axi_write(XDROP, 32'h0000_0077, 4'b0001);
    axi_check(XDROP, 32'h77, "after a byte-0 write");
    axi_write(CONTROL, 32'h0000_0001, 4'b0010);
    axi_check(CONTROL, 32'h0, "after a byte-1 write");

    // Address bits 1 and 0 are ignored
    axi_write(THRESHOLD + 12'h3, 32'h0000_0bad);
    axi_check(THRESHOLD + 12'h1, 32'hbad, "through an unaligned address");
    axi_check(THRESHOLD, 32'hbad, "after an unaligned write");
    axi_write(THRESHOLD, 32'h0000_abcd);

    // Read-only registers refuse writes
    read_only = '{STATUS, HIT_COUNT, TRIGGER_COUNT, HSP_COUNT, SUBJECT_COUNT, PARAMETERS};
    foreach (read_only[i])
      axi_write(read_only[i], 32'hffff_ffff, 4'hf, SLVERR);
    axi_check(STATUS, 32'h4, "after writes to read-only registers");
    axi_check(HIT_COUNT, 32'h0, "after a refused write");
    axi_check(TRIGGER_COUNT, 32'h0, "after a refused write");
    axi_check(HSP_COUNT, 32'h0, "after a refused write");
    axi_check(SUBJECT_COUNT, 32'h0, "after a refused write");
    axi_check(PARAMETERS, parameters, "after a refused write");

    // Windows are write-only; unmapped addresses refuse everything
    write_only = '{12'h400, 12'h404, 12'h554, 12'h7fc, 12'h800, 12'h9a8, 12'hbfc};
    foreach (write_only[i]) begin
      axi_read(write_only[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("refused read of %h returned data %h", write_only[i], data));
    end
    unmapped = '{12'h028, 12'h02c, 12'h030, 12'h0fc, 12'h100, 12'h200, 12'h3fc, 12'hc00, 12'he04, 12'hffc};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("refused read of %h returned data %h", unmapped[i], data));
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
    end
    axi_check(CONTROL, 32'h0, "after unmapped writes");
    check_register_values(32'h355, 32'h77, 32'habcd, "after unmapped writes");

    // Write and read on the same edge: the write is served first
    axi_write_read(THRESHOLD, 32'h0000_0055, 4'hf, THRESHOLD, write_response, data, read_response);
    if (write_response != OKAY || read_response != OKAY || data !== 32'h55)
      fail($sformatf("same-edge write and read of THRESHOLD: responses %0d %0d data %h",
                     write_response, read_response, data));
    axi_write_read(XDROP, 32'h0000_0021, 4'hf, THRESHOLD, write_response, data, read_response);
    if (write_response != OKAY || read_response != OKAY || data !== 32'h55)
      fail($sformatf("same-edge write of XDROP and read of THRESHOLD: responses %0d %0d data %h",
                     write_response, read_response, data));
    axi_check(XDROP, 32'h21, "after a same-edge write");
    axi_write_read(STATUS, 32'h0, 4'hf, PARAMETERS, write_response, data, read_response);
    if (write_response != SLVERR || read_response != OKAY || data !== parameters)
      fail($sformatf("same-edge refused write and read: responses %0d %0d data %h",
                     write_response, read_response, data));
    axi_write_read(12'h400, 32'h0, 4'hf, 12'h400, write_response, data, read_response);
    if (write_response != OKAY || read_response != SLVERR || data !== 32'h0)
      fail($sformatf("same-edge query write and read: responses %0d %0d data %h",
                     write_response, read_response, data));

    // Address before data, data before address, slow response ready
    axi_write_full(THRESHOLD, 32'h0000_0066, 4'hf, 3, 0, write_response);
    if (write_response != OKAY)
      fail("write with data ahead of address refused");
    axi_check(THRESHOLD, 32'h66, "after a data-first write");
    axi_write_full(THRESHOLD, 32'h0000_0067, 4'hf, 0, 4, write_response);
    if (write_response != OKAY)
      fail("write with address ahead of data refused");
    axi_check(THRESHOLD, 32'h67, "after an address-first write");

    // A write waiting for its response while a read goes through
    axi_ready_delay_max = 12;
    fork
      axi_write(THRESHOLD, 32'h0000_0042);
      begin
        repeat (2) @(posedge s_axi_aclk);
        axi_check(XDROP, 32'h21, "during an open write");
      end
    join
    axi_check(THRESHOLD, 32'h42, "after overlapping accesses");
    axi_ready_delay_max = 12;
    for (int i = 0; i < 6; i++) begin
      axi_write(THRESHOLD, 32'(i + 100));
      axi_check(THRESHOLD, 32'(i + 100), "with slow ready");
    end
    axi_ready_delay_max = 0;

    // Program while stopped, then refuse configuration while running
    random_query();
    program_query(700, 1'b1);
    program_random_matrix(1'b1);
    configure(700, 25, 30);
    for (int w = 0; w < 8; w++) begin
      axi_write(QUERY_WINDOW + 12'(4 * random_range(0, 116)), 32'hffff_ffff, 4'b0000);
      axi_write(MATRIX_WINDOW + 12'(4 * random_range(0, 255)), 32'h8080_8080, 4'b0000);
    end
    axi_write(THRESHOLD, 32'h0000_ffff, 4'b0000);
    start_engine();
    axi_check(STATUS, 32'h0, "running and idle");
    axi_write(QUERY_LENGTH, 32'h0000_0010, 4'hf, SLVERR);
    axi_write(XDROP, 32'h0000_0001, 4'hf, SLVERR);
    axi_write(THRESHOLD, 32'h0000_0000, 4'hf, SLVERR);
    axi_write(QUERY_WINDOW, 32'h0, 4'hf, SLVERR);
    axi_write(QUERY_WINDOW + 12'h1fc, 32'h0, 4'hf, SLVERR);
    axi_write(MATRIX_WINDOW, 32'h8080_8080, 4'hf, SLVERR);
    axi_write(MATRIX_WINDOW + 12'h3fc, 32'h8080_8080, 4'hf, SLVERR);
    axi_write(CONTROL, 32'h1);
    check_register_values(32'd700, 32'd25, 32'd30, "after refused writes while running");

    // Traffic shows the refused window writes changed nothing
    for (int k = 0; k < 4; k++)
      build_random_subject(random_range(100, 500), 0, 60);
    finish_traffic();
    check_counters();
    stop_engine();
    axi_check(STATUS, 32'h4, "stopped again");
  endtask

  // CORE RESET
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_axi_cycle = axi_cycle;
    run_known_clear = 1'b1;
    hit_queue.delete();
    subject_queue.delete();
    model.reset();
    hsp_received = 0;
    optional_seen = 0;
    closing_beats_accepted = 0;
    subjects_closed = 0;
    subject_closed_cycle.delete();
    #(period_ns * 0.05);
    if (hit_ready !== 1'b0 || subj_ready !== 1'b0 || hsp_valid !== 1'b0)
      fail($sformatf("core ports not low as rst_n fell: hit_ready %b subj_ready %b hsp_valid %b",
                     hit_ready, subj_ready, hsp_valid));
  endtask

  task automatic release_core_reset();
    core_release_cycle = cycle;
    core_release_axi_cycle = axi_cycle;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // First read after a reset: accepted within four AXI cycles of the
  // release, answered OKAY with the expected value.
  task automatic first_read(logic [11:0] address, logic [31:0] value, longint release_axi_cycle, string what);
    logic [31:0] data;
    int response;
    axi_read_full(address, data, response);
    if (response != OKAY || data !== value)
      fail($sformatf("first read after %s: response %0d data %h, expected OKAY %h", what, response, data, value));
    if (ar_accept_axi_cycle - release_axi_cycle > 4)
      fail($sformatf("first read after %s accepted %0d AXI cycles after the release", what,
                     ar_accept_axi_cycle - release_axi_cycle));
  endtask

  task automatic test_core_reset();
    int offsets [$];
    bit is_read;
    logic [31:0] data;
    int response;
    longint accepted;
    longint fall;
    longint aw_before;
    longint w_before;
    longint ar_before;
    longint answered;
    random_query();
    setup_engine(1024, 20, 0);
    offsets = '{0, 1, 2, 3, 4, 5, 7, 9};
    foreach (offsets[it]) begin
      is_read = it % 2;
      hsp_ready_mode = 1;
      hsp_ready_percent = 70;
      for (int k = 0; k < 3; k++)
        build_random_subject(random_range(150, 500), 10, 50);
      repeat (random_range(150, 450)) @(posedge clk);
      // Records held at the HSP port when the reset falls, in every other round
      if (it % 2 == 1) begin
        hsp_ready_mode = 3;
        repeat (120) @(posedge clk);
        if (hsp_valid !== 1'b1)
          note($sformatf("core reset %0d: no record waiting at the HSP port", it));
      end

      // Reset falls a chosen number of cycles after the request is presented;
      // the next stimulus is queued before the release so that it is
      // presented in the first cycle after it.
      axi_ready_delay_max = (it >= 4) ? 8 : 0;
      aw_before = aw_accept_axi_cycle;
      w_before = w_accept_axi_cycle;
      ar_before = ar_accept_axi_cycle;
      answered = -1;
      fork
        begin
          if (is_read)
            axi_read_full(QUERY_LENGTH, data, response);
          else
            axi_write_full(CONTROL, 32'h1, 4'hf, 0, 0, response);
          answered = axi_cycle;
        end
        begin
          #(offsets[it] * period_ns + 0.3 * period_ns);
          assert_core_reset();
          repeat (random_range(9, 30)) @(posedge clk);
          random_subject_residues(random_range(100, 400));
          push_subject(0, 0);
          build_random_hits_only(40);
          build_random_subject(random_range(100, 400), 10, 40);
          #(0.45 * period_ns);
          release_core_reset();
        end
      join
      fall = core_fall_axi_cycle;
      if (is_read)
        accepted = (ar_accept_axi_cycle != ar_before) ? ar_accept_axi_cycle : -1;
      else
        accepted = (aw_accept_axi_cycle != aw_before && w_accept_axi_cycle != w_before) ?
                   ((aw_accept_axi_cycle > w_accept_axi_cycle) ? aw_accept_axi_cycle : w_accept_axi_cycle) : -1;
      if (accepted < 0)
        fail("request presented at the core reset was neither accepted nor answered");
      else if (accepted < fall - 4 || accepted >= core_release_axi_cycle) begin
        if (response != OKAY)
          fail($sformatf("%s accepted at AXI cycle %0d, core reset %0d to %0d, answered %0d",
                         is_read ? "read" : "write", accepted, fall, core_release_axi_cycle, response));
      end else if (accepted >= fall) begin
        if (response != SLVERR)
          fail($sformatf("%s accepted %0d AXI cycles after the core reset fell answered %0d, expected SLVERR",
                         is_read ? "read" : "write", accepted - fall, response));
      end else if (response != OKAY && response != SLVERR) begin
        fail($sformatf("%s at the core reset answered %0d", is_read ? "read" : "write", response));
      end
      if (is_read && response == OKAY && accepted < fall && data !== 32'd1024)
        fail($sformatf("read answered OKAY across the core reset returned %h", data));
      if (is_read && response == SLVERR && data !== 32'd0)
        fail($sformatf("read refused at the core reset returned %h", data));
      note($sformatf("core reset %0d: %s accepted at AXI cycle %0d, answered at %0d, reset from %0d to %0d, response %0d",
                     it, is_read ? "read" : "write", accepted, answered, fall, core_release_axi_cycle, response));
      axi_ready_delay_max = 0;

      // First read after the release, unless the cut request was still open
      if (answered < core_release_axi_cycle)
        first_read(STATUS, 32'h3, core_release_axi_cycle, "core reset");
      else
        axi_check(STATUS, 32'h3, "during the clear after core reset");
      axi_check(CONTROL, 32'h0, "after core reset");
      axi_check(XDROP, 32'h14, "after core reset");
      axi_check(QUERY_LENGTH, 32'h0, "after core reset");
      axi_check(HIT_COUNT, 32'h0, "after core reset");
      wait_clear_done();
      configure(1024, 20, 0);
      start_engine();
      finish_traffic();
      check_counters();
    end

    // Core reset again while the table clear of the last one runs
    hsp_ready_mode = 1;
    for (int k = 0; k < 2; k++)
      build_random_subject(random_range(150, 400), 10, 50);
    repeat (300) @(posedge clk);
    #(0.3 * period_ns);
    assert_core_reset();
    repeat (12) @(posedge clk);
    #(0.45 * period_ns);
    release_core_reset();
    repeat (100) @(posedge clk);
    #(0.3 * period_ns);
    assert_core_reset();
    repeat (10) @(posedge clk);
    build_random_subject(random_range(150, 400), 10, 50);
    #(0.45 * period_ns);
    release_core_reset();
    first_read(STATUS, 32'h3, core_release_axi_cycle, "a core reset inside the clear");
    wait_clear_done();
    configure(1024, 20, 0);
    start_engine();
    finish_traffic();
    check_counters();

    // Both resets together: core reset, with the open AXI request dropped
    for (int k = 0; k < 2; k++)
      build_random_subject(random_range(150, 400), 10, 50);
    repeat (250) @(posedge clk);
    fork
      axi_read_full(QUERY_LENGTH, data, response);
      begin
        #(0.3 * period_ns);
        assert_axi_reset();
        assert_core_reset();
        repeat (12) @(posedge clk);
        build_random_subject(random_range(150, 400), 10, 50);
        #(0.45 * period_ns);
        s_axi_aresetn = 1'b1;
        release_core_reset();
      end
    join
    if (response != AXI_DROPPED && response != OKAY)
      fail($sformatf("read cut by both resets answered %0d", response));
    first_read(STATUS, 32'h3, core_release_axi_cycle, "both resets");
    axi_check(QUERY_LENGTH, 32'h0, "after both resets");
    wait_clear_done();
    configure(1024, 20, 0);
    start_engine();
    finish_traffic();
    check_counters();

    // Matrix, query and register writes cut at every edge
    stop_engine();
    run_cut(ACTION_SETUP);
    cut_writes(CUT_CORE);
    cut_writes(CUT_BOTH);
    mixed_cuts();
    extension_cuts();
  endtask

  // Hits for the subject already in the model, after its stream was queued
  function automatic void build_random_hits_only(int density);
    longint keys [$];
    int position;
    int second;
    for (int j = 0; j < (model.subject_length * density) / 100; j++) begin
      position = random_range(0, model.subject_length - 1);
      keys.push_back((longint'(position) << 11) | longint'(random_range(0, model.query_length - 1)));
    end
    for (int j = 0; j < model.subject_length / 20; j++) begin
      position = random_range(0, model.subject_length - 20);
      second = position + random_range(3, 19);
      add_pair(keys, position, second, position - random_range(0, 1000 - model.subject_length));
    end
    void'(send_keys(keys));
    void'(model.end_subject());
  endfunction

  // AXI RESET
  task automatic assert_axi_reset();
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    #(period_ns * 0.05);
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ports not low as s_axi_aresetn fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    int response;
    int kind;
    int hold;
    int hsp_before;
    longint hits_before;
    longint release_axi;
    random_query();
    setup_engine(1024, 20, 5);
    hsp_ready_mode = 1;
    hsp_ready_percent = 80;
    for (int k = 0; k < 10; k++)
      build_random_subject(random_range(200, 700), 10, 50);
    for (int it = 0; it < 8; it++) begin
      repeat (random_range(40, 200)) @(posedge clk);
      kind = it % 3;
      axi_ready_delay_max = (kind == 2) ? 10 : 0;
      fork
        begin
          case (kind)
            0: axi_read_full(HIT_COUNT, data, response);
            1: axi_write_full(CONTROL, 32'h1, 4'hf, 0, 0, response);
            default: axi_read_full(THRESHOLD, data, response);
          endcase
        end
        begin
          #((it % 4) * period_ns + 0.2 * period_ns);
          assert_axi_reset();
        end
      join
      if (response != AXI_DROPPED && response != OKAY)
        fail($sformatf("AXI access at an AXI reset answered %0d", response));
      axi_ready_delay_max = 0;
      hsp_before = hsp_received;
      hits_before = hits_accepted;
      hold = (it == 3) ? 200 : random_range(4, 8);
      repeat (hold) @(posedge s_axi_aclk);
      #((random_range(1, 8) + 0.5) * period_ns / 5.0);
      release_axi = axi_cycle;
      s_axi_aresetn = 1'b1;
      if (hold >= 200 && !hits_drained() && hits_accepted == hits_before)
        fail("no hits accepted during a long AXI reset");
      if (hold >= 200)
        note($sformatf("during %0d AXI cycles of AXI reset: %0d hits and %0d HSPs", hold,
                       hits_accepted - hits_before, hsp_received - hsp_before));
      first_read(XDROP, 32'd20, release_axi, "AXI reset");
      axi_check(THRESHOLD, 32'd5, "after AXI reset");
      axi_check(QUERY_LENGTH, 32'd1024, "after AXI reset");
      axi_check(CONTROL, 32'h1, "after AXI reset");
    end
    finish_traffic();
    check_counters();

    // A write cut by the AXI reset either happened or not
    stop_engine();
    fork
      axi_write_full(THRESHOLD, 32'd77, 4'hf, 0, 0, response);
      begin
        #(1.3 * period_ns);
        assert_axi_reset();
      end
    join
    repeat (4) @(posedge s_axi_aclk);
    #(0.3 * period_ns);
    release_axi = axi_cycle;
    s_axi_aresetn = 1'b1;
    axi_read_full(THRESHOLD, data, response);
    if (response != OKAY || (data !== 32'd5 && data !== 32'd77))
      fail($sformatf("THRESHOLD after a write cut by AXI reset: response %0d data %0d", response, data));
    if (ar_accept_axi_cycle - release_axi > 4)
      fail("first read after the AXI reset accepted late");

    // Test mode: scan_mode high takes the reset pins straight to the flops,
    // so each reset still clears its own side as it falls
    repeat (4) @(posedge s_axi_aclk);
    #(0.3 * period_ns);
    scan_mode = 1'b1;
    repeat (4) @(posedge s_axi_aclk);
    #(0.3 * period_ns);
    assert_axi_reset();
    repeat (4) @(posedge s_axi_aclk);
    #(0.3 * period_ns);
    release_axi = axi_cycle;
    s_axi_aresetn = 1'b1;
    first_read(CONTROL, 32'h0, release_axi, "AXI reset in test mode");
    axi_check(THRESHOLD, data, "after AXI reset in test mode");
    #(0.3 * period_ns);
    assert_core_reset();
    repeat (4) @(posedge s_axi_aclk);
    #(0.3 * period_ns);
    release_core_reset();
    first_read(STATUS, 32'h3, core_release_axi_cycle, "core reset in test mode");
    axi_check(THRESHOLD, 32'h0, "after core reset in test mode");
    axi_check(HIT_COUNT, 32'h0, "after core reset in test mode");
    wait_clear_done();
    scan_mode = 1'b0;
    repeat (4) @(posedge s_axi_aclk);

    // Matrix, query and register writes cut at every edge
    run_cut(ACTION_SETUP);
    cut_writes(CUT_AXI);
  endtask

