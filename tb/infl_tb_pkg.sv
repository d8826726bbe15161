`timescale 1ns / 1ps

// Case data, expected streams, token checkers and copy engines of the catalina_infl testbench
package infl_tb_pkg;

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int MEASURED_MAX = 8;
  localparam int WORD_POOL = 1 << 17;
  localparam int TOKEN_POOL = 1 << 19;

  localparam int FORMAT_RAW = 0;
  localparam int FORMAT_ZLIB = 1;
  localparam int FORMAT_GZIP = 2;
  localparam int FORMAT_RAW_ALIAS = 3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_FABRIC_RESET = 8;

  // Failure reporting

  int error_count;
  int error_limit = 1;
  bit stopping;

  function automatic void fail(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %s", message);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  function automatic int decoded_format(int format);
    return format == FORMAT_RAW_ALIAS ? FORMAT_RAW : format;
  endfunction

  // Tokens

  function automatic logic [31:0] end_token(int status);
    return {2'd2, 26'd0, status[3:0]};
  endfunction

  function automatic bit is_end(logic [31:0] token);
    return token[31:30] == 2'd2;
  endfunction

  function automatic string token_text(logic [31:0] token);
    case (token[31:30])
      2'd0: return $sformatf("literal %02h", token[7:0]);
      2'd1: return $sformatf("match length %0d distance %0d", token[24:16], token[15:0]);
      2'd2: return $sformatf("end status %0d", token[3:0]);
      default: return $sformatf("kind 3 (%08h)", token);
    endcase
  endfunction

  // Pseudo-random numbers
  // The bench keeps its own generator, so a run does not depend on the simulator's seed.

  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Cases

  typedef struct {
    string name;
    int word_base;
    int words;
    int token_base;
    int tokens;
    int format;
    int status;
    int blocks;
    int measured;
    int measured_first [MEASURED_MAX];
    int measured_last [MEASURED_MAX];
    int short_word;
    int short_token;
    int long_word;
    int long_token;
    int far_word;
    int far_token;
    int both_word;
    int both_token;
    int model_cycles [MEASURED_MAX];
  } case_t;

  string case_folder = "tests/cases";
  case_t cases [$];
  logic [128:0] word_pool [WORD_POOL];
  logic [31:0] token_pool [TOKEN_POOL];
  logic [31:0] info_buffer [32];
  int words_used;
  int tokens_used;

  function automatic int find_case(string name);
    foreach (cases[index])
      if (cases[index].name == name)
        return index;
    return load_case(name);
  endfunction

  function automatic int load_case(string name);
    case_t loaded;
    string stem;
    stem = {case_folder, "/", name};

    // Info file
    foreach (info_buffer[index])
      info_buffer[index] = '1;
    $readmemh({stem, ".info.hex"}, info_buffer);
    loaded.name = name;
    loaded.words = int'(info_buffer[0]);
    loaded.tokens = int'(info_buffer[1]);
    loaded.format = int'(info_buffer[2]);
    loaded.status = int'(info_buffer[3]);
    loaded.blocks = int'(info_buffer[4]);
    loaded.measured = int'(info_buffer[5]);
    for (int block = 0; block < MEASURED_MAX; block++) begin
      loaded.measured_first[block] = int'(info_buffer[6 + 2 * block]);
      loaded.measured_last[block] = int'(info_buffer[7 + 2 * block]);
    end
    loaded.short_word = int'(info_buffer[22]);
    loaded.short_token = int'(info_buffer[23]);
    loaded.long_word = int'(info_buffer[24]);
    loaded.long_token = int'(info_buffer[25]);
    loaded.far_word = int'(info_buffer[26]);
    loaded.far_token = int'(info_buffer[27]);
    loaded.both_word = int'(info_buffer[28]);
    loaded.both_token = int'(info_buffer[29]);
    if (loaded.words < 1 || loaded.words > WORD_POOL - words_used || loaded.tokens < 1 || loaded.tokens > TOKEN_POOL - tokens_used
        || loaded.format > FORMAT_RAW_ALIAS || loaded.status > 7 || loaded.measured < 0 || loaded.measured > MEASURED_MAX) begin
      fail($sformatf("case %s: unreadable or out-of-range info file (words %0d, tokens %0d, format %0d, status %0d, measured %0d)",
                     name, loaded.words, loaded.tokens, loaded.format, loaded.status, loaded.measured));
      return -1;
    end

    // Words and tokens, over sentinels that show a short file
    loaded.word_base = words_used;
    loaded.token_base = tokens_used;
    for (int index = 0; index < loaded.words; index++)
      word_pool[loaded.word_base + index] = {1'b1, {4{32'hdead_beef}}};
    for (int index = 0; index < loaded.tokens; index++)
      token_pool[loaded.token_base + index] = '1;
    $readmemh({stem, ".words.hex"}, word_pool, loaded.word_base, loaded.word_base + loaded.words - 1);
    $readmemh({stem, ".tokens.hex"}, token_pool, loaded.token_base, loaded.token_base + loaded.tokens - 1);
    for (int index = 0; index < loaded.words; index++)
      if ($isunknown(word_pool[loaded.word_base + index]) || word_pool[loaded.word_base + index][128] != (index == loaded.words - 1)) begin
        fail($sformatf("case %s: word %0d of %0d has a wrong last flag, so the words file is short or damaged", name, index, loaded.words));
        return -1;
      end
    for (int index = 0; index < loaded.tokens; index++) begin
      logic [31:0] token;
      token = token_pool[loaded.token_base + index];
      if ($isunknown(token) || token[31:30] == 2'd3 || is_end(token) != (index == loaded.tokens - 1)) begin
        fail($sformatf("case %s: token %0d of %0d (%08h) is out of place, so the tokens file is short or damaged",
                       name, index, loaded.tokens, token));
        return -1;
      end
    end
    if (token_pool[loaded.token_base + loaded.tokens - 1] != end_token(loaded.status)) begin
      fail($sformatf("case %s: the last token does not carry the status %0d of the info file", name, loaded.status));
      return -1;
    end

    words_used += loaded.words;
    tokens_used += loaded.tokens;
    cases.push_back(loaded);
    return cases.size() - 1;
  endfunction

  // Cycles of each measured block in the lane model, from NAME.cycles.hex
  function automatic bit load_model_cycles(int case_index);
    logic [31:0] values [MEASURED_MAX];
    string name = cases[case_index].name;
    foreach (values[block])
      values[block] = '1;
    $readmemh({case_folder, "/", name, ".cycles.hex"}, values);
    for (int block = 0; block < MEASURED_MAX; block++) begin
      if ($isunknown(values[block]) || values[block] == '1 || (block < cases[case_index].measured) != (values[block] != 0)) begin
        fail($sformatf("case %s: the cycles file does not give one model count per measured block", name));
        return 1'b0;
      end
      cases[case_index].model_cycles[block] = int'(values[block]);
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] case_token(int case_index, int index);
    return token_pool[cases[case_index].token_base + index];
  endfunction

  // One stream as the fetch unit sends it, with what its lane must return

  class stream_record;
    int number;
    int id;
    int case_index;
    string name;
    bit enabled;
    int format;
    int limit;
    int tokens;

    // Outcomes accepted: the whole case, a prefix ended by FABRIC_RESET, or nothing
    bit may_complete;
    bit may_cut;
    bit may_vanish;

    int position;
    bit finished;
    bit abandoned;
    int end_status;
    longint first_beat_cycle;
    longint end_cycle;

    bit noisy_padding;
    int words_queued;
    int words_taken;
    bit last_taken;
    longint last_taken_cycle;
    longint first_serial;

    longint block_start [MEASURED_MAX];
    longint block_end [MEASURED_MAX];
    int watch_token;
    longint watch_cycle;

    // Beats as they arrive, each with the token count after it
    bit log_beats;
    longint beat_cycle [$];
    int beat_end [$];

    // The copy engine holds the beat that ends before this token for hold_cycles
    int hold_token;
    int hold_cycles;
    bit hold_done;

    function new(int number, int id, int case_index, bit enabled, int format, int limit);
      this.number = number;
      this.id = id;
      this.case_index = case_index;
      this.name = cases[case_index].name;
      this.enabled = enabled;
      this.format = format;
      this.limit = limit;
      tokens = enabled ? cases[case_index].tokens : 0;
      may_complete = enabled;
      may_vanish = !enabled;
      end_status = -1;
      first_beat_cycle = -1;
      end_cycle = -1;
      first_serial = -1;
      watch_token = -1;
      watch_cycle = -1;
      hold_token = -1;
      foreach (block_start[block]) begin
        block_start[block] = -1;
        block_end[block] = -1;
      end
    endfunction

    function string label();
      return $sformatf("stream %0d (%s on ID %0d)", number, name, id);
    endfunction

    function logic [31:0] expected(int index);
      return case_token(case_index, index);
    endfunction

    function bit settled();
      return finished || (may_vanish && position == 0);
    endfunction

    // Words that its input buffer holds, estimated from the tokens that have left
    function int words_ahead();
      if (!enabled || tokens == 0)
        return 0;
      return words_taken - int'(longint'(position) * cases[case_index].words / tokens);
    endfunction
  endclass

  // Copy engine: holds each beat for a while, then returns its credit

  class copy_engine;
    int lane;
    longint release_cycle [$];
    int owner [$];
    int held;
    int most_held;
    longint beats;
    bit pulse;
    bit hold;
    int keep;
    int keep_stream;
    int delay_low;
    int delay_high;
    bit spurious;
    bit pulse_in_reset;
    bit zero_pulse;

    // Edges at which a credit pulse and a beat meet, with beats held and with none
    longint credit_meets;
    longint zero_meets;

    function new(int lane);
      this.lane = lane;
      keep = -1;
    endfunction

    // On core reset the engine drops what it holds and returns nothing for it
    function void reset();
      release_cycle.delete();
      owner.delete();
      held = 0;
      pulse = pulse_in_reset ? !pulse : 1'b0;
    endfunction

    // Every beat held belongs to this stream, and the lane has no credit left
    function bit full_with(int stream, int limit);
      if (pulse || held != limit)
        return 1'b0;
      foreach (owner[index])
        if (owner[index] != stream)
          return 1'b0;
      return 1'b1;
    endfunction

    function void step(longint cycle, bit beat, int limit, int stream, string label, bit lane_idle, int delay = -1);
      bit returned;
      returned = pulse && held > 0;
      if (beat && pulse) begin
        if (held > 0)
          credit_meets++;
        else
          zero_meets++;
      end

      // Beat against the count that the lane had before this edge
      if (beat) begin
        if (held >= limit)
          fail($sformatf("lane %0d: beat for %s while the copy engine holds %0d beats against a credit limit of %0d",
                         lane, label, held, limit));
        held++;
        beats++;
        if (held > most_held)
          most_held = held;
        release_cycle.push_back(cycle + (delay >= 0 ? delay : random_range(delay_low, delay_high)));
        owner.push_back(stream);
      end
      if (returned)
        held--;

      // Credit for the next cycle, one at most, oldest beat first
      pulse = 1'b0;
      if (!hold && release_cycle.size() > 0 && release_cycle[0] <= cycle && (keep < 0 || owner[0] != keep_stream || held > keep)) begin
        pulse = 1'b1;
        void'(release_cycle.pop_front());
        void'(owner.pop_front());
      end else if (spurious && lane_idle && held == 0 && release_cycle.size() == 0) begin
        pulse = 1'b1;
      end else if (zero_pulse && held == 0 && release_cycle.size() == 0) begin
        pulse = 1'b1;
      end
    endfunction
  endclass

  // Token checker of one lane

  class lane_checker;
    int lane;
    copy_engine engine;
    stream_record queue [$];
    stream_record lost [$];
    longint beats;
    longint tokens;
    longint last_beat_cycle;

    function new(int lane, copy_engine engine);
      this.lane = lane;
      this.engine = engine;
    endfunction

    function void expect_stream(stream_record stream);
      queue.push_back(stream);
    endfunction

    function bit settled();
      foreach (queue[index])
        if (!queue[index].settled())
          return 1'b0;
      return 1'b1;
    endfunction

    function bit idle();
      return queue.size() == 0;
    endfunction

    // Streams that may end with nothing are dropped once the lane has gone quiet
    function void drop_settled();
      while (queue.size() > 0 && queue[0].settled()) begin
        queue[0].finished = 1'b1;
        void'(queue.pop_front());
      end
    endfunction

    // Streams cut by a core reset may still send what the lane holds until the internal reset acts
    function void abandon_all();
      foreach (queue[index])
        queue[index].abandoned = 1'b1;
      lost = queue;
      queue.delete();
    endfunction

    function void take_lost_token(longint cycle, logic [31:0] token, int slot, int count);
      forever begin
        stream_record stream;
        if (lost.size() == 0) begin
          fail($sformatf("lane %0d: %s at cycle %0d of a core reset, when the lane held no stream", lane, token_text(token), cycle));
          return;
        end
        stream = lost[0];
        if (is_end(token) && count != 1) begin
          fail($sformatf("lane %0d: end token in a beat of %0d tokens (%s)", lane, count, stream.label()));
          return;
        end
        if (stream.position < stream.tokens && token == stream.expected(stream.position)) begin
          stream.position++;
          if (is_end(token))
            void'(lost.pop_front());
          return;
        end
        // A fabric reset in the same moment may end it first
        if (token == end_token(STATUS_FABRIC_RESET)) begin
          void'(lost.pop_front());
          return;
        end
        if (stream.position == 0 && stream.may_vanish) begin
          void'(lost.pop_front());
          continue;
        end
        fail($sformatf("lane %0d: %s token %0d at cycle %0d of a core reset: expected %s, got %s", lane, stream.label(), stream.position,
                       cycle, stream.position < stream.tokens ? token_text(stream.expected(stream.position)) : "nothing", token_text(token)));
        return;
      end
    endfunction

    function string state_text();
      if (queue.size() == 0)
        return $sformatf("lane %0d: nothing expected, copy engine holds %0d", lane, engine.held);
      return $sformatf("lane %0d: %s at token %0d of %0d (next %s), %0d streams queued, copy engine holds %0d",
                       lane, queue[0].label(), queue[0].position, queue[0].tokens,
                       queue[0].position < queue[0].tokens ? token_text(queue[0].expected(queue[0].position)) : "none",
                       queue.size(), engine.held);
    endfunction

    function void finish_stream(stream_record stream, longint cycle, int status);
      stream.finished = 1'b1;
      stream.end_status = status;
      stream.end_cycle = cycle;
      void'(queue.pop_front());
    endfunction

    // One token against the first stream that can still take it
    function stream_record take_token(longint cycle, logic [31:0] token, int slot, int count);
      stream_record stream;
      forever begin
        if (queue.size() == 0) begin
          fail($sformatf("lane %0d: unexpected token %s in slot %0d at cycle %0d, no stream is open", lane, token_text(token), slot, cycle));
          return null;
        end
        stream = queue[0];

        if (is_end(token) && (count != 1 || slot != 0)) begin
          fail($sformatf("lane %0d: end token in slot %0d of a beat of %0d tokens (%s)", lane, slot, count, stream.label()));
          return null;
        end

        // Next token of the case
        if (stream.position < stream.tokens && token == stream.expected(stream.position)
            && (!is_end(token) || stream.may_complete)) begin
          if (stream.may_vanish && stream.position == 0 && queue.size() > 1 && queue[1].tokens > 0 && token == queue[1].expected(0))
            fail($sformatf("lane %0d: bench error, %s and the stream after it both start with %s", lane, stream.label(), token_text(token)));
          if (stream.position == 0)
            stream.first_beat_cycle = cycle;
          for (int block = 0; block < cases[stream.case_index].measured; block++) begin
            if (stream.position == cases[stream.case_index].measured_first[block])
              stream.block_start[block] = cycle;
            if (stream.position == cases[stream.case_index].measured_last[block])
              stream.block_end[block] = cycle;
          end
          if (stream.position == stream.watch_token)
            stream.watch_cycle = cycle;
          stream.position++;
          if (is_end(token))
            finish_stream(stream, cycle, int'(token[3:0]));
          return stream;
        end

        // Cut by a fabric reset
        if (stream.may_cut && token == end_token(STATUS_FABRIC_RESET)) begin
          finish_stream(stream, cycle, STATUS_FABRIC_RESET);
          return stream;
        end

        // Lost in the crossing FIFO, or disabled
        if (stream.may_vanish && stream.position == 0) begin
          stream.finished = 1'b1;
          void'(queue.pop_front());
          continue;
        end

        if (stream.position < stream.tokens)
          fail($sformatf("lane %0d: %s token %0d: expected %s, got %s (slot %0d of %0d, cycle %0d)", lane, stream.label(),
                         stream.position, token_text(stream.expected(stream.position)), token_text(token), slot, count, cycle));
        else
          fail($sformatf("lane %0d: %s: unexpected %s after its last token (cycle %0d)", lane, stream.label(), token_text(token), cycle));
        return null;
      end
    endfunction

    // Every core edge once the bench judges outputs. A core reset first leaves beats allowed (the lane may still
    // send what it holds), then forbids them until it ends.
    function void edge_check(longint cycle, logic valid, logic [2:0] count, logic [127:0] data, int reset_phase);
      stream_record owner;

      // Every cycle, with or without a beat
      if ($isunknown(valid) || $isunknown(count) || $isunknown(data))
        fail($sformatf("lane %0d: token outputs unknown at cycle %0d (valid %b, count %b)", lane, cycle, valid, count));
      if (valid === 1'b0 && (count !== 3'd0 || data !== '0))
        fail($sformatf("lane %0d: tok_valid low with tok_count %b and tok_data %032h at cycle %0d", lane, count, data, cycle));
      if (count > SLOTS)
        fail($sformatf("lane %0d: tok_count %0d at cycle %0d", lane, count, cycle));
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot >= count && data[32 * slot +: 32] != 0)
          fail($sformatf("lane %0d: slot %0d holds %08h with tok_count %0d at cycle %0d (valid %b)", lane, slot, data[32 * slot +: 32],
                         count, cycle, valid));

      if (reset_phase != 0) begin
        if (valid && reset_phase == 1)
          for (int slot = 0; slot < count; slot++)
            take_lost_token(cycle, data[32 * slot +: 32], slot, count);
        if (valid && reset_phase == 2)
          fail($sformatf("lane %0d: beat during the internal core reset at cycle %0d", lane, cycle));
        if (reset_phase == 2)
          lost.delete();
        engine.reset();
        return;
      end
      if (!valid) begin
        engine.step(cycle, 1'b0, 0, -1, "", settled());
        return;
      end

      // Beat
      if (count == 0)
        fail($sformatf("lane %0d: beat with tok_count 0 at cycle %0d", lane, cycle));
      beats++;
      last_beat_cycle = cycle;
      for (int slot = 0; slot < count; slot++) begin
        stream_record stream;
        stream = take_token(cycle, data[32 * slot +: 32], slot, count);
        if (stream == null)
          return;
        if (slot == 0)
          owner = stream;
        else if (stream != owner)
          fail($sformatf("lane %0d: one beat carries tokens of two streams at cycle %0d", lane, cycle));
        tokens++;
      end
      if (owner != null) begin
        int delay = -1;
        if (owner.log_beats) begin
          owner.beat_cycle.push_back(cycle);
          owner.beat_end.push_back(owner.position);
        end
        if (owner.hold_token >= 0 && owner.position == owner.hold_token) begin
          delay = owner.hold_cycles;
          owner.hold_done = 1'b1;
        end
        engine.step(cycle, 1'b1, owner.limit, owner.number, owner.label(), 1'b0, delay);
      end
    endfunction
  endclass

endpackage
