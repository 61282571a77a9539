  // HIT STREAM
  typedef struct {
    logic [3:0] mask;
    logic [39:0] qpos;
    logic [39:0] spos;
    logic last;
    int gap;        // idle cycles before the beat is presented
    int id;
  } hit_beat_t;

  hit_beat_t hit_queue [$];
  hit_beat_t hit_current;
  bit hit_pending = 1'b0;
  bit hit_hold = 1'b0;
  int hit_gap_count = 0;
  int hit_beat_total = 0;
  int hit_beats_accepted = 0;
  int closing_beats_accepted = 0;  // hit_last beats since core reset
  bit run_known_clear = 1'b1;      // CONTROL.run is 0 for certain
  int subjects_closed = 0;         // last subject beats since core reset
  longint subject_closed_cycle [int];
  longint hits_accepted = 0;
  longint beat_cycle [int];

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_pending = 1'b0;
      hit_gap_count = 0;
    end else begin
      if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
        if (run_known_clear)
          fail("hit beat taken while CONTROL.run is 0");
        if (subjects_closed <= closing_beats_accepted ||
            subject_closed_cycle[closing_beats_accepted] >= cycle)
          fail($sformatf("hit beat of subject %0d taken before the subject's last beat", closing_beats_accepted));
        if (hit_current.last)
          closing_beats_accepted++;
        beat_cycle[hit_current.id] = cycle;
        if (verbose)
          note($sformatf("hit beat %0d taken at cycle %0d", hit_current.id, cycle));
        hit_beats_accepted++;
        for (int lane = 0; lane < 4; lane++)
          hits_accepted += hit_current.mask[lane];
        hit_pending = 1'b0;
        hit_valid <= 1'b0;
      end
      if (!hit_pending && hit_queue.size() > 0 && !hit_hold) begin
        if (hit_gap_count < hit_queue[0].gap) begin
          hit_gap_count++;
        end else begin
          hit_current = hit_queue.pop_front();
          hit_pending = 1'b1;
          hit_gap_count = 0;
          hit_valid <= 1'b1;
          hit_mask <= hit_current.mask;
          hit_qpos <= hit_current.qpos;
          hit_spos <= hit_current.spos;
          hit_last <= hit_current.last;
        end
      end
    end
  end

  function automatic int push_hit_beat(logic [3:0] mask, int q [4], int s [4], bit last, int gap);
    hit_beat_t beat;
    beat.mask = mask;
    beat.qpos = '0;
    beat.spos = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        beat.qpos[10*lane +: 10] = 10'(q[lane]);
        beat.spos[10*lane +: 10] = 10'(s[lane]);
      end else begin
        beat.qpos[10*lane +: 10] = 10'(random_word());
        beat.spos[10*lane +: 10] = 10'(random_word());
      end
    end
    beat.last = last;
    beat.gap = gap;
    beat.id = hit_beat_total;
    hit_beat_total++;
    hit_queue.push_back(beat);
    return beat.id;
  endfunction

  function automatic bit hits_drained();
    return hit_queue.size() == 0 && !hit_pending;
  endfunction

  // SUBJECT STREAM
  typedef struct {
    logic [63:0] data;
    logic last;
    int gap;
  } subject_beat_t;

  subject_beat_t subject_queue [$];
  subject_beat_t subject_current;
  bit subject_pending = 1'b0;
  int subject_gap_count = 0;
  int subject_beats_accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      subj_valid <= 1'b0;
      subject_pending = 1'b0;
      subject_gap_count = 0;
    end else begin
      if (subj_valid === 1'b1 && subj_ready === 1'b1) begin
        if (run_known_clear)
          fail("subject beat taken while CONTROL.run is 0");
        if (verbose)
          note($sformatf("subject beat taken at cycle %0d%s", cycle, subject_current.last ? ", last" : ""));
        if (subject_current.last) begin
          subject_closed_cycle[subjects_closed] = cycle;
          subjects_closed++;
        end
        subject_beats_accepted++;
        subject_pending = 1'b0;
        subj_valid <= 1'b0;
      end
      if (!subject_pending && subject_queue.size() > 0) begin
        if (subject_gap_count < subject_queue[0].gap) begin
          subject_gap_count++;
        end else begin
          subject_current = subject_queue.pop_front();
          subject_pending = 1'b1;
          subject_gap_count = 0;
          subj_valid <= 1'b1;
          subj_data <= subject_current.data;
          subj_last <= subject_current.last;
        end
      end
    end
  end

  // Sends the model's current subject; unused residue fields carry noise
  function automatic void push_subject(int gap_percent, int gap_max);
    int position;
    int count;
    subject_beat_t beat;
    position = 0;
    while (position < model.subject_length) begin
      count = model.subject_length - position;
      if (count > 12)
        count = 12;
      beat.data[63:32] = random_word();
      beat.data[31:0] = random_word();
      for (int j = 0; j < count; j++)
        beat.data[5*j +: 5] = model.subject[position + j];
      beat.data[63:60] = 4'(count);
      beat.last = (position + count == model.subject_length);
      beat.gap = random_chance(gap_percent) ? random_range(1, gap_max) : 0;
      subject_queue.push_back(beat);
      position += count;
    end
  endfunction

  function automatic bit subjects_drained();
    return subject_queue.size() == 0 && !subject_pending;
  endfunction

  // HSP SINK
  int hsp_ready_mode = 0;          // 0 always, 1 random, 2 long stretches, 3 never
  int hsp_ready_percent = 70;
  int hsp_stretch_left = 0;
  int hsp_stretch_low_max = 600;
  bit hsp_stretch_state = 1'b1;
  int hsp_received = 0;
  int optional_seen = 0;
  bit discard_unexpected = 1'b0;   // records of traffic cut by a core reset
  bit probe_capture = 1'b0;        // records of probe subjects, judged by their test
  bit [63:0] probe_records [int];  // by subject index
  bit [63:0] hsp_record_log [$];
  longint hsp_cycle_log [$];

  always @(posedge clk) begin
    if (rst_n && checks_on && hsp_valid === 1'b1 && hsp_ready === 1'b1)
      receive_hsp(hsp_data);
    case (hsp_ready_mode)
      0: hsp_ready <= 1'b1;
      1: hsp_ready <= handshake_range(0, 99) < hsp_ready_percent;
      3: hsp_ready <= 1'b0;
      default: begin
        if (hsp_stretch_left == 0) begin
          hsp_stretch_state = !hsp_stretch_state;
          hsp_stretch_left = hsp_stretch_state ? handshake_range(20, 300) : handshake_range(100, hsp_stretch_low_max);
        end
        hsp_stretch_left--;
        hsp_ready <= hsp_stretch_state;
      end
    endcase
  end

  // Edge at which each record appeared at the port
  longint hsp_presented [bit [63:0]];
  bit hsp_port_fresh = 1'b1;

  always @(posedge clk) begin
    if (rst_n && checks_on && hsp_valid === 1'b1 && hsp_port_fresh)
      hsp_presented[hsp_data] = cycle - 1;
    hsp_port_fresh = !rst_n || hsp_valid !== 1'b1 || hsp_ready === 1'b1;
  end

  function automatic void receive_hsp(logic [63:0] record);
    int found;
    hsp_received++;
    if (verbose)
      note($sformatf("HSP %s at cycle %0d", describe_record(record), cycle));
    hsp_record_log.push_back(record);
    hsp_cycle_log.push_back(cycle);
    if ($isunknown(record)) begin
      fail($sformatf("HSP record has unknown bits: %h", record));
      return;
    end
    if (probe_capture) begin
      if (probe_records.exists(int'(record[59:44])))
        fail($sformatf("second HSP %s of a probe subject", describe_record(record)));
      probe_records[int'(record[59:44])] = record;
      return;
    end
    found = model.take_record(record);
    if (found == 1)
      optional_seen++;
    if (found == 3)
      fail($sformatf("HSP %s left ahead of an earlier trigger of its bank", describe_record(record)));
    if (found == 0 && !discard_unexpected)
      fail($sformatf("unexpected HSP %s", describe_record(record)));
  endfunction

  function automatic string describe_record(logic [63:0] record);
    return $sformatf("{q_start %0d s_start %0d length %0d score %0d subject %0d edges L%0d R%0d top %0d}",
                     record[9:0], record[19:10], record[27:20], record[43:28], record[59:44],
                     record[60], record[61], record[63:62]);
  endfunction

  function automatic longint record_cycle(logic [63:0] record);
    foreach (hsp_record_log[i])
      if (hsp_record_log[i] == record)
        return hsp_cycle_log[i];
    return -1;
  endfunction

  // STREAM PROTOCOL
  // A stalled transfer keeps valid and its data until ready; checked on
  // both the inputs (own drivers) and the HSP output.
  logic previous_hit_stall = 1'b0;
  logic [84:0] previous_hit_payload = '0;
  logic previous_subject_stall = 1'b0;
  logic [64:0] previous_subject_payload = '0;
  logic previous_hsp_stall = 1'b0;
  logic [63:0] previous_hsp_data = '0;

  always @(posedge clk) begin
    if (!rst_n || !checks_on) begin
      previous_hit_stall <= 1'b0;
      previous_subject_stall <= 1'b0;
      previous_hsp_stall <= 1'b0;
    end else begin
      if (previous_hit_stall && (hit_valid !== 1'b1 || {hit_mask, hit_qpos, hit_spos, hit_last} !== previous_hit_payload))
        fail("hit beat changed while stalled");
      if (previous_subject_stall && (subj_valid !== 1'b1 || {subj_data, subj_last} !== previous_subject_payload))
        fail("subject beat changed while stalled");
      if (previous_hsp_stall && hsp_valid !== 1'b1)
        fail("hsp_valid fell before hsp_ready");
      if (previous_hsp_stall && hsp_data !== previous_hsp_data)
        fail($sformatf("hsp_data changed while stalled: %h to %h", previous_hsp_data, hsp_data));
      previous_hit_stall <= hit_valid && !hit_ready;
      previous_hit_payload <= {hit_mask, hit_qpos, hit_spos, hit_last};
      previous_subject_stall <= subj_valid && !subj_ready;
      previous_subject_payload <= {subj_data, subj_last};
      previous_hsp_stall <= hsp_valid && !hsp_ready;
      previous_hsp_data <= hsp_data;
    end
  end

  // CORE PORTS DURING RESET AND CLEAR
  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({hit_ready, subj_ready, hsp_valid}))
        fail($sformatf("unknown core control output: hit_ready %b subj_ready %b hsp_valid %b",
                       hit_ready, subj_ready, hsp_valid));
      if (!rst_n && (hit_ready !== 1'b0 || subj_ready !== 1'b0 || hsp_valid !== 1'b0))
        fail($sformatf("core port active during core reset: hit_ready %b subj_ready %b hsp_valid %b",
                       hit_ready, subj_ready, hsp_valid));
      if (rst_n && cycle < core_release_cycle + CLEAR_CYCLES &&
          (hit_ready !== 1'b0 || subj_ready !== 1'b0 || hsp_valid !== 1'b0))
        fail($sformatf("core port active %0d cycles after core reset, before the table clear ended: hit_ready %b subj_ready %b hsp_valid %b",
                       cycle - core_release_cycle, hit_ready, subj_ready, hsp_valid));
      if (hsp_valid === 1'b1 && $isunknown(hsp_data))
        fail("hsp_data unknown while hsp_valid");
    end
  end

  // PORT COUNTS
  // Hits and closing beats transferred at the hit port since core reset, for
  // the counter reads. Updated without blocking, so a process woken by the
  // same edge sees the count before that edge's transfer.
  longint port_hits = 0;
  longint port_closes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_hits <= 0;
      port_closes <= 0;
    end else if (hit_valid === 1'b1 && hit_ready === 1'b1) begin
      port_hits <= port_hits + $countones(hit_mask);
      port_closes <= port_closes + longint'(hit_last);
    end
  end

  function automatic longint port_hits_now();
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1)
      return port_hits + $countones(hit_mask);
    return port_hits;
  endfunction

  function automatic longint port_closes_now();
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1)
      return port_closes + longint'(hit_last);
    return port_closes;
  endfunction

  // BASE WRAP
  // The base is followed from the subject lengths seen on the subject stream.
  // After a close that wraps it, the engine drains and then clears for
  // CLEAR_CYCLES, so hit_ready must stay low for at least that many edges.
  int port_lengths [$];            // streamed subjects whose hits are still open
  int port_length = 0;             // residues of the subject on the stream
  int port_base = 0;
  longint wrap_close_cycle = -1;   // edge of the last wrapping close
  bit wrap_reported = 1'b0;
  int port_wraps = 0;
  string wrap_taken_text;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_lengths.delete();
      port_length = 0;
      port_base = 0;
      wrap_close_cycle = -1;
    end else if (checks_on) begin
      if (wrap_close_cycle >= 0 && cycle - wrap_close_cycle <= CLEAR_CYCLES && hit_ready === 1'b1 &&
          !wrap_reported) begin
        wrap_taken_text = "";
        if (hit_valid === 1'b1)
          wrap_taken_text = ", hit beat taken";
        fail($sformatf("hit_ready high %0d edges after the close that wrapped the base, before the table clear can have ended%s",
                       cycle - wrap_close_cycle, wrap_taken_text));
        wrap_reported = 1'b1;
      end
      if (subj_valid === 1'b1 && subj_ready === 1'b1) begin
        port_length += int'(subj_data[63:60]);
        if (subj_last) begin
          port_lengths.push_back(port_length);
          port_length = 0;
        end
      end
      if (hit_valid === 1'b1 && hit_ready === 1'b1 && hit_last && port_lengths.size() > 0) begin
        port_base += port_lengths.pop_front() + model.reach;
        if (port_base + 1023 + model.reach > 32767) begin
          port_base = 0;
          port_wraps++;
          wrap_close_cycle = cycle;
          wrap_reported = 1'b0;
        end
      end
    end
  end
