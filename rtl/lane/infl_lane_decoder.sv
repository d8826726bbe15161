// A round forms the table addresses at the resolved position (GENERATE), decodes the entries and
// builds the chain from candidate 0 (DECODE), and reads the distance of a match that the chain
// reaches (DISTANCE). The next GENERATE commits the chain and starts the next round from its
// finish, so a round takes two cycles without a match and three with one. Literal/length codes
// of 11 bits or more add LONG_LIST and LONG_DECODE, and distance codes over 8 bits add
// DISTANCE_LIST and DISTANCE_LONG. Stored blocks go through the same rounds as raw bytes.
module infl_lane_decoder
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [6:0] start_offset,
  input  logic start_stored,
  input  logic [15:0] start_length,
  input  logic stop,
  input  logic [383:0] words,
  input  logic [2:0] word_count,
  input  logic words_last,
  output logic active,
  output logic retire,
  output logic table_read,
  output logic [CANDIDATES-1:0][7:0] litlen_address,
  input  logic [CANDIDATES-1:0][63:0] litlen_entry,
  output logic [1:0][7:0] distance_address,
  // The symbol field of a distance entry is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][31:0] distance_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0][14:0] litlen_first_code,
  input  logic [4:0][8:0] litlen_code_count,
  input  logic [4:0][8:0] litlen_list_position,
  input  logic [6:0][14:0] distance_first_code,
  input  logic [6:0][4:0] distance_code_count,
  input  logic [6:0][4:0] distance_list_position,
  input  logic [29:0][4:0] distance_symbol_list,
  input  logic [CANDIDATES-1:0][6:0] predict_offset,
  input  logic [CANDIDATES-1:0] predict_enable,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] link_delta,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_near,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_far,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] likely_delta,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] likely_near,
  input  logic beat_ready,
  output logic beat_write,
  output logic [2:0] beat_count,
  output logic [SLOTS-1:0][31:0] beat_tokens,
  output logic [SLOTS-1:0][16:0] beat_reach,
  output logic [SLOTS-1:0][10:0] beat_bytes,
  output logic beat_final,
  output logic [3:0] beat_status,
  output logic [6:0] beat_offset
);

  typedef enum logic [2:0] {
    IDLE,
    GENERATE,
    DECODE,
    LONG_LIST,
    LONG_DECODE,
    DISTANCE,
    DISTANCE_LIST,
    DISTANCE_LONG
  } state_t;

  localparam logic [5:0] NO_LIMIT = 6'd63;

  state_t state;
  logic stored;
  logic [15:0] stored_remaining;
  logic [7:0] position;

  // Chain waiting for GENERATE
  logic chain_valid;
  logic [2:0] chain_count;
  logic [SLOTS-1:0][CANDIDATES-1:0] chain_slot_candidate;
  logic [SLOTS-1:0] chain_slot_second;
  logic chain_final;
  logic [3:0] chain_status;
  logic chain_clk;
  logic chain_load;
  logic chain_done;

  // Round registers
  logic [CANDIDATES-1:0][7:0] round_base;
  logic [CANDIDATES-1:0][47:0] view;
  logic [CANDIDATES-1:0] view_available;
  logic [5:0] room;
  logic round_clk;

  // Candidate records
  logic [CANDIDATES-1:0] record_take;
  logic [CANDIDATES-1:0] record_error;
  logic [CANDIDATES-1:0][3:0] record_status;
  logic [CANDIDATES-1:0] record_match;
  logic [CANDIDATES-1:0][1:0] record_tokens;
  logic [CANDIDATES-1:0] record_final;
  logic [4:0] record_first_total;
  logic [CANDIDATES-1:0][7:0] record_finish_full;
  logic [CANDIDATES-1:0][7:0] record_finish_half;
  logic [CANDIDATES-1:0][15:0] record_payload;
  logic [1:0][CANDIDATES-1:0] match_select;
  logic [1:0][15:0] distance_value;
  logic record_clk;
  logic record_load;
  logic distance_clk;
  logic distance_load;

  // Long literal/length code
  logic long_hit;
  logic [3:0] long_length;
  logic [8:0] long_index;
  logic [7:0] long_address;
  logic [3:0] long_code_length;
  logic long_high;
  logic [8:0] long_symbol;
  logic [8:0] list_symbol;
  logic [2:0] list_extra;
  logic [4:0] long_total;

  // GENERATE
  logic [7:0] shift;
  logic [9:0] word_bits;
  logic [9:0] bits_to_end;
  logic startable;
  logic [CANDIDATES-1:0] next_available;
  logic [CANDIDATES-1:0][7:0] next_base;
  logic [5:0] next_room;
  logic [CANDIDATES-1:0][47:0] next_view;
  logic commit;
  logic ending;
  logic issue;

  // DECODE and LONG_DECODE
  logic decode_pass;
  logic [CANDIDATES-1:0] candidate_available;
  logic [CANDIDATES-1:0] candidate_exact;
  logic [CANDIDATES-1:0][5:0] candidate_room;
  logic [CANDIDATES-1:0] candidate_resolved;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_enable;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] link_beyond;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] likely_enable;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_likely;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_above;
  logic [CANDIDATES-1:0] candidate_take;
  logic [CANDIDATES-1:0] candidate_error;
  logic [CANDIDATES-1:0][3:0] candidate_status;
  logic [CANDIDATES-1:0] candidate_pending;
  logic [CANDIDATES-1:0] candidate_long;
  logic [CANDIDATES-1:0] candidate_final;
  logic [CANDIDATES-1:0][1:0] candidate_tokens;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_successor;
  logic [CANDIDATES-1:0][4:0] candidate_total;
  logic [CANDIDATES-1:0][2:0] candidate_half;
  logic [CANDIDATES-1:0][15:0] candidate_payload;
  logic [CANDIDATES-1:0][27:0] candidate_distance_view;
  logic [CANDIDATES-1:0][7:0] candidate_finish_full;
  logic [CANDIDATES-1:0][7:0] candidate_finish_half;
  logic [2:0] first_count;
  logic [SLOTS-1:0][CANDIDATES-1:0] first_slot_candidate;
  logic [SLOTS-1:0] first_slot_second;
  logic [7:0] first_finish;
  logic first_final;
  logic [3:0] first_status;
  logic [CANDIDATES-1:0] lead_match;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] next_match;
  logic [CANDIDATES-1:0][27:0] next_match_view;
  logic [1:0][27:0] next_code_view;
  logic [1:0][CANDIDATES-1:0] next_match_select;
  logic long_start;

  // Stored bytes
  logic [2:0] stored_want;
  logic [2:0] stored_take;

  // DISTANCE, DISTANCE_LIST and DISTANCE_LONG
  logic distance_pass;
  logic [1:0][7:0] match_start;
  logic [1:0][27:0] match_code_view;
  logic [1:0][5:0] match_limit;
  logic capture_canonical;
  logic capture_long;
  logic [1:0] match_long;
  logic [1:0] match_take;
  logic [1:0] match_error;
  logic [1:0][3:0] match_status;
  logic [1:0][4:0] match_distance_total;
  logic [1:0][15:0] match_distance;
  logic [CANDIDATES-1:0] match_successor;
  logic wait_long_distance;
  logic second_unresolved;
  logic [2:0] final_count;
  logic [SLOTS-1:0][CANDIDATES-1:0] final_slot_candidate;
  logic [SLOTS-1:0] final_slot_second;
  logic [7:0] final_finish;
  logic final_final;
  logic [3:0] final_status;

  // Chain to commit, by source
  logic [2:0] load_count;
  logic [SLOTS-1:0][CANDIDATES-1:0] load_slot_candidate;
  logic [SLOTS-1:0] load_slot_second;
  logic [7:0] load_finish;
  logic load_final;
  logic [3:0] load_status;

  // GENERATE

  // The position takes the chain's finish as the chain is built, so GENERATE starts from a
  // register, and a retire moves it back into the first word
  assign shift = position;
  assign word_bits = {word_count, 7'd0};
  assign bits_to_end = word_bits - {2'b00, shift};
  assign startable = words_last || word_bits >= {2'b00, shift} + 10'd48;
  assign next_room = (words_last && bits_to_end < 10'(NO_LIMIT)) ? bits_to_end[5:0] : NO_LIMIT;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      next_base[k] = {1'b0, shift[6:0]} + {1'b0, predict_offset[k]};
      if (k == 0) begin
        next_available[k] = 1'b1;
      end else begin
        next_available[k] = predict_enable[k] && word_bits >= {2'b00, shift} + {3'b000, predict_offset[k]} + 10'd48;
      end
    end
  end

  infl_lane_window u_window (
    .words(words),
    .shift(shift),
    .offset(predict_offset),
    .view(next_view)
  );

  assign ending = chain_final || chain_status != STATUS_OK;
  assign commit = state == GENERATE && chain_valid && beat_ready && !stop && !start;
  assign issue = state == GENERATE && !stop && !start && startable && (!chain_valid || (beat_ready && !ending));
  // A word retires once the position has passed it, before the chain commits
  assign retire = state == GENERATE && position[7] && !stop && !start;
  assign table_read = active && !stored;

  // Copy 0 reads the long-code list during DECODE
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (k == 0 && state == DECODE) begin
        litlen_address[k] = long_address;
      end else begin
        litlen_address[k] = 8'(next_view[k]);
      end
    end
  end

  infl_clock_gate u_round_gate (
    .clk(core_clk),
    .enable(issue),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (!core_rst_n) begin
      view_available <= '0;
      room <= NO_LIMIT;
    end else begin
      view_available <= next_available;
      room <= next_room;
    end
  end

  always_ff @(posedge round_clk) begin
    view <= next_view;
    round_base <= next_base;
  end

  // DECODE and LONG_DECODE

  assign decode_pass = state == DECODE || state == LONG_DECODE;

  infl_lane_canonical #(
    .MIN_LENGTH(11),
    .COUNT_WIDTH(9),
    .POSITION_WIDTH(9)
  ) u_long (
    .bits(view[0][14:0]),
    .first_code(litlen_first_code),
    .code_count(litlen_code_count),
    .list_position(litlen_list_position),
    .hit(long_hit),
    .length(long_length),
    .index(long_index)
  );

  // Positions 256 and up sit in bits 54:46 of every eighth entry
  assign long_address = long_index[8] ? {long_index[4:0], 3'b000} : long_index[7:0];

  // Only candidate 0 resolves a long code, and the others sit out its LONG_DECODE pass
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_available[k] = view_available[k] && (k == 0 || state != LONG_DECODE);
      candidate_exact[k] = k == 0;
      candidate_room[k] = (k == 0) ? room : NO_LIMIT;
      candidate_resolved[k] = k == 0 && state == LONG_DECODE;
    end
  end

  // Links within the round's available data
  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      link_enable[j] = link_near[j] & view_available;
      link_beyond[j] = link_far[j] & view_available;
      likely_enable[j] = likely_near[j] & view_available;
    end
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    infl_lane_candidate u_candidate (
      .entry(litlen_entry[k][53:0]),
      .view(view[k]),
      .available(candidate_available[k]),
      .exact(candidate_exact[k]),
      .room(candidate_room[k]),
      .resolved(candidate_resolved[k]),
      .resolved_symbol(long_symbol),
      .resolved_length(long_code_length),
      .resolved_total(long_total),
      .link_delta(link_delta[k]),
      .link_enable(link_enable[k]),
      .link_far(link_beyond[k]),
      .likely_delta(likely_delta[k]),
      .likely_enable(likely_enable[k]),
      .take(candidate_take[k]),
      .error(candidate_error[k]),
      .status(candidate_status[k]),
      .pending(candidate_pending[k]),
      .long_code(candidate_long[k]),
      .final_unit(candidate_final[k]),
      .tokens(candidate_tokens[k]),
      .successor(candidate_successor[k]),
      .likely_next(candidate_likely[k]),
      .above(candidate_above[k]),
      .total(candidate_total[k]),
      .half_total(candidate_half[k]),
      .payload(candidate_payload[k]),
      .distance_view(candidate_distance_view[k])
    );
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      candidate_finish_full[j] = round_base[j] + {3'b000, candidate_total[j]};
      candidate_finish_half[j] = round_base[j] + {5'b00000, candidate_half[j]};
    end
  end

  infl_lane_chain u_first_chain (
    .origin({1'b0, position[6:0]}),
    .take(candidate_take),
    .error(candidate_error),
    .status(candidate_status),
    .tokens(candidate_tokens),
    .final_unit(candidate_final),
    .successor(candidate_successor),
    .finish_full(candidate_finish_full),
    .finish_half(candidate_finish_half),
    .count(first_count),
    .slot_candidate(first_slot_candidate),
    .slot_second(first_slot_second),
    .finish(first_finish),
    .final_block(first_final),
    .error_status(first_status)
  );

  // The first distance copy reads a match at candidate 0 or at its successor. A match further
  // along ends the round, which keeps the distance address one compare from the table read.
  always_comb begin
    if (stored) begin
      lead_match = '0;
    end else if (candidate_pending[0]) begin
      lead_match = CANDIDATES'(1);
    end else begin
      lead_match = candidate_successor[0] & candidate_pending;
    end
  end

  // The second copy reads the match entry where the first match's distance code would end with
  // the likely total, or else the lowest match entry past the start of that distance code
  always_comb begin : second_reads
    logic [CANDIDATES-1:0] target;
    logic [CANDIDATES-1:0] later;
    logic [CANDIDATES-1:0] found;
    logic seen;
    for (int j = 0; j < CANDIDATES; j++) begin
      target = candidate_likely[j] & candidate_pending;
      later = candidate_above[j] & candidate_pending;
      found = '0;
      seen = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        found[i] = later[i] && !seen;
        seen = seen || later[i];
      end
      if (target != '0) begin
        found = target;
      end
      next_match[j] = found;
      next_match_view[j] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        next_match_view[j] = next_match_view[j] | (found[i] ? candidate_distance_view[i] : 28'd0);
      end
    end
  end

  always_comb begin
    next_match_select[0] = lead_match;
    next_match_select[1] = '0;
    next_code_view = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      if (lead_match[j]) begin
        next_match_select[1] = next_match_select[1] | next_match[j];
        next_code_view[0] = next_code_view[0] | candidate_distance_view[j];
        next_code_view[1] = next_code_view[1] | next_match_view[j];
      end
    end
  end

  // Only candidate 0, at the exact position, reports a long code
  assign long_start = state == DECODE && !stored && |candidate_long;

  // Distance reads: from the new chain in a decode pass, the same addresses after that
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (decode_pass) begin
        distance_address[n] = 8'(next_code_view[n]);
      end else begin
        distance_address[n] = 8'(match_code_view[n]);
      end
    end
  end

  // Long-code list entry, read at the end of DECODE
  assign list_symbol = long_high ? litlen_entry[0][63:55] : litlen_entry[0][54:46];
  assign list_extra = (list_symbol >= 9'd265 && list_symbol <= 9'd284) ? 3'((list_symbol - 9'd261) >> 2) : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      long_code_length <= 4'd0;
      long_high <= 1'b0;
      long_symbol <= 9'd0;
      long_total <= 5'd0;
    end else if (long_start) begin
      long_code_length <= long_length;
      long_high <= !long_index[8];
    end else if (state == LONG_LIST) begin
      long_symbol <= list_symbol;
      long_total <= {1'b0, long_code_length} + {2'b00, list_extra};
    end
  end

  // Stored block: up to SLOTS bytes a round, fewer where the stream ends
  assign stored_want = (stored_remaining < 16'(SLOTS)) ? stored_remaining[2:0] : 3'(SLOTS);
  assign stored_take = ({1'b0, room[5:3]} < {1'b0, stored_want}) ? room[5:3] : stored_want;

  assign record_load = (state == DECODE && !long_start) || state == LONG_DECODE;

  infl_clock_gate u_record_gate (
    .clk(core_clk),
    .enable(record_load),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!core_rst_n) begin
      record_take <= '0;
      record_error <= '0;
      record_match <= '0;
      record_final <= '0;
      match_select <= '0;
    end else begin
      record_take <= candidate_take;
      record_error <= candidate_error;
      record_match <= stored ? '0 : candidate_pending;
      record_final <= candidate_final;
      match_select <= next_match_select;
    end
  end

  always_ff @(posedge record_clk) begin
    match_code_view <= next_code_view;
    record_status <= candidate_status;
    record_tokens <= candidate_tokens;
    record_first_total <= candidate_total[0];
    record_finish_full <= candidate_finish_full;
    record_finish_half <= candidate_finish_half;
    for (int j = 0; j < CANDIDATES; j++) begin
      if (stored) begin
        record_payload[j] <= (j < SLOTS) ? {8'd0, 8'(view[0] >> (8 * (j % SLOTS)))} : 16'd0;
      end else begin
        record_payload[j] <= candidate_payload[j];
      end
    end
  end

  // DISTANCE, DISTANCE_LIST and DISTANCE_LONG

  assign distance_pass = state == DISTANCE || state == DISTANCE_LONG;
  assign capture_canonical = state == DISTANCE;
  assign capture_long = state == DISTANCE_LIST;

  always_comb begin : match_fields
    logic [CANDIDATES-1:0] owner;
    for (int n = 0; n < 2; n++) begin
      owner = match_select[n];
      match_start[n] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (owner[j]) begin
          match_start[n] = match_start[n] | record_finish_full[j];
        end
      end
      match_limit[n] = owner[0] ? room - {1'b0, record_first_total} : NO_LIMIT;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_distance
    infl_lane_distance u_distance (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .capture_canonical(capture_canonical),
      .capture_long(capture_long),
      .entry_type(distance_entry[n][1:0]),
      .entry_length(distance_entry[n][10:7]),
      .entry_total(distance_entry[n][15:11]),
      .entry_base(distance_entry[n][30:16]),
      .code_view(match_code_view[n]),
      .limit(match_limit[n]),
      .first_code(distance_first_code),
      .code_count(distance_code_count),
      .list_position(distance_list_position),
      .symbol_list(distance_symbol_list),
      .long_code(match_long[n]),
      .take(match_take[n]),
      .error(match_error[n]),
      .status(match_status[n]),
      .total(match_distance_total[n]),
      .distance(match_distance[n])
    );
  end

  // Only the first match waits for a long distance code; a long second one ends the chain
  assign wait_long_distance = state == DISTANCE && match_long[0];
  assign second_unresolved = state == DISTANCE && match_long[1];

  // Successor of the first match. A failing match ends the chain, so this need not wait for it.
  always_comb begin : match_links
    logic [7:0] need;
    match_successor = '0;
    for (int i = 1; i < CANDIDATES; i++) begin
      need = round_base[i] - match_start[0];
      match_successor[i] = view_available[i] && need == {3'b000, match_distance_total[0]};
    end
  end

  // The decode pass stopped just before the first match. This pass appends the match and at
  // most the one link that starts where it ends, since the next round starts there anyway.
  always_comb begin : extension
    logic [CANDIDATES-1:0] next_link;
    logic next_read;
    logic next_take;
    logic next_error;
    logic [3:0] next_status;
    logic next_single;
    logic next_pair;
    logic next_final;
    logic [7:0] next_full;
    logic [7:0] next_half;
    logic [7:0] match_finish;
    logic [3:0] after_match;
    logic fits_single;
    logic fits_pair;
    logic next_whole;
    logic next_split;

    // Slot arithmetic from the registered chain, ahead of the distance read
    after_match = {1'b0, chain_count} + 4'd1;
    fits_single = after_match + 4'd1 <= 4'(SLOTS);
    fits_pair = after_match + 4'd2 <= 4'(SLOTS);

    next_link = match_successor;
    next_read = |(next_link & match_select[1]);
    next_take = |(next_link & record_take);
    next_error = |(next_link & record_error);
    next_final = |(next_link & record_final);
    next_status = '0;
    next_single = 1'b0;
    next_pair = 1'b0;
    next_full = '0;
    next_half = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      if (next_link[j]) begin
        next_status = next_status | record_status[j];
        next_single = next_single || record_tokens[j] == 2'd1;
        next_pair = next_pair || record_tokens[j] == 2'd2;
        next_full = next_full | record_finish_full[j];
        next_half = next_half | record_finish_half[j];
      end
    end
    if (next_read) begin
      next_take = match_take[1] && !second_unresolved;
      next_error = match_error[1] && !second_unresolved;
      next_status = match_status[1];
      next_single = 1'b1;
      next_pair = 1'b0;
      next_final = 1'b0;
      next_full = match_start[1] + {3'b000, match_distance_total[1]};
    end
    match_finish = match_start[0] + {3'b000, match_distance_total[0]};
    next_whole = next_take && (next_pair ? fits_pair : (!next_single || fits_single));
    next_split = next_take && next_pair && !fits_pair && fits_single;

    final_count = chain_count;
    final_slot_candidate = chain_slot_candidate;
    final_slot_second = chain_slot_second;
    final_finish = {1'b0, position[6:0]};
    final_final = 1'b0;
    final_status = STATUS_OK;
    if (match_error[0]) begin
      final_status = match_status[0];
    end else if (match_take[0]) begin
      final_count = 3'(after_match);
      final_finish = match_finish;
      for (int s = 0; s < SLOTS; s++) begin
        if (4'(s) == {1'b0, chain_count}) begin
          final_slot_candidate[s] = match_select[0];
          final_slot_second[s] = 1'b0;
        end
        if ((next_whole || next_split) && !next_final && 4'(s) == after_match) begin
          final_slot_candidate[s] = next_link;
          final_slot_second[s] = 1'b0;
        end
        if (next_whole && next_pair && 4'(s) == after_match + 4'd1) begin
          final_slot_candidate[s] = next_link;
          final_slot_second[s] = 1'b1;
        end
      end
      if (next_whole) begin
        final_count = 3'(after_match + {2'b00, next_pair, next_single});
        final_finish = next_full;
        final_final = next_final;
      end else if (next_split) begin
        final_count = 3'(after_match + 4'd1);
        final_finish = next_half;
      end else if (next_error) begin
        final_status = next_status;
      end
    end
  end

  assign distance_load = (state == DISTANCE && !wait_long_distance) || state == DISTANCE_LONG;

  infl_clock_gate u_distance_gate (
    .clk(core_clk),
    .enable(distance_load),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_value <= match_distance;
  end

  // Chain register

  always_comb begin
    load_count = first_count;
    load_slot_candidate = first_slot_candidate;
    load_slot_second = first_slot_second;
    load_finish = first_finish;
    load_final = first_final;
    load_status = first_status;
    if (state == DECODE && stored) begin
      load_count = stored_take;
      for (int s = 0; s < SLOTS; s++) begin
        load_slot_candidate[s] = CANDIDATES'(1) << s;
      end
      load_slot_second = '0;
      load_finish = {1'b0, position[6:0]} + {2'b00, stored_take, 3'b000};
      load_final = 16'(stored_take) == stored_remaining;
      load_status = (stored_take < stored_want) ? STATUS_TRUNCATED : STATUS_OK;
    end else if (long_start) begin
      load_count = 3'd0;
      load_finish = {1'b0, position[6:0]};
      load_final = 1'b0;
      load_status = STATUS_BAD_SYMBOL;
    end else if (distance_pass) begin
      load_count = final_count;
      load_slot_candidate = final_slot_candidate;
      load_slot_second = final_slot_second;
      load_finish = final_finish;
      load_final = final_final;
      load_status = final_status;
    end
  end

  // A DISTANCE that waits for a long code keeps the chain before the first match for
  // DISTANCE_LONG
  assign chain_load = decode_pass || (distance_pass && !wait_long_distance);

  always_comb begin
    case (state)
      DECODE: chain_done = stored || (long_start ? !long_hit : lead_match == '0);
      LONG_DECODE: chain_done = lead_match == '0;
      DISTANCE: chain_done = !wait_long_distance;
      DISTANCE_LONG: chain_done = 1'b1;
      default: chain_done = 1'b0;
    endcase
  end

  infl_clock_gate u_chain_gate (
    .clk(core_clk),
    .enable(chain_load || start),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  // An empty stored block ends at once, with a chain of no tokens
  always_ff @(posedge chain_clk) begin
    if (!core_rst_n) begin
      chain_count <= 3'd0;
      chain_final <= 1'b0;
      chain_status <= STATUS_OK;
    end else if (start) begin
      chain_count <= 3'd0;
      chain_final <= 1'b1;
      chain_status <= STATUS_OK;
    end else begin
      chain_count <= load_count;
      chain_final <= load_final;
      chain_status <= load_status;
    end
  end

  always_ff @(posedge chain_clk) begin
    chain_slot_candidate <= load_slot_candidate;
    chain_slot_second <= load_slot_second;
  end

  // Control

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      stored <= 1'b0;
      stored_remaining <= 16'd0;
      position <= 8'd0;
      chain_valid <= 1'b0;
    end else if (start) begin
      state <= GENERATE;
      active <= 1'b1;
      stored <= start_stored;
      stored_remaining <= start_length;
      position <= {1'b0, start_offset};
      chain_valid <= start_stored && start_length == 16'd0;
    end else if (stop) begin
      state <= IDLE;
      active <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      if (retire) begin
        position <= {1'b0, position[6:0]};
      end
      if (commit) begin
        chain_valid <= 1'b0;
        if (stored) begin
          stored_remaining <= stored_remaining - 16'(chain_count);
        end
      end
      if (chain_done) begin
        chain_valid <= 1'b1;
        position <= load_finish;
      end
      case (state)
        GENERATE: begin
          if (commit && ending) begin
            state <= IDLE;
            active <= 1'b0;
          end else if (issue) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (long_start && long_hit) begin
            state <= LONG_LIST;
          end else if (!stored && !long_start && lead_match != '0) begin
            state <= DISTANCE;
          end else begin
            state <= GENERATE;
          end
        end
        LONG_LIST: begin
          state <= LONG_DECODE;
        end
        LONG_DECODE: begin
          if (lead_match != '0) begin
            state <= DISTANCE;
          end else begin
            state <= GENERATE;
          end
        end
        DISTANCE: begin
          if (wait_long_distance) begin
            state <= DISTANCE_LIST;
          end else begin
            state <= GENERATE;
          end
        end
        DISTANCE_LIST: begin
          state <= DISTANCE_LONG;
        end
        DISTANCE_LONG: begin
          state <= GENERATE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Beat to the output stage

  infl_lane_tokens u_tokens (
    .count(chain_count),
    .slot_candidate(chain_slot_candidate),
    .slot_second(chain_slot_second),
    .payload(record_payload),
    .match(record_match),
    .first_distance_owner(match_select[0]),
    .distance(distance_value),
    .token(beat_tokens),
    .reach(beat_reach),
    .bytes_through(beat_bytes)
  );

  assign beat_write = commit;
  assign beat_count = chain_count;
  assign beat_final = chain_final;
  assign beat_status = chain_status;
  assign beat_offset = shift[6:0];

endmodule
