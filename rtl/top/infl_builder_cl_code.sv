// Code-length code of a dynamic header: its 19 lengths, canonical codes and a one-cycle decoder
module infl_builder_cl_code (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       clear,
  input  logic       push,
  input  logic [2:0] push_length,
  input  logic       build,
  output logic       ready,
  output logic       complete,

  input  logic [6:0] window,
  output logic [3:0] length_value,
  output logic [2:0] code_length,
  output logic [3:0] step_length,
  output logic [2:0] repeat_match,
  output logic [8:0] repeat_lengths
);

  // Shift register slot of each symbol's length, from the transmission order
  function automatic logic [4:0] slot_of(input int code);
    case (code)
      0: slot_of = 5'd3;
      1: slot_of = 5'd17;
      2: slot_of = 5'd15;
      3: slot_of = 5'd13;
      4: slot_of = 5'd11;
      5: slot_of = 5'd9;
      6: slot_of = 5'd7;
      7: slot_of = 5'd5;
      8: slot_of = 5'd4;
      9: slot_of = 5'd6;
      10: slot_of = 5'd8;
      11: slot_of = 5'd10;
      12: slot_of = 5'd12;
      13: slot_of = 5'd14;
      14: slot_of = 5'd16;
      15: slot_of = 5'd18;
      16: slot_of = 5'd0;
      17: slot_of = 5'd1;
      default: slot_of = 5'd2;
    endcase
  endfunction

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FIRST_CODES,
    PHASE_ASSIGN,
    PHASE_READY
  } phase_t;

  phase_t           phase;
  logic [4:0]       step;
  logic [12:0]      accumulator;
  logic [7:1][4:0]  counts;
  logic [7:1][6:0]  next_codes;
  logic [18:0][2:0] slot_lengths;
  logic [18:0][6:0] codes;

  // Lengths by symbol
  logic [18:0][2:0] lengths;

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      lengths[index] = slot_lengths[slot_of(index)];
    end
  end

  // Length register, filled in transmission order
  logic lengths_clk;

  infl_clock_gate u_lengths_gate (
    .clk(clk),
    .enable(push),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(lengths_clk)
  );

  always_ff @(posedge lengths_clk) begin
    slot_lengths <= {push_length, slot_lengths[18:1]};
  end

  // First codes, then one code per symbol in symbol order
  logic [2:0]  assign_length;
  logic [6:0]  assign_code;
  logic [6:0]  assign_reversed;
  logic [12:0] accumulator_sum;

  assign assign_length = lengths[step];
  assign assign_code = next_codes[assign_length == 3'd0 ? 3'd1 : assign_length];
  assign accumulator_sum = accumulator + {8'd0, counts[step[2:0]]};

  always_comb begin
    assign_reversed = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (bit_index < int'(assign_length)) begin
        assign_reversed[bit_index] = assign_code[int'(assign_length) - 1 - bit_index];
      end
    end
  end

  // Pushed lengths are counted a cycle later, and the build waits for the last one.
  logic       counted;
  logic [2:0] counted_length;
  logic       build_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      counted_length <= '0;
      build_delayed <= 1'b0;
    end else begin
      counted <= push && push_length != 3'd0;
      counted_length <= push_length;
      build_delayed <= build;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= '0;
      accumulator <= '0;
      complete <= 1'b0;
      counts <= '0;
      next_codes <= '0;
    end else if (clear) begin
      phase <= PHASE_IDLE;
      counts <= '0;
    end else begin
      if (counted) begin
        counts[counted_length] <= counts[counted_length] + 5'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (build_delayed) begin
            phase <= PHASE_FIRST_CODES;
            step <= 5'd1;
            accumulator <= '0;
          end
        end
        PHASE_FIRST_CODES: begin
          next_codes[step[2:0]] <= accumulator[6:0];
          accumulator <= {accumulator_sum[11:0], 1'b0};
          step <= step + 5'd1;
          if (step == 5'd7) begin
            complete <= accumulator_sum == 13'd128;
            phase <= PHASE_ASSIGN;
            step <= '0;
          end
        end
        PHASE_ASSIGN: begin
          if (assign_length != 3'd0) begin
            next_codes[assign_length] <= assign_code + 7'd1;
          end
          step <= step + 5'd1;
          if (step == 5'd18) begin
            phase <= PHASE_READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = phase == PHASE_READY;

  // Code register, filled in symbol order
  logic codes_clk;

  infl_clock_gate u_codes_gate (
    .clk(clk),
    .enable(phase == PHASE_ASSIGN),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(codes_clk)
  );

  always_ff @(posedge codes_clk) begin
    codes <= {assign_reversed, codes[18:1]};
  end

  // Decoder. Its outputs are AND-OR terms of the match vector, because a
  // priority structure would turn the registers loaded from them into
  // constant-input mux trees, which synthesis takes for state machines.
  logic [18:0] match;

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      logic [6:0] mask;
      mask = 7'h7f >> (3'd7 - lengths[index]);
      match[index] = lengths[index] != 3'd0 && ((window ^ codes[index]) & mask) == 7'd0;
    end
  end

  // Repeat codes 16, 17 and 18, whose extra bits start at their own code length
  assign repeat_match = match[18:16];
  assign repeat_lengths = {lengths[18], lengths[17], lengths[16]};

  // Bits taken by each code with its repeat field, from the stored lengths
  logic [18:0][3:0] step_lengths;

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      step_lengths[index] = {1'b0, lengths[index]};
    end
    step_lengths[16] = {1'b0, lengths[16]} + 4'd2;
    step_lengths[17] = {1'b0, lengths[17]} + 4'd3;
    step_lengths[18] = {1'b0, lengths[18]} + 4'd7;
  end

  always_comb begin
    length_value = '0;
    code_length = '0;
    step_length = '0;
    for (int index = 0; index < 19; index++) begin
      if (index < 16) begin
        length_value = length_value | ({4{match[index]}} & 4'(index));
      end
      code_length = code_length | ({3{match[index]}} & lengths[index]);
      step_length = step_length | ({4{match[index]}} & step_lengths[index]);
    end
  end

endmodule
