// Chain builder: follows decoded candidates from candidate 0, which sits at the exact position.
// Each candidate names its successor, the candidate that starts where it ends, and the positions
// along the chain come from the successor map and its square, so the fourth link is two mux
// levels deep rather than three. Slot use is carried as a one-hot count, so taking a link of one
// or two tokens is a shift rather than an add. The chain stops at a miss, an error, a match
// without its distance, the block end or full slots.
module infl_lane_chain
  import infl_pkg::*;
(
  input  logic [7:0] origin,
  input  logic [CANDIDATES-1:0] take,
  input  logic [CANDIDATES-1:0] error,
  input  logic [CANDIDATES-1:0][3:0] status,
  input  logic [CANDIDATES-1:0][1:0] tokens,
  input  logic [CANDIDATES-1:0] final_unit,
  input  logic [CANDIDATES-1:0][CANDIDATES-1:0] successor,
  input  logic [CANDIDATES-1:0][7:0] finish_full,
  input  logic [CANDIDATES-1:0][7:0] finish_half,
  output logic [2:0] count,
  output logic [SLOTS-1:0][CANDIDATES-1:0] slot_candidate,
  output logic [SLOTS-1:0] slot_second,
  output logic [7:0] finish,
  output logic final_block,
  output logic [3:0] error_status
);

  logic [CANDIDATES-1:0] single;
  logic [CANDIDATES-1:0] pair;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] successor_two;
  logic [SLOTS-1:0][CANDIDATES-1:0] position;
  logic [SLOTS-1:0] step_take;
  logic [SLOTS-1:0] step_single;
  logic [SLOTS-1:0] step_pair;
  logic [SLOTS-1:0] step_final;
  logic [SLOTS-1:0] step_error;
  logic [SLOTS-1:0][3:0] step_status;
  logic [SLOTS-1:0][7:0] step_full;
  logic [SLOTS-1:0][7:0] step_half;
  logic [SLOTS-1:0] reach;
  logic [SLOTS-1:0][3:0] start_slot;
  logic [SLOTS-1:0] whole;
  logic [SLOTS-1:0] half;

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      single[j] = tokens[j] == 2'd1;
      pair[j] = tokens[j] == 2'd2;
    end
  end

  // Two links at once
  always_comb begin : two_links
    logic [CANDIDATES-1:0] links;
    for (int j = 0; j < CANDIDATES; j++) begin
      links = successor[j];
      successor_two[j] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (links[i]) begin
          successor_two[j] = successor_two[j] | successor[i];
        end
      end
    end
  end

  // Candidate at each link of the chain
  always_comb begin : positions
    logic [CANDIDATES-1:0] earlier;
    position[0] = CANDIDATES'(1);
    for (int q = 1; q < SLOTS; q++) begin
      position[q] = '0;
      earlier = position[(q >= 2) ? q - 2 : 0];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (q == 1 && j == 0) begin
          position[q] = successor[0];
        end else if (q >= 2 && earlier[j]) begin
          position[q] = position[q] | successor_two[j];
        end
      end
    end
  end

  // Properties at each link
  always_comb begin : properties
    logic [CANDIDATES-1:0] here;
    for (int q = 0; q < SLOTS; q++) begin
      here = position[q];
      step_take[q] = |(here & take);
      step_single[q] = |(here & single);
      step_pair[q] = |(here & pair);
      step_final[q] = |(here & final_unit);
      step_error[q] = |(here & error);
      step_status[q] = '0;
      step_full[q] = '0;
      step_half[q] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (here[j]) begin
          step_status[q] = step_status[q] | status[j];
          step_full[q] = step_full[q] | finish_full[j];
          step_half[q] = step_half[q] | finish_half[j];
        end
      end
    end
  end

  // Reaching a link needs every link before it taken whole and not final, and a free slot.
  // All links before a reached one hold one token or a pair, so the slots used before link q
  // are q plus the pairs before it.
  for (genvar q = 0; q < SLOTS; q++) begin : g_step
    logic [2:0] pairs_before;
    logic [3:0] used_before;
    logic earlier_continue;

    always_comb begin
      pairs_before = 3'd0;
      earlier_continue = 1'b1;
      for (int r = 0; r < q; r++) begin
        pairs_before = pairs_before + {2'd0, step_pair[r]};
        earlier_continue = earlier_continue && step_take[r] && !step_final[r];
      end
    end

    assign used_before = 4'(q) + {1'b0, pairs_before};
    assign start_slot[q] = used_before;
    assign reach[q] = earlier_continue && used_before < 4'(SLOTS) && (q == 0 || |position[q]);
    assign whole[q] = reach[q] && step_take[q] && !(step_pair[q] && used_before + 4'd2 > 4'(SLOTS));
    assign half[q] = reach[q] && step_take[q] && step_pair[q] && used_before + 4'd2 > 4'(SLOTS);
  end

  // Outcome
  always_comb begin
    finish = origin;
    final_block = 1'b0;
    error_status = STATUS_OK;
    count = 3'd0;
    for (int q = 0; q < SLOTS; q++) begin
      if (whole[q]) begin
        finish = step_full[q];
        final_block = step_final[q];
      end
      if (half[q]) begin
        finish = step_half[q];
      end
      if (reach[q] && step_error[q]) begin
        error_status = step_status[q];
      end
    end
    for (int q = 0; q < SLOTS; q++) begin
      if (whole[q]) begin
        count = count + {1'b0, step_pair[q], step_single[q]};
      end
      if (half[q]) begin
        count = count + 3'd1;
      end
    end
  end

  // Slot filling: link q starts at the slot count before it
  always_comb begin
    slot_candidate = '0;
    slot_second = '0;
    for (int q = 0; q < SLOTS; q++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((whole[q] || half[q]) && !step_final[q] && start_slot[q] == 4'(s)) begin
          slot_candidate[s] = position[q];
        end
        if (whole[q] && step_pair[q] && start_slot[q] + 4'd1 == 4'(s)) begin
          slot_candidate[s] = position[q];
          slot_second[s] = 1'b1;
        end
      end
    end
  end

endmodule
