// Launch of the data link and the fill bus into the lane row.
// Each cycle one beat is chosen for the link: a START from a builder result
// first, then a CREDIT or FINISH, then a data word round robin over the lanes.
// A data word is read from its input buffer at the edge that loads the beat,
// so the link carries the buffer macro's output directly.
module infl_link (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // streams
  input  logic [3:0] data_ready,
  input  logic [3:0] data_last,
  output logic [3:0] data_grant,
  input  logic [3:0] command_valid,
  input  logic [3:0][2:0] command_code,
  input  logic [3:0][3:0] command_value,
  output logic [3:0] command_grant,
  input  logic [3:0] start_launch,
  input  logic [6:0] start_offset,
  input  logic start_stored,
  input  logic start_first,
  input  logic [15:0] start_length,
  input  logic [3:0][127:0] buffer_data,

  // table writes from the builder
  input  logic fill_valid,
  input  logic [1:0] fill_lane,
  input  logic [1:0] fill_table,
  input  logic [7:0] fill_addr,
  input  logic [63:0] fill_data,

  // lane row
  output logic link_valid,
  output logic [1:0] link_lane,
  output logic link_ctrl,
  output logic link_last,
  output logic [127:0] link_data,
  output logic fill_out_valid,
  output logic [1:0] fill_out_lane,
  output logic [1:0] fill_out_table,
  output logic [7:0] fill_out_addr,
  output logic [63:0] fill_out_data
);

  import infl_pkg::*;

  logic start_any;
  logic [1:0] start_lane;
  logic command_any;
  logic [1:0] command_lane;
  logic data_any;
  logic [1:0] data_lane;
  logic [1:0] data_index;
  logic [1:0] turn;
  logic control_beat;
  logic [27:0] command_next;
  logic [27:0] command;
  logic command_clk;
  logic fill_clk;

  // START from the result register
  always_comb begin
    start_any = 1'b0;
    start_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (start_launch[i]) begin
        start_any = 1'b1;
        start_lane = 2'(i);
      end
    end
  end

  // CREDIT and FINISH, lowest lane first
  always_comb begin
    command_any = 1'b0;
    command_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (command_valid[i]) begin
        command_any = 1'b1;
        command_lane = 2'(i);
      end
    end
  end

  // Data words, round robin
  always_comb begin
    data_any = 1'b0;
    data_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      data_index = turn + 2'(i);
      if (data_ready[data_index]) begin
        data_any = 1'b1;
        data_lane = data_index;
      end
    end
  end

  assign control_beat = start_any | command_any;

  for (genvar i = 0; i < 4; i++) begin : g_grant
    assign data_grant[i] = !control_beat && data_any && data_lane == 2'(i);
    assign command_grant[i] = !start_any && command_any && command_lane == 2'(i);
  end

  always_comb begin
    if (start_any) begin
      command_next = {start_length, start_first, start_stored, start_offset, COMMAND_START};
    end else begin
      command_next = {21'd0, command_value[command_lane], command_code[command_lane]};
    end
  end

  // Link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_lane <= 2'd0;
      link_ctrl <= 1'b0;
      link_last <= 1'b0;
      turn <= 2'd0;
    end else begin
      link_valid <= control_beat | data_any;
      link_ctrl <= control_beat;
      link_last <= !control_beat && data_any && data_last[data_lane];
      if (start_any) begin
        link_lane <= start_lane;
      end else if (command_any) begin
        link_lane <= command_lane;
      end else begin
        link_lane <= data_lane;
      end
      if (!control_beat && data_any) begin
        turn <= data_lane + 2'd1;
      end
    end
  end

  infl_clock_gate u_command_gate (
    .clk(clk),
    .enable(control_beat),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= command_next;
  end

  assign link_data = link_ctrl ? {100'd0, command} : buffer_data[link_lane];

  // Fill bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_out_valid <= 1'b0;
    end else begin
      fill_out_valid <= fill_valid;
    end
  end

  infl_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_out_lane <= fill_lane;
    fill_out_table <= fill_table;
    fill_out_addr <= fill_addr;
    fill_out_data <= fill_data;
  end

endmodule
