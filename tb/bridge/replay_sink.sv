// Replay stream checker

`timescale 1ps/1ps

module replay_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [32:0] entry
);

  // expected slots from replay.hex, words kept flat
  logic [31:0] expected_word [$];
  logic [31:0] slot_h0 [$];
  logic [31:0] slot_h1 [$];
  int          slot_first [$];
  int          slot_words [$];

  // received slots, in arrival order
  int          got_slot [$];
  bit          got_replayed [$];
  int          got_errors [$];
  int          got_cut [$];
  bit          got_done [$];
  logic [31:0] done_h0 [$];

  // words left out of the comparison: expected slot index, first word, count
  int          skip_slot [$];
  int          skip_first [$];
  int          skip_count [$];
  bit          full_pace;

  // pace: accept on 3 of 4 cycles as the core does, plus random stalls
  int          stall_percent;
  int          random_state;
  int          pace;

  int          expect_next;
  int          current;
  int          position;
  int          header_count;
  logic [31:0] header0;
  int          errors;
  int          header_errors;
  int          words;
  int          stray;
  int          complete;
  longint      stall_cycles;
  longint      busy_cycles;

  task automatic load(input string folder);
    int          fd;
    string       line;
    logic        hdr;
    logic [31:0] word;
    int          index;
    bit          previous_hdr;
    fd = $fopen($sformatf("%s/replay.hex", folder), "r");
    if (fd == 0) $fatal(1, "replay_sink: cannot open %s/replay.hex", folder);
    if ($fgets(line, fd) == 0 || line.substr(0, 0) != "#") $fatal(1, "replay_sink: replay.hex has no header");
    previous_hdr = 1'b0;
    index = 0;
    while ($fscanf(fd, "%h %h", hdr, word) == 2) begin
      if (hdr && !previous_hdr) begin
        slot_h0.push_back(word);
        slot_first.push_back(expected_word.size());
        slot_words.push_back(0);
      end else if (hdr) begin
        slot_h1.push_back(word);
      end else begin
        expected_word.push_back(word);
        slot_words[slot_words.size() - 1] = slot_words[slot_words.size() - 1] + 1;
      end
      previous_hdr = hdr;
      index++;
    end
    $fclose(fd);
    if (slot_h0.size() == 0) $fatal(1, "replay_sink: replay.hex holds no slot");
    $display("replay_sink: %0d slots, %0d words expected", slot_h0.size(), expected_word.size());
  endtask

  function automatic int slots_expected();
    return slot_h0.size();
  endfunction

  function automatic int damaged_expected();
    logic [31:0] h0;
    int          count;
    count = 0;
    foreach (slot_h0[i]) begin
      h0 = slot_h0[i];
      if (h0[20]) count++;
    end
    return count;
  endfunction

  // the slot that a header names, looked up from the expected position backwards
  function automatic int find_slot(input logic [31:0] h0);
    logic [31:0] candidate;
    for (int i = expect_next; i >= 0; i--) begin
      if (i < slot_h0.size()) begin
        candidate = slot_h0[i];
        if (candidate[31:23] == h0[31:23] && candidate[19:0] == h0[19:0]) return i;
      end
    end
    return -1;
  endfunction

  function automatic bit skipped(input int slot, input int word);
    foreach (skip_slot[i])
      if (skip_slot[i] == slot && word >= skip_first[i] && word < skip_first[i] + skip_count[i]) return 1'b1;
    return 1'b0;
  endfunction

  // received copies of an expected slot, and how many of them came whole
  function automatic int copies(input int slot, input bit whole);
    int count;
    count = 0;
    foreach (got_slot[i])
      if (got_slot[i] == slot && (!whole || got_done[i])) count++;
    return count;
  endfunction

  function automatic logic [11:0] slot_number(input int index);
    logic [31:0] h0;
    h0 = slot_h0[index];
    return h0[19:8];
  endfunction

  initial begin
    stall_percent = 0;
    full_pace = 1'b0;
    random_state = 7;
    pace = 0;
    expect_next = 0;
    current = -1;
    position = 0;
    header_count = 0;
    header0 = '0;
    errors = 0;
    header_errors = 0;
    words = 0;
    stray = 0;
    complete = 0;
    stall_cycles = 0;
    busy_cycles = 0;
    if ($value$plusargs("replay_stall=%d", stall_percent))
      $display("replay_sink: %0d %% random stalls", stall_percent);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pace <= 0;
    end else begin
      random_state <= random_state * 1103515245 + 12345;
      pace <= (pace + 1) % 4;
      ready <= (pace != 3 || full_pace) && (stall_percent == 0 || ((random_state >>> 8) & 127) * 100 / 128 >= stall_percent);
    end
  end

  // compare every accepted entry
  // The checker updates its scoreboard in place, so it assigns with '='.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk or negedge rst_n) begin : compare
    logic [31:0] expected_h0;
    // The core drops entries after its reset until the next header pair.
    if (!rst_n) begin
      current = -1;
      header_count = 0;
    end else begin
    if (rst_n && ready && !valid && current >= 0) stall_cycles++;
    if (rst_n && current >= 0) busy_cycles++;
    if (rst_n && valid && ready) begin
      if (entry[32]) begin
        if (header_count == 0) begin
          header0 = entry[31:0];
          header_count = 1;
        end else begin
          header_count = 0;
          if (current >= 0 && position < slot_words[current]) begin
            $display("replay_sink: slot %0d cut after %0d of %0d words", slot_number(current), position,
                     slot_words[current]);
            got_cut[got_cut.size() - 1] = position;
          end
          current = find_slot(header0);
          position = 0;
          got_slot.push_back(current);
          got_replayed.push_back(header0[21]);
          got_errors.push_back(0);
          got_cut.push_back(-1);
          got_done.push_back(1'b0);
          if (current < 0) begin
            errors++;
            $display("replay_sink: header %h names no expected slot", header0);
          end else begin
            if (current != expect_next && !header0[21]) begin
              errors++;
              got_errors[got_errors.size() - 1]++;
              $display("replay_sink: slot %0d again without the replayed flag", header0[19:8]);
            end
            expected_h0 = slot_h0[current];
            if ({header0[31:22], header0[20:0]} != {expected_h0[31:22], expected_h0[20:0]} ||
                entry[31:0] != slot_h1[current]) begin
              errors++;
              header_errors++;
              got_errors[got_errors.size() - 1]++;
              $display("replay_sink: header %h %h, expected %h %h", header0, entry[31:0], slot_h0[current],
                       slot_h1[current]);
            end
            expect_next = current + 1;
          end
        end
      end else begin
        header_count = 0;
        words++;
        if (current < 0 || position >= slot_words[current]) begin
          stray++;
        end else begin
          if (!skipped(current, position) && entry[31:0] != expected_word[slot_first[current] + position]) begin
            if (got_errors[got_errors.size() - 1] < 4)
              $display("replay_sink: slot %0d word %0d is %h, expected %h", slot_number(current), position,
                       entry[31:0], expected_word[slot_first[current] + position]);
            errors++;
            got_errors[got_errors.size() - 1]++;
          end
          position++;
          if (position == slot_words[current]) begin
            complete++;
            got_done[got_done.size() - 1] = 1'b1;
            done_h0.push_back(header0);
            current = -1;
          end
        end
      end
    end
    end
  end

  /* verilator lint_on BLKSEQ */

endmodule
