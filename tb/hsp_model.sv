package hsp_model_pkg;

  typedef enum int {
    HIT_DROP,
    HIT_FIRST,
    HIT_REPLACE,
    HIT_TRIGGER,
    HIT_UNSURE
  } hit_kind_t;

  typedef struct {
    int best;
    int length;
    bit at_edge;
    int steps;      // stop step, or the available pairs when it never stops
  } direction_t;

  typedef struct {
    bit [63:0] record;
    int bank;
    int order;
  } expected_t;

  typedef struct {
    int index;
    bit flag;
    int coord;
    int pending [8];
    int pending_count;
    longint mask;
  } world_t;

  class hsp_model;

    // CONFIGURATION
    int reach = 64;
    int query_length = 0;
    int xdrop = 20;
    int threshold = 0;
    bit [31:0] query_word [256];
    byte matrix [1024];

    // CURRENT SUBJECT
    bit [4:0] subject [1024];
    int subject_length = 0;
    int subject_index = 0;
    int base = 0;

    // TABLE
    bit entry_flag [2048];
    int entry_coord [2048];
    int unsure_low [2048];   // coordinates whose outcome depends on write-back timing
    int unsure_high [2048];

    // EXPECTED RESULTS
    expected_t expected [$];
    bit [63:0] optional [$];
    int bank_order [4];
    int hit_count = 0;
    int trigger_count = 0;
    int optional_trigger_count = 0;
    int subject_count = 0;
    int table_clears = 0;
    int last_end = 0;
    bit [63:0] last_record = 0;
    bit last_sent = 0;

    function new();
      foreach (query_word[i]) query_word[i] = 0;
      foreach (matrix[i]) matrix[i] = 0;
      foreach (subject[i]) subject[i] = 0;
      reset();
    endfunction

    function void clear_table();
      for (int i = 0; i < 2048; i++) begin
        entry_flag[i] = 1'b1;
        entry_coord[i] = 0;
        unsure_low[i] = 0;
        unsure_high[i] = 0;
      end
    endfunction

    // Core reset: table, base, subject index, counters and registers
    function void reset();
      clear_table();
      query_length = 0;
      xdrop = 20;
      threshold = 0;
      base = 0;
      subject_index = 0;
      hit_count = 0;
      trigger_count = 0;
      optional_trigger_count = 0;
      subject_count = 0;
      table_clears = 0;
      expected.delete();
      optional.delete();
      for (int b = 0; b < 4; b++)
        bank_order[b] = 0;
    endfunction

    // PROGRAMMING
    function void write_query_word(int word, bit [31:0] data, bit [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          query_word[word][8*b +: 8] = data[8*b +: 8];
    endfunction

    function void write_matrix_word(int word, bit [31:0] data, bit [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          matrix[4*word + b] = data[8*b +: 8];
    endfunction

    function bit [31:0] matrix_word(int word);
      bit [31:0] data;
      for (int b = 0; b < 4; b++)
        data[8*b +: 8] = matrix[4*word + b];
      return data;
    endfunction

    // WRITES CUT BY A RESET
    // A query or matrix write cut by a reset leaves either the word it found
    // or that word with every strobed byte replaced. OKAY after a core reset
    // allows only the second and SLVERR only the first. A write dropped by
    // the AXI reset (response -1) may have left either.
    function bit [31:0] strobed_word(bit [31:0] previous, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] after;
      after = previous;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          after[8*b +: 8] = data[8*b +: 8];
      return after;
    endfunction

    function bit cut_permitted(bit [31:0] previous, bit [31:0] data, bit [3:0] strobe, int response,
                               bit [31:0] seen, bit [31:0] care);
      bit unchanged;
      bit whole;
      unchanged = ((seen ^ previous) & care) == 0;
      whole = ((seen ^ strobed_word(previous, data, strobe)) & care) == 0;
      case (response)
        0: return whole;
        2: return unchanged;
        -1: return unchanged || whole;
        default: return 1'b0;
      endcase
    endfunction

    function bit [4:0] query_residue(int position);
      return query_word[position / 6][5 * (position % 6) +: 5];
    endfunction

    function void begin_subject(int length);
      subject_length = length;
    endfunction

    // Returns 1 when the closing subject makes the base wrap (table clear)
    function bit end_subject();
      subject_count++;
      subject_index = (subject_index + 1) & 16'hffff;
      base += subject_length + reach;
      if (base + 1023 + reach > 32767) begin
        clear_table();
        base = 0;
        table_clears++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // EXTENSION
    function direction_t extend_direction(int q, int s, bit right);
      direction_t result;
      int sum;
      int steps;
      int qi;
      int si;
      bit dropped;
      sum = 0;
      steps = 0;
      dropped = 1'b0;
      result.best = 0;
      result.length = 0;
      for (int i = 0; i < reach; i++) begin
        if (right) begin
          qi = q + i;
          si = s + i;
        end else begin
          qi = q - 1 - i;
          si = s - 1 - i;
        end
        if (qi < 0 || si < 0 || qi >= query_length || si >= subject_length)
          break;
        sum += int'(matrix[32 * int'(query_residue(qi)) + int'(subject[si])]);
        steps++;
        if (sum > result.best) begin
          result.best = sum;
          result.length = i + 1;
        end
        if (result.best - sum >= xdrop) begin
          dropped = 1'b1;
          break;
        end
      end
      result.at_edge = (steps == reach) && !dropped;
      result.steps = steps;
      return result;
    endfunction

    function bit [63:0] make_record(int q, int s, direction_t left, direction_t right);
      bit [63:0] record;
      int score;
      score = left.best + right.best;
      record = '0;
      record[9:0] = 10'(q - left.length);
      record[19:10] = 10'(s - left.length);
      record[27:20] = 8'(left.length + right.length);
      record[43:28] = 16'(score);
      record[59:44] = 16'(subject_index);
      record[60] = left.at_edge;
      record[61] = right.at_edge;
      return record;
    endfunction

    // Runs the extension of a trigger at (q, s); returns its end coordinate
    function int extend(int q, int s, bit is_optional);
      direction_t left;
      direction_t right;
      expected_t entry;
      left = extend_direction(q, s, 1'b0);
      right = extend_direction(q, s, 1'b1);
      last_record = make_record(q, s, left, right);
      last_sent = (left.best + right.best >= threshold);
      if (last_sent) begin
        if (is_optional) begin
          optional.push_back(last_record);
        end else begin
          entry.record = last_record;
          entry.bank = diagonal(q, s) & 3;
          entry.order = bank_order[entry.bank];
          bank_order[entry.bank]++;
          expected.push_back(entry);
        end
      end
      last_end = base + s + right.length;
      return last_end;
    endfunction

    // TABLE RULES
    function int diagonal(int q, int s);
      return (s - q) & 2047;
    endfunction

    function hit_kind_t classify(int q, int s);
      int diag;
      int coord;
      diag = diagonal(q, s);
      coord = base + s;
      if (coord >= unsure_low[diag] && coord < unsure_high[diag])
        return HIT_UNSURE;
      if (!entry_flag[diag]) begin
        if (coord < entry_coord[diag] + 3)
          return HIT_DROP;
        if (coord - entry_coord[diag] < 40)
          return HIT_TRIGGER;
        return HIT_REPLACE;
      end
      if (coord < entry_coord[diag])
        return HIT_DROP;
      return HIT_FIRST;
    endfunction

    // A hit in the stream order of its bank. Hits inside an unsure window
    // are refused here; tests that send them use apply_unsure_pair.
    function hit_kind_t apply_hit(int q, int s);
      hit_kind_t kind;
      int diag;
      int coord;
      int finish;
      diag = diagonal(q, s);
      coord = base + s;
      kind = classify(q, s);
      hit_count++;
      case (kind)
        HIT_TRIGGER: begin
          trigger_count++;
          finish = extend(q, s, 1'b0);
          entry_flag[diag] = 1'b1;
          entry_coord[diag] = (finish > coord + 3) ? finish : coord + 3;
          unsure_low[diag] = coord + 3;
          unsure_high[diag] = finish;
        end
        HIT_FIRST, HIT_REPLACE: begin
          entry_flag[diag] = 1'b0;
          entry_coord[diag] = coord;
        end
        default: ;
      endcase
      return kind;
    endfunction

    // A hit that is known to arrive after the write-back of the last trigger
    // on its diagonal: the entry already holds the end mark.
    function hit_kind_t apply_hit_settled(int q, int s);
      int diag;
      diag = diagonal(q, s);
      unsure_low[diag] = 0;
      unsure_high[diag] = 0;
      return apply_hit(q, s);
    endfunction

    // Two hits inside the unsure window of a trigger. The second one triggers
    // only when both reach the bank before the write-back, so its record and
    // trigger are optional, and the unsure window grows to cover both ends.
    function void apply_unsure_pair(int q1, int s1, int q2, int s2);
      int diag;
      int finish;
      diag = diagonal(q2, s2);
      hit_count += 2;
      optional_trigger_count++;
      finish = extend(q2, s2, 1'b1);
      if (base + s2 + 3 > unsure_high[diag])
        unsure_high[diag] = base + s2 + 3;
      if (finish > unsure_high[diag])
        unsure_high[diag] = finish;
    endfunction

    // PERMITTED OUTCOMES
    // Every order of one diagonal's hits and write-backs that the write-back
    // rule allows: each write-back once, after its own trigger and after the
    // earlier write-backs. Returns the sets of hits that trigger, as masks
    // over the hits in arrival order.
    function void permitted_masks(int coords [$], int ends [$], ref longint masks [$]);
      world_t work [$];
      world_t current;
      world_t next;
      int e;
      int c;
      bit known;
      masks.delete();
      current.index = 0;
      current.flag = 1'b1;
      current.coord = 0;
      current.pending_count = 0;
      current.mask = 0;
      for (int k = 0; k < 8; k++)
        current.pending[k] = 0;
      work.push_back(current);
      while (work.size() > 0) begin
        current = work.pop_back();
        if (current.index == coords.size()) begin
          known = 1'b0;
          foreach (masks[k])
            if (masks[k] == current.mask)
              known = 1'b1;
          if (!known)
            masks.push_back(current.mask);
          continue;
        end
        if (current.pending_count > 0) begin
          next = current;
          e = next.pending[0];
          for (int k = 0; k < 7; k++)
            next.pending[k] = next.pending[k + 1];
          next.pending_count--;
          if (e > next.coord) begin
            next.flag = 1'b1;
            next.coord = e;
          end
          work.push_back(next);
        end
        next = current;
        c = coords[current.index];
        if (!next.flag) begin
          if (c - next.coord >= 3 && c - next.coord < 40) begin
            next.mask |= longint'(1) << current.index;
            next.flag = 1'b1;
            next.coord = c + 3;
            if (next.pending_count < 8) begin
              next.pending[next.pending_count] = ends[current.index];
              next.pending_count++;
            end
          end else if (c - next.coord >= 40) begin
            next.coord = c;
          end
        end else if (c >= next.coord) begin
          next.flag = 1'b0;
          next.coord = c;
        end
        next.index++;
        work.push_back(next);
      end
    endfunction

    // HSP COMPARISON
    // Returns 2 for an expected record, 3 for one that overtook an earlier
    // record of its bank, 1 for an optional record and 0 otherwise.
    function int take_record(bit [63:0] record);
      int found;
      int bank;
      int order;
      found = -1;
      foreach (expected[i])
        if (expected[i].record == record && (found < 0 || expected[i].order < expected[found].order))
          found = i;
      if (found >= 0) begin
        bank = expected[found].bank;
        order = expected[found].order;
        expected.delete(found);
        foreach (expected[i])
          if (expected[i].bank == bank && expected[i].order < order)
            return 3;
        return 2;
      end
      foreach (optional[i])
        if (optional[i] == record) begin
          optional.delete(i);
          return 1;
        end
      return 0;
    endfunction

  endclass

endpackage
