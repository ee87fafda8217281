// Async FIFO testbench

`timescale 1ps / 1ps

module tb_lib_async_fifo #(
  parameter bit OUTPUT_REG = 1'b0
);

  localparam int W  = 34;
  localparam int AW = 4;
  localparam int WORDS = 20000;

  // Clock periods in ps, from plusargs
  int wr_period = 6667;
  int rd_period = 7000;
  int seed      = 1;
  int wr_busy   = 75;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_arst_n;
  logic rd_arst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  logic          wr_valid = 1'b0;
  logic          wr_ready;
  logic [W-1:0]  wr_data = '0;
  logic [AW:0]   wr_count;
  logic          rd_valid;
  logic          rd_ready = 1'b0;
  logic [W-1:0]  rd_data;
  logic [AW:0]   rd_count;

  lib_reset_sync u_wr_reset (.clk(wr_clk), .arst_n(wr_arst_n), .rst_n(wr_rst_n));
  lib_reset_sync u_rd_reset (.clk(rd_clk), .arst_n(rd_arst_n), .rst_n(rd_rst_n));

  lib_async_fifo #(.W(W), .AW(AW), .OUTPUT_REG(OUTPUT_REG)) dut (
    .wr_clk, .wr_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_count,
    .rd_clk, .rd_rst_n, .rd_valid, .rd_ready, .rd_data, .rd_count
  );

  always #(wr_period / 2) wr_clk = !wr_clk;
  always #(rd_period / 2) rd_clk = !rd_clk;

  // Bookkeeping
  realtime accept_time [0:WORDS];
  realtime reset_times [$];
  int      errors = 0;
  int      sent = 0;
  int      received = 0;
  int      last_seen = -1;
  int      losses = 0;
  realtime wr_reset_fall = -1.0;
  realtime rd_reset_fall = -1.0;
  int      rd_valid_ones = 0;
  int      wr_ready_ones = 0;
  bit      quiet = 1'b0;
  int      epoch = 0;
  int      epoch_first = 0;
  int      fill_checks = 0;
  int      stall_run = 0;
  int      stall_longest = 0;
  int      lag_words_max = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // Drive the write side
  always @(posedge wr_clk) begin
    track_epoch();
    if (wr_valid && wr_ready) begin
      accept_time[sent] = $realtime;
      sent++;
    end
    wr_valid <= (sent < WORDS) && (($urandom % 100 < wr_busy) || quiet);
    wr_data  <= W'(sent);
  end

  // Check the read side
  always @(posedge rd_clk) begin : check_read
    int value;
    bit explained;
    check_fill();
    if (rd_valid && rd_ready) begin
      value = int'(rd_data);
      received++;
      if (value <= last_seen) fail($sformatf("word %0d after %0d: duplicate or out of order", value, last_seen));
      else if (value > last_seen + 1) begin
        // A gap needs a reset between the first missing word's acceptance and now
        explained = 1'b0;
        foreach (reset_times[i])
          if (reset_times[i] > accept_time[last_seen + 1] - 4.0 * wr_period && reset_times[i] < $realtime)
            explained = 1'b1;
        if (!explained) fail($sformatf("words %0d to %0d lost without a reset", last_seen + 1, value - 1));
        losses += value - last_seen - 1;
      end
      // A word accepted before a reset must not come out well after it
      foreach (reset_times[i])
        if (accept_time[value] < reset_times[i] && $realtime > reset_times[i] + 4.0 * rd_period)
          fail($sformatf("word %0d from before the reset at %0t delivered", value, reset_times[i]));
      last_seen = value;
    end
    rd_ready <= ($urandom % 3 != 0) || quiet;
  end

  // Neither side may move a word while it or, after the crossing, its partner is in reset
  always @(posedge wr_clk) begin
    if (!wr_rst_n && wr_ready) fail("wr_ready high during write reset");
    if (!rd_rst_n && rd_reset_fall >= 0.0 && $realtime > rd_reset_fall + 4.0 * wr_period && wr_ready)
      fail("wr_ready high during read reset");
    if (wr_ready) wr_ready_ones++;
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_valid) fail("rd_valid high during read reset");
    if (!wr_rst_n && wr_reset_fall >= 0.0 && $realtime > wr_reset_fall + 4.0 * rd_period && rd_valid)
      fail("rd_valid high during write reset");
    if (rd_valid) rd_valid_ones++;
  end

  // Crossing pointers
  // A Gray pointer may only step to its successor, or fall to zero while the
  // partner holds. The output stage hides a pointer that jumps one cycle early,
  // so the pointers are watched at their source rather than through the words.
  function automatic logic [AW:0] gray_next(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    value = value + 1'b1;
    return value ^ (value >> 1);
  endfunction

  logic [AW:0] wr_gray_last;
  logic [AW:0] rd_gray_last;
  int          wr_gray_clears = 0;
  int          rd_gray_clears = 0;

  always @(dut.wr_ptr_gray) begin
    if (!$isunknown(wr_gray_last) && dut.wr_ptr_gray != gray_next(wr_gray_last)) begin
      if (dut.wr_ptr_gray != '0)
        fail($sformatf("write pointer jumps from %b to %b", wr_gray_last, dut.wr_ptr_gray));
      else if (dut.rd_state[0] !== 1'b1)
        fail($sformatf("write pointer cleared from %b while the read side runs", wr_gray_last));
      else
        wr_gray_clears++;
    end
    wr_gray_last = dut.wr_ptr_gray;
  end

  always @(dut.rd_ptr_gray) begin
    if (!$isunknown(rd_gray_last) && dut.rd_ptr_gray != gray_next(rd_gray_last)) begin
      if (dut.rd_ptr_gray != '0)
        fail($sformatf("read pointer jumps from %b to %b", rd_gray_last, dut.rd_ptr_gray));
      else if (dut.wr_hold !== 1'b1)
        fail($sformatf("read pointer cleared from %b while the write side runs", rd_gray_last));
      else
        rd_gray_clears++;
    end
    rd_gray_last = dut.rd_ptr_gray;
  end

  always @(negedge wr_rst_n) begin wr_reset_fall = $realtime; reset_times.push_back($realtime); epoch = 0; end
  always @(negedge rd_rst_n) begin rd_reset_fall = $realtime; reset_times.push_back($realtime); epoch = 0; end

  // True fill
  // After a reset the FIFO is empty once wr_ready has fallen and risen again,
  // and from then on it holds every word accepted and not yet read. Words
  // from before that moment are lost with the reset. epoch counts 0 after a
  // reset, 1 once wr_ready was seen low, and 2 from its next rise.
  // A partner's reset reaches the write side within four of its cycles, so
  // wr_ready may still be high that long after the reset.
  task automatic track_epoch();
    realtime last_reset;
    last_reset = reset_times.size() > 0 ? reset_times[reset_times.size() - 1] : 0.0;
    if (epoch == 0 && !wr_ready && $realtime > last_reset + 4.0 * wr_period) epoch = 1;
    else if (epoch == 1 && wr_ready) begin
      epoch = 2;
      epoch_first = sent;
    end
  endtask

  // The skew model delays any changed bit of a synchronizer, even one that
  // changed a whole write cycle before the read edge, so a write pointer that
  // moved twice between read edges can cross as a mix of old and new bits,
  // a value that it never held or held earlier. In silicon only a bit that
  // changes at the edge can land late, so each crossed value is one that the
  // write side held at or after the previous one. Note every other value and
  // leave rd_count out until it has passed the decode.
  logic [AW:0] source_gray [$];
  int          source_order [$];
  int          source_changes = 0;
  int          crossed_order = 0;
  logic [AW:0] crossed_last;
  realtime     mixed_time = -1.0e12;
  int          mixed_samples = 0;

  always @(dut.wr_ptr_gray) begin
    source_gray.push_back(dut.wr_ptr_gray);
    source_order.push_back(source_changes++);
    if (source_gray.size() > 64) begin
      void'(source_gray.pop_front());
      void'(source_order.pop_front());
    end
  end

  always @(posedge rd_clk) begin : crossed_watch
    int order;
    if (dut.wr_ptr_gray_r !== crossed_last && !$isunknown(dut.wr_ptr_gray_r)) begin
      order = -1;
      for (int i = source_gray.size() - 1; i >= 0 && order < 0; i--)
        if (source_gray[i] == dut.wr_ptr_gray_r) order = source_order[i];
      if (order < crossed_order) begin
        mixed_time = $realtime;
        mixed_samples++;
      end else begin
        crossed_order = order;
      end
    end
    crossed_last = dut.wr_ptr_gray_r;
  end

  // words accepted after a time, counted back from the newest
  function automatic int accepted_since(input realtime start);
    int count;
    count = 0;
    for (int i = sent - 1; i >= epoch_first && accept_time[i] > start; i--) count++;
    return count;
  endfunction

  // rd_count trails the write side by the pointer crossing (up to three read
  // edges with the skewed synchronizers), two decode steps, the difference
  // flop and its own flop, so it may miss the words of the last eight read
  // cycles and one write cycle. It never counts a word that is not there.
  localparam int LAG_READ_CYCLES = 8;
  localparam int STALL_LIMIT = 16;

  // Compare before this edge's read is counted, since rd_count holds the
  // fill after the previous edge's read.
  task automatic check_fill();
    int fill;
    int lag;
    int old_words;
    if (epoch == 2 && wr_rst_n && rd_rst_n && $realtime > mixed_time + 6.0 * rd_period) begin
      fill = sent - (last_seen + 1 > epoch_first ? last_seen + 1 : epoch_first);
      lag = accepted_since($realtime - LAG_READ_CYCLES * rd_period - wr_period);
      if (lag > lag_words_max) lag_words_max = lag;
      if (int'(rd_count) > fill)
        fail($sformatf("rd_count %0d above the true fill %0d", rd_count, fill));
      else if (int'(rd_count) < fill - lag)
        fail($sformatf("rd_count %0d below the true fill %0d less the %0d words still crossing", rd_count, fill, lag));
      fill_checks++;

      // a word that has had time to cross must reach rd_data
      old_words = fill - lag;
      if (old_words > 0 && !rd_valid) stall_run++;
      else stall_run = 0;
      if (stall_run > stall_longest) stall_longest = stall_run;
      if (stall_run == STALL_LIMIT)
        fail($sformatf("%0d words waiting, rd_valid low for %0d read cycles", old_words, STALL_LIMIT));
    end else begin
      stall_run = 0;
    end
  endtask

  // Pulse one side's reset for a random time
  task automatic pulse_reset(input bit write_side);
    int length;
    length = 1 + $urandom % 30;
    if (write_side) begin
      @(posedge wr_clk); #(wr_period / 3);
      wr_arst_n = 1'b0;
      repeat (length) @(posedge wr_clk);
      #(wr_period / 5);
      wr_arst_n = 1'b1;
    end else begin
      @(posedge rd_clk); #(rd_period / 3);
      rd_arst_n = 1'b0;
      repeat (length) @(posedge rd_clk);
      #(rd_period / 5);
      rd_arst_n = 1'b1;
    end
  endtask

  initial begin
    // Drive the resets low from X, so that the synchronizers see the edge
    wr_arst_n = 1'b0;
    rd_arst_n = 1'b0;
    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wr_busy=%d", wr_busy));
    $display("tb_lib_async_fifo: OUTPUT_REG %0d, write period %0d ps, read period %0d ps, write valid %0d %%, seed %0d",
             OUTPUT_REG, wr_period, rd_period, wr_busy, seed);
    void'($urandom(seed));

    #(20 * (wr_period + rd_period));
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;

    // Traffic with resets of each side alone and of both
    for (int round = 0; round < 24; round++) begin
      #((200 + $urandom % 2000) * 1000);
      case (round % 4)
        0: pulse_reset(1'b1);
        1: pulse_reset(1'b0);
        2: fork pulse_reset(1'b1); pulse_reset(1'b0); join
        3: begin
          // Reset the other side just as the first one leaves reset
          pulse_reset(1'b1);
          pulse_reset(1'b0);
        end
      endcase
      if (round % 6 == 5) $display("tb_lib_async_fifo: round %0d, %0d words sent, %0d received", round + 1, sent, received);
    end

    // Drain without resets; every word after the last reset must arrive
    quiet = 1'b1;
    wait (sent == WORDS);
    #(100 * (wr_period + rd_period));
    if (last_seen != WORDS - 1) fail($sformatf("last word seen %0d, expected %0d", last_seen, WORDS - 1));
    if (rd_valid || rd_count != 0 || wr_count != 0) fail("FIFO not empty after the drain");
    if (wr_ready_ones == 0 || rd_valid_ones == 0) fail("no traffic seen");
    if (reset_times.size() < 24) fail("fewer resets than planned");
    if (wr_gray_clears == 0 || rd_gray_clears == 0)
      fail($sformatf("pointer clears seen: write %0d, read %0d", wr_gray_clears, rd_gray_clears));
    if (fill_checks < WORDS / 2)
      fail($sformatf("rd_count compared with the true fill in %0d read cycles only", fill_checks));

    $display("tb_lib_async_fifo: %0d words sent, %0d received, %0d lost to %0d resets",
             sent, received, losses, reset_times.size());
    $display("tb_lib_async_fifo: pointers cleared while the partner held: write %0d, read %0d",
             wr_gray_clears, rd_gray_clears);
    $display("tb_lib_async_fifo: rd_count compared with the true fill in %0d read cycles, up to %0d words crossing, longest wait for rd_valid %0d cycles",
             fill_checks, lag_words_max, stall_longest);
    $display("tb_lib_async_fifo: %0d crossed write pointers out of the write side's order, each followed by 6 read cycles without the compare",
             mixed_samples);
    if (errors == 0) $display("tb_lib_async_fifo: PASS");
    else begin
      $display("tb_lib_async_fifo: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("tb_lib_async_fifo: FAIL, time-out");
    $fatal(1);
  end

endmodule
