// Output stage: resolved beat register, distance check against the stream's byte count, output
// register and credit counter. A match that reaches before the stream's first byte cuts its beat
// there, reports DISTANCE_TOO_FAR and stops the decoder; a beat resolved behind it is dropped.
// After FINISH the end-of-stream beat follows the last decoded beat.
module infl_lane_output
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic start_first,
  input  logic finish,
  input  logic [3:0] finish_status,
  input  logic credit_set,
  input  logic [3:0] credit_value,
  input  logic decoder_idle,
  input  logic beat_write,
  input  logic [2:0] beat_count,
  input  logic [SLOTS-1:0][31:0] beat_tokens,
  input  logic [SLOTS-1:0][16:0] beat_reach,
  input  logic [SLOTS-1:0][10:0] beat_bytes,
  input  logic beat_final,
  input  logic [3:0] beat_status,
  input  logic [6:0] beat_offset,
  output logic beat_ready,
  output logic halt,
  input  logic tok_credit,
  output logic tok_valid,
  output logic [2:0] tok_count,
  output logic [127:0] tok_data,
  output logic stat_done,
  output logic [3:0] stat_error,
  output logic [6:0] stat_offset
);

  localparam logic [15:0] WINDOW_BYTES = 16'd32768;

  // Resolved beat
  logic resolved_valid;
  logic resolved_end;
  logic [2:0] resolved_count;
  logic [SLOTS-1:0][31:0] resolved_tokens;
  logic [SLOTS-1:0][16:0] resolved_reach;
  logic [SLOTS-1:0][10:0] resolved_bytes;
  logic resolved_final;
  logic [3:0] resolved_status;
  logic [6:0] resolved_offset;
  logic resolved_clk;
  logic resolved_load;

  // Output beat
  logic out_valid;
  logic out_end;
  logic [2:0] out_count;
  logic [SLOTS-1:0][31:0] out_tokens;
  logic out_clk;
  logic out_load;
  logic out_gate;
  logic out_free;
  logic sent;

  logic [3:0] credit_count;
  logic [3:0] credit_limit;
  logic [15:0] byte_count;
  logic discard;
  logic finish_pending;
  logic [3:0] end_status;
  logic inject;
  logic end_select;
  logic [SLOTS-1:0][31:0] end_tokens;

  logic [SLOTS-1:0] too_far;
  logic any_too_far;
  logic [2:0] keep;
  logic [16:0] bytes_after;
  logic move;
  logic block_done;
  logic [3:0] block_status;
  logic end_sent;

  // Distance check: each slot's reach already has the bytes of the slots before it taken off
  always_comb begin : check
    logic [16:0] slot_reach;
    for (int k = 0; k < SLOTS; k++) begin
      slot_reach = resolved_reach[k];
      too_far[k] = !slot_reach[16] && slot_reach[15:0] > byte_count;
    end
  end

  always_comb begin
    any_too_far = 1'b0;
    keep = resolved_count;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (too_far[k]) begin
        any_too_far = 1'b1;
        keep = 3'(k);
      end
    end
  end

  // After a match that reaches too far the stream ends, so the count may take the whole beat
  assign bytes_after = {1'b0, byte_count} + {6'd0, resolved_bytes[SLOTS - 1]};

  assign sent = tok_valid;
  assign out_free = !out_valid || sent;
  assign move = resolved_valid && (out_free || resolved_count == 3'd0);
  assign beat_ready = !resolved_valid || move;
  assign inject = finish_pending && decoder_idle && beat_ready && !beat_write;
  assign out_load = move && (resolved_end || (!discard && keep != 3'd0));
  assign out_gate = move;
  assign block_done = move && !resolved_end && !discard && !finish_pending && (resolved_final || resolved_status != STATUS_OK || any_too_far);
  assign block_status = any_too_far ? STATUS_DISTANCE_TOO_FAR : resolved_status;
  assign end_sent = sent && out_end;

  // Resolved beat register
  assign resolved_load = beat_write || inject;

  infl_clock_gate u_resolved_gate (
    .clk(core_clk),
    .enable(resolved_load),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(resolved_clk)
  );

  // The end beat is chosen from registers alone, because the decoder is idle while it waits
  assign end_select = finish_pending && decoder_idle;

  always_ff @(posedge resolved_clk) begin
    if (!core_rst_n) begin
      resolved_end <= 1'b0;
      resolved_count <= 3'd0;
      resolved_final <= 1'b0;
      resolved_status <= STATUS_OK;
    end else if (end_select) begin
      resolved_end <= 1'b1;
      resolved_count <= 3'd1;
      resolved_final <= 1'b0;
      resolved_status <= STATUS_OK;
    end else begin
      resolved_end <= 1'b0;
      resolved_count <= beat_count;
      resolved_final <= beat_final;
      resolved_status <= beat_status;
    end
  end

  always_comb begin
    end_tokens = '0;
    end_tokens[0] = {KIND_END, 26'd0, end_status};
  end

  always_ff @(posedge resolved_clk) begin
    if (end_select) begin
      resolved_tokens <= end_tokens;
      resolved_reach <= '0;
    end else begin
      resolved_tokens <= beat_tokens;
      resolved_reach <= beat_reach;
      resolved_bytes <= beat_bytes;
      resolved_offset <= beat_offset;
    end
  end

  // Output register
  // The gate opens on every move and the check decides what the register takes
  infl_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_gate),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!core_rst_n) begin
      out_end <= 1'b0;
      out_count <= 3'd0;
    end else if (out_load) begin
      out_end <= resolved_end;
      out_count <= keep;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      for (int k = 0; k < SLOTS; k++) begin
        out_tokens[k] <= (32'(k) < 32'(keep)) ? resolved_tokens[k] : 32'd0;
      end
    end
  end

  // Control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resolved_valid <= 1'b0;
      out_valid <= 1'b0;
      credit_count <= 4'd0;
      credit_limit <= 4'd0;
      byte_count <= 16'd0;
      discard <= 1'b0;
      finish_pending <= 1'b0;
      end_status <= STATUS_OK;
      halt <= 1'b0;
      stat_done <= 1'b0;
      stat_error <= STATUS_OK;
      stat_offset <= 7'd0;
    end else begin
      if (resolved_load) begin
        resolved_valid <= 1'b1;
      end else if (move) begin
        resolved_valid <= 1'b0;
      end

      if (out_load) begin
        out_valid <= 1'b1;
      end else if (sent) begin
        out_valid <= 1'b0;
      end

      credit_count <= credit_count + {3'd0, sent} - {3'd0, tok_credit && credit_count != 4'd0};
      if (credit_set) begin
        credit_limit <= credit_value;
      end

      if (start_first) begin
        byte_count <= 16'd0;
      end else if (move && !resolved_end && !discard) begin
        byte_count <= (bytes_after > {1'b0, WINDOW_BYTES}) ? WINDOW_BYTES : bytes_after[15:0];
      end

      // A beat resolved behind the match can still wait here for credit when FINISH arrives, so only
      // the next START clears the drop.
      halt <= move && !resolved_end && !discard && any_too_far;
      if (start) begin
        discard <= 1'b0;
      end else if (move && !resolved_end && any_too_far) begin
        discard <= 1'b1;
      end

      if (finish) begin
        finish_pending <= 1'b1;
        end_status <= finish_status;
      end else if (inject) begin
        finish_pending <= 1'b0;
      end

      stat_done <= block_done || end_sent;
      stat_error <= block_done ? block_status : STATUS_OK;
      stat_offset <= block_done ? resolved_offset : 7'd0;
    end
  end

  // Beat sent while credit allows
  assign tok_valid = out_valid && credit_count < credit_limit;

  // Count and data read zero while no beat is sent
  assign tok_count = tok_valid ? out_count : 3'd0;

  always_comb begin
    tok_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      tok_data[32 * k +: 32] = tok_valid ? out_tokens[k] : 32'd0;
    end
  end

endmodule
