// Input buffer of one stream, a 256x128 macro whose single port serves a write, a link read or a side read
module infl_buffer (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [127:0] write_data,
  input  logic link_read,
  input  logic [7:0] link_address,
  input  logic side_read,
  input  logic [7:0] side_address,
  output logic [127:0] read_data
);

  logic enable;
  logic [7:0] address;

  assign enable = write_enable | link_read | side_read;

  always_comb begin
    if (write_enable) begin
      address = write_address;
    end else if (link_read) begin
      address = link_address;
    end else begin
      address = side_address;
    end
  end

  infl_sram_256x128 u_sram (
    .clk(clk),
    .enable(enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
