`timescale 1ns / 1ps

// Top-level testbench of catalina_infl
module catalina_infl_tb;
  import infl_tb_pkg::*;

  // Fabric edges may carry a transfer for up to this many edges after core_rst_n falls
  localparam int CORE_RESET_READY_EDGES = 3;

  // Core edges that may still carry a beat after core_rst_n falls, before the internal reset acts
  localparam int CORE_RESET_BEAT_EDGES = 12;

  // Words that a fabric reset may still find in the fetch register and crossing FIFO
  localparam int RECENT_WORDS = 16;

  // Workload streams start this many tokens apart, and a measured lane keeps at least this many words ahead
  localparam int WORKLOAD_STAGGER_TOKENS = 1000;
  localparam int WORKLOAD_AHEAD_WORDS = 32;

  // End-pointer sweep: rounds one core cycle apart, the first this many cycles before the measured end
  localparam int SWEEP_ROUNDS = 24;
  localparam int SWEEP_EARLY = 12;

  // Cycles of a measured block over the lane model's count
  localparam int MODEL_MARGIN_PERCENT = 7;

  // Virus words that a lane takes before its first beat, below its 256-word input buffer
  localparam int VIRUS_EARLY_WORDS = 200;

  localparam int POLICY_ORDERED = 0;
  localparam int POLICY_ROUND_ROBIN = 1;
  localparam int POLICY_BALANCED = 2;
  localparam int POLICY_RANDOM = 3;

  // Clocks and resets
  real core_period = 1.0;
  real fabric_period = 1.25;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Fetch port
  logic fetch_valid = 1'b0;
  logic fetch_ready;
  logic [127:0] fetch_data = '0;
  logic [1:0] fetch_stream = '0;
  logic fetch_config = 1'b0;
  logic fetch_last = 1'b0;

  // Token ports
  logic [3:0] token_valid;
  logic [2:0] token_count [LANES];
  logic [127:0] token_data [LANES];
  logic [3:0] token_credit = '0;

  // Scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  catalina_infl dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .fetch_stream(fetch_stream),
    .fetch_config(fetch_config),
    .fetch_last(fetch_last),
    .tok0_valid(token_valid[0]),
    .tok0_count(token_count[0]),
    .tok0_data(token_data[0]),
    .tok0_credit(token_credit[0]),
    .tok1_valid(token_valid[1]),
    .tok1_count(token_count[1]),
    .tok1_data(token_data[1]),
    .tok1_credit(token_credit[1]),
    .tok2_valid(token_valid[2]),
    .tok2_count(token_count[2]),
    .tok2_data(token_data[2]),
    .tok2_credit(token_credit[2]),
    .tok3_valid(token_valid[3]),
    .tok3_count(token_count[3]),
    .tok3_data(token_data[3]),
    .tok3_credit(token_credit[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  bit judge;
  longint core_cycle;
  longint fabric_cycle;
  longint cycle_limit;
  longint last_progress;
  realtime core_edge_time;
  realtime fabric_edge_time;
  realtime reset_change_time;
  realtime reset_begin_time;
  realtime ready_rise_time;

  copy_engine engines [LANES];
  lane_checker checkers [LANES];
  stream_record streams [$];

  // Configuration that the next stream on each ID will take
  typedef struct {
    bit enable;
    int format;
    int limit;
    bit uncertain;
  } config_t;

  config_t config_now [LANES];

  // Fetch driver
  typedef struct {
    logic [127:0] data;
    int id;
    bit is_config;
    bit last;
    int stream;
    int word;
    longint serial;
  } fetch_item_t;

  fetch_item_t id_queue [LANES][$];
  fetch_item_t offer;
  bit offer_valid;
  bit driver_stopped;
  int policy;
  int gap_low;
  int gap_high;
  int pause_percent;
  int feed_target;
  int gap_left;
  int last_id;
  longint serial;
  longint taken_count;
  longint config_taken [LANES];
  int core_reset_edges;
  int core_reset_core_edges;
  longint stalled_edges;

  // Latency probe
  int watch_stream = -1;
  int watch_word = -1;
  realtime watch_handshake_time;
  longint watch_first_edge;

  // Workload measurement
  int lowest_ahead [LANES];

  // Core edge: token checks, copy engines, watchdogs

  always @(posedge core_clk) begin
    int reset_phase;
    core_cycle++;
    core_edge_time = $realtime;
    core_reset_core_edges = core_rst_n !== 1'b1 ? core_reset_core_edges + 1 : 0;
    reset_phase = core_reset_core_edges == 0 ? 0 : (core_reset_core_edges <= CORE_RESET_BEAT_EDGES ? 1 : 2);
    if (judge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (token_valid[lane] === 1'b1)
          last_progress = core_cycle;
        checkers[lane].edge_check(core_cycle, token_valid[lane], token_count[lane], token_data[lane], reset_phase);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        engines[lane].reset();
    end

    if (watch_handshake_time >= 0 && watch_first_edge < 0 && $realtime > watch_handshake_time)
      watch_first_edge = core_cycle;

    for (int lane = 0; lane < LANES; lane++)
      if (checkers[lane].queue.size() > 0 && checkers[lane].queue[0].position > 0 && !checkers[lane].queue[0].finished
          && checkers[lane].queue[0].words_taken < cases[checkers[lane].queue[0].case_index].words)
        if (checkers[lane].queue[0].words_ahead() < lowest_ahead[lane])
          lowest_ahead[lane] = checkers[lane].queue[0].words_ahead();

    if (core_cycle > cycle_limit)
      stop_with_state($sformatf("watchdog: the run exceeded %0d core cycles", cycle_limit));
    if (judge && core_cycle - last_progress > 30000 && !everything_settled())
      stop_with_state("watchdog: no beat and no fetch transfer for 30000 core cycles");
  end

  // Credits change a quarter period after the edge
  always @(posedge core_clk) begin
    #(core_period / 4);
    for (int lane = 0; lane < LANES; lane++)
      token_credit[lane] = engines[lane].pulse;
  end

  // Fabric edge: port checks and the fetch driver

  always @(posedge fabric_clk) begin
    bit taken;
    fabric_cycle++;
    fabric_edge_time = $realtime;

    if (judge) begin
      if ($isunknown(fetch_ready))
        fail($sformatf("fetch_ready unknown at fabric cycle %0d", fabric_cycle));
      if (fetch_ready === 1'b1 && fabric_rst_n !== 1'b1)
        fail($sformatf("fetch_ready high at a fabric edge during fabric reset (fabric cycle %0d)", fabric_cycle));
      if (fetch_ready === 1'b1 && core_reset_edges >= CORE_RESET_READY_EDGES)
        fail($sformatf("fetch_ready high at fabric edge %0d of a core reset", core_reset_edges + 1));
    end

    taken = fetch_valid === 1'b1 && fetch_ready === 1'b1;
    if (fetch_valid === 1'b1 && fetch_ready !== 1'b1 && core_rst_n === 1'b1 && fabric_rst_n === 1'b1)
      stalled_edges++;
    if (taken) begin
      if (!offer_valid)
        fail("bench error: a transfer with no word offered");
      else
        note_taken(offer);
      offer_valid = 1'b0;
      gap_left = random_range(gap_low, gap_high);
      if (pause_percent > 0 && random_chance(pause_percent))
        gap_left += random_range(20, 200);
    end
    if (core_rst_n !== 1'b1)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (!offer_valid && !driver_stopped) begin
      if (gap_left > 0)
        gap_left--;
      else
        offer_valid = pick_item(offer);
    end
  end

  always @(posedge fabric_clk) begin
    #(fabric_period / 4);
    drive_offer();
  end

  function automatic void drive_offer();
    fetch_valid = offer_valid;
    fetch_data = offer_valid ? offer.data : '0;
    fetch_stream = offer_valid ? 2'(offer.id) : '0;
    fetch_config = offer_valid && offer.is_config;
    fetch_last = offer_valid && offer.last;
  endfunction

  function automatic void note_taken(fetch_item_t item);
    taken_count++;
    last_progress = core_cycle;
    if (item.is_config) begin
      config_taken[item.id] = taken_count;
      return;
    end
    if (streams[item.stream].first_serial < 0)
      streams[item.stream].first_serial = taken_count;
    streams[item.stream].words_taken++;
    if (item.last) begin
      streams[item.stream].last_taken = 1'b1;
      streams[item.stream].last_taken_cycle = core_cycle;
    end
    if (item.stream == watch_stream && item.word == watch_word)
      watch_handshake_time = $realtime;
  endfunction

  function automatic int lane_ahead(int id);
    int ahead = 0;
    foreach (checkers[id].queue[index])
      ahead += checkers[id].queue[index].words_ahead();
    return ahead;
  endfunction

  function automatic bit pick_item(output fetch_item_t item);
    int chosen = -1;
    int open_ids [$];
    case (policy)
      POLICY_ORDERED: begin
        for (int id = 0; id < LANES; id++)
          if (id_queue[id].size() > 0 && (chosen < 0 || id_queue[id][0].serial < id_queue[chosen][0].serial))
            chosen = id;
      end
      POLICY_ROUND_ROBIN, POLICY_BALANCED: begin
        for (int step = 1; step <= LANES && chosen < 0; step++) begin
          int id = (last_id + step) % LANES;
          if (id_queue[id].size() > 0
              && (policy == POLICY_ROUND_ROBIN || id_queue[id][0].is_config || lane_ahead(id) < feed_target
                  || core_cycle - checkers[id].last_beat_cycle > 1000))
            chosen = id;
        end
      end
      default: begin
        for (int id = 0; id < LANES; id++)
          if (id_queue[id].size() > 0)
            open_ids.push_back(id);
        if (open_ids.size() > 0)
          chosen = open_ids[random_range(0, open_ids.size() - 1)];
      end
    endcase
    if (chosen < 0)
      return 1'b0;
    item = id_queue[chosen].pop_front();
    last_id = chosen;
    return 1'b1;
  endfunction

  // Output timing: registered outputs change only at their clock edge or with a reset

  always @(posedge fetch_ready)
    ready_rise_time = $realtime;

  always @(fetch_ready)
    if (judge && $realtime != fabric_edge_time && $realtime != reset_change_time)
      fail("fetch_ready changed between fabric_clk edges, so it depends on an input combinationally");

  always @(token_valid or token_count[0] or token_count[1] or token_count[2] or token_count[3]
           or token_data[0] or token_data[1] or token_data[2] or token_data[3])
    if (judge && $realtime != core_edge_time && $realtime != reset_change_time)
      fail("a token output changed between core_clk edges, so it depends on an input combinationally");

  // Stimulus

  function automatic void push_item(int id, bit is_config, logic [127:0] data, bit last, int stream, int word);
    fetch_item_t item;
    item.id = id;
    item.is_config = is_config;
    item.data = data;
    item.last = last;
    item.stream = stream;
    item.word = word;
    item.serial = serial++;
    id_queue[id].push_back(item);
  endfunction

  function automatic logic [127:0] config_word(bit enable, int format, int limit);
    return {116'd0, 4'(limit), 5'd0, 2'(format), enable};
  endfunction

  // A configuration word, and the configuration that the next stream on the ID will take
  function automatic void send_config(int id, bit enable, int format, int limit, bit reserved_set = 1'b0);
    logic [127:0] word = config_word(enable, format, limit);
    if (reserved_set)
      word = word | {{116{1'b1}}, 4'd0, 5'h1f, 3'd0};
    push_item(id, 1'b1, word, reserved_set, -1, -1);
    config_now[id] = '{enable: enable, format: format, limit: limit, uncertain: 1'b0};
  endfunction

  function automatic void assume_config(int id, bit enable, int format, int limit);
    config_now[id] = '{enable: enable, format: format, limit: limit, uncertain: 1'b0};
  endfunction

  function automatic int case_format(string name);
    int index = find_case(name);
    return index < 0 ? 0 : cases[index].format;
  endfunction

  // Configuration for the case's own format
  function automatic void configure_for(int id, string name, int limit);
    send_config(id, 1'b1, case_format(name), limit);
  endfunction

  function automatic stream_record open_stream(int id, string name);
    stream_record stream;
    int index = find_case(name);
    if (config_now[id].uncertain)
      fail($sformatf("bench error: the configuration of ID %0d is not known after a reset, so %s has no expected outcome", id, name));
    if (config_now[id].enable && decoded_format(config_now[id].format) != decoded_format(cases[index].format))
      fail($sformatf("bench error: %s is format %0d but ID %0d is configured for %0d", name, cases[index].format, id,
                     config_now[id].format));
    stream = new(streams.size(), id, index, config_now[id].enable, config_now[id].format, config_now[id].limit);
    streams.push_back(stream);
    checkers[id].expect_stream(stream);
    return stream;
  endfunction

  function automatic void push_words(stream_record stream, int first, int count);
    int base = cases[stream.case_index].word_base;
    for (int word = first; word < first + count && word < cases[stream.case_index].words; word++) begin
      logic [127:0] data = word_pool[base + word][127:0];
      if (stream.noisy_padding && word == cases[stream.case_index].words - 1)
        data = noisy_padding(data);
      push_item(stream.id, 1'b0, data, word_pool[base + word][128], stream.number, word);
      stream.words_queued++;
    end
  endfunction

  // The zero bytes at the end of the last word are padding or an unchecked trailer, so they may carry anything
  function automatic logic [127:0] noisy_padding(logic [127:0] data);
    for (int index = 15; index >= 0 && data[8 * index +: 8] == 8'h00; index--)
      data[8 * index +: 8] = 8'(8'ha5 ^ index);
    return data;
  endfunction

  function automatic bit padding_is_free(string name);
    int index = find_case(name);
    return cases[index].status == STATUS_OK && (cases[index].format == FORMAT_ZLIB || cases[index].format == FORMAT_GZIP);
  endfunction

  function automatic stream_record send_stream(int id, string name);
    stream_record stream = open_stream(id, name);
    push_words(stream, 0, cases[stream.case_index].words);
    return stream;
  endfunction

  function automatic void set_engine(int lane, int delay_low, int delay_high);
    engines[lane].hold = 1'b0;
    engines[lane].keep = -1;
    engines[lane].delay_low = delay_low;
    engines[lane].delay_high = delay_high;
  endfunction

  function automatic void set_driver(int new_policy, int new_gap_low, int new_gap_high, int new_pause_percent = 0);
    policy = new_policy;
    gap_low = new_gap_low;
    gap_high = new_gap_high;
    pause_percent = new_pause_percent;
  endfunction

  // Waiting

  function automatic bit driver_idle();
    if (offer_valid)
      return 1'b0;
    for (int id = 0; id < LANES; id++)
      if (id_queue[id].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit everything_settled();
    if (!driver_idle())
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (!checkers[lane].settled())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void stop_with_state(string message);
    int pending = 0;
    for (int id = 0; id < LANES; id++)
      pending += id_queue[id].size();
    $display("state at core cycle %0d: %0d words waiting in the driver, word offered %b, fetch_ready %b, %0d taken",
             core_cycle, pending, offer_valid, fetch_ready, taken_count);
    for (int lane = 0; lane < LANES; lane++)
      $display("  %s", checkers[lane].state_text());
    error_limit = 1;
    fail(message);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_driver_idle(int timeout = 200000);
    longint start = core_cycle;
    while (!driver_idle()) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        stop_with_state("timeout waiting for the fetch driver to hand over its words");
    end
  endtask

  task automatic wait_tokens(stream_record stream, int count, int timeout = 200000);
    longint start = core_cycle;
    while (stream.position < count && !stream.finished) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        stop_with_state($sformatf("timeout waiting for token %0d of %s", count, stream.label()));
    end
  endtask

  task automatic wait_finished(stream_record stream, int timeout = 200000);
    longint start = core_cycle;
    while (!stream.finished) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        stop_with_state($sformatf("timeout waiting for the end of %s", stream.label()));
    end
  endtask

  // Everything sent and returned, then quiet for a while
  task automatic drain(string what, int timeout = 400000);
    longint start = core_cycle;
    while (!everything_settled()) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        stop_with_state($sformatf("timeout waiting for %s to complete", what));
    end
    wait_cycles(400);
    for (int lane = 0; lane < LANES; lane++) begin
      checkers[lane].drop_settled();
      if (!checkers[lane].idle())
        stop_with_state($sformatf("%s: lane %0d still expects tokens", what, lane));
    end
  endtask

  // The copy engine returns credits only above the limit, so the lane must end up with exactly its limit outstanding,
  // every one of them a beat of this stream
  task automatic expect_fill(stream_record stream, int timeout = 20000);
    longint start = core_cycle;
    int lane = stream.id;
    engines[lane].hold = 1'b0;
    engines[lane].keep = stream.limit;
    engines[lane].keep_stream = stream.number;
    while (!engines[lane].full_with(stream.number, stream.limit)) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout)
        stop_with_state($sformatf("lane %0d: %s has %0d beats outstanding against its credit limit of %0d", lane, stream.label(),
                                  engines[lane].held, stream.limit));
    end
    wait_cycles(200);
    if (engines[lane].held != stream.limit)
      fail($sformatf("lane %0d: copy engine holds %0d beats against a credit limit of %0d", lane, engines[lane].held, stream.limit));
    $display("lane %0d: %s holds %0d beats at its credit limit of %0d", lane, stream.label(), engines[lane].held, stream.limit);
  endtask

  // The port stops taking words: fetch_ready low with a word offered
  task automatic wait_port_stalled(int edges, int timeout = 20000);
    longint start = core_cycle;
    int quiet = 0;
    while (quiet < edges) begin
      @(posedge fabric_clk);
      #(fabric_period / 8);
      quiet = (offer_valid && fetch_ready !== 1'b1) ? quiet + 1 : 0;
      if (core_cycle - start > timeout)
        stop_with_state("timeout waiting for the fetch port to stall");
    end
  endtask

  // Resets

  task automatic random_phase();
    @(negedge core_clk);
    #(core_period * (0.12 + 0.01 * random_range(0, 20)));
  endtask

  // Assert one or both resets at a random phase. The word on offer stays there for a few edges.
  task automatic reset_begin(bit core, bit fabric);
    random_phase();
    reset_change_time = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    reset_begin_time = $realtime;
    $display("%0.3f ns: %s reset asserted, %0d words taken so far", $realtime, core ? (fabric ? "core and fabric" : "core") : "fabric",
             taken_count);
    if (core)
      forget_core();
    else
      cut_streams();
    for (int id = 0; id < LANES; id++)
      id_queue[id].delete();
    driver_stopped = 1'b1;
    repeat (CORE_RESET_READY_EDGES + 1) @(posedge fabric_clk);
    #(fabric_period / 8);
    offer_valid = 1'b0;
    drive_offer();
    gap_left = 0;
    driver_stopped = 1'b0;
  endtask

  // Release after at least hold core cycles, then fetch_ready must rise within 16 core cycles
  task automatic reset_end(int hold);
    realtime release_time;
    while ($realtime < reset_begin_time + hold * core_period + 0.05)
      @(negedge core_clk);
    random_phase();
    reset_change_time = $realtime;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    fork
      begin
        #(16 * core_period);
        if (!(ready_rise_time >= release_time || fetch_ready === 1'b1))
          fail("fetch_ready did not rise within 16 core cycles after the reset ended");
      end
    join_none
  endtask

  // Core reset: every stream, credit and configuration is gone
  function automatic void forget_core();
    for (int lane = 0; lane < LANES; lane++) begin
      checkers[lane].abandon_all();
      config_now[lane] = '{enable: 1'b0, format: 0, limit: 0, uncertain: 1'b0};
    end
  endfunction

  // Fabric reset: open streams end with FABRIC_RESET, and words near the port may be lost
  function automatic void cut_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      stream_record kept [$];
      foreach (checkers[lane].queue[index]) begin
        stream_record stream = checkers[lane].queue[index];
        if (stream.words_taken == 0) begin
          stream.abandoned = 1'b1;
          continue;
        end
        stream.may_cut = 1'b1;
        if (!stream.last_taken && cases[stream.case_index].status == STATUS_OK)
          stream.may_complete = 1'b0;
        if (stream.first_serial > taken_count - RECENT_WORDS)
          stream.may_vanish = 1'b1;
        kept.push_back(stream);
      end
      checkers[lane].queue = kept;

      if (config_taken[lane] > taken_count - RECENT_WORDS)
        config_now[lane].uncertain = 1'b1;
      foreach (id_queue[lane][index])
        if (id_queue[lane][index].is_config)
          config_now[lane].uncertain = 1'b1;
    end
    if (offer_valid && offer.is_config)
      config_now[offer.id].uncertain = 1'b1;
  endfunction

  // Reporting

  function automatic string outcome_text(stream_record stream);
    if (stream.abandoned)
      return "was lost to the core reset";
    if (stream.end_status < 0)
      return "returned nothing";
    return $sformatf("ended with status %0d after %0d tokens", stream.end_status, stream.position);
  endfunction

  function automatic real rate(longint tokens, longint cycles);
    return cycles > 0 ? real'(tokens) / real'(cycles) : 0.0;
  endfunction

  // Tokens per cycle over the measured dynamic blocks of a stream
  function automatic real measured_rate(stream_record stream, output longint tokens, output longint cycles);
    tokens = 0;
    cycles = 0;
    for (int block = 0; block < cases[stream.case_index].measured; block++) begin
      if (stream.block_start[block] < 0 || stream.block_end[block] < 0) begin
        fail($sformatf("%s: measured block %0d was not seen", stream.label(), block));
        continue;
      end
      tokens += cases[stream.case_index].measured_last[block] - cases[stream.case_index].measured_first[block] + 1;
      cycles += stream.block_end[block] - stream.block_start[block] + 1;
    end
    return rate(tokens, cycles);
  endfunction

  // Each measured block against the lane model's cycles, with a margin for what the model leaves out
  function automatic void check_model_cycles(stream_record stream, int margin_percent);
    int index = stream.case_index;
    if (!load_model_cycles(index))
      return;
    for (int block = 0; block < cases[index].measured; block++) begin
      longint cycles = stream.block_end[block] - stream.block_start[block] + 1;
      longint model = cases[index].model_cycles[block];
      $display("lane %0d %s block %0d: %0d cycles, model %0d (%0.2f%% over, limit %0d%%)", stream.id, stream.name, block, cycles, model,
               100.0 * real'(cycles - model) / real'(model), margin_percent);
      if (stream.block_start[block] < 0 || stream.block_end[block] < 0)
        fail($sformatf("%s: measured block %0d was not seen", stream.label(), block));
      else if (cycles * 100 > model * (100 + margin_percent))
        fail($sformatf("lane %0d: %s block %0d took %0d cycles, over the lane model's %0d by more than %0d%%", stream.id,
                       stream.name, block, cycles, model, margin_percent));
    end
  endfunction

  // A block whose cycles the round rules fix must take exactly the model's count
  function automatic void check_exact_cycles(stream_record stream);
    int index = stream.case_index;
    if (!load_model_cycles(index))
      return;
    for (int block = 0; block < cases[index].measured; block++) begin
      longint cycles = stream.block_end[block] - stream.block_start[block] + 1;
      if (stream.block_start[block] < 0 || stream.block_end[block] < 0)
        fail($sformatf("%s: measured block %0d was not seen", stream.label(), block));
      else if (cycles != cases[index].model_cycles[block])
        fail($sformatf("lane %0d: %s block %0d took %0d cycles, where the lane model gives exactly %0d", stream.id, stream.name,
                       block, cycles, cases[index].model_cycles[block]));
    end
  endfunction

  // Runs

  // Workload: the four workload streams, each lane measured with its input ahead

  task automatic run_workload();
    stream_record stream [LANES];
    real lowest = 1.0e9;

    set_driver(POLICY_BALANCED, 0, 0);
    for (int id = 0; id < LANES; id++) begin
      set_engine(id, 0, 0);
      configure_for(id, $sformatf("workload%0d", id), 15);
      stream[id] = open_stream(id, $sformatf("workload%0d", id));
    end

    // Each stream starts once the one before it has sent its first tokens. The lanes then take about a quarter of the
    // port's 100 bits per core cycle, and a lane whose input runs short while it is measured fails the run.
    push_words(stream[0], 0, cases[stream[0].case_index].words);
    for (int id = 1; id < LANES; id++) begin
      wait_tokens(stream[id - 1], WORKLOAD_STAGGER_TOKENS, 400000);
      push_words(stream[id], 0, cases[stream[id].case_index].words);
    end
    drain("the workload streams");

    for (int id = 0; id < LANES; id++) begin
      longint tokens;
      longint cycles;
      real value;
      if (cases[stream[id].case_index].measured == 0)
        fail($sformatf("%s has no measured dynamic block", stream[id].label()));
      for (int block = 0; block < cases[stream[id].case_index].measured; block++)
        $display("lane %0d %s block %0d: tokens %0d to %0d in cycles %0d to %0d", id, stream[id].name, block,
                 cases[stream[id].case_index].measured_first[block], cases[stream[id].case_index].measured_last[block],
                 stream[id].block_start[block], stream[id].block_end[block]);
      value = measured_rate(stream[id], tokens, cycles);
      $display("lane %0d %s: %0d tokens in %0d cycles, %0.3f tokens per cycle, input at least %0d words ahead (estimated)",
               id, stream[id].name, tokens, cycles, value, lowest_ahead[id]);
      if (lowest_ahead[id] < WORKLOAD_AHEAD_WORDS)
        fail($sformatf("lane %0d: input fell to %0d words ahead of %s, so its rate was not measured with input ahead", id,
                       lowest_ahead[id], stream[id].label()));
      check_model_cycles(stream[id], MODEL_MARGIN_PERCENT);
      if (value < lowest)
        lowest = value;
    end
    $display("FIGURE tokens_per_cycle %0.3f", lowest);
  endtask

  // Power virus: every lane at its full token rate, words offered at full port rate

  task automatic run_virus();
    stream_record stream [LANES];
    int words_left = 0;
    int turn = 0;

    set_driver(POLICY_ORDERED, 0, 0);
    for (int id = 0; id < LANES; id++) begin
      set_engine(id, 0, 0);
      configure_for(id, $sformatf("power%0d", id), 15);
      stream[id] = open_stream(id, $sformatf("power%0d", id));
      words_left += cases[stream[id].case_index].words;
    end

    // Words go out in turn, two queued at most. The builder starts the lanes in order about 950 cycles apart, and a
    // word for the full buffer of a lane that has not started would hold up the others at the FIFO head, so such a
    // lane takes only its early words.
    while (words_left > 0) begin
      int queued = 0;
      bit pushed = 1'b0;
      for (int id = 0; id < LANES; id++)
        queued += id_queue[id].size();
      for (int step = 0; step < LANES && queued < 2 && !pushed; step++) begin
        int id = (turn + step) % LANES;
        if (stream[id].words_queued < cases[stream[id].case_index].words
            && (stream[id].first_beat_cycle >= 0 || stream[id].words_queued < VIRUS_EARLY_WORDS)) begin
          push_words(stream[id], stream[id].words_queued, 1);
          words_left--;
          turn = (id + 1) % LANES;
          pushed = 1'b1;
        end
      end
      if (!pushed)
        @(negedge core_clk);
    end
    drain("the virus streams");

    for (int id = 0; id < LANES; id++) begin
      $display("lane %0d %s: %0d tokens in %0d cycles, %0.3f tokens per cycle", id, stream[id].name, stream[id].tokens,
               stream[id].end_cycle - stream[id].first_beat_cycle + 1,
               rate(stream[id].tokens, stream[id].end_cycle - stream[id].first_beat_cycle + 1));
      check_model_cycles(stream[id], MODEL_MARGIN_PERCENT);
    end
  endtask

  // Latency: words up to the measured one, then the cycles from the word leaving the buffer to its first token

  // Kinds of latency point, each with the verification plan's limit:
  //   short: a first code of 8 bits or less, 8
  //   long:  a literal/length code of 11 bits or more, no distance code over 8 bits, 10
  //   far:   a match with a short literal/length code and a distance code over 8 bits, 10
  //   both:  a literal/length code of 11 bits or more and a distance code over 8 bits, 12
  typedef enum {LATENCY_SHORT, LATENCY_LONG, LATENCY_FAR, LATENCY_BOTH} latency_kind_t;

  task automatic measure_latency(int id, string name, latency_kind_t point, output int latency);
    stream_record stream;
    int index = find_case(name);
    int word;
    int token;
    int bound;
    string kind;

    case (point)
      LATENCY_SHORT: begin word = cases[index].short_word; token = cases[index].short_token; bound = 8; kind = "short"; end
      LATENCY_LONG: begin word = cases[index].long_word; token = cases[index].long_token; bound = 10; kind = "long"; end
      LATENCY_FAR: begin word = cases[index].far_word; token = cases[index].far_token; bound = 10; kind = "far"; end
      default: begin word = cases[index].both_word; token = cases[index].both_token; bound = 12; kind = "both"; end
    endcase

    latency = -1;
    if (word < 0 || word >= cases[index].words || token < 0 || token >= cases[index].tokens - 1) begin
      fail($sformatf("%s: no latency point for a %s first code", name, kind));
      return;
    end
    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(id, 0, 0);
    configure_for(id, name, 15);
    stream = open_stream(id, name);
    stream.watch_token = token;

    // The lane stops before the measured token, waiting for the word
    push_words(stream, 0, word);
    while (stream.position < token) begin
      @(negedge core_clk);
      if (core_cycle - last_progress > 20000)
        stop_with_state($sformatf("%s: tokens before %0d did not come out with words 0 to %0d sent, so the block never ran with its tables loaded",
                                  stream.label(), token, word - 1));
    end
    wait_driver_idle();
    wait_cycles(100);
    if (stream.position != token) begin
      fail($sformatf("%s: token %0d came out before word %0d was sent", stream.label(), token, word));
      return;
    end

    watch_stream = stream.number;
    watch_word = word;
    watch_handshake_time = -1;
    watch_first_edge = -1;
    push_words(stream, word, 1);
    wait_tokens(stream, token + 1, 5000);
    if (watch_first_edge < 0 || stream.watch_cycle < 0) begin
      fail($sformatf("%s: latency probe saw no handshake or no token", stream.label()));
      return;
    end

    // The word leaves the buffer at the fifth core edge after the first core edge that follows its handshake
    latency = int'(stream.watch_cycle - (watch_first_edge + 5));
    $display("lane %0d %s: word %0d taken at %0.3f ns, leaves the buffer at core cycle %0d, token %0d (%s) at cycle %0d: %0d cycles (%s point, limit %0d)",
             id, name, word, watch_handshake_time, watch_first_edge + 5, token, token_text(stream.expected(token)), stream.watch_cycle,
             latency, kind, bound);
    if (latency > 12)
      fail($sformatf("lane %0d: first token latency %0d cycles, over 12", id, latency));
    else if (latency > bound)
      fail($sformatf("lane %0d: first token latency %0d cycles at a %s point, over %0d", id, latency, kind, bound));
    watch_stream = -1;

    // A core reset ends the stream, which keeps the run short
    reset_begin(1'b1, 1'b0);
    reset_end(16);
    wait_cycles(40);
  endtask

  task automatic note_latency(latency_kind_t kind, int latency, inout int worst, inout int worst_kind [latency_kind_t]);
    if (latency > worst)
      worst = latency;
    if (!worst_kind.exists(kind) || latency > worst_kind[kind])
      worst_kind[kind] = latency;
  endtask

  task automatic run_latency();
    int worst = -1;
    int latency;
    int worst_kind [latency_kind_t];

    // One point of each kind at least: workload0 has no point of the last kind, long_pair has all four
    measure_latency(3, "workload0", LATENCY_SHORT, latency);
    note_latency(LATENCY_SHORT, latency, worst, worst_kind);
    measure_latency(3, "workload0", LATENCY_LONG, latency);
    note_latency(LATENCY_LONG, latency, worst, worst_kind);
    measure_latency(0, "workload0", LATENCY_SHORT, latency);
    note_latency(LATENCY_SHORT, latency, worst, worst_kind);
    measure_latency(3, "workload0", LATENCY_FAR, latency);
    note_latency(LATENCY_FAR, latency, worst, worst_kind);
    measure_latency(1, "long_pair", LATENCY_FAR, latency);
    note_latency(LATENCY_FAR, latency, worst, worst_kind);
    measure_latency(2, "long_pair", LATENCY_LONG, latency);
    note_latency(LATENCY_LONG, latency, worst, worst_kind);
    measure_latency(3, "long_pair", LATENCY_BOTH, latency);
    note_latency(LATENCY_BOTH, latency, worst, worst_kind);
    $display("latency worst by kind: short %0d, long %0d, far %0d, both %0d", worst_kind[LATENCY_SHORT],
             worst_kind[LATENCY_LONG], worst_kind[LATENCY_FAR], worst_kind[LATENCY_BOTH]);
    $display("FIGURE first_token_latency_cycles %0d", worst);
  endtask

  // Resets: each alone in mid-traffic, with entries queued in the crossing FIFO behind a waiting configuration word

  task automatic reset_scenario(bit core, int queued, int hold);
    string traffic_names [LANES] = '{"", "fmt_gzip_name", "fmt_zlib_window", "dist_empty"};
    string queued_names [LANES] = '{"", "fmt_gzip_all", "long_list", "small_gzip"};
    string after_names [LANES] = '{"", "small_gzip", "small_fixed", "fmt_gzip_name"};
    stream_record stuck;
    stream_record next_stream;
    stream_record restarted;
    stream_record traffic [LANES];
    stream_record waiting [LANES];
    stream_record discarding;
    longint start_count;

    $display("--- %s reset with %0d entries queued, held %0d core cycles", core ? "core" : "fabric", queued, hold);

    // Traffic on every lane, with lane 0 stopped at its credit limit
    set_driver(POLICY_ROUND_ROBIN, 0, 1);
    set_engine(0, 0, 0);
    engines[0].hold = 1'b1;
    configure_for(0, "dist_single", 2);
    stuck = send_stream(0, "dist_single");
    for (int id = 1; id < LANES; id++) begin
      set_engine(id, 2, 40);
      configure_for(id, traffic_names[id], 8);
      traffic[id] = send_stream(id, traffic_names[id]);
    end
    wait_driver_idle();
    expect_fill(stuck);
    for (int id = 1; id < LANES; id++)
      wait_tokens(traffic[id], 50);

    // Lane 3 ends a stream on an error and the top goes on discarding its words, which must not give it a second
    // end token at the fabric reset
    if (!core && queued == 3) begin
      set_engine(3, 0, 2);
      configure_for(3, "err_late", 8);
      discarding = open_stream(3, "err_late");
      push_words(discarding, 0, 300);
      wait_finished(discarding);
      push_words(discarding, 300, 40);
      wait_driver_idle();
    end

    // The next stream on ID 0 gets a word, so a configuration word for the stream after it waits at the FIFO head
    set_driver(POLICY_ORDERED, 0, 0);
    configure_for(0, "small_gzip", 5);
    next_stream = open_stream(0, "small_gzip");
    push_words(next_stream, 0, 2);
    wait_driver_idle();
    start_count = taken_count;
    send_config(0, 1'b0, FORMAT_RAW, 1);
    for (int entry = 0; entry < (queued == 8 ? 11 : queued - 1); entry++) begin
      int id = 1 + entry % 3;
      if (entry < 3)
        waiting[id] = open_stream(id, queued_names[id]);
      push_words(waiting[id], entry / 3, 1);
    end
    if (queued == 8) begin
      wait_port_stalled(40);
    end else begin
      wait_driver_idle();
      wait_cycles(30);
    end
    $display("%0d entries taken behind the waiting configuration word", taken_count - start_count);

    reset_begin(core, !core);
    if (core) begin
      configure_for(0, "small_gzip", 4);
      engines[0].hold = 1'b1;
      // Configuration is back at its reset value, so this stream is disabled and returns nothing
      void'(send_stream(2, "small_dynamic"));
      for (int id = 1; id < LANES; id++)
        configure_for(id, after_names[id], 8);
    end else begin
      // The pending configuration is kept and the one at the FIFO head is lost
      next_stream.may_vanish = 1'b0;
      assume_config(0, 1'b1, FORMAT_GZIP, 5);
      set_engine(0, 0, 3);
      if (discarding != null)
        configure_for(3, after_names[3], 8);
    end
    restarted = send_stream(0, "small_gzip");
    for (int id = 1; id < LANES; id++)
      void'(send_stream(id, after_names[id]));
    reset_end(hold);

    if (!core)
      wait_finished(next_stream);
    expect_fill(restarted);
    set_engine(0, 0, 3);
    drain("the streams after the reset");

    if (discarding != null)
      $display("outcome: %s %s, %0d words taken", discarding.label(), outcome_text(discarding), discarding.words_taken);
    $display("outcome: %s %s", stuck.label(), outcome_text(stuck));
    $display("outcome: %s %s", next_stream.label(), outcome_text(next_stream));
    for (int id = 1; id < LANES; id++) begin
      $display("outcome: %s %s", traffic[id].label(), outcome_text(traffic[id]));
      if (waiting[id] != null)
        $display("outcome: %s %s", waiting[id].label(), outcome_text(waiting[id]));
    end
  endtask

  task automatic run_reset(bit core);
    reset_scenario(core, 3, 16);
    reset_scenario(core, 8, 40);
  endtask

  // Configuration in stream order

  task automatic run_config_order();
    stream_record first;
    stream_record second;
    stream_record split;
    stream_record stuck;
    stream_record other;
    stream_record next_stream;
    stream_record last_stream;
    stream_record merged;
    stream_record reserved_stream;

    set_driver(POLICY_ORDERED, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 2);

    // A zlib stream still in its buffer keeps its own format and limit when the next stream's configuration arrives
    engines[2].hold = 1'b1;
    configure_for(2, "fmt_zlib_window", 9);
    first = send_stream(2, "fmt_zlib_window");
    configure_for(2, "small_dynamic", 4);
    second = send_stream(2, "small_dynamic");
    wait_driver_idle();
    expect_fill(first);
    set_engine(2, 0, 0);
    wait_finished(first);
    expect_fill(second);
    set_engine(2, 0, 2);

    // Several words for one stream merge and the last one wins
    send_config(0, 1'b0, FORMAT_GZIP, 3);
    send_config(0, 1'b1, FORMAT_ZLIB, 1);
    configure_for(0, "small_dynamic", 6);
    merged = send_stream(0, "small_dynamic");
    expect_fill(merged);
    set_engine(0, 0, 2);

    // Settings stay in force for the streams after it
    merged = send_stream(0, "small_crossblock");
    merged = send_stream(0, "small_dynamic");
    expect_fill(merged);
    set_engine(0, 0, 2);

    // Reserved bits and fetch_last are ignored on a configuration word
    send_config(1, 1'b1, FORMAT_ZLIB, 7, 1'b1);
    reserved_stream = send_stream(1, "fmt_zlib_window");
    expect_fill(reserved_stream);
    set_engine(1, 0, 2);

    // Format 3 is raw Deflate
    configure_for(3, "fmt_raw3", 5);
    void'(send_stream(3, "fmt_raw3"));
    drain("the merge and field cases");

    // A word that arrives after the stream's first data word applies to the next stream
    configure_for(1, "small_gzip", 3);
    split = open_stream(1, "small_gzip");
    push_words(split, 0, 5);
    send_config(1, 1'b0, FORMAT_GZIP, 3);
    push_words(split, 5, cases[split.case_index].words - 5);
    void'(send_stream(1, "dist_single"));
    configure_for(1, "small_fixed", 2);
    void'(send_stream(1, "small_fixed"));

    // Back-to-back streams change format, credit limit and enable
    set_engine(3, 5, 30);
    configure_for(3, "small_dynamic", 2);
    void'(send_stream(3, "small_dynamic"));
    configure_for(3, "small_fixed", 9);
    void'(send_stream(3, "small_fixed"));
    send_config(3, 1'b0, FORMAT_RAW, 4);
    void'(send_stream(3, "small_gzip"));
    configure_for(3, "small_gzip", 1);
    void'(send_stream(3, "small_gzip"));
    configure_for(3, "fmt_raw3", 15);
    void'(send_stream(3, "fmt_raw3"));
    send_config(3, 1'b1, FORMAT_ZLIB, 6);
    void'(send_stream(3, "small_empty"));
    configure_for(3, "small_single_end", 3);
    void'(send_stream(3, "small_single_end"));
    drain("the back-to-back streams");
    set_engine(3, 0, 2);

    // With stream A stopped, configuration words for the stream after it merge and wait for nothing
    configure_for(0, "dist_single", 2);
    stuck = send_stream(0, "dist_single");
    wait_driver_idle();
    expect_fill(stuck);
    send_config(0, 1'b1, FORMAT_GZIP, 3);
    configure_for(0, "small_gzip", 4);
    configure_for(1, "small_dynamic", 8);
    other = send_stream(1, "small_dynamic");
    wait_finished(other, 20000);

    // Once that next stream has a word, a word for the stream after it may wait at the FIFO head
    next_stream = open_stream(0, "small_gzip");
    push_words(next_stream, 0, 2);
    send_config(0, 1'b1, FORMAT_RAW, 7);
    configure_for(2, "small_stored", 5);
    void'(send_stream(2, "small_stored"));
    push_words(next_stream, 2, cases[next_stream.case_index].words - 2);
    last_stream = send_stream(0, "small_dynamic");
    wait_cycles(500);
    if (stuck.finished)
      fail($sformatf("%s ended while its copy engine held every credit", stuck.label()));
    set_engine(0, 0, 2);
    wait_finished(next_stream);
    expect_fill(last_stream);
    set_engine(0, 0, 2);
  endtask

  // Admission: a header still arriving never holds the builder while another buffer is full

  task automatic run_admission();
    stream_record partial_header;
    stream_record partial_wrapper;
    stream_record full;
    stream_record shorts [$];
    string short_names [$] = '{"small_dynamic", "small_fixed", "small_gzip", "small_stored", "fmt_raw3", "small_crossblock"};

    set_driver(POLICY_ORDERED, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 1);

    // A dynamic header with two of its words, and a gzip header inside its 5000-byte FEXTRA
    configure_for(1, "small_dynamic", 15);
    partial_header = open_stream(1, "small_dynamic");
    push_words(partial_header, 0, 2);
    configure_for(3, "fmt_gzip_all", 15);
    partial_wrapper = open_stream(3, "fmt_gzip_all");
    push_words(partial_wrapper, 0, 40);

    // A slow lane fills its buffer and needs the builder at each block, with short streams interleaved on ID 0
    set_engine(2, 0, 8);
    configure_for(2, "fmt_mixed", 2);
    full = open_stream(2, "fmt_mixed");
    for (int word = 0; word < cases[full.case_index].words; word++) begin
      push_words(full, word, 1);
      if (word % 29 == 0) begin
        string name = short_names[(word / 29) % short_names.size()];
        configure_for(0, name, random_range(1, 15));
        shorts.push_back(send_stream(0, name));
      end
    end
    wait_finished(full, 300000);
    foreach (shorts[index])
      wait_finished(shorts[index], 20000);
    if (partial_header.finished || partial_wrapper.finished)
      fail("a stream ended before its last words were sent");
    $display("the fetch port stalled at %0d fabric edges while lane 2 held its buffer full", stalled_edges);
    if (stalled_edges == 0)
      fail("lane 2 never filled its buffer, so the admission case did not arise");

    push_words(partial_header, 2, cases[partial_header.case_index].words - 2);
    push_words(partial_wrapper, 40, cases[partial_wrapper.case_index].words - 40);
    drain("the admission streams");
    queue_limit();
    end_sweep();
    drain("the end sweep");
    full_buffer();
  endtask

  // A buffer keeps four complete streams. Here the first of them is stopped at its credit limit, so the first word of a
  // fifth stream must wait at the FIFO head and hold up the ID behind it.
  task automatic queue_limit();
    string names [4] = '{"dist_single", "small_dynamic", "small_crossblock", "small_stored"};
    stream_record queued [$];
    stream_record fifth;
    stream_record behind;

    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(1, 0, 0);
    engines[1].hold = 1'b1;
    configure_for(1, names[0], 2);
    foreach (names[index])
      queued.push_back(send_stream(1, names[index]));
    wait_driver_idle();
    expect_fill(queued[0]);

    fifth = send_stream(1, "small_single_end");
    configure_for(2, "small_gzip", 6);
    behind = send_stream(2, "small_gzip");
    wait_port_stalled(40);
    wait_cycles(400);
    $display("%s: %0d words and %0d tokens while lane 1 held four streams", behind.label(), behind.words_taken,
             behind.position);
    if (behind.position > 0)
      fail($sformatf("%s decoded while the first word of %s waited at the FIFO head", behind.label(), fifth.label()));

    set_engine(1, 0, 2);
    wait_finished(behind);
    wait_finished(fifth);
  endtask

  // The last word of a stream arrives around the cycle in which the stream two ahead of it on the same ID ends. The
  // first round measures when that stream ends, and the others move the last word one cycle at a time across it.
  task automatic end_sweep();
    stream_record first;
    stream_record last;
    longint start;
    longint ends = -1;

    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(3, 0, 0);
    configure_for(3, "small_stored", 4);
    for (int round = 0; round <= SWEEP_ROUNDS; round++) begin
      first = send_stream(3, "small_stored");
      void'(send_stream(3, "small_stored"));
      last = open_stream(3, "small_stored");
      push_words(last, 0, 1);
      wait_driver_idle();
      start = core_cycle;
      if (round == 0) begin
        wait_finished(first);
        ends = first.end_cycle - start;
      end else begin
        wait_cycles(int'(ends) - SWEEP_EARLY + round);
      end
      push_words(last, 1, 1);
      wait_finished(last);
      $display("end sweep round %0d: %s ended at cycle %0d, the last word of %s was taken at cycle %0d", round, first.label(),
               first.end_cycle, last.label(), last.last_taken_cycle);
    end
  endtask

  // An input buffer that holds exactly 256 words, the stream's last word among them, when a block header in the oldest
  // of them is read
  task automatic full_buffer();
    string first_names [$] = '{"full_first_256", "full_first_type", "full_first_gzip", "full_first_255", "full_first_257"};
    string last_names [$] = '{"full_last_dynamic", "full_last_stored", "full_last_fixed", "full_last_type",
                              "full_last_before", "full_last_after"};
    stream_record held;
    stream_record full;
    longint stalled;

    // Lane 3 is held on a short stream until the port has taken every word, so the buffer is full when the first block
    // header is read. Words past the 256th wait in the crossing FIFO.
    set_driver(POLICY_ORDERED, 0, 0);
    foreach (first_names[index]) begin
      set_engine(3, 0, 0);
      engines[3].hold = 1'b1;
      configure_for(3, "small_single_end", 1);
      held = send_stream(3, "small_single_end");
      configure_for(3, first_names[index], 1);
      full = send_stream(3, first_names[index]);
      wait_driver_idle(20000);
      wait_cycles(200);
      if (held.finished || full.position > 0)
        fail($sformatf("bench error: %s was not held while %s filled the buffer", held.label(), full.label()));
      set_engine(3, 0, 0);
      wait_finished(full);
    end

    // Dynamic blocks keep the lane behind the port, so the buffer is full when it reaches the final block's header
    foreach (last_names[index]) begin
      stalled = stalled_edges;
      configure_for(3, last_names[index], 15);
      full = send_stream(3, last_names[index]);
      wait_finished(full);
      if (stalled_edges == stalled)
        fail($sformatf("bench error: the port never stalled on %s, so its buffer did not fill", full.label()));
    end
  endtask

  // Table fills for other lanes while lane 0 decodes a long block

  task automatic run_fill_overlap();
    string fill_names [$] = '{"fmt_mixed", "small_dynamic", "small_single_end", "small_gzip", "fmt_zlib_window", "err_dist_single",
                               "small_fixed", "dist_single"};
    stream_record measured;
    stream_record others [$];
    longint tokens;
    longint cycles;
    int next_name = 0;
    int blocks = 0;
    real value;

    set_driver(POLICY_BALANCED, 0, 0);
    set_engine(0, 0, 0);
    configure_for(0, "long_flat", 15);
    measured = send_stream(0, "long_flat");
    for (int id = 1; id < LANES; id++)
      set_engine(id, 0, 3);

    while (!measured.finished) begin
      for (int id = 1; id < LANES; id++) begin
        if (checkers[id].queue.size() < 2) begin
          string name = fill_names[next_name % fill_names.size()];
          next_name++;
          configure_for(id, name, 15);
          others.push_back(send_stream(id, name));
        end
      end
      wait_cycles(20);
    end
    drain("the fill overlap streams");

    value = measured_rate(measured, tokens, cycles);
    foreach (others[index])
      if (others[index].end_cycle >= measured.block_start[0] && others[index].end_cycle <= measured.block_end[0])
        blocks += cases[others[index].case_index].blocks;
    $display("lane 0 %s: %0d tokens in %0d cycles, %0.3f tokens per cycle, while lanes 1 to 3 ended streams of %0d blocks",
             measured.name, tokens, cycles, value, blocks);
    if (blocks < 10)
      fail($sformatf("only %0d blocks on other lanes overlapped the measured block", blocks));
    check_model_cycles(measured, MODEL_MARGIN_PERCENT);
  endtask

  // Credits

  task automatic run_credits();
    string fill_names [LANES] = '{"fmt_gzip_name", "fmt_stored", "fmt_zlib_window", "dist_single"};
    int limits [LANES] = '{1, 2, 15, 8};
    string random_names [$] = '{"small_dynamic", "small_gzip", "fmt_raw3", "dist_single", "small_stored", "fmt_stored", "small_fixed"};
    stream_record first;
    stream_record second;
    stream_record at_limit [LANES];
    stream_record after;

    // Each lane holds exactly its limit
    set_driver(POLICY_ROUND_ROBIN, 0, 2);
    for (int lane = 0; lane < LANES; lane++) begin
      set_engine(lane, 0, 0);
      engines[lane].hold = 1'b1;
      configure_for(lane, fill_names[lane], limits[lane]);
      at_limit[lane] = send_stream(lane, fill_names[lane]);
    end
    for (int lane = 0; lane < LANES; lane++)
      expect_fill(at_limit[lane]);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 6);
    drain("the streams at their credit limits");

    // Beats left outstanding by one stream count against the next one's lower limit
    set_engine(1, 0, 0);
    engines[1].hold = 1'b1;
    configure_for(1, "small_single_end", 8);
    first = send_stream(1, "small_single_end");
    configure_for(1, "fmt_stored", 2);
    second = send_stream(1, "fmt_stored");
    wait_finished(first);
    wait_cycles(300);
    if (second.position != 0)
      fail($sformatf("%s started with %0d beats outstanding against its limit of 2", second.label(), engines[1].held));
    set_engine(1, 20, 20);
    expect_fill(second);
    set_engine(1, 0, 3);

    // Credit pulses with no beat outstanding are ignored
    drain("the carried-over credits");
    engines[3].spurious = 1'b1;
    wait_cycles(100);
    engines[3].spurious = 1'b0;
    configure_for(3, "fmt_gzip_name", 3);
    after = send_stream(3, "fmt_gzip_name");
    expect_fill(after);
    set_engine(3, 0, 3);

    // Random limits and delays on every lane
    set_driver(POLICY_RANDOM, 0, 3);
    for (int count = 0; count < 16; count++) begin
      int id = random_range(0, LANES - 1);
      string name = random_names[random_range(0, random_names.size() - 1)];
      set_engine(id, 0, random_range(0, 24));
      configure_for(id, name, random_range(1, 15));
      void'(send_stream(id, name));
    end
    drain("the random credit streams");

    // A limit of 0 stops the lane until a core reset, and credit pulses during the reset are ignored
    configure_for(2, "small_dynamic", 0);
    void'(send_stream(2, "small_dynamic"));
    wait_cycles(1000);
    for (int lane = 0; lane < LANES; lane++)
      engines[lane].pulse_in_reset = 1'b1;
    reset_begin(1'b1, 1'b0);
    configure_for(2, "small_dynamic", 3);
    after = send_stream(2, "small_dynamic");
    reset_end(20);
    wait_cycles(4);
    for (int lane = 0; lane < LANES; lane++)
      engines[lane].pulse_in_reset = 1'b0;
    expect_fill(after);
    set_engine(2, 0, 2);
  endtask

  // Error statuses, each stream followed by a good one on the same ID

  task automatic run_errors();
    string error_names [$] = '{"err_block_type", "err_stored_length", "err_hlit", "err_hdist", "err_clen_incomplete",
      "err_clen_oversubscribed", "err_repeat_first", "err_repeat_past", "err_no_end_code", "err_litlen_oversubscribed",
      "err_litlen_incomplete", "err_dist_oversubscribed", "err_dist_incomplete", "err_symbol_fixed", "err_symbol_fixed_end",
      "err_symbol_single", "err_dist_fixed", "err_dist_empty", "err_dist_single", "err_distance_far", "err_trunc_header",
      "err_trunc_data", "err_trunc_stored", "err_trunc_gzip", "err_wrapper_zlib", "err_wrapper_zlib_dict", "err_wrapper_gzip",
      "err_wrapper_gzip_flags", "err_symbol_after_match"};
    string good_names [$] = '{"small_dynamic", "small_stored", "small_gzip", "small_crossblock"};

    set_driver(POLICY_RANDOM, 0, 2);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 4);

    // A long stream with an error in word 100: the rest is discarded while the other IDs go on
    configure_for(0, "err_late", 6);
    void'(send_stream(0, "err_late"));
    configure_for(0, "small_dynamic", 6);
    void'(send_stream(0, "small_dynamic"));

    foreach (error_names[index]) begin
      int id = 1 + index % 3;
      string good = good_names[index % good_names.size()];
      configure_for(id, error_names[index], random_range(1, 15));
      void'(send_stream(id, error_names[index]));
      configure_for(id, good, random_range(1, 15));
      void'(send_stream(id, good));
    end

    // Lane 1 also takes an invalid code at the first candidate of a round, with valid codes after it, and a distance
    // that reaches too far
    configure_for(1, "err_symbol_fixed_next", random_range(1, 15));
    void'(send_stream(1, "err_symbol_fixed_next"));
    configure_for(1, "err_distance_far", random_range(1, 15));
    void'(send_stream(1, "err_distance_far"));
    configure_for(1, "small_fixed", random_range(1, 15));
    void'(send_stream(1, "small_fixed"));
    drain("the error streams");

    header_past_end();
    far_while_waiting();
  endtask

  // A gzip header field that runs past the end of its stream, with a good stream queued right behind it. Lane 2 is
  // held on a short stream until both have arrived, so the next stream's words are in the buffer when the skip
  // reaches the end.
  task automatic header_past_end();
    string names [$] = '{"err_trunc_extra", "err_trunc_extra_words", "err_trunc_extra_comment", "err_trunc_name",
                         "err_trunc_comment", "err_trunc_comment_words"};
    stream_record held;
    stream_record truncated;
    stream_record next_stream;

    set_driver(POLICY_ORDERED, 0, 0);
    foreach (names[index]) begin
      set_engine(2, 0, 0);
      engines[2].hold = 1'b1;
      configure_for(2, "small_stored", 1);
      held = send_stream(2, "small_stored");
      configure_for(2, names[index], 4);
      truncated = send_stream(2, names[index]);
      next_stream = send_stream(2, "small_gzip_nonzero");
      wait_driver_idle();
      wait_cycles(100);
      if (held.finished || truncated.position > 0)
        fail($sformatf("bench error: %s was not held while %s and %s arrived", held.label(), truncated.label(),
                       next_stream.label()));
      set_engine(2, 0, 2);
      wait_finished(next_stream, 20000);
    end
  endtask

  // A match that reaches too far while the output waits for credit. At limit 1 with each credit back 10 cycles after
  // its beat, the beat decoded behind the match is still waiting when the stream's FINISH arrives.
  task automatic far_while_waiting();
    string names [$] = '{"err_far_7_by_1", "err_far_7_by_20", "err_far_8_by_1", "err_far_8_by_20", "err_far_10_by_1",
                         "err_far_10_by_20", "err_far_11_by_1", "err_far_11_by_20", "err_far_zlib"};

    set_driver(POLICY_ORDERED, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 10, 10);
    foreach (names[index]) begin
      configure_for(index % LANES, names[index], 1);
      void'(send_stream(index % LANES, names[index]));
    end
    drain("the too-far matches at limit 1");

    // Credits back at once, or a limit of 3
    set_engine(0, 0, 0);
    configure_for(0, "err_far_7_by_1", 1);
    void'(send_stream(0, "err_far_7_by_1"));
    configure_for(1, "err_far_7_by_1", 3);
    void'(send_stream(1, "err_far_7_by_1"));
  endtask

  // Formats, long codes and short streams on every lane

  task automatic run_formats();
    // One long-code case on each lane, the others spread over the lanes
    string names [LANES][$] = '{
      '{"long_litlen", "fmt_stored", "small_stored", "small_empty", "small_single_end", "small_end_match"},
      '{"long_dist", "fmt_gzip_name", "fmt_zlib_window", "fmt_raw3", "small_fixed", "small_crossblock"},
      '{"long_list", "fmt_mixed", "dist_single", "small_dynamic", "small_gzip"},
      '{"long_flat", "fmt_fixed_zlib", "fmt_gzip_all", "dist_empty"}};
    string exact_names [$] = '{"round_far", "round_pair", "round_chain", "round_second"};
    stream_record stream;

    same_on_every_lane("dist_long");
    foreach (exact_names[index])
      same_on_every_lane(exact_names[index], 1'b1);

    // The driver keeps each lane's input ahead, so that no full buffer holds up the others
    set_driver(POLICY_BALANCED, 0, 2, 1);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 3);
    for (int id = 0; id < LANES; id++)
      foreach (names[id][index]) begin
        int format = case_format(names[id][index]);
        if (format == FORMAT_RAW && random_chance(50))
          format = FORMAT_RAW_ALIAS;
        send_config(id, 1'b1, format, random_range(4, 15));
        stream = open_stream(id, names[id][index]);
        stream.noisy_padding = padding_is_free(names[id][index]);
        push_words(stream, 0, cases[stream.case_index].words);
      end
  endtask

  // One case on the four lanes at once, with input ahead and credits returned at once. The lanes are copies of one
  // partition, so each measured block must take the same number of cycles on every lane, and with exact set, the
  // lane model's count.
  task automatic same_on_every_lane(string name, bit exact = 1'b0);
    stream_record stream [LANES];

    set_driver(POLICY_ROUND_ROBIN, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      set_engine(lane, 0, 0);
      configure_for(lane, name, 15);
      stream[lane] = send_stream(lane, name);
    end
    for (int lane = 0; lane < LANES; lane++)
      wait_finished(stream[lane]);
    if (exact && !load_model_cycles(stream[0].case_index))
      return;

    for (int block = 0; block < cases[stream[0].case_index].measured; block++) begin
      longint cycles [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        cycles[lane] = stream[lane].block_end[block] - stream[lane].block_start[block] + 1;
        if (stream[lane].block_start[block] < 0 || stream[lane].block_end[block] < 0)
          fail($sformatf("%s: measured block %0d was not seen", stream[lane].label(), block));
      end
      $display("%s block %0d: %0d, %0d, %0d and %0d cycles on lanes 0 to 3%s", name, block, cycles[0], cycles[1], cycles[2],
               cycles[3], exact ? $sformatf(", model %0d", cases[stream[0].case_index].model_cycles[block]) : "");
      for (int lane = 1; lane < LANES; lane++)
        if (cycles[lane] != cycles[0])
          fail($sformatf("%s block %0d took %0d cycles on lane %0d and %0d on lane 0", name, block, cycles[lane], lane,
                         cycles[0]));
    end
    if (exact)
      for (int lane = 0; lane < LANES; lane++)
        check_exact_cycles(stream[lane]);
  endtask

  // Random mix of cases, gaps, credits and a reset in mid-traffic

  task automatic random_streams(int count, ref string names [$]);
    for (int index = 0; index < count; index++) begin
      int id = random_range(0, LANES - 1);
      string name = names[random_range(0, names.size() - 1)];
      int format = case_format(name);
      stream_record stream;
      if (format == FORMAT_RAW && random_chance(30))
        format = FORMAT_RAW_ALIAS;
      if (random_chance(8))
        send_config(id, 1'b0, random_range(0, 3), random_range(0, 15));
      else
        send_config(id, 1'b1, format, random_range(1, 15));
      stream = open_stream(id, name);
      stream.noisy_padding = padding_is_free(name) && random_chance(50);
      if (random_chance(20) && cases[stream.case_index].words > 1) begin
        // A configuration word in mid-stream is for the stream after it
        int split = random_range(1, cases[stream.case_index].words - 1);
        push_words(stream, 0, split);
        send_config(id, 1'b1, FORMAT_RAW, random_range(1, 15));
        push_words(stream, split, cases[stream.case_index].words - split);
      end else begin
        push_words(stream, 0, cases[stream.case_index].words);
      end
      if (random_chance(10))
        set_engine(id, 0, random_range(0, 40));
    end
  endtask

  task automatic run_random();
    string names [$] = '{"small_stored", "small_fixed", "small_dynamic", "small_empty", "small_gzip", "small_crossblock",
      "small_single_end", "fmt_stored", "fmt_gzip_name", "fmt_zlib_window", "fmt_raw3", "fmt_mixed", "dist_single", "dist_empty",
      "err_block_type", "err_stored_length", "err_hlit", "err_repeat_past", "err_litlen_incomplete", "err_symbol_fixed_end",
      "err_dist_single", "err_distance_far", "err_trunc_header", "err_trunc_stored", "err_wrapper_zlib", "err_wrapper_gzip"};

    set_driver(POLICY_RANDOM, 0, 4, 2);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, random_range(0, 30));
    random_streams(30, names);
    wait_cycles(random_range(500, 3000));

    reset_begin(1'b1, random_chance(50));
    random_streams(30, names);
    reset_end(random_range(16, 40));
  endtask

  // Requests that meet on one resource, each driven on purpose and held to the interface's outcome

  // The builder: while it builds one header, its request register takes the first stream admitted after it. The other
  // two wait, and when the register empties it takes them in turn after the stream it took last. They arrive in the
  // reverse of that turn, so neither arrival nor lane number gives their order.
  task automatic builder_turns();
    stream_record first;
    stream_record waiting [LANES];
    int pushed [3];
    int order [3];

    set_driver(POLICY_ORDERED, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      set_engine(lane, 0, 0);
      configure_for(lane, "small_dynamic", 15);
    end
    for (int lead = 1; lead <= 2; lead++) begin
      longint previous;
      first = send_stream(lead, "small_dynamic");
      wait_driver_idle();
      wait_cycles(60);
      for (int step = 0; step < 3; step++) begin
        pushed[step] = (lead + 3 - step) % LANES;
        waiting[pushed[step]] = send_stream(pushed[step], "small_dynamic");
      end
      order[0] = pushed[0];
      order[1] = ((pushed[1] - pushed[0] - 1) & 3) < ((pushed[2] - pushed[0] - 1) & 3) ? pushed[1] : pushed[2];
      order[2] = order[1] == pushed[1] ? pushed[2] : pushed[1];
      wait_finished(first);
      foreach (pushed[step])
        wait_finished(waiting[pushed[step]]);

      previous = first.first_beat_cycle;
      $display("builder turns: lane %0d served first, its first beat at cycle %0d", lead, previous);
      foreach (order[step]) begin
        stream_record stream = waiting[order[step]];
        if (stream.last_taken_cycle + 20 > first.first_beat_cycle)
          fail($sformatf("bench error: %s was not admitted while the builder served lane %0d", stream.label(), lead));
        $display("builder turns: %s last word at cycle %0d, first beat at cycle %0d", stream.label(), stream.last_taken_cycle,
                 stream.first_beat_cycle);
        if (stream.first_beat_cycle <= previous)
          fail($sformatf("the builder served %s out of turn, where lanes %0d, %0d, %0d and %0d were due in that order (first beat at cycle %0d, the stream due before it at %0d)",
                         stream.label(), lead, order[0], order[1], order[2], stream.first_beat_cycle, previous));
        previous = stream.first_beat_cycle;
      end
    end
  endtask

  function automatic longint shortest_gap(stream_record stream);
    longint gap = 1 << 30;
    for (int beat = 1; beat < stream.beat_cycle.size(); beat++)
      if (stream.beat_cycle[beat] - stream.beat_cycle[beat - 1] < gap)
        gap = stream.beat_cycle[beat] - stream.beat_cycle[beat - 1];
    return gap;
  endfunction

  // Credits: a pulse at the edge of a beat counts, a pulse with no beat outstanding does not, even when a stream's first
  // beat leaves at that edge, and a credit frees the lane only from the next edge
  task automatic credit_meets_beat();
    stream_record stream;
    longint meets;

    set_driver(POLICY_ORDERED, 0, 0);

    // Limit 2 with credits back after 0 to 3 cycles
    set_engine(1, 0, 3);
    meets = engines[1].credit_meets;
    configure_for(1, "fmt_raw3", 2);
    stream = send_stream(1, "fmt_raw3");
    wait_finished(stream);
    meets = engines[1].credit_meets - meets;
    $display("credits: %0d edges of %s carried a beat and a credit", meets, stream.label());

    // Every credit counted, so the next stream fills exactly its limit
    engines[1].hold = 1'b1;
    configure_for(1, "small_dynamic", 2);
    stream = send_stream(1, "small_dynamic");
    expect_fill(stream);
    set_engine(1, 0, 0);
    wait_finished(stream);
    if (meets < 50)
      fail($sformatf("only %0d edges carried a beat and a credit at limit 2 with credits back within 3 cycles", meets));

    // Limit 1 with credits back at the next edge: a beat every other edge at most, and no slower
    set_engine(1, 0, 0);
    configure_for(1, "fmt_raw3", 1);
    stream = open_stream(1, "fmt_raw3");
    stream.log_beats = 1'b1;
    push_words(stream, 0, cases[stream.case_index].words);
    wait_finished(stream);
    $display("credits: %s at limit 1, beats at least %0d edges apart", stream.label(), shortest_gap(stream));
    if (shortest_gap(stream) != 2)
      fail($sformatf("%s at limit 1 with credits at the next edge: beats at least %0d edges apart, where a credit frees the lane from the next edge",
                     stream.label(), shortest_gap(stream)));

    // Pulses while the engine holds nothing, so each stream's first beat meets one, then exactly the limit outstanding
    meets = engines[1].zero_meets;
    for (int round = 0; round < 3; round++) begin
      set_engine(1, 0, 0);
      engines[1].hold = 1'b1;
      engines[1].zero_pulse = 1'b1;
      configure_for(1, "small_dynamic", 3);
      stream = send_stream(1, "small_dynamic");
      wait_tokens(stream, 1);
      engines[1].zero_pulse = 1'b0;
      expect_fill(stream);
      set_engine(1, 0, 0);
      wait_finished(stream);
    end
    meets = engines[1].zero_meets - meets;
    $display("credits: %0d first beats met a credit pulse with no beat outstanding", meets);
    if (meets != 3)
      fail($sformatf("bench error: %0d of 3 first beats met a pulse with no beat outstanding", meets));
  endtask

  // Table fill: the next block's tables are written while the lane still holds the last beat of the block before, once
  // with that beat leaving during the fill and once with it still there when the next block starts
  task automatic fill_after_block();
    string name = "small_crossblock";
    stream_record stream;
    int boundary = -1;
    int hold_token;
    longint widest = 0;
    longint holds [2];

    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(2, 0, 0);
    configure_for(2, name, 15);
    stream = open_stream(2, name);
    stream.log_beats = 1'b1;
    push_words(stream, 0, cases[stream.case_index].words);
    wait_finished(stream);

    // The widest gap between beats is the next block's header and fill
    for (int beat = 1; beat < stream.beat_cycle.size(); beat++)
      if (stream.beat_cycle[beat] - stream.beat_cycle[beat - 1] > widest) begin
        widest = stream.beat_cycle[beat] - stream.beat_cycle[beat - 1];
        boundary = beat - 1;
      end
    if (boundary < 1 || widest < 400) begin
      fail($sformatf("bench error: %s has no second beat before its block boundary or no fill gap (%0d cycles)", name, widest));
      return;
    end
    hold_token = stream.beat_end[boundary - 1];
    $display("fill after block: %s ends its first block with the beat after token %0d, then %0d cycles to the next beat", name,
             hold_token, widest);

    holds[0] = widest - 150;
    holds[1] = widest + 100;
    foreach (holds[round]) begin
      stream_record held;
      configure_for(2, name, 1);
      held = open_stream(2, name);
      held.log_beats = 1'b1;
      held.hold_token = hold_token;
      held.hold_cycles = int'(holds[round]);
      push_words(held, 0, cases[held.case_index].words);
      wait_finished(held);
      if (!held.hold_done || held.beat_end.size() != stream.beat_end.size())
        fail($sformatf("bench error: %s was not split into the same beats at limit 1", held.label()));
      else
        $display("fill after block: %s held its last beat of block 1 for %0d cycles, which left at cycle %0d, next block's first beat at %0d",
                 held.label(), holds[round], held.beat_cycle[boundary], held.beat_cycle[boundary + 1]);
    end
  endtask

  // Configuration: a word for the next stream arrives around the cycle in which the stream before its target ends.
  // With the next stream still empty the word is for it, and once it has a word, for the stream after it.
  task automatic config_at_stream_end();
    stream_record ending;
    stream_record next_stream;
    stream_record target;
    stream_record last;
    longint start;
    longint ends = -1;

    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(0, 0, 0);
    for (int with_word = 0; with_word <= 1; with_word++) begin
      for (int round = 0; round <= SWEEP_ROUNDS; round++) begin
        configure_for(0, "small_stored", 4);
        ending = send_stream(0, "small_stored");
        if (with_word) begin
          next_stream = open_stream(0, "small_stored");
          push_words(next_stream, 0, 1);
        end
        wait_driver_idle();
        start = core_cycle;
        if (round == 0) begin
          wait_finished(ending);
          ends = ending.end_cycle - start;
        end else begin
          wait_cycles(int'(ends) - SWEEP_EARLY + round);
        end

        // Disabled from the target on, so a word taken for the wrong stream shows as tokens missing or too many
        send_config(0, 1'b0, FORMAT_RAW, 4);
        if (with_word)
          push_words(next_stream, 1, cases[next_stream.case_index].words - 1);
        target = send_stream(0, "small_stored");
        configure_for(0, "err_stored_length", 4);
        last = send_stream(0, "err_stored_length");
        wait_finished(last);
        if (round > 0 && round % 6 == 0)
          $display("configuration sweep (%s): round %0d, %s ended at cycle %0d, disabled stream %s", with_word ? "next stream open" :
                   "next stream empty", round, ending.label(), ending.end_cycle, target.label());
      end
    end
    drain("the configuration sweep");
  endtask

  // Discard: the first word of the next stream arrives while the top still discards an ended stream's words, from
  // right behind its last word to a few cycles after it, and once with both streams in the buffer before the error
  task automatic discard_then_next();
    string failing = "err_wrapper_gzip";
    string good = "small_gzip";
    stream_record ended;
    stream_record next_stream;

    set_driver(POLICY_ORDERED, 0, 0);
    set_engine(3, 0, 0);
    configure_for(3, failing, 4);
    for (int round = -1; round <= 5; round++) begin
      ended = open_stream(3, failing);
      push_words(ended, 0, cases[ended.case_index].words - 1);
      wait_finished(ended);
      wait_cycles(20);
      push_words(ended, cases[ended.case_index].words - 1, 1);
      if (round >= 0) begin
        wait_driver_idle();
        wait_cycles(round);
      end
      next_stream = send_stream(3, good);
      wait_finished(next_stream);
    end
    void'(send_stream(3, failing));
    void'(send_stream(3, good));
    drain("the discard rounds");
  endtask

  // Streams whose outcome a reset fixes: the end token alone, with the status given
  task automatic expect_cut(stream_record stream, int status, int tokens);
    wait_finished(stream);
    if (stream.end_status != status || stream.position != tokens)
      fail($sformatf("%s ended with status %0d after %0d tokens, where %0d tokens and status %0d were due", stream.label(),
                     stream.end_status, stream.position, tokens, status));
  endtask

  // Resets: either reset in the middle of a table fill; a fabric reset while a stream discards its trailer, another
  // waits to send an error's end token and a third discards its words after an error; a core reset during a discard
  task automatic resets_cut();
    string name = "small_dynamic";
    string after_names [LANES] = '{"", "dist_single", "small_fixed", "small_crossblock"};
    stream_record measured;
    stream_record cut [LANES];
    stream_record trailer;
    stream_record waiting_end;
    stream_record ended;
    longint start;
    longint first_beat;

    // The cycles from handover to the first beat; the fill is the last 530 or so before it
    set_driver(POLICY_ORDERED, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      set_engine(lane, 0, 2);
    configure_for(1, name, 8);
    measured = send_stream(1, name);
    wait_driver_idle();
    start = core_cycle;
    wait_finished(measured);
    first_beat = measured.first_beat_cycle - start;
    if (first_beat < 600) begin
      fail($sformatf("bench error: %s took %0d cycles to its first beat, too few to hold a fill", measured.label(), first_beat));
      return;
    end

    // A fabric reset with two more headers waiting, one with none, and a core reset with two waiting. With none
    // waiting, the next stream on lane 1 reaches the builder's request register while the cut header is still built.
    for (int round = 0; round < 3; round++) begin
      bit core = round == 2;
      int last_lane = round == 1 ? 1 : LANES - 1;
      for (int lane = 1; lane <= last_lane; lane++)
        configure_for(lane, name, 8);
      cut[1] = send_stream(1, name);
      wait_driver_idle();
      start = core_cycle;
      wait_cycles(60);
      for (int lane = 2; lane <= last_lane; lane++)
        cut[lane] = send_stream(lane, name);
      while (core_cycle < start + first_beat - 200)
        @(negedge core_clk);
      if (cut[1].first_beat_cycle >= 0 || !driver_idle())
        fail("bench error: the block on lane 1 started before the reset, so the reset missed its fill");
      reset_begin(core, !core);
      if (!core)
        for (int lane = 1; lane <= last_lane; lane++) begin
          cut[lane].may_vanish = 1'b0;
          cut[lane].may_complete = 1'b0;
        end
      // Other cases follow, so that a header or fill left over from the cut shows in their tokens
      for (int lane = 1; lane < LANES; lane++)
        configure_for(lane, after_names[lane], 8);
      reset_end(20);
      if (!core)
        for (int lane = 1; lane <= last_lane; lane++)
          expect_cut(cut[lane], STATUS_FABRIC_RESET, 0);
      for (int lane = 1; lane < LANES; lane++)
        void'(send_stream(lane, after_names[lane]));
      drain("the streams after a reset in a fill");
    end

    // A fabric reset finds lane 0 in the trailer of a stream, lane 2 with an error's end token waiting for credit, and
    // lane 3 discarding after an error. The trailer stream has 20 zero words after the case, which the top discards,
    // so that its header is admitted without the last word, which is held back.
    configure_for(0, "small_gzip", 6);
    trailer = open_stream(0, "small_gzip");
    for (int word = 0; word < cases[trailer.case_index].words + 19; word++) begin
      push_item(0, 1'b0, word < cases[trailer.case_index].words ? word_pool[cases[trailer.case_index].word_base + word][127:0] : '0,
                1'b0, trailer.number, word);
      trailer.words_queued++;
    end
    set_engine(2, 0, 0);
    engines[2].hold = 1'b1;
    configure_for(2, "err_symbol_fixed", 1);
    waiting_end = send_stream(2, "err_symbol_fixed");
    configure_for(3, "err_wrapper_gzip", 6);
    ended = open_stream(3, "err_wrapper_gzip");
    push_words(ended, 0, 20);
    wait_finished(ended);
    wait_tokens(trailer, trailer.tokens - 1);
    wait_tokens(waiting_end, 1);
    wait_cycles(100);
    if (trailer.finished || waiting_end.finished)
      fail($sformatf("bench error: %s or %s ended before the reset", trailer.label(), waiting_end.label()));
    reset_begin(1'b0, 1'b1);
    trailer.may_vanish = 1'b0;
    waiting_end.may_vanish = 1'b0;
    set_engine(2, 0, 0);
    for (int lane = 0; lane < LANES; lane++)
      configure_for(lane, lane == 0 ? "small_gzip" : "small_dynamic", 6);
    reset_end(16);
    expect_cut(trailer, STATUS_FABRIC_RESET, trailer.tokens - 1);
    wait_finished(waiting_end);
    $display("resets: %s, whose end token waited for credit, %s", waiting_end.label(), outcome_text(waiting_end));
    void'(send_stream(0, "small_gzip"));
    void'(send_stream(2, "small_dynamic"));
    void'(send_stream(3, "small_dynamic"));
    drain("the streams after a fabric reset in a discard");

    // A core reset while lane 3 discards after an error
    configure_for(3, "err_wrapper_gzip", 6);
    ended = open_stream(3, "err_wrapper_gzip");
    push_words(ended, 0, 20);
    wait_finished(ended);
    wait_cycles(50);
    reset_begin(1'b1, 1'b0);
    configure_for(3, "small_gzip", 6);
    void'(send_stream(3, "small_gzip"));
    reset_end(16);
  endtask

  task automatic run_collisions();
    builder_turns();
    drain("the builder turns");
    credit_meets_beat();
    drain("the credit cases");
    fill_after_block();
    drain("the fill after a block");
    config_at_stream_end();
    discard_then_next();
    resets_cut();
  endtask

  // Tests
  // Each test runs in a process of its own. Verilator inlines every timed task into its caller, and
  // with all tests in one process the bench compiled to one function of about 157,000 lines.
  // A run may name several tests (+test=latency,collisions), which then run one after the other.
  string test_list [$];
  int test_turn = -1;
  bit test_finished;

  function automatic int test_position(string name);
    foreach (test_list[index])
      if (test_list[index] == name)
        return index;
    return -1;
  endfunction

`define BENCH_TEST(name, call) \
  initial begin \
    int position; \
    wait (test_turn >= 0); \
    position = test_position(name); \
    if (position >= 0) begin \
      wait (test_turn == position); \
      call; \
      test_finished = 1'b1; \
    end \
  end

  `BENCH_TEST("workload", run_workload())
  `BENCH_TEST("virus", run_virus())
  `BENCH_TEST("latency", run_latency())
  `BENCH_TEST("reset_core", run_reset(1'b1))
  `BENCH_TEST("reset_fabric", run_reset(1'b0))
  `BENCH_TEST("config_order", run_config_order())
  `BENCH_TEST("admission", run_admission())
  `BENCH_TEST("fill_overlap", run_fill_overlap())
  `BENCH_TEST("credits", run_credits())
  `BENCH_TEST("errors", run_errors())
  `BENCH_TEST("formats", run_formats())
  `BENCH_TEST("random", run_random())
  `BENCH_TEST("collisions", run_collisions())

`undef BENCH_TEST

  // Main

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      engines[lane] = new(lane);
      checkers[lane] = new(lane, engines[lane]);
      config_now[lane] = '{enable: 1'b0, format: 0, limit: 0, uncertain: 1'b0};
      config_taken[lane] = -1;
      lowest_ahead[lane] = 1 << 30;
    end
    judge = 1'b0;
    core_cycle = 0;
    fabric_cycle = 0;
    last_progress = 0;
    taken_count = 0;
    serial = 0;
    offer_valid = 1'b0;
    driver_stopped = 1'b0;
    gap_left = 0;
    last_id = 0;
    core_reset_edges = 0;
    core_reset_core_edges = 0;
    stalled_edges = 0;
    watch_handshake_time = -1;
    watch_first_edge = -1;
    ready_rise_time = -1;
    reset_change_time = 0;
    cycle_limit = 300000;
    feed_target = 160;
    error_limit = 1;
    case_folder = "tests/cases";
    set_driver(POLICY_ORDERED, 0, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    begin
      int from = 0;
      for (int index = 0; index <= test_name.len(); index++)
        if (index == test_name.len() || test_name[index] == ",") begin
          test_list.push_back(test_name.substr(from, index - 1));
          from = index + 1;
        end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("feed_target=%d", feed_target));
    random_seed(seed);
    fabric_period = 1.25 * core_period;
    // The random run lets the fabric clock drift against the core clock
    if (test_name == "random")
      fabric_period = fabric_period * 1.0037;
    $display("catalina_infl_tb: test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.4f ns, cases from %s",
             test_name, seed, core_period, fabric_period, case_folder);

    // Fabric edges fall at least a tenth of a core period away from every core edge
    fork
      forever begin
        #(core_period / 2);
        core_clk = !core_clk;
      end
      begin
        #(0.6 * core_period);
        forever begin
          fabric_clk = 1'b1;
          #(fabric_period / 2);
          fabric_clk = 1'b0;
          #(fabric_period / 2);
        end
      end
    join_none

    // Power-on reset, judged once it has acted
    repeat (16) @(negedge core_clk);
    judge = 1'b1;
    repeat (8) @(negedge core_clk);
    #(core_period * 0.2);
    reset_change_time = $realtime;
    fabric_rst_n = 1'b1;
    reset_begin_time = $realtime;
    repeat (3) @(negedge core_clk);
    reset_end(0);
    wait_cycles(20);

    if (test_position("workload") >= 0)
      cycle_limit = 600000;
    foreach (test_list[index])
      if (!(test_list[index] inside {"workload", "virus", "latency", "reset_core", "reset_fabric", "config_order", "admission",
                                     "fill_overlap", "credits", "errors", "formats", "random", "collisions"}))
        fail($sformatf("unknown test '%s'", test_list[index]));
    foreach (test_list[index]) begin
      test_finished = 1'b0;
      test_turn = index;
      wait (test_finished);
      drain(index + 1 < test_list.size() ? $sformatf("test %s", test_list[index]) : "the run");
    end
    foreach (streams[index])
      $display("%s %s, beats from cycle %0d to %0d", streams[index].label(), outcome_text(streams[index]),
               streams[index].first_beat_cycle, streams[index].end_cycle);
    $display("%0d streams, %0d words taken, %0d core cycles", streams.size(), taken_count, core_cycle);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d beats, %0d tokens, at most %0d beats held", lane, checkers[lane].beats, checkers[lane].tokens,
               engines[lane].most_held);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
