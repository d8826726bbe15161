// Word FIFO of the running block. The oldest word always sits in slot 0 and a retire shifts the
// others down, so the window reads its three words straight from registers. Slots past the last
// word hold zero, which is what the stream reads past its end.
module infl_lane_fifo
  import infl_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic write,
  input  logic write_last,
  input  logic [127:0] write_data,
  input  logic retire,
  output logic [2:0] count,
  output logic last_in,
  output logic [383:0] words
);

  logic [LANE_WORDS-1:0][127:0] slot;
  logic [LANE_WORDS-1:0] slot_load;
  logic [LANE_WORDS-1:0] slot_clk;
  logic [2:0] write_slot;

  // A word written in the cycle of a retire lands one slot lower
  assign write_slot = count - {2'd0, retire};

  for (genvar k = 0; k < LANE_WORDS; k++) begin : g_slot
    logic [127:0] word;
    logic [127:0] above;

    assign slot_load[k] = clear || retire || (write && write_slot == 3'(k));

    infl_clock_gate u_gate (
      .clk(core_clk),
      .enable(slot_load[k]),
      .reset(!core_rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    if (k + 1 < LANE_WORDS) begin : g_above
      assign above = slot[k + 1];
    end else begin : g_top
      assign above = 128'd0;
    end

    always_ff @(posedge slot_clk[k]) begin
      if (!core_rst_n || clear) begin
        word <= 128'd0;
      end else if (write && write_slot == 3'(k)) begin
        word <= write_data;
      end else if (retire) begin
        word <= above;
      end
    end

    assign slot[k] = word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      count <= 3'd0;
      last_in <= 1'b0;
    end else begin
      count <= count + {2'd0, write} - {2'd0, retire};
      if (write && write_last) begin
        last_in <= 1'b1;
      end
    end
  end

  assign words = {slot[2], slot[1], slot[0]};

endmodule
