// Beam merge unit testbench

module tb_merge;

  // Occasion timing from its start, with L the lanes' drain latency
  localparam int LATENCY    = 8;
  localparam int CAND_FIRST = 805 + LATENCY;
  localparam int PEAK_DONE  = 8743 + LATENCY;
  localparam int MAX_OCC    = 64;
  localparam int MAX_CANDS  = 64;
  localparam int BANK_WORDS = 8192;
  localparam int MAX_PROFILES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // Unit under test
  logic        cand_valid = 1'b0;
  logic        cand_bank = 1'b0;
  logic [4:0]  cand_beam = '0;
  logic        cand_rank = 1'b0;
  logic        cand_report = 1'b0;
  logic [7:0]  cand_cell = '0;
  logic [23:0] cand_p0 = '0;
  logic [23:0] cand_floor = '0;
  logic        peak_done = 1'b0;
  logic        peak_done_bank = 1'b0;
  logic        job_valid = 1'b0;
  logic        job_skip = 1'b0;
  logic        job_bank = 1'b0;
  logic [63:0] job_desc = '0;
  logic        job_pop;
  logic [15:0] ratio_bank [2] = '{16'd0, 16'd0};
  logic [3:0]  window_bank [2] = '{4'd0, 4'd0};
  logic        bank_done;
  logic        bank_done_id;
  logic        prof_rd_en;
  logic        prof_rd_bank;
  logic [12:0] prof_rd_addr;
  logic [23:0] prof_rd_data = '0;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        rec_first;
  logic [31:0] rec_word;
  logic        user_count_inc;
  logic        slot_count_inc;

  core_merge dut (
    .clk, .rst_n,
    .cand_valid, .cand_bank, .cand_beam, .cand_rank, .cand_report, .cand_cell, .cand_p0, .cand_floor,
    .peak_done, .peak_done_bank,
    .job_valid, .job_skip, .job_bank, .job_desc, .job_pop,
    .ratio_bank0 (ratio_bank[0]), .ratio_bank1 (ratio_bank[1]),
    .window_bank0 (window_bank[0]), .window_bank1 (window_bank[1]),
    .bank_done, .bank_done_id,
    .prof_rd_en, .prof_rd_bank, .prof_rd_addr, .prof_rd_data,
    .rec_valid, .rec_ready, .rec_first, .rec_word, .user_count_inc, .slot_count_inc
  );

  // Stimulus read from the case file
  int          occasions = 0;
  bit          occ_skip    [MAX_OCC];
  int          occ_period  [MAX_OCC];
  logic [63:0] occ_desc    [MAX_OCC];
  int          occ_ratio   [MAX_OCC];
  int          occ_window  [MAX_OCC];
  int          occ_ncand   [MAX_OCC];
  int          occ_profile [MAX_OCC];
  int          cand_beam_v  [MAX_OCC][MAX_CANDS];
  int          cand_rank_v  [MAX_OCC][MAX_CANDS];
  int          cand_report_v [MAX_OCC][MAX_CANDS];
  int          cand_cell_v  [MAX_OCC][MAX_CANDS];
  int          cand_p0_v    [MAX_OCC][MAX_CANDS];
  int          cand_floor_v [MAX_OCC][MAX_CANDS];
  logic [23:0] profiles [MAX_PROFILES * BANK_WORDS];
  logic [23:0] bank_mem [2][BANK_WORDS];

  string stim_file, profile_file, out_file;
  int    ready_pct = 100;
  int    jitter = 0;
  int    seed = 1;
  int    errors = 0;
  int    now = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("tb_merge: ERROR cycle %0d: %s", now, message);
  endtask

  task automatic read_stimulus();
    int fd, count, profile_count;
    int beam, rank, report, cell_value, power_value, floor_value;
    int skip, period, ratio, window, ncand, profile;
    logic [63:0] desc;
    string keyword;
    fd = $fopen(stim_file, "r");
    if (fd == 0) begin
      $display("tb_merge: ERROR cannot open %s", stim_file);
      $finish;
    end
    count = $fscanf(fd, "%s %d %d\n", keyword, occasions, profile_count);
    if (count != 3 || keyword != "occasions" || occasions > MAX_OCC || profile_count > MAX_PROFILES) begin
      $display("tb_merge: ERROR bad stimulus header in %s", stim_file);
      $finish;
    end
    for (int k = 0; k < occasions; k++) begin
      count = $fscanf(fd, "%s %d %d %h %d %d %d %d\n", keyword, skip, period, desc, ratio, window, ncand, profile);
      occ_skip[k]    = skip != 0;
      occ_period[k]  = period;
      occ_desc[k]    = desc;
      occ_ratio[k]   = ratio;
      occ_window[k]  = window;
      occ_ncand[k]   = ncand;
      occ_profile[k] = profile;
      if (count != 8 || keyword != "occ" || ncand > MAX_CANDS) begin
        $display("tb_merge: ERROR bad occasion line %0d in %s", k, stim_file);
        $finish;
      end
      for (int c = 0; c < occ_ncand[k]; c++) begin
        count = $fscanf(fd, "%s %d %d %d %d %d %d\n", keyword, beam, rank, report, cell_value, power_value,
                        floor_value);
        cand_beam_v[k][c]   = beam;
        cand_rank_v[k][c]   = rank;
        cand_report_v[k][c] = report;
        cand_cell_v[k][c]  = cell_value;
        cand_p0_v[k][c]    = power_value;
        cand_floor_v[k][c] = floor_value;
        if (count != 7 || keyword != "cand") begin
          $display("tb_merge: ERROR bad candidate line %0d of occasion %0d", c, k);
          $finish;
        end
      end
    end
    $fclose(fd);
    if (profile_count > 0)
      $readmemh(profile_file, profiles);
    $display("tb_merge: %0d occasions, %0d profiles from %s", occasions, profile_count, stim_file);
  endtask

  // Job queue as the drain sequencer fills it
  int          job_head = 0;
  int          job_tail = 0;
  bit          job_q_skip [MAX_OCC];
  bit          job_q_bank [MAX_OCC];
  logic [63:0] job_q_desc [MAX_OCC];
  int          job_q_occ  [MAX_OCC];


  // Profile banks, read one cycle after the request
  always @(posedge clk) begin
    if (prof_rd_en)
      prof_rd_data <= bank_mem[prof_rd_bank][prof_rd_addr];
  end

  // Candidate events of the occasions in flight
  int          event_time [$];
  int          event_occ [$];
  int          event_cand [$];
  int          event_bank [$];

  // Occasion bookkeeping
  int  next_occ = 0;
  int  last_start = 0;
  int  start_cycle [MAX_OCC];
  int  merge_cycle [MAX_OCC];
  int  done_cycle [MAX_OCC];
  int  bank_occ [2];
  bit  bank_busy [2];
  int  next_bank = 0;
  int  merging_occ = -1;
  int  merging_bank = 0;
  int  peak_time [2];
  bit  peak_pending [2];
  int  finished = 0;
  int  idle_cycles = 0;
  int  out_fd;
  int  rec_words [4];
  int  rec_index = 0;
  int  user_records = 0;
  int  slot_records = 0;
  int  user_pulses = 0;
  int  slot_pulses = 0;

  // Start occasions in order, each once its period has passed and its bank is free
  task automatic start_occasions();
    int k, when, bank;
    while (next_occ < occasions) begin
      k = next_occ;
      if (now < last_start + occ_period[k])
        return;
      if (!occ_skip[k] && bank_busy[next_bank])
        return;
      start_cycle[k] = now;
      last_start = now;
      job_q_skip[job_tail % MAX_OCC] = occ_skip[k];
      job_q_desc[job_tail % MAX_OCC] = occ_desc[k];
      job_q_occ[job_tail % MAX_OCC]  = k;
      if (occ_skip[k]) begin
        job_q_bank[job_tail % MAX_OCC] = 1'b0;
      end else begin
        bank = next_bank;
        next_bank = 1 - next_bank;
        bank_busy[bank] = 1'b1;
        bank_occ[bank] = k;
        job_q_bank[job_tail % MAX_OCC] = bank[0];
        ratio_bank[bank] <= 16'(occ_ratio[k]);
        window_bank[bank] <= 4'(occ_window[k]);
        for (int w = 0; w < BANK_WORDS; w++)
          bank_mem[bank][w] = profiles[occ_profile[k] * BANK_WORDS + w];
        for (int c = 0; c < occ_ncand[k]; c++) begin
          when = now + CAND_FIRST + 256 * cand_beam_v[k][c] + cand_rank_v[k][c];
          if (jitter != 0)
            when -= 2 * ($urandom % 100);
          event_time.push_back(when);
          event_occ.push_back(k);
          event_cand.push_back(c);
          event_bank.push_back(bank);
        end
        peak_time[bank] = now + PEAK_DONE;
        peak_pending[bank] = 1'b1;
      end
      job_tail++;
      next_occ++;
    end
  endtask

  // Drive at most one candidate a cycle, in order
  task automatic drive_candidates();
    int k, c;
    cand_valid <= 1'b0;
    if (event_time.size() != 0 && event_time[0] <= now) begin
      k = event_occ[0];
      c = event_cand[0];
      cand_valid <= 1'b1;
      cand_bank  <= 1'(event_bank[0]);
      cand_beam  <= 5'(cand_beam_v[k][c]);
      cand_rank   <= 1'(cand_rank_v[k][c]);
      cand_report <= 1'(cand_report_v[k][c]);
      cand_cell  <= 8'(cand_cell_v[k][c]);
      cand_p0    <= 24'(cand_p0_v[k][c]);
      cand_floor <= 24'(cand_floor_v[k][c]);
      void'(event_time.pop_front());
      void'(event_occ.pop_front());
      void'(event_cand.pop_front());
      void'(event_bank.pop_front());
    end
    peak_done <= 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (peak_pending[b] && now >= peak_time[b]) begin
        peak_pending[b] = 1'b0;
        peak_done <= 1'b1;
        peak_done_bank <= 1'(b);
        break;
      end
    end
  endtask

  // Run the unit a cycle at a time
  bit all_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !all_done) begin
      now++;

      // Check and count the record words taken in the previous cycle
      if (rec_valid && rec_ready) begin
        if (rec_first != (rec_index == 0))
          fail($sformatf("rec_first %0d on word %0d", rec_first, rec_index));
        rec_words[rec_index] = rec_word;
        rec_index++;
        if (rec_index == 4) begin
          $fdisplay(out_fd, "%08x %08x %08x %08x", rec_words[0], rec_words[1], rec_words[2], rec_words[3]);
          if (rec_words[0][31:28] == 4'd1) user_records++;
          else slot_records++;
          rec_index = 0;
        end
      end
      if (user_count_inc) user_pulses++;
      if (slot_count_inc) slot_pulses++;

      // Jobs taken and banks given back
      if (job_pop) begin
        if (!job_valid)
          fail("job_pop with an empty queue");
        else begin
          if (!job_q_skip[job_head % MAX_OCC]) begin
            merging_occ = job_q_occ[job_head % MAX_OCC];
            merging_bank = job_q_bank[job_head % MAX_OCC];
            merge_cycle[merging_occ] = now;
            if (peak_pending[merging_bank])
              fail($sformatf("occasion %0d taken before its peak_done", merging_occ));
          end
          job_head++;
        end
      end
      if (bank_done) begin
        if (!bank_busy[bank_done_id])
          fail($sformatf("bank_done for idle bank %0d", bank_done_id));
        else if (bank_occ[bank_done_id] != merging_occ)
          fail($sformatf("bank_done for bank %0d while occasion %0d merges", bank_done_id, merging_occ));
        done_cycle[bank_occ[bank_done_id]] = now;
        $display("tb_merge: occasion %0d bank %0d merge from cycle %0d to %0d after its start, %0d cycles",
                 bank_occ[bank_done_id], bank_done_id,
                 merge_cycle[bank_occ[bank_done_id]] - start_cycle[bank_occ[bank_done_id]],
                 now - start_cycle[bank_occ[bank_done_id]], now - merge_cycle[bank_occ[bank_done_id]]);
        bank_busy[bank_done_id] = 1'b0;
        finished++;
      end
      if (prof_rd_en && (merging_occ < 0 || prof_rd_bank != 1'(merging_bank)))
        fail("profile read outside the bank in work");

      start_occasions();
      drive_candidates();
      job_valid <= job_head != job_tail;
      job_skip  <= job_q_skip[job_head % MAX_OCC];
      job_bank  <= job_q_bank[job_head % MAX_OCC];
      job_desc  <= job_q_desc[job_head % MAX_OCC];
      rec_ready <= ($urandom % 100) < ready_pct;

      // End once every job is taken and the unit has been quiet for a while
      if (next_occ == occasions && job_head == job_tail && !rec_valid && !bank_busy[0] && !bank_busy[1])
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles == 200)
        all_done = 1'b1;
      if (now > 40000 * (occasions + 1)) begin
        fail("time-out");
        all_done = 1'b1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("profiles=%s", profile_file)
        || !$value$plusargs("out=%s", out_file)) begin
      $display("tb_merge: ERROR needs +stim, +profiles and +out");
      $finish;
    end
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_stimulus();
    out_fd = $fopen(out_file, "w");
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    peak_pending[0] = 1'b0;
    peak_pending[1] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    $display("tb_merge: reset released, rec_ready %0d %%, jitter %0d, seed %0d", ready_pct, jitter, seed);
    wait (all_done);

    if (user_pulses != user_records || slot_pulses != slot_records)
      fail($sformatf("count pulses %0d USER %0d SLOT against records %0d and %0d",
                     user_pulses, slot_pulses, user_records, slot_records));
    $fclose(out_fd);
    $display("tb_merge: %0d USER and %0d SLOT records, %0d cycles", user_records, slot_records, now);
    if (errors == 0)
      $display("tb_merge: run complete");
    else
      $display("tb_merge: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
