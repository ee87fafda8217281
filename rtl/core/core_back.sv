// Core back end

module core_back (
  input  logic        clk,
  input  logic        rst_n,

  // lane banks
  input  logic        bank_full,
  input  logic        bank_full_id,
  input  logic [63:0] bank_full_desc,
  output logic        bank_free,
  output logic        bank_free_id,

  // drain port
  output logic        drain_valid,
  output logic        drain_bank,
  output logic [4:0]  drain_beam,
  output logic [7:0]  drain_bin,
  input  logic        drain_out_valid,
  input  logic [17:0] drain_re,
  input  logic [17:0] drain_im,

  // skipped slots
  input  logic        skip_valid,
  input  logic [63:0] skip_desc,
  output logic        skip_ready,

  // registers
  input  logic [15:0] cfg_threshold,
  input  logic [15:0] cfg_sidelobe_ratio,
  input  logic [15:0] cfg_second_ratio,
  input  logic [3:0]  cfg_delay_window,
  input  logic [5:0]  cfg_second_guard,
  input  logic        cfg_delay_manual,
  input  logic        cfg_floor_average,
  input  logic        cfg_shift_manual,
  input  logic [3:0]  cfg_power_shift,

  // records
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_first,
  output logic [31:0] rec_word,
  output logic        user_count_inc,
  output logic        slot_count_inc
);

  // Event queue in arrival order

  localparam int EVENTS = 4;

  logic [65:0] event_entry [EVENTS];
  logic [1:0]  event_rd;
  logic [1:0]  event_wr;
  logic [2:0]  event_count;
  logic        event_pop;
  logic        event_skip;
  logic        event_lane_bank;
  logic [63:0] event_desc;
  logic [1:0]  event_push;

  // The lanes hold at most two occasions, so bank_full always finds room. Two
  // entries are kept for skips. A skipped slot waits in the unpacker while two
  // skips wait in the event queue, which holds the replay stream. skip_ready
  // counts a skip_valid of this cycle as waiting, because skip_count takes it
  // one cycle later.
  logic       skip_take;
  logic [1:0] skip_count;
  logic       take_skip;

  assign skip_ready = 3'(skip_count) + 3'(skip_valid) < 3'd2;
  assign skip_take  = skip_valid && skip_count != 2'd2;
  assign event_push = 2'(bank_full) + 2'(skip_take);
  assign {event_skip, event_lane_bank, event_desc} = event_entry[event_rd];

  // Queue the occasion ahead of a skip that arrives in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EVENTS; i++)
        event_entry[i] <= '0;
      event_rd    <= '0;
      event_wr    <= '0;
      event_count <= '0;
      skip_count  <= '0;
    end else begin
      if (bank_full)
        event_entry[event_wr] <= {1'b0, bank_full_id, bank_full_desc};
      if (skip_take)
        event_entry[event_wr + 2'(bank_full)] <= {1'b1, 1'b0, skip_desc};
      event_wr    <= event_wr + event_push;
      event_rd    <= event_rd + 2'(event_pop);
      event_count <= event_count + 3'(event_push) - 3'(event_pop);
      skip_count  <= skip_count + 2'(skip_take) - 2'(take_skip);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (skip_valid && !skip_take)
      $error("core_back: skipped slot arrived with two skips waiting");
    else if (event_count + 3'(event_push) - 3'(event_pop) > 3'(EVENTS))
      $error("core_back: event queue overflow");
  end
`endif

  // Merge jobs in record order

  localparam int JOBS = 4;

  logic [65:0] job_entry [JOBS];
  logic [1:0]  job_rd;
  logic [1:0]  job_wr;
  logic [2:0]  job_count;
  logic        job_push;
  logic [65:0] job_push_entry;
  logic        job_pop;
  logic        job_valid;
  logic        job_skip;
  logic        job_bank;
  logic [63:0] job_desc;

  assign job_valid = job_count != 3'd0;
  assign {job_skip, job_bank, job_desc} = job_entry[job_rd];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < JOBS; i++)
        job_entry[i] <= '0;
      job_rd    <= '0;
      job_wr    <= '0;
      job_count <= '0;
    end else begin
      if (job_push)
        job_entry[job_wr] <= job_push_entry;
      job_wr    <= job_wr + 2'(job_push);
      job_rd    <= job_rd + 2'(job_pop);
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  // Automatic delay window, guard and power shift from the bin count

  function automatic logic [3:0] auto_window(input logic [7:0] bin_count);
    if (bin_count <= 8'd17)      return 4'd8;
    else if (bin_count <= 8'd19) return 4'd7;
    else if (bin_count <= 8'd23) return 4'd6;
    else if (bin_count <= 8'd28) return 4'd5;
    else if (bin_count <= 8'd36) return 4'd4;
    else if (bin_count <= 8'd51) return 4'd3;
    else if (bin_count <= 8'd85) return 4'd2;
    else                         return 4'd1;
  endfunction

  function automatic logic [5:0] auto_guard(input logic [7:0] bin_count);
    if (bin_count <= 8'd17)       return 6'd16;
    else if (bin_count <= 8'd19)  return 6'd14;
    else if (bin_count <= 8'd20)  return 6'd13;
    else if (bin_count <= 8'd23)  return 6'd12;
    else if (bin_count <= 8'd24)  return 6'd11;
    else if (bin_count <= 8'd28)  return 6'd10;
    else if (bin_count <= 8'd30)  return 6'd9;
    else if (bin_count <= 8'd36)  return 6'd8;
    else if (bin_count <= 8'd39)  return 6'd7;
    else if (bin_count <= 8'd51)  return 6'd6;
    else if (bin_count <= 8'd56)  return 6'd5;
    else if (bin_count <= 8'd85)  return 6'd4;
    else if (bin_count <= 8'd102) return 6'd3;
    else                          return 6'd2;
  endfunction

  function automatic logic [3:0] auto_shift(input logic [7:0] bin_count);
    if (bin_count <= 8'd22)       return 4'd4;
    else if (bin_count <= 8'd45)  return 4'd5;
    else if (bin_count <= 8'd90)  return 4'd6;
    else if (bin_count <= 8'd181) return 4'd7;
    else                     return 4'd8;
  endfunction

  // Two-slot floor: one tag per occasion, decided when the drain starts

  logic        tag_valid [2];
  logic [8:0]  tag_ring [2];
  logic [11:0] tag_slot [2];
  logic [7:0]  tag_bins [2];
  logic [3:0]  tag_wset [2];
  logic        start_occ;
  logic [8:0]  start_ring;
  logic [11:0] start_slot;
  logic [7:0]  start_bins;
  logic [3:0]  start_wset;
  logic        start_clean;
  logic [8:0]  ring_after;
  logic [11:0] slot_step;
  logic        use_previous;

  assign start_occ    = event_desc[prach_pkg::D_OCC];
  assign start_ring   = event_desc[prach_pkg::D_RING +: 9];
  assign start_slot   = event_desc[prach_pkg::D_SLOT +: 12];
  assign start_bins   = event_desc[prach_pkg::D_BINS +: 8];
  assign start_wset   = event_desc[prach_pkg::D_WSET +: 4];
  assign start_clean  = event_desc[prach_pkg::D_FLAGS +: 4] == 4'd0;
  assign ring_after   = tag_ring[start_occ] == 9'(prach_pkg::RING_SLOTS - 1) ? 9'd0
                      : tag_ring[start_occ] + 9'd1;
  assign slot_step    = start_slot - tag_slot[start_occ];
  assign use_previous = cfg_floor_average && tag_valid[start_occ] && start_clean
                     && start_ring == ring_after && (slot_step == 12'd1 || slot_step == 12'd2)
                     && start_bins == tag_bins[start_occ] && start_wset == tag_wset[start_occ];

  // Drain sequencer

  // Occasions start on a 256-cycle grid, so every beam's data reaches the
  // IFFT on its frame boundary whatever the drain latency is.
  logic [7:0]  slot_bin;
  logic        running;
  logic [4:0]  seq_beam;
  logic [7:0]  seq_bins;
  logic        seq_lane_bank;
  logic        seq_bank;
  logic        next_bank;
  logic [1:0]  bank_busy;
  logic [15:0] threshold_bank [2];
  logic [15:0] ratio_bank [2];
  logic [15:0] second_bank [2];
  logic [3:0]  window_bank [2];
  logic [5:0]  guard_bank [2];
  logic [3:0]  shift_bank [2];
  logic        average_bank [2];
  logic        occasion_bank [2];
  logic        bank_done;
  logic        bank_done_id;
  logic        frame_end;
  logic        start_occasion;

  assign frame_end      = slot_bin == 8'hff;
  assign start_occasion = frame_end && (!running || seq_beam == 5'd31)
                       && event_count != 3'd0 && !event_skip
                       && !bank_busy[next_bank] && job_count < 3'(JOBS);
  assign take_skip      = !start_occasion && event_count != 3'd0 && event_skip
                       && job_count < 3'(JOBS);
  assign event_pop      = start_occasion || take_skip;
  assign job_push       = event_pop;
  assign job_push_entry = {event_skip, next_bank, event_desc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bin       <= '0;
      running        <= 1'b0;
      seq_beam       <= '0;
      seq_bins       <= '0;
      seq_lane_bank  <= 1'b0;
      seq_bank       <= 1'b0;
      next_bank      <= 1'b0;
      bank_busy      <= '0;
      for (int i = 0; i < 2; i++) begin
        threshold_bank[i] <= '0;
        ratio_bank[i]     <= '0;
        second_bank[i]    <= '0;
        window_bank[i]    <= 4'd1;
        guard_bank[i]     <= 6'd2;
        shift_bank[i]     <= 4'd8;
        average_bank[i]   <= 1'b0;
        occasion_bank[i]  <= 1'b0;
      end
    end else begin
      slot_bin <= slot_bin + 8'd1;

      if (bank_done)
        bank_busy[bank_done_id] <= 1'b0;

      if (start_occasion) begin
        running                   <= 1'b1;
        seq_beam                  <= '0;
        seq_bins                  <= start_bins;
        seq_lane_bank             <= event_lane_bank;
        seq_bank                  <= next_bank;
        next_bank                 <= !next_bank;
        bank_busy[next_bank]      <= 1'b1;
        threshold_bank[next_bank] <= cfg_threshold;
        ratio_bank[next_bank]     <= cfg_sidelobe_ratio;
        second_bank[next_bank]    <= cfg_second_ratio;
        window_bank[next_bank]    <= cfg_delay_manual ? cfg_delay_window : auto_window(start_bins);
        guard_bank[next_bank]     <= cfg_delay_manual ? cfg_second_guard : auto_guard(start_bins);
        shift_bank[next_bank]     <= cfg_shift_manual ? cfg_power_shift : auto_shift(start_bins);
        average_bank[next_bank]   <= use_previous;
        occasion_bank[next_bank]  <= event_desc[prach_pkg::D_OCC];
      end else if (frame_end && running) begin
        if (seq_beam == 5'd31)
          running <= 1'b0;
        seq_beam <= seq_beam + 5'd1;
      end
    end
  end

  // Take this slot into the tag of its occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        tag_valid[i] <= 1'b0;
        tag_ring[i]  <= '0;
        tag_slot[i]  <= '0;
        tag_bins[i]  <= '0;
        tag_wset[i]  <= '0;
      end
    end else if (start_occasion) begin
      tag_valid[start_occ] <= start_clean;
      tag_ring[start_occ]  <= start_ring;
      tag_slot[start_occ]  <= start_slot;
      tag_bins[start_occ]  <= start_bins;
      tag_wset[start_occ]  <= start_wset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_bank  <= 1'b0;
      drain_beam  <= '0;
      drain_bin   <= '0;
    end else begin
      drain_valid <= running && slot_bin < seq_bins;
      drain_bank  <= seq_lane_bank;
      drain_beam  <= seq_beam;
      drain_bin   <= slot_bin;
    end
  end

  // IFFT feed

  // The IFFT frame count starts with the first drain word after reset and then
  // runs freely; the drain latency is fixed, so later frames stay aligned.
  logic [7:0]  feed_pos;
  logic        feed_run;
  logic        feed_active;
  logic [4:0]  feed_beam;
  logic [4:0]  feed_next_beam;
  logic [7:0]  feed_bins;
  logic        feed_lane_bank;
  logic        feed_bank;
  logic        frame_start;
  logic        in_bank;

  assign frame_start = feed_pos == 8'd0 && drain_out_valid;
  assign in_bank     = feed_next_beam == 5'd0 ? seq_bank : feed_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_pos       <= '0;
      feed_run       <= 1'b0;
      feed_active    <= 1'b0;
      feed_beam      <= '0;
      feed_next_beam <= '0;
      feed_bins      <= '0;
      feed_lane_bank <= 1'b0;
      feed_bank      <= 1'b0;
      bank_free      <= 1'b0;
      bank_free_id   <= 1'b0;
    end else begin
      if (feed_run || drain_out_valid) begin
        feed_run <= 1'b1;
        feed_pos <= feed_pos + 8'd1;
      end

      if (feed_pos == 8'd0)
        feed_active <= drain_out_valid;

      if (frame_start) begin
        feed_beam      <= feed_next_beam;
        feed_next_beam <= feed_next_beam + 5'd1;
        if (feed_next_beam == 5'd0) begin
          feed_bins      <= seq_bins;
          feed_lane_bank <= seq_lane_bank;
          feed_bank      <= seq_bank;
        end
      end

      bank_free    <= feed_active && drain_out_valid && feed_beam == 5'd31
                   && feed_pos == feed_bins - 8'd1;
      bank_free_id <= feed_lane_bank;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (drain_out_valid && !frame_start && !(feed_active && feed_pos < feed_bins))
      $error("core_back: drain data outside its frame");
  end
`endif

  // Transform, profile and merge

  logic        ifft_valid;
  logic        ifft_bank;
  logic [4:0]  ifft_beam;
  logic [7:0]  ifft_pos;
  logic [17:0] ifft_re, ifft_im;

  core_ifft u_ifft (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_pos    (feed_pos),
    .in_valid  (frame_start),
    .in_bank   (in_bank),
    .in_beam   (feed_next_beam),
    .in_re     (drain_out_valid ? drain_re : 18'd0),
    .in_im     (drain_out_valid ? drain_im : 18'd0),
    .out_valid (ifft_valid),
    .out_bank  (ifft_bank),
    .out_beam  (ifft_beam),
    .out_pos   (ifft_pos),
    .out_re    (ifft_re),
    .out_im    (ifft_im)
  );

  logic        pow_valid;
  logic        pow_bank;
  logic [4:0]  pow_beam;
  logic [7:0]  pow_cell;
  logic [23:0] pow_value;

  core_power u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (ifft_valid),
    .in_bank     (ifft_bank),
    .in_beam     (ifft_beam),
    .in_pos      (ifft_pos),
    .in_re       (ifft_re),
    .in_im       (ifft_im),
    .shift_bank0 (shift_bank[0]),
    .shift_bank1 (shift_bank[1]),
    .out_valid   (pow_valid),
    .out_bank    (pow_bank),
    .out_beam    (pow_beam),
    .out_cell    (pow_cell),
    .out_power   (pow_value)
  );

  logic        cand_valid;
  logic        cand_bank;
  logic [4:0]  cand_beam;
  logic        cand_rank;
  logic        cand_report;
  logic [7:0]  cand_cell;
  logic [23:0] cand_p0;
  logic [23:0] cand_floor;
  logic        peak_done;
  logic        peak_done_bank;
  logic        prof_rd_en;
  logic        prof_rd_bank;
  logic [12:0] prof_rd_addr;
  logic [23:0] prof_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  // The floor outputs and the neighbour powers are probes for the testbench.
  core_profile u_profile (
    .clk                (clk),
    .rst_n              (rst_n),
    .wr_valid           (pow_valid),
    .wr_bank            (pow_bank),
    .wr_beam            (pow_beam),
    .wr_cell            (pow_cell),
    .wr_power           (pow_value),
    .threshold_bank0    (threshold_bank[0]),
    .threshold_bank1    (threshold_bank[1]),
    .second_ratio_bank0 (second_bank[0]),
    .second_ratio_bank1 (second_bank[1]),
    .guard_bank0        (guard_bank[0]),
    .guard_bank1        (guard_bank[1]),
    .average_bank0      (average_bank[0]),
    .average_bank1      (average_bank[1]),
    .occasion_bank0     (occasion_bank[0]),
    .occasion_bank1     (occasion_bank[1]),
    .floor_valid        (),
    .floor_bank         (),
    .floor_beam         (),
    .floor_own          (),
    .floor_used         (),
    .floor_threshold    (),
    .cand_valid         (cand_valid),
    .cand_bank          (cand_bank),
    .cand_beam          (cand_beam),
    .cand_rank          (cand_rank),
    .cand_report        (cand_report),
    .cand_cell          (cand_cell),
    .cand_pm            (),
    .cand_p0            (cand_p0),
    .cand_pp            (),
    .cand_floor         (cand_floor),
    .peak_done          (peak_done),
    .peak_done_bank     (peak_done_bank),
    .rd_en              (prof_rd_en),
    .rd_bank            (prof_rd_bank),
    .rd_addr            (prof_rd_addr),
    .rd_data            (prof_rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  core_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .cand_valid     (cand_valid),
    .cand_bank      (cand_bank),
    .cand_beam      (cand_beam),
    .cand_rank      (cand_rank),
    .cand_report    (cand_report),
    .cand_cell      (cand_cell),
    .cand_p0        (cand_p0),
    .cand_floor     (cand_floor),
    .peak_done      (peak_done),
    .peak_done_bank (peak_done_bank),
    .job_valid      (job_valid),
    .job_skip       (job_skip),
    .job_bank       (job_bank),
    .job_desc       (job_desc),
    .job_pop        (job_pop),
    .ratio_bank0    (ratio_bank[0]),
    .ratio_bank1    (ratio_bank[1]),
    .window_bank0   (window_bank[0]),
    .window_bank1   (window_bank[1]),
    .bank_done      (bank_done),
    .bank_done_id   (bank_done_id),
    .prof_rd_en     (prof_rd_en),
    .prof_rd_bank   (prof_rd_bank),
    .prof_rd_addr   (prof_rd_addr),
    .prof_rd_data   (prof_rd_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_first      (rec_first),
    .rec_word       (rec_word),
    .user_count_inc (user_count_inc),
    .slot_count_inc (slot_count_inc)
  );

endmodule
