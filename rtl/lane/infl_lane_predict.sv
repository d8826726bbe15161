// Candidate placement. Candidate 0 sits at the exact position and candidate k at the block's
// offset k, which the table builder computes and writes as long-code register 16 (offset k in
// bits 6k-1:6k-6). The offset differences that the link compares use are registered once per
// table load, with the same differences less the likely distance total (the total of distance
// entry 0, whose code is the shortest), and a candidate whose offset is zero or repeats a lower
// one is left out.
module infl_lane_predict
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic offset_write,
  input  logic [6*(CANDIDATES-1)-1:0] offset_data,
  input  logic likely_write,
  input  logic [1:0] likely_type,
  input  logic [4:0] likely_field,
  output logic [CANDIDATES-1:0][6:0] offset,
  output logic [CANDIDATES-1:0] enable,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] link_delta,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0] link_near,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0] link_far,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] likely_delta,
  output logic [CANDIDATES-1:0][CANDIDATES-1:0] likely_near
);

  logic [CANDIDATES-1:0][5:0] stored;
  logic stored_clk;
  logic likely_valid;
  logic [4:0] likely_total;
  logic refresh;
  logic refresh_clk;
  logic [CANDIDATES-1:0] usable;
  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] next_delta;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] next_near;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] next_far;
  logic [CANDIDATES-1:0][CANDIDATES-1:0][4:0] next_likely;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] next_likely_near;

  // Offsets from the table builder
  infl_clock_gate u_stored_gate (
    .clk(core_clk),
    .enable(offset_write),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (!core_rst_n) begin
      stored <= '0;
    end else begin
      stored <= {offset_data, 6'd0};
    end
  end

  // Likely distance total, kept as distance entry 0 is filled
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      likely_valid <= 1'b0;
      likely_total <= 5'd0;
      refresh <= 1'b0;
    end else begin
      if (likely_write) begin
        likely_valid <= likely_type == ENTRY_SINGLE;
        likely_total <= likely_field;
      end
      refresh <= offset_write || likely_write;
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      usable[k] = k == 0 || stored[k] != 6'd0;
      for (int i = 1; i < CANDIDATES; i++) begin
        if (i < k && stored[i] == stored[k]) begin
          usable[k] = 1'b0;
        end
      end
      offset[k] = {1'b0, stored[k]};
    end
  end

  // Differences of candidate i's offset from candidate j's
  always_comb begin : differences
    logic [CANDIDATES-1:0][4:0] delta_row;
    logic [CANDIDATES-1:0] near_row;
    logic [CANDIDATES-1:0] far_row;
    logic [CANDIDATES-1:0][4:0] likely_row;
    logic [CANDIDATES-1:0] likely_near_row;
    logic [7:0] delta;
    logic [7:0] likely;
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        delta = {2'b00, stored[i]} - {2'b00, stored[j]};
        likely = delta - {3'b000, likely_total};
        delta_row[i] = delta[4:0];
        near_row[i] = i != 0 && i != j && usable[i] && delta[7:5] == 3'd0;
        far_row[i] = i != 0 && usable[i] && !delta[7] && delta[6:5] != 2'd0;
        likely_row[i] = likely[4:0];
        likely_near_row[i] = i != 0 && i != j && usable[i] && likely_valid && likely[7:5] == 3'd0;
      end
      next_delta[j] = delta_row;
      next_near[j] = near_row;
      next_far[j] = far_row;
      next_likely[j] = likely_row;
      next_likely_near[j] = likely_near_row;
    end
  end

  infl_clock_gate u_refresh_gate (
    .clk(core_clk),
    .enable(refresh),
    .reset(!core_rst_n),
    .test_enable(scan_en),
    .gated_clk(refresh_clk)
  );

  always_ff @(posedge refresh_clk) begin
    if (!core_rst_n) begin
      enable <= '0;
      link_near <= '0;
      link_far <= '0;
      likely_near <= '0;
    end else begin
      enable <= usable;
      link_near <= next_near;
      link_far <= next_far;
      likely_near <= next_likely_near;
    end
  end

  always_ff @(posedge refresh_clk) begin
    link_delta <= next_delta;
    likely_delta <= next_likely;
  end

endmodule
