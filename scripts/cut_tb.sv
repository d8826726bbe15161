`timescale 1ns / 1ps

// Fabric reset of an arriving stream, with the cut reaching the stream's registers one core edge apart
module cut_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 1.25;
  localparam real RESET_HOLD = 16.0;
  localparam int WAIT_EDGES = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_reset_n;
  logic core_fabric_rst_n;
  logic core_fifo_run;
  logic fabric_cut;
  logic head_valid = 1'b0;
  logic head_last = 1'b0;
  logic head_here;
  logic head_take;

  infl_reset_control u_reset (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .core_reset_n(core_reset_n),
    .core_fabric_rst_n(core_fabric_rst_n),
    .core_fifo_run(core_fifo_run),
    .fabric_accept(),
    .fabric_fifo_run()
  );

  assign fabric_cut = !core_fabric_rst_n;
  assign head_here = head_valid && core_fifo_run;

  // The ID stays disabled, so each stream is only buffered and discarded
  infl_stream u_stream (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fabric_cut(fabric_cut),
    .head_here(head_here),
    .head_config(1'b0),
    .head_last(head_last),
    .head_enable(1'b0),
    .head_format(2'd0),
    .head_credit(4'd0),
    .head_take(head_take),
    .port_read(1'b0),
    .write_enable(),
    .write_address(),
    .lane_address(),
    .retire_address(),
    .data_ready(),
    .data_last(),
    .data_grant(1'b0),
    .command_valid(),
    .command_code(),
    .command_value(),
    .command_grant(1'b0),
    .start_launch(),
    .request_ready(),
    .request_offset(),
    .request_first(),
    .last_valid(),
    .last_word(),
    .request_grant(1'b0),
    .result_valid(1'b0),
    .result_status(4'd0),
    .result_final(1'b0),
    .result_stored(1'b0),
    .result_empty(1'b0),
    .result_word(8'd0),
    .early_result_here(1'b0),
    .early_result_word(8'd0),
    .stat_retire(1'b0),
    .stat_done(1'b0),
    .stat_error(4'd0),
    .stat_offset(7'd0),
    .end_token(1'b0),
    .wrapper_active(),
    .wrapper_begin(),
    .wrapper_gzip(),
    .word_available(),
    .at_end(),
    .wrapper_retire(1'b0),
    .wrapper_done(1'b0),
    .wrapper_error(1'b0),
    .wrapper_status(4'd0),
    .wrapper_offset(7'd0)
  );

  // Clocks of unrelated phase
  initial begin
    #0.5;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;
  end

  // Skew model. A change of fabric_cut between core edges reaches arriving in time for the next edge,
  // while push_end (so end_load) and cut_count still take the old value there. We hold the stream's
  // own fabric_cut at the old value over that edge and force arriving_next to what the new value gives.
  // A change at a core edge is left alone. The +skew=0 run shows the zero-delay outcome.
  int skew = 1;
  bit armed = 1'b0;
  bit splitting = 1'b0;
  int changes = 0;
  realtime core_edge_time = -1.0;
  realtime change_time;
  logic held_cut;
  logic held_arriving;
  logic push_new;
  logic push_held;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(fabric_cut) begin
    if (armed && !splitting && $realtime != core_edge_time) begin
      changes++;
      change_time = $realtime;
      if (skew) begin
        // Forcing the stream's port moves the testbench's fabric_cut too, so changes are ignored until
        // just after the release
        splitting = 1'b1;
        #0.001;
        held_arriving = u_stream.arriving_next;
        push_new = u_stream.push_end;
        held_cut = !fabric_cut;
        force u_stream.arriving_next = held_arriving;
        force u_stream.fabric_cut = held_cut;
        #0.001;
        push_held = u_stream.push_end;
        @(posedge core_clk);
        #0.001;
        release u_stream.arriving_next;
        release u_stream.fabric_cut;
        $display("SPLIT change=%.3f edge=%.3f cut=%b arriving_next=%b push_end=%b held=%b", change_time,
                 core_edge_time, !held_cut, held_arriving, push_new, push_held);
        #0.01;
        splitting = 1'b0;
      end
    end
  end

  // Unknown control state at any core edge after the power-up reset
  int unknown = 0;

  always @(posedge core_clk) begin
    if (armed && ^{u_stream.write_pointer, u_stream.retire_pointer, u_stream.open_count, u_stream.arriving,
                   u_stream.state, u_stream.cut_count, head_take} === 1'bx) begin
      unknown++;
    end
  end

  // Crossing FIFO head
  string failure = "";
  int taken;

  task automatic send(int words, bit last);
    taken = 0;
    for (int index = 0; index < words; index++) begin
      int waited = 0;
      head_valid <= 1'b1;
      head_last <= last && index == words - 1;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!(head_here && head_take) && waited < WAIT_EDGES);
      if (head_here && head_take) begin
        taken++;
      end else if (failure == "") begin
        $sformat(failure, "word %0d of %0d not taken in %0d core edges (stored_words %0d)", index + 1, words,
                 WAIT_EDGES, u_stream.stored_words);
      end
    end
    head_valid <= 1'b0;
    head_last <= 1'b0;
  endtask

  task automatic settle(string what);
    int waited = 0;
    while (u_stream.open_count !== 3'd0 && waited < WAIT_EDGES) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (4) @(posedge core_clk);
    $display("CLOSED %s open=%0d write=%0d retire=%0d stored=%0d", what, u_stream.open_count,
             u_stream.write_pointer, u_stream.retire_pointer, u_stream.stored_words);
    if (failure == "" && (u_stream.open_count !== 3'd0 || u_stream.stored_words !== 9'd0)) begin
      $sformat(failure, "open_count %0d, stored_words %0d (write_pointer %0d, retire_pointer %0d) after the %s phase",
               u_stream.open_count, u_stream.stored_words, u_stream.write_pointer, u_stream.retire_pointer, what);
    end
  endtask

  task automatic await_run(string what);
    int waited = 0;
    while (core_fifo_run !== 1'b1 && waited < WAIT_EDGES) begin
      @(posedge core_clk);
      waited++;
    end
    if (core_fifo_run !== 1'b1 && failure == "") $sformat(failure, "%s: core_fifo_run never rose", what);
  endtask

  initial begin
    bit dropped;

    void'($value$plusargs("skew=%d", skew));

    // Power-up
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_HOLD + 0.2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    await_run("power-up");
    armed = 1'b1;

    // Five one-word streams back to back fill all four end_queue entries, and their values stay there
    // once the streams close. The long stream then puts the write pointer over 256 words past them.
    repeat (5) send(1, 1'b1);
    settle("short");
    send(300, 1'b1);
    settle("long");

    // One whole stream, then three words of the next
    send(4, 1'b1);
    send(3, 1'b0);
    repeat (3) @(posedge core_clk);
    $display("CUT write=%0d retire=%0d open=%0d arriving=%b", u_stream.write_pointer, u_stream.retire_pointer,
             u_stream.open_count, u_stream.arriving);
    if (u_stream.arriving !== 1'b1 && failure == "") failure = "no stream is arriving before the cut";

    // Fabric reset between core edges, held for at least 16 core and 8 fabric cycles
    #0.4;
    fabric_rst_n = 1'b0;
    #RESET_HOLD;
    dropped = core_fifo_run === 1'b0;
    fabric_rst_n = 1'b1;
    if (!dropped && failure == "") failure = "core_fifo_run stayed high through the fabric reset";
    await_run("fabric reset");
    settle("cut");

    // The ID takes a new stream
    send(2, 1'b1);
    $display("TAKEN %0d of 2", taken);
    settle("next");

    $display("MODEL skew=%0d changes=%0d", skew, changes);
    $display("UNKNOWN edges=%0d", unknown);
    if (failure == "" && unknown != 0) $sformat(failure, "unknown control state at %0d core edges", unknown);
    if (failure == "") begin
      $display("PASS");
      $finish(0);
    end
    $display("FAIL %s", failure);
    $fatal(0, "stream cut check failed");
  end

endmodule
