  // HIT LISTS
  typedef struct {
    int q;
    int s;
  } hit_t;

  bit reserved_diagonal [2048];
  int hit_gap_percent = 0;
  int hit_gap_max = 0;
  int empty_last_percent = 10;

  function automatic logic [3:0] random_mask(int count);
    logic [3:0] mask;
    int lane;
    mask = '0;
    while ($countones(mask) < count) begin
      lane = random_range(0, 3);
      mask[lane] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int next_gap();
    return random_chance(hit_gap_percent) ? random_range(1, hit_gap_max) : 0;
  endfunction

  // Packs hits, already applied to the model in this order, into beats of
  // one to max_per_beat hits in ascending lanes; the last beat closes the subject.
  function automatic void pack_hits(hit_t hits [$], int max_per_beat);
    int index;
    int count;
    int remaining;
    int lane_index;
    logic [3:0] mask;
    int q [4];
    int s [4];
    bit last;
    index = 0;
    forever begin
      remaining = hits.size() - index;
      count = random_range(1, max_per_beat);
      if (count > remaining)
        count = remaining;
      if (remaining == 0)
        last = 1'b1;
      else if (count == remaining)
        last = !random_chance(empty_last_percent);
      else
        last = 1'b0;
      mask = random_mask(count);
      lane_index = 0;
      for (int lane = 0; lane < 4; lane++) begin
        q[lane] = 0;
        s[lane] = 0;
        if (mask[lane]) begin
          q[lane] = hits[index + lane_index].q;
          s[lane] = hits[index + lane_index].s;
          lane_index++;
        end
      end
      void'(push_hit_beat(mask, q, s, last, next_gap()));
      index += count;
      if (last)
        break;
    end
  endfunction

  // A hit to an unclaimed diagonal of the bank that neither triggers nor
  // lands in an unsure window.
  function automatic bit pick_plain(int bank, int s, output int q);
    int diag;
    hit_kind_t kind;
    for (int attempt = 0; attempt < 400; attempt++) begin
      q = random_range(0, model.query_length - 1);
      q = q + modulo((s - q) - bank, 4);
      if (q >= model.query_length)
        q -= 4;
      if (q < 0)
        continue;
      diag = model.diagonal(q, s);
      if (reserved_diagonal[diag])
        continue;
      kind = model.classify(q, s);
      if (kind == HIT_FIRST || kind == HIT_REPLACE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void apply_expect(int q, int s, hit_kind_t expected, string where);
    hit_kind_t kind;
    kind = model.apply_hit(q, s);
    if (kind != expected)
      fail($sformatf("stimulus %s: hit q %0d s %0d is %s, planned %s", where, q, s, kind.name(), expected.name()));
  endfunction

  // PERIODIC SEQUENCES
  // Query and subjects repeat one pattern of distinct residues, so every
  // diagonal whose offset matches the subject's phase scores a full window.
  localparam int PERIOD = 23;
  bit [4:0] pattern [PERIOD];

  function automatic void make_pattern();
    bit [4:0] pool [32];
    int pick;
    bit [4:0] swap;
    for (int i = 0; i < 32; i++)
      pool[i] = 5'(i);
    for (int i = 0; i < PERIOD; i++) begin
      pick = random_range(i, 31);
      swap = pool[i];
      pool[i] = pool[pick];
      pool[pick] = swap;
      pattern[i] = pool[i];
    end
    for (int i = 0; i < 1024; i++)
      query_residues[i] = pattern[i % PERIOD];
  endfunction

  function automatic void periodic_subject(int length, int phase);
    model.begin_subject(length);
    for (int s = 0; s < length; s++)
      model.subject[s] = pattern[(s + phase) % PERIOD];
  endfunction

  // Every seventh subject residue is swapped for another code of the pattern,
  // so the substitutions step through all four lanes of each direction
  localparam int SUBSTITUTION_SPACING = 7;

  function automatic void substitute_subject(int phase);
    for (int s = SUBSTITUTION_SPACING / 2; s < model.subject_length; s += SUBSTITUTION_SPACING)
      model.subject[s] = pattern[(s + phase + 11) % PERIOD];
  endfunction

  // Diagonal through (s1, s2) in the bank whose query window around s2 lies
  // inside the query and matches the subject (offset = -phase mod PERIOD).
  function automatic bit pick_matching_diagonal(int bank, int phase, int s1, int s2, output int offset);
    int residue_class;
    int target;
    int q2;
    int q1;
    int start;
    hit_kind_t kind;
    residue_class = modulo(-phase, PERIOD);
    target = 0;
    for (int r = 0; r < 4 * PERIOD; r++)
      if (r % PERIOD == residue_class && r % 4 == bank)
        target = r;
    for (int attempt = 0; attempt < 400; attempt++) begin
      q2 = random_range(model.reach, model.query_length - model.reach - 4 * PERIOD);
      start = s2 - q2;
      offset = start - modulo(start - target, 4 * PERIOD);
      q1 = s1 - offset;
      if (q1 < 0 || q1 >= model.query_length)
        continue;
      if (reserved_diagonal[offset & 2047])
        continue;
      kind = model.classify(q1, s1);
      if (kind == HIT_FIRST || kind == HIT_REPLACE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // WORKLOAD SUBJECT
  // Four hits a beat to four banks; in every block of 16 beats one pair
  // (beats 1 and 9, same bank) triggers a full-window extension.
  function automatic int build_workload_subject(int phase, int blocks);
    int beats;
    int total;
    int low;
    int high;
    int permutation [][4];
    int q [4];
    int s [4];
    int position;
    int bank;
    int block;
    int trigger_bank;
    int trigger_lane;
    int offset [];
    int first_id;
    int id;
    int swap;
    int pick;
    beats = 16 * blocks;
    total = 4 * beats;
    low = model.reach - 20;
    high = model.subject_length - model.reach - 4;
    permutation = new[beats];
    offset = new[blocks];
    for (int i = 0; i < beats; i++) begin
      for (int lane = 0; lane < 4; lane++)
        permutation[i][lane] = lane;
      for (int lane = 0; lane < 3; lane++) begin
        pick = random_range(lane, 3);
        swap = permutation[i][lane];
        permutation[i][lane] = permutation[i][pick];
        permutation[i][pick] = swap;
      end
    end
    first_id = -1;
    for (int i = 0; i < beats; i++) begin
      block = i / 16;
      trigger_bank = block % 4;
      for (int lane = 0; lane < 4; lane++) begin
        position = low + ((4 * i + lane) * (high - low)) / total;
        bank = permutation[i][lane];
        s[lane] = position;
        if (bank == trigger_bank && i % 16 == 1) begin
          trigger_lane = 0;
          for (int l = 0; l < 4; l++)
            if (permutation[i + 8][l] == trigger_bank)
              trigger_lane = l;
          if (!pick_matching_diagonal(bank, phase, position,
                                      low + ((4 * (i + 8) + trigger_lane) * (high - low)) / total,
                                      offset[block]))
            fail("workload stimulus: no free matching diagonal");
          q[lane] = position - offset[block];
          reserved_diagonal[offset[block] & 2047] = 1'b1;
          apply_expect(q[lane], position, model.classify(q[lane], position), "workload pair");
        end else if (bank == trigger_bank && i % 16 == 9) begin
          q[lane] = position - offset[block];
          reserved_diagonal[offset[block] & 2047] = 1'b0;
          apply_expect(q[lane], position, HIT_TRIGGER, "workload trigger");
          if (model.last_record[61:60] != 2'b11 || !model.last_sent)
            fail($sformatf("workload stimulus: extension %s does not reach both edges",
                           describe_record(model.last_record)));
        end else begin
          if (!pick_plain(bank, position, q[lane]))
            fail("workload stimulus: no free diagonal");
          apply_expect(q[lane], position, model.classify(q[lane], position), "workload plain");
        end
      end
      id = push_hit_beat(4'hf, q, s, i == beats - 1, 0);
      if (first_id < 0)
        first_id = id;
    end
    return first_id;
  endfunction

  // RANDOM SUBJECT
  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 8)
      return random_range(1, 13);
    if (pick < 30)
      return random_range(14, 120);
    if (pick < 85)
      return random_range(121, 600);
    return random_range(601, 1024);
  endfunction

  // Random residues with mutated copies of query segments, and hits that
  // cluster on those segments' diagonals.
  function automatic void build_random_subject(int length, int subject_gap_percent, int hit_density);
    int segments;
    int segment_length;
    int q0;
    int s0;
    int count;
    int position;
    longint keys [$];
    hit_t hits [$];
    hit_t hit;
    hit_kind_t kind;
    model.begin_subject(length);
    for (int s = 0; s < length; s++)
      model.subject[s] = 5'(random_word());
    segments = 1 + length / 200;
    for (int k = 0; k < segments; k++) begin
      segment_length = random_range(8, 200);
      if (segment_length > length)
        segment_length = length;
      if (segment_length > model.query_length)
        segment_length = model.query_length;
      q0 = random_range(0, model.query_length - segment_length);
      s0 = random_range(0, length - segment_length);
      for (int j = 0; j < segment_length; j++)
        model.subject[s0 + j] = random_chance(12) ? 5'(random_word()) : query_residues[q0 + j];
      count = (segment_length * hit_density) / 100;
      for (int j = 0; j < count; j++) begin
        position = s0 + random_range(0, segment_length - 1);
        keys.push_back((longint'(position) << 11) | longint'(position - s0 + q0));
      end
    end
    count = (length * hit_density) / 400;
    for (int j = 0; j < count; j++) begin
      position = random_range(0, length - 1);
      keys.push_back((longint'(position) << 11) | longint'(random_range(0, model.query_length - 1)));
    end
    push_subject(subject_gap_percent, 4);
    keys.sort();
    for (int i = 1; i < keys.size(); i++)
      if (random_chance(4)) begin
        keys.push_back(keys[i]);
        keys[i] = keys[i - 1];
        keys[i - 1] = keys[keys.size() - 1];
        void'(keys.pop_back());
      end
    foreach (keys[i]) begin
      hit.s = int'(keys[i] >> 11);
      hit.q = int'(keys[i] & 2047);
      kind = model.classify(hit.q, hit.s);
      if (kind == HIT_UNSURE)
        continue;
      void'(model.apply_hit(hit.q, hit.s));
      hits.push_back(hit);
    end
    pack_hits(hits, 4);
    void'(model.end_subject());
  endfunction
