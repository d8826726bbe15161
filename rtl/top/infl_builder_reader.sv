// Bit reader for the table builder: a 16-bit window at the current position of one stream's buffer
module infl_builder_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   stream,
  input  logic         last_valid,
  input  logic [7:0]   last_word,

  input  logic         start,
  input  logic [7:0]   start_word,
  input  logic [6:0]   start_offset,
  input  logic         stop,

  input  logic         consume,
  input  logic [4:0]   consume_bits,
  output logic [15:0]  window,
  output logic         window_valid,
  output logic [4:0]   bits_left,
  output logic [7:0]   position_word,
  output logic [6:0]   position_offset,

  output logic         rd_valid,
  output logic [1:0]   rd_stream,
  output logic [7:0]   rd_address,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [127:0] rd_data
);

  logic             active;
  logic             pending;
  logic             word_valid;
  logic [127:0]     word_data;
  logic [7:0]       fill_word;
  logic [2:0]       fill_chunk;
  logic             fill_past;
  logic [1:0]       held;
  logic [2:0][15:0] chunks;
  logic [3:0]       chunk_offset;

  // Chunk supply, straight from the arriving word when the register is empty
  logic         arriving;
  logic [127:0] source_word;
  logic [15:0]  next_chunk;
  logic         chunk_ready;

  assign arriving = rd_data_valid && pending;
  assign source_word = word_valid ? word_data : rd_data;
  assign next_chunk = fill_past ? 16'd0 : source_word[{fill_chunk, 4'd0} +: 16];
  assign chunk_ready = fill_past || word_valid || arriving;

  // Window over the two oldest of three chunk slots. A chunk is inserted
  // whenever a slot is free before this cycle's drop, so the insert does not
  // wait for the consumed bit count.
  logic [31:0] chunk_pair;
  logic [3:0]  offset_sum;
  logic        drop;
  logic [1:0]  held_kept;
  logic        insert;
  logic        word_done;

  assign chunk_pair = {chunks[1], chunks[0]};
  assign window = 16'(chunk_pair >> chunk_offset);
  assign window_valid = held >= 2'd2;

  // The consumed count arrives late, so drop compares it with a threshold
  // taken from the offset register and only steers the last multiplexers.
  logic [4:0] drop_threshold;

  assign drop_threshold = 5'd16 - {1'b0, chunk_offset};
  assign offset_sum = chunk_offset + consume_bits[3:0];
  assign drop = consume && consume_bits >= drop_threshold;
  assign held_kept = held - {1'b0, drop};
  assign insert = active && chunk_ready && held != 2'd3;
  assign word_done = insert && !fill_past && fill_chunk == 3'd7;

  // Buffer reads. The reader runs at most three chunks and one word ahead of
  // the position, so a legal header never reads past the twentieth word from
  // the block start, which the top guarantees to be written.
  assign rd_valid = active && !word_valid && !pending && !fill_past;
  assign rd_stream = stream;
  assign rd_address = fill_word;

  // One read is in flight at a time. Every start comes at least three cycles
  // after the stop before it, so a read never returns into a new position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (rd_valid && rd_grant) begin
      pending <= 1'b1;
    end else if (rd_data_valid) begin
      pending <= 1'b0;
    end
  end

  // Word register
  logic word_clk;

  infl_clock_gate u_word_gate (
    .clk(clk),
    .enable(arriving),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= rd_data;
  end

  // Chunk registers
  logic             chunk_clk;
  logic [2:0][15:0] chunks_next;

  logic [2:0][15:0] chunks_kept;
  logic [2:0][15:0] chunks_dropped;

  always_comb begin
    chunks_kept = chunks;
    chunks_dropped = {chunks[2], chunks[2], chunks[1]};
    if (insert && held != 2'd3) begin
      chunks_kept[held] = next_chunk;
    end
    if (insert && held != 2'd0) begin
      chunks_dropped[held - 2'd1] = next_chunk;
    end
  end

  assign chunks_next = drop ? chunks_dropped : chunks_kept;

  // The gate opens for the whole request, because drop settles too late in the
  // cycle for a clock gate enable.
  infl_clock_gate u_chunk_gate (
    .clk(clk),
    .enable(active),
    .reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunks <= chunks_next;
  end

  // Fill pointer and window state. The fill pointer also moves over the zero
  // chunks past the last word, so the bit position follows from it. A request
  // never starts past the last word, because the stream ends first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_valid <= 1'b0;
      fill_word <= '0;
      fill_chunk <= '0;
      fill_past <= 1'b0;
      held <= '0;
      chunk_offset <= '0;
    end else if (start) begin
      active <= 1'b1;
      word_valid <= 1'b0;
      fill_word <= start_word;
      fill_chunk <= start_offset[6:4];
      fill_past <= 1'b0;
      held <= '0;
      chunk_offset <= start_offset[3:0];
    end else begin
      if (stop) begin
        active <= 1'b0;
      end
      word_valid <= (word_valid || arriving) && !word_done;
      if (insert) begin
        fill_chunk <= fill_chunk + 3'd1;
      end
      if (insert && fill_chunk == 3'd7) begin
        fill_word <= fill_word + 8'd1;
        fill_past <= fill_past || (last_valid && fill_word == last_word);
      end
      held <= held_kept + {1'b0, insert};
      if (consume) begin
        chunk_offset <= offset_sum;
      end
    end
  end

  // Bit position of the window
  logic [10:0] window_chunk;

  assign window_chunk = {fill_word, fill_chunk} - {9'd0, held};
  assign position_word = window_chunk[10:3];
  assign position_offset = {window_chunk[2:0], chunk_offset};

  // Bits to the end of the last word, saturated at 16
  logic       at_last;
  logic       past;
  logic [7:0] remaining;

  // With all 256 buffer words in the stream, the word after the last one has the
  // address of the oldest, so only the fill flag tells them apart.
  assign at_last = last_valid && position_word == last_word;
  assign past = fill_past && last_valid && position_word == last_word + 8'd1;
  assign remaining = 8'd128 - {1'b0, position_offset};

  always_comb begin
    if (past) begin
      bits_left = 5'd0;
    end else if (at_last && remaining < 8'd16) begin
      bits_left = remaining[4:0];
    end else begin
      bits_left = 5'd16;
    end
  end

endmodule
