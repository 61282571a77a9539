  // MODEL COUNTEREXAMPLES
  // Each case of the protocol models is replayed at the ports. The records
  // seen on every diagonal must be those of an order of hits and write-backs
  // that the write-back rule permits; the model writer's own expectations
  // are compared and reported.
  typedef struct {
    int cycle;
    int q;
    int s;
    int lane;
    int subject;
    int coord;
    int finish;
    int diag;
    bit [63:0] record;
    bit seen;
  } case_hit_t;

  typedef struct {
    int s;
    int value;
  } case_pair_t;

  localparam string CASE_FILE = "tests/cases/model_counterexamples.txt";

  case_hit_t case_hits [$];
  int case_subjects [$];
  case_pair_t case_lengths [$];
  case_pair_t case_expect [$];
  int case_expect_triggers = -1;
  int case_expect_hsps = -1;
  int case_ready_low_from = -1;
  int case_ready_low_to = -1;
  int cases_replayed = 0;
  int cases_differing = 0;

  function automatic void clear_case();
    case_hits.delete();
    case_subjects.delete();
    case_lengths.delete();
    case_expect.delete();
    case_expect_triggers = -1;
    case_expect_hsps = -1;
    case_ready_low_from = -1;
    case_ready_low_to = -1;
  endfunction

  // Residues and expected records of the case's subjects, subject by subject
  function automatic void prepare_case_subject(int subject, int length);
    direction_t left;
    direction_t right;
    int q;
    random_subject_residues(length);
    foreach (case_lengths[k]) begin
      q = -1;
      foreach (case_hits[i])
        if (case_hits[i].subject == subject && case_hits[i].s == case_lengths[k].s)
          q = case_hits[i].q;
      if (q < 0)
        continue;
      for (int j = 1; j <= 6; j++)
        if (case_lengths[k].s - j >= 0 && q - j >= 0)
          model.subject[case_lengths[k].s - j] = other_residue(query_residues[q - j]);
      for (int j = 0; j < case_lengths[k].value + 6; j++)
        if (case_lengths[k].s + j < length)
          model.subject[case_lengths[k].s + j] = (j < case_lengths[k].value) ? query_residues[q + j] :
                                                 other_residue(query_residues[q + j]);
    end
    foreach (case_hits[i]) begin
      if (case_hits[i].subject != subject)
        continue;
      left = model.extend_direction(case_hits[i].q, case_hits[i].s, 1'b0);
      right = model.extend_direction(case_hits[i].q, case_hits[i].s, 1'b1);
      case_hits[i].coord = model.base + case_hits[i].s;
      case_hits[i].finish = case_hits[i].coord + right.length;
      case_hits[i].diag = model.diagonal(case_hits[i].q, case_hits[i].s);
      case_hits[i].record = model.make_record(case_hits[i].q, case_hits[i].s, left, right);
      case_hits[i].seen = 1'b0;
    end
    push_subject(0, 0);
  endfunction

  task automatic replay_case(string name);
    int subjects;
    int length;
    int first_log;
    int first_beat;
    int index;
    int beat_q [4];
    int beat_s [4];
    logic [3:0] mask;
    int previous_cycle;
    bit last;
    int found;
    int coords [$];
    int ends [$];
    longint masks [$];
    longint observed;
    bit permitted;
    bit done [2048];
    int seen_count;
    int expected_seen;
    logic [31:0] triggers_before;
    logic [31:0] triggers_after;
    bit differs;

    // Subjects and their hits
    subjects = (case_subjects.size() > 0) ? case_subjects.size() : 1;
    if (case_subjects.size() == 0) begin
      length = 0;
      foreach (case_hits[i])
        if (case_hits[i].s + 80 > length)
          length = case_hits[i].s + 80;
      case_subjects.push_back(length > 1024 ? 1024 : length);
    end
    axi_read(TRIGGER_COUNT, triggers_before);
    first_log = hsp_record_log.size();
    first_beat = hit_beat_total;
    if (case_ready_low_from == 0)
      hsp_ready_mode = 3;
    index = 0;
    previous_cycle = -30;
    for (int subject = 0; subject < subjects; subject++) begin
      prepare_case_subject(subject, case_subjects[subject]);
      while (1) begin
        mask = '0;
        beat_q = '{0, 0, 0, 0};
        beat_s = '{0, 0, 0, 0};
        if (index < case_hits.size() && case_hits[index].subject == subject) begin
          found = case_hits[index].cycle;
          while (index < case_hits.size() && case_hits[index].subject == subject &&
                 case_hits[index].cycle == found) begin
            mask[case_hits[index].lane] = 1'b1;
            beat_q[case_hits[index].lane] = case_hits[index].q;
            beat_s[case_hits[index].lane] = case_hits[index].s;
            model.hit_count++;
            index++;
          end
          last = !(index < case_hits.size() && case_hits[index].subject == subject);
          void'(push_hit_beat(mask, beat_q, beat_s, last, found - previous_cycle - 1 > 0 ? found - previous_cycle - 1 : 0));
          previous_cycle = found;
        end else begin
          last = 1'b1;
          void'(push_hit_beat(mask, beat_q, beat_s, 1'b1, 0));
        end
        if (last)
          break;
      end
      void'(model.end_subject());
    end

    // HSP port held low from the case's first beat on
    if (case_ready_low_from >= 0) begin
      while (!beat_cycle.exists(first_beat))
        @(posedge clk);
      repeat (case_ready_low_from) @(posedge clk);
      hsp_ready_mode = 3;
      repeat (case_ready_low_to - case_ready_low_from + 1) @(posedge clk);
      hsp_ready_mode = 0;
    end
    wait_engine_idle();
    repeat (100) @(posedge clk);
    axi_read(TRIGGER_COUNT, triggers_after);

    // Records to trigger hits
    seen_count = 0;
    for (int k = first_log; k < hsp_record_log.size(); k++) begin
      found = -1;
      foreach (case_hits[i])
        if (found < 0 && !case_hits[i].seen && case_hits[i].record == hsp_record_log[k])
          found = i;
      if (found < 0) begin
        fail($sformatf("case %s: unexpected HSP %s", name, describe_record(hsp_record_log[k])));
      end else begin
        case_hits[found].seen = 1'b1;
        seen_count++;
      end
    end
    model.trigger_count += seen_count;
    if (triggers_after - triggers_before != 32'(seen_count))
      fail($sformatf("case %s: TRIGGER_COUNT rose by %0d for %0d records", name,
                     triggers_after - triggers_before, seen_count));

    // Each diagonal against the permitted orders
    foreach (done[d])
      done[d] = 1'b0;
    foreach (case_hits[i]) begin
      if (done[case_hits[i].diag])
        continue;
      done[case_hits[i].diag] = 1'b1;
      coords.delete();
      ends.delete();
      observed = 0;
      foreach (case_hits[j])
        if (case_hits[j].diag == case_hits[i].diag) begin
          if (case_hits[j].seen)
            observed |= longint'(1) << coords.size();
          coords.push_back(case_hits[j].coord);
          ends.push_back(case_hits[j].finish);
        end
      model.permitted_masks(coords, ends, masks);
      if (verbose)
        foreach (masks[k])
          note($sformatf("case %s: diagonal %0d, %0d hits, permitted mask %b, seen %b", name,
                         case_hits[i].diag, coords.size(), masks[k], observed));
      permitted = 1'b0;
      foreach (masks[k])
        if (masks[k] == observed)
          permitted = 1'b1;
      if (!permitted)
        fail($sformatf("case %s: triggers on diagonal %0d (mask %b) not permitted by the write-back rule",
                       name, case_hits[i].diag, observed));
    end

    // The model writer's expectations
    differs = 1'b0;
    foreach (case_expect[k]) begin
      expected_seen = -1;
      foreach (case_hits[i])
        if (expected_seen < 0 && case_hits[i].s == case_expect[k].s)
          expected_seen = case_hits[i].seen;
      if (expected_seen < 0)
        fail($sformatf("case %s: expectation names no hit at s %0d", name, case_expect[k].s));
      else if (expected_seen != case_expect[k].value)
        differs = 1'b1;
    end
    if (case_expect_triggers >= 0 && case_expect_triggers != seen_count)
      differs = 1'b1;
    if (case_expect_hsps >= 0 && case_expect_hsps != seen_count)
      differs = 1'b1;
    if (differs) begin
      cases_differing++;
      note($sformatf("case %s: %0d triggers, another outcome than the model's, permitted by the write-back rule",
                     name, seen_count));
    end else begin
      note($sformatf("case %s: %0d triggers as the model expects", name, seen_count));
    end
    cases_replayed++;
  endtask

  task automatic test_model_cases();
    int fd;
    string line;
    string name;
    string word;
    string current;
    string answer;
    case_hit_t hit;
    case_pair_t pair;
    int count;
    fd = $fopen(CASE_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", CASE_FILE));
      return;
    end
    random_query();
    setup_engine(1024, 20, 0);
    discard_unexpected = 1'b1;
    current = "";
    clear_case();
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s %s", name, word);
      if (count < 2)
        continue;
      if (current != "" && name != current) begin
        replay_case(current);
        clear_case();
      end
      current = name;
      case (word)
        "hit": begin
          if ($sscanf(line, "%s %s %d %d %d %d", name, word, hit.cycle, hit.q, hit.s, hit.lane) != 6)
            fail($sformatf("bad line in %s: %s", CASE_FILE, line));
          hit.subject = (case_subjects.size() > 0) ? case_subjects.size() - 1 : 0;
          case_hits.push_back(hit);
        end
        "subject": begin
          void'($sscanf(line, "%s %s %d", name, word, count));
          case_subjects.push_back(count);
        end
        "right_length": begin
          void'($sscanf(line, "%s %s %d %d", name, word, pair.s, pair.value));
          case_lengths.push_back(pair);
        end
        "hsp_ready_low":
          void'($sscanf(line, "%s %s %d %d", name, word, case_ready_low_from, case_ready_low_to));
        "expect_trigger": begin
          void'($sscanf(line, "%s %s %d %s", name, word, pair.s, answer));
          pair.value = (answer == "yes");
          case_expect.push_back(pair);
        end
        "expect_triggers":
          void'($sscanf(line, "%s %s %d", name, word, case_expect_triggers));
        "expect_hsps":
          void'($sscanf(line, "%s %s %d", name, word, case_expect_hsps));
        default:
          fail($sformatf("unknown directive in %s: %s", CASE_FILE, line));
      endcase
    end
    $fclose(fd);
    if (current != "")
      replay_case(current);
    if (cases_replayed == 0)
      fail($sformatf("no case in %s", CASE_FILE));
    note($sformatf("%0d cases replayed, %0d with another permitted outcome than the model's",
                   cases_replayed, cases_differing));
    check_counters();
  endtask
