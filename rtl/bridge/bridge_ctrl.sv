// Slot ring and SDRAM controller

module bridge_ctrl #(
  parameter int INIT_CYCLES  = 14_300,   // 100 us power-up wait at 7 ns
  parameter int READ_LATENCY = 7         // column command decision to read word in sd_dq_in
) (
  input  logic         clk,
  input  logic         rst_n,

  // lane fifo read ports
  input  logic [3:0]   lane_valid,
  output logic [3:0]   lane_ready,
  input  logic [135:0] lane_data,
  input  logic [39:0]  lane_count,    // lane L: frame end held in bit 10L+9, fill below

  // replay fifo write port
  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [32:0]  rp_data,
  input  logic [11:0]  rp_count,

  input  logic         core_in_reset,
  input  logic         fh_clock_lost,

  // release, one pulse per request seen
  input  logic         rel_valid,
  input  logic [8:0]   rel_index,
  input  logic         rel_line_busy,
  output logic         rel_done,

  // settings
  input  logic         cfg_capture,
  input  logic         cfg_burst_mode,
  input  logic         cfg_arm,
  input  logic         cfg_replay,
  input  logic [8:0]   cfg_burst_length,
  input  logic [10:0]  cfg_refresh_last,

  // status
  output logic [8:0]   st_in_use,
  output logic         st_burst_running,
  output logic         st_ring_full,
  output logic         st_init_done,
  output logic         ev_stored,
  output logic         ev_replayed,
  output logic [8:0]   ev_released,
  output logic         ev_dropped,
  output logic         ev_damaged,
  output logic         ev_release_error,

  // SDRAM command and data, registered once more in the I/O cells
  output logic         sd_cke,
  output logic         sd_cs_n,
  output logic [2:0]   sd_cmd,
  output logic [1:0]   sd_ba,
  output logic [12:0]  sd_a,
  output logic [31:0]  sd_dq_out,
  output logic         sd_dq_oe,
  output logic [3:0]   sd_dqm,
  input  logic [31:0]  sd_dq_in
);

  import prach_pkg::*;

  // SDRAM timing in 7 ns cycles
  localparam int T_RCD  = 3;    // 20 ns
  localparam int T_RP   = 3;    // 20 ns
  localparam int T_RAS  = 6;    // 42 ns
  localparam int T_WR   = 2;    // 14 ns
  localparam int T_RFC  = 10;   // 63 ns, rounded up to 70 ns
  localparam int T_MRD  = 2;    // 2 clocks

  localparam logic [2:0] CMD_MODE      = 3'b000;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_NOP       = 3'b111;

  // CAS latency 3, sequential, full page
  localparam logic [12:0] MODE_WORD = 13'h0037;

  localparam int BURST_WORDS = 64;
  localparam int REPLAY_DEPTH = 2048;
  localparam logic [8:0] RING_LAST = 9'(RING_SLOTS - 1);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_SOF   = 2'd1;
  localparam logic [1:0] KIND_EOF   = 2'd2;

  // ring arithmetic
  function automatic logic [8:0] ring_dist(input logic [8:0] first, input logic [8:0] last);
    logic [9:0] diff;
    diff = {1'b0, last} - {1'b0, first};
    if (last < first) diff = diff + 10'(RING_SLOTS);
    return diff[8:0];
  endfunction

  function automatic logic [22:0] entry_base(input logic [8:0] entry);
    return {entry, 14'd0} + {1'b0, entry, 13'd0};
  endfunction

  function automatic logic [22:0] region_offset(input logic [2:0] region);
    return 23'({region, 11'd0}) + 23'({region, 10'd0});
  endfunction

  // N clamped to the core's range, then the 12 N words of a lane region
  function automatic logic [7:0] bins_clamp(input logic [7:0] count);
    if (count < 8'(MIN_BINS)) return 8'(MIN_BINS);
    if (count > 8'(MAX_BINS)) return 8'(MAX_BINS);
    return count;
  endfunction

  function automatic logic [11:0] region_words(input logic [7:0] clamped);
    return {1'b0, clamped, 3'b000} + {2'b00, clamped, 2'b00};
  endfunction

  // ring registers
  logic [8:0] release_ptr, write_entry, replay_entry;
  logic [8:0] stored, replayed, mark;

  // signals shared between the writer, replay, release and engine
  typedef enum logic [2:0] { ENG_INIT, ENG_IDLE, ENG_BURST, ENG_REFRESH } eng_state_t;
  typedef enum logic [2:0] { INIT_FIRST, INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH0, INIT_REFRESH1, INIT_MODE, INIT_END } init_step_t;

  eng_state_t  eng_state;
  logic [13:0] init_count;
  logic        init_clear;
  logic        init_at_rfc, init_at_wait, init_at_rp, init_at_refresh, init_at_mode;
  logic [6:0]  eng_count;
  logic        write_issue, read_issue, read_cancel;
  logic        rel_busy;
  logic        read_job_active;
  logic [11:0] inflight;
  logic        inflight_zero;
  logic        job_write_active;
  logic [1:0]  job_lane;
  logic        burst_damage;
  logic        next_write;
  logic [1:0]  next_lane;
  logic [3:0]  next_write_lane, write_issue_lane, write_issued, write_granted;
  logic        close_now;
  logic        open_step;
  logic        ring_full, replay_pending, replay_above_mark, replay_below_mark;

  // lane heads
  logic [1:0]  head_kind  [4];
  logic [31:0] head_word  [4];
  logic [8:0]  head_count [4];
  logic [3:0]  head_end;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_kind[l]  = lane_data[34*l+32 +: 2];
      head_word[l]  = lane_data[34*l +: 32];
      head_count[l] = lane_count[10*l +: 9];
      head_end[l]   = lane_count[10*l+9];
    end
  end

  // --------------------------------------------------------------------------
  // slot writer

  typedef enum logic [1:0] { LANE_IDLE, LANE_FRAME, LANE_DONE } lane_state_t;

  lane_state_t lane_state [4];
  logic [11:0] lane_pos   [4];
  logic        lane_occ   [4];
  logic        lane_full  [4];
  logic [22:0] lane_addr  [4];
  logic [6:0]  lane_len   [4];
  logic [6:0]  lane_precharge [4];
  logic [11:0] lane_next_pos  [4];
  logic [11:0] lane_left      [4];
  logic [11:0] lane_next_left [4];
  logic        lane_region_end [4];

  logic        slot_open, slot_store, slot_closing, slot_settled, slot_ended;
  logic [11:0] slot_number;
  logic [7:0]  slot_bins;
  logic [11:0] slot_words;
  logic [7:0]  slot_clamped;
  logic        slot_damaged, slot_gap;
  logic [11:0] slot_gap_first, slot_gap_count;

  logic        last_sof_known;
  logic [11:0] last_sof, last_sof_next;
  logic        gap_sum_step, gap_last_step;
  logic        gap_missed, gap_store, gap_drop;
  logic [11:0] gap_diff, gap_diff_drop, gap_new_first, gap_count_sat;
  logic [12:0] gap_sum;
  logic        gap_pending;
  logic [11:0] gap_first, gap_count;
  logic [8:0]  burst_left;
  logic        burst_running;
  logic        burst_armed;

  logic [22:0] write_base;
  logic [1:0]  ctl_lane;

  logic lanes_done;
  assign lanes_done = lane_state[0] == LANE_DONE && lane_state[1] == LANE_DONE
                      && lane_state[2] == LANE_DONE && lane_state[3] == LANE_DONE;

  logic [3:0] lane_in_burst;
  logic [3:0] lane_burst_ok;

  // The control path serves one lane per cycle in four steps, each into
  // registers: pick the lane's head and state, judge them against the slot,
  // decide unless an event of the last cycles may have changed the outcome,
  // and act (pop the head and change the slot). ctl_pick and ctl_next are
  // one-hot copies of ctl_lane + 3 and ctl_lane + 1, the lanes of the pick
  // and the decision.
  logic [3:0] ctl_pick, ctl_next;
  logic [3:0] act_pop;
  logic       act_frame, act_done, act_join, act_open, act_end, act_close, act_damage, act_hold;
  logic       open_settle, closing_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_pick <= 4'b1000;
      ctl_next <= 4'b0010;
    end else begin
      ctl_pick <= {ctl_pick[2:0], ctl_pick[3]};
      ctl_next <= {ctl_next[2:0], ctl_next[3]};
    end
  end

  // Pick. A lane in a write burst, or about to get one, is left alone, and so
  // is a data word that waits for the engine. The head picked is then still
  // the same word when the lane acts three cycles later, because only the
  // lane's own turn and a write burst can pop it. The pick only selects the
  // lane's bits, and the judge decodes them.
  logic        pick_valid, pick_busy, pick_full, pick_store;
  logic [1:0]  pick_kind, pick_check;
  lane_state_t pick_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_busy  <= 1'b0;
      pick_full  <= 1'b0;
      pick_store <= 1'b0;
      pick_kind  <= KIND_DATA;
      pick_check <= '0;
      pick_state <= LANE_IDLE;
    end else begin
      pick_valid <= 1'b0;
      pick_busy  <= 1'b0;
      pick_full  <= 1'b0;
      pick_store <= slot_store;
      pick_kind  <= KIND_DATA;
      pick_check <= '0;
      pick_state <= LANE_IDLE;
      for (int l = 0; l < 4; l++) begin
        if (ctl_pick[l]) begin
          pick_valid <= lane_valid[l];
          pick_busy  <= lane_in_burst[l] || lane_burst_ok[l] || write_granted[l] || next_write_lane[l];
          pick_full  <= lane_full[l];
          pick_kind  <= head_kind[l];
          pick_check <= head_word[l][1:0];
          pick_state <= lane_state[l];
        end
      end
    end
  end

  // decode the picked head
  logic pick_sof, pick_data, pick_eof_ok, pick_waits;
  assign pick_sof    = pick_kind == KIND_SOF;
  assign pick_data   = pick_kind == KIND_DATA;
  assign pick_eof_ok = pick_kind == KIND_EOF && pick_check == 2'b11;
  assign pick_waits  = pick_data && pick_store && pick_state == LANE_FRAME && !pick_full;

  // Judge. Once a lane has ended its frame, an SOF on a lane that never
  // joined starts that lane's next frame. It closes the slot like the next SOF
  // of a lane that has ended, and stays at the head. A lane whose end word is
  // already in its FIFO counts as ended for the join (end_waiting), because
  // its last burst may still be under way when the next slot's SOF arrives on
  // a lane that missed this slot.
  logic end_waiting;

  logic judge_ready, judge_pop, judge_open, judge_join, judge_done, judge_close, judge_damage;
  logic others_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_ready  <= 1'b0;
      judge_pop    <= 1'b0;
      judge_open   <= 1'b0;
      judge_join   <= 1'b0;
      judge_done   <= 1'b0;
      judge_close  <= 1'b0;
      judge_damage <= 1'b0;
      others_busy  <= 1'b0;
    end else begin
      judge_ready <= pick_valid && !pick_busy && !pick_waits;

      // open a slot with the settings of this moment, or join it
      judge_open <= pick_sof && !slot_open && !fh_clock_lost;
      judge_join <= pick_sof && slot_open && pick_state == LANE_IDLE && !slot_ended && !end_waiting;
      judge_pop  <= !pick_sof || (slot_open ? pick_state == LANE_IDLE && !slot_ended && !end_waiting
                                            : !fh_clock_lost);

      // An SOF in a frame ends the frame and stays. A word other than data or
      // SOF ends it too, and only a good EOF of a full frame leaves the slot
      // undamaged.
      judge_done   <= pick_state == LANE_FRAME && !pick_data;
      judge_damage <= pick_state == LANE_FRAME
                      && (pick_sof || (pick_data ? slot_store : !pick_eof_ok || (slot_store && !pick_full)));

      // an SOF of the next slot closes this one, unless a lane in its frame
      // still has a word waiting
      judge_close <= pick_sof && slot_open && pick_state != LANE_FRAME
                     && (pick_state == LANE_DONE || slot_ended);
      others_busy <= 1'b0;
      for (int l = 0; l < 4; l++)
        if (lane_state[l] == LANE_FRAME && lane_valid[l]) others_busy <= 1'b1;
    end
  end

  // Decide. The judgment rests on the lane state of three cycles ago and the
  // slot state of two, so the lane waits for its next turn after any event
  // that may have changed them since: an open in the last four cycles, a lane
  // that ended in the last two, a close in the last three, a missing lane
  // just found, or a clock loss. The hold after a lane's end also covers the
  // cycles between the end of the last lane and slot_closing.
  logic ctl_wait, ctl_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_settle    <= 1'b0;
      closing_before <= 1'b0;
      ctl_wait       <= 1'b0;
    end else begin
      open_settle    <= open_step;
      closing_before <= slot_closing;
      ctl_wait       <= act_open || open_step || open_settle || act_end || slot_closing || closing_before;
    end
  end

  assign ctl_hold = !judge_ready || ctl_wait || act_hold || slot_closing || (slot_open && fh_clock_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_pop    <= '0;
      act_frame  <= 1'b0;
      act_done   <= 1'b0;
      act_join   <= 1'b0;
      act_open   <= 1'b0;
      act_end    <= 1'b0;
      act_close  <= 1'b0;
      act_damage <= 1'b0;
      act_hold   <= 1'b0;
    end else begin
      act_pop    <= !ctl_hold && judge_pop ? ctl_next : 4'b0000;
      act_frame  <= !ctl_hold && (judge_open || judge_join);
      act_done   <= !ctl_hold && judge_done;
      act_join   <= !ctl_hold && judge_join;
      act_open   <= !ctl_hold && judge_open;
      act_end    <= !ctl_hold && judge_done;
      act_close  <= !ctl_hold && judge_close && !others_busy;
      act_damage <= !ctl_hold && (judge_damage || (judge_close && !others_busy));
      act_hold   <= !ctl_hold && (judge_open || judge_done || (judge_close && !others_busy));
    end
  end

  // Compare every lane head with the open slot for a lane that joins
  logic [3:0] head_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) head_match <= '0;
    else for (int l = 0; l < 4; l++)
      head_match[l] <= head_word[l][23:12] == slot_number && head_word[l][7:0] == slot_bins;
  end

  // Register the burst candidates to shorten the scheduler path. They are one
  // cycle old, which is safe because a lane's own burst keeps the engine busy
  // far longer, and a close waits for the engine.
  //
  // A lane whose FIFO holds the end of its frame gets its burst with fewer
  // words than lane_len, so the last words go out and the end word reaches the
  // control path. The count and the end flag of a lane may still show its SOF
  // in the two cycles after the control path popped it, so neither starts a
  // burst from the cycle of the pop to the second cycle after it.
  logic [3:0] lane_enough, lane_end, pop_last, pop_before;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_burst_ok <= '0;
      lane_enough   <= '0;
      lane_end      <= '0;
      pop_last      <= '0;
      pop_before    <= '0;
      end_waiting   <= 1'b0;
    end else begin
      pop_last    <= act_pop;
      pop_before  <= pop_last;
      end_waiting <= 1'b0;
      for (int l = 0; l < 4; l++)
        if (lane_state[l] == LANE_FRAME && lane_end[l]) end_waiting <= 1'b1;
      for (int l = 0; l < 4; l++) begin
        lane_enough[l]   <= head_count[l] >= 9'(lane_len[l]) && !act_pop[l] && !pop_last[l] && !pop_before[l];
        lane_end[l]      <= head_end[l] && !act_pop[l] && !pop_last[l] && !pop_before[l];
        lane_burst_ok[l] <= slot_open && slot_store && slot_settled && !slot_closing
                           && lane_state[l] == LANE_FRAME && !lane_full[l]
                           && lane_valid[l] && head_kind[l] == KIND_DATA
                           && (lane_enough[l] || lane_end[l]) && !(job_write_active && job_lane == 2'(l));
      end
    end
  end

  logic       store_want;

  assign gap_count_sat = gap_sum[12] ? 12'hFFF : gap_sum[11:0];

  always_comb begin
    store_want = 1'b0;
    if (cfg_capture) begin
      if (!cfg_burst_mode) store_want = !slot_number[0];
      else store_want = burst_running || burst_armed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        lane_state[l] <= LANE_IDLE;
        lane_pos[l]   <= '0;
        lane_left[l]  <= '0;
        lane_occ[l]   <= 1'b0;
        lane_full[l]  <= 1'b0;
      end
      write_issued   <= '0;
      slot_open      <= 1'b0;
      slot_store     <= 1'b0;
      slot_closing   <= 1'b0;
      slot_settled   <= 1'b0;
      slot_ended     <= 1'b0;
      slot_number    <= '0;
      slot_bins      <= '0;
      slot_words     <= '0;
      slot_clamped   <= '0;
      slot_damaged   <= 1'b0;
      slot_gap       <= 1'b0;
      slot_gap_first <= '0;
      slot_gap_count <= '0;
      last_sof_known <= 1'b0;
      last_sof       <= '0;
      last_sof_next  <= '0;
      gap_sum_step   <= 1'b0;
      gap_last_step  <= 1'b0;
      gap_missed     <= 1'b0;
      gap_store      <= 1'b0;
      gap_drop       <= 1'b0;
      gap_diff       <= '0;
      gap_diff_drop  <= '0;
      gap_new_first  <= '0;
      gap_sum        <= '0;
      gap_pending    <= 1'b0;
      gap_first      <= '0;
      gap_count      <= '0;
      burst_left     <= '0;
      burst_running  <= 1'b0;
      burst_armed    <= 1'b0;
      ctl_lane       <= '0;
      ev_dropped     <= 1'b0;
      open_step      <= 1'b0;
    end else begin
      ctl_lane     <= ctl_lane + 2'd1;
      write_issued <= write_issue_lane;
      slot_settled <= slot_open && !open_step && !gap_sum_step && !gap_last_step;
      ev_dropped   <= 1'b0;
      open_step    <= 1'b0;

      // Decide on storing the new slot one cycle after its SOF, and work out its
      // gap fields over the two cycles after that. A close waits for them.
      gap_sum_step  <= open_step;
      gap_last_step <= gap_sum_step;

      // size the lane regions over the same two cycles
      if (open_step) slot_clamped <= bins_clamp(slot_bins);
      if (gap_sum_step) begin
        slot_words <= region_words(slot_clamped);
        for (int l = 0; l < 4; l++) lane_left[l] <= region_words(slot_clamped);
      end

      if (open_step) begin
        gap_missed     <= last_sof_known && slot_number != last_sof_next;
        gap_diff       <= slot_number - last_sof_next;
        gap_diff_drop  <= slot_number - last_sof;
        gap_new_first  <= gap_pending ? gap_first : last_sof_next;
        gap_store      <= store_want && !ring_full;
        gap_drop       <= store_want && ring_full;
        last_sof_known <= 1'b1;
        last_sof       <= slot_number;
        last_sof_next  <= slot_number + 12'd1;

        if (cfg_burst_mode && cfg_capture) begin
          if (burst_running) begin
            burst_left    <= burst_left - 9'd1;
            burst_running <= burst_left != 9'd1;
          end else if (burst_armed) begin
            burst_left    <= cfg_burst_length == 0 ? 9'd0 : cfg_burst_length - 9'd1;
            burst_running <= cfg_burst_length > 9'd1;
            burst_armed   <= 1'b0;
          end
        end

        // a full ring drops the slot and counts it as missed
        slot_store <= store_want && !ring_full;
        ev_dropped <= store_want && ring_full;

        // Start the lane regions here rather than at the SOF, which is on the
        // longest path. Nothing reads them before the slot settles.
        for (int l = 0; l < 4; l++) begin
          lane_pos[l]  <= '0;
          lane_occ[l]  <= 1'b0;
          lane_full[l] <= 1'b0;
        end
      end

      // add the numbers missed since the last SOF, and the dropped slot itself
      if (gap_sum_step) begin
        if (gap_drop) gap_sum <= {1'b0, gap_count} + (gap_missed ? {1'b0, gap_diff_drop} : 13'd1);
        else gap_sum <= {1'b0, gap_count} + (gap_missed ? {1'b0, gap_diff} : 13'd0);
      end

      if (gap_last_step) begin
        if (gap_store) begin
          slot_gap       <= gap_pending || gap_missed;
          slot_gap_first <= (gap_pending || gap_missed) ? gap_new_first : 12'd0;
          slot_gap_count <= (gap_pending || gap_missed) ? gap_count_sat : 12'd0;
          gap_pending    <= 1'b0;
          gap_first      <= '0;
          gap_count      <= '0;
        end else if (gap_missed || gap_drop) begin
          gap_pending <= 1'b1;
          gap_first   <= (gap_pending || gap_missed) ? gap_new_first : slot_number;
          gap_count   <= gap_count_sat;
        end
      end

      if (cfg_arm && !burst_running) burst_armed <= 1'b1;

      // flag a masked word written by the engine
      if (burst_damage) slot_damaged <= 1'b1;

      // close on clock loss, or once every lane is done
      if (slot_open && !slot_closing
          && (fh_clock_lost || lanes_done)) begin
        slot_closing <= 1'b1;
        if (fh_clock_lost) slot_damaged <= 1'b1;
      end

      if (close_now) begin
        slot_open    <= 1'b0;
        slot_store   <= 1'b0;
        slot_closing <= 1'b0;
        slot_damaged <= 1'b0;
        slot_ended   <= 1'b0;
        for (int l = 0; l < 4; l++) lane_state[l] <= LANE_IDLE;
      end else begin
        // open a slot with the settings of this moment
        if (act_open) begin
          slot_open    <= 1'b1;
          slot_number  <= head_word[ctl_lane][23:12];
          slot_bins    <= head_word[ctl_lane][7:0];
          slot_damaged <= 1'b0;
          slot_store   <= 1'b0;
          open_step    <= 1'b1;
        end

        // a lane that joins with another number or bin count
        if (act_damage || (act_join && (head_match & act_pop) == '0)) slot_damaged <= 1'b1;
        if (act_end) slot_ended <= 1'b1;

        // the lanes that never sent a frame are missing
        if (act_close) begin
          slot_closing <= 1'b1;
        end

        if (act_frame) lane_state[ctl_lane] <= LANE_FRAME;
        if (act_done) lane_state[ctl_lane] <= LANE_DONE;
      end

      // Advance a lane's write position in the cycle after its burst is
      // issued. Nothing uses it before the burst ends.
      for (int l = 0; l < 4; l++) begin
        if (write_issued[l]) begin
          if (lane_region_end[l]) begin
            lane_pos[l]  <= '0;
            lane_left[l] <= slot_words;
            lane_occ[l]  <= 1'b1;
            if (lane_occ[l]) lane_full[l] <= 1'b1;
          end else begin
            lane_pos[l]  <= lane_next_pos[l];
            lane_left[l] <= lane_next_left[l];
          end
        end
      end
    end
  end

  // Register the lane burst addresses ahead of use. The words left in the
  // region are kept beside the position, so the length and the region end
  // are bit tests rather than a subtraction and a compare.
  always_ff @(posedge clk) begin
    write_base <= entry_base(write_entry);
    for (int l = 0; l < 4; l++) begin
      lane_addr[l] <= write_base + region_offset({lane_occ[l], 2'(l)}) + 23'(lane_pos[l]);
      lane_len[l]  <= lane_left[l][11:6] != 6'd0 ? 7'(BURST_WORDS) : 7'(lane_left[l]);
      lane_next_pos[l]   <= lane_pos[l] + 12'(lane_len[l]);
      lane_next_left[l]  <= lane_left[l] - 12'(lane_len[l]);
      lane_region_end[l] <= lane_left[l][11:7] == 5'd0 && (!lane_left[l][6] || lane_left[l][5:0] == 6'd0);
      // precharge after write recovery, never before tRAS
      lane_precharge[l] <= (T_RAS > T_RCD + T_WR - 1 && lane_len[l] <= 7'(T_RAS - T_RCD - T_WR + 1))
                           ? 7'(T_RAS) : lane_len[l] + 7'(T_RCD + T_WR - 1);
    end
  end

  // --------------------------------------------------------------------------
  // metadata of the ring entries

  logic        meta_we;
  logic [45:0] meta_wdata, meta_rdata;
  logic        meta_re;

  assign meta_we    = close_now && slot_store;
  assign meta_wdata = {slot_number, slot_bins, slot_damaged | burst_damage | fh_clock_lost,
                       slot_gap, slot_gap_first, slot_gap_count};

  // A read never needs the word written in the same cycle, since an entry is
  // replayed only after the cycle that closes it. The block RAM's own output
  // register takes the place of a fabric flop after it, because its clock to
  // output and the route to the fabric fill most of the period.
  lib_ram_1clk #(.W(46), .AW(9), .READ_OLD(1'b0), .OUTPUT_REG(1'b1)) u_meta (
    .clk     (clk),
    .wr_en   (meta_we),
    .wr_addr (write_entry),
    .wr_data (meta_wdata),
    .rd_en   (meta_re),
    .rd_addr (replay_entry),
    .rd_data (meta_rdata)
  );

  // --------------------------------------------------------------------------
  // replay sequencer

  typedef enum logic [2:0] { REPLAY_IDLE, REPLAY_META, REPLAY_HEADER0, REPLAY_HEADER1, REPLAY_SETTLE,
                             REPLAY_SETTLE2, REPLAY_DATA } replay_state_t;

  replay_state_t replay_state;
  logic [8:0]  replay_current;
  logic [22:0] replay_base;
  logic [2:0]  replay_region;
  logic [11:0] replay_pos;
  logic [11:0] replay_words;
  logic [7:0]  replay_clamped;
  logic [22:0] replay_addr;
  logic [6:0]  replay_len;
  logic [6:0]  replay_precharge;
  logic [11:0] replay_next_pos;
  logic [11:0] replay_left, replay_next_left;
  logic        replay_region_end;
  logic        replay_flag;
  logic        replay_kill, replay_stop;
  logic        hold;
  logic [10:0] quiet;
  logic        quiet_done;
  logic        header_push;
  logic [32:0] header_word;
  logic        advance;
  logic        rewind;
  logic        replay_room;
  logic        read_words_pending;
  logic [45:0] meta;

  localparam int QUIET_CYCLES = 1024;

  // The room test is one cycle old, which only errs on the safe side. It
  // keeps one word more than a burst free, because a word in rp_data has left
  // the in-flight count and is not yet in rp_count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) replay_room <= 1'b0;
    else replay_room <= {1'b0, rp_count} + 13'(inflight) <= 13'(REPLAY_DEPTH - BURST_WORDS - 1);
  end

  // Test the start of the next slot a cycle ahead. The tested state was idle
  // then, so no read could start or return a word in between, and the count
  // keeps one word more free for a word pushed in that cycle. A core reset
  // or hold ends the replay state in any cycle anyway.
  logic replay_start_ok;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) replay_start_ok <= 1'b0;
    else replay_start_ok <= replay_state == REPLAY_IDLE && !hold && cfg_replay && replay_pending
                            && !read_words_pending && !rel_busy && !read_job_active
                            && rp_count <= 12'(REPLAY_DEPTH - 3);
  end

  always_ff @(posedge clk) begin
    replay_base <= entry_base(replay_current);
    replay_addr <= replay_base + region_offset(replay_region) + 23'(replay_pos);
    replay_len  <= replay_left[11:6] != 6'd0 ? 7'(BURST_WORDS) : 7'(replay_left);
    replay_next_pos   <= replay_pos + 12'(replay_len);
    replay_next_left  <= replay_left - 12'(replay_len);
    replay_region_end <= replay_left[11:7] == 5'd0 && (!replay_left[6] || replay_left[5:0] == 6'd0);
    // precharge ends the read burst, never before tRAS
    replay_precharge <= (T_RAS > T_RCD && replay_len <= 7'(T_RAS - T_RCD)) ? 7'(T_RAS) : replay_len + 7'(T_RCD);
  end

  assign meta_re = replay_state == REPLAY_IDLE;

  // The output register follows the read of the last idle cycle one cycle
  // later and holds it until the cycle after the next idle state.
  assign meta = meta_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_state   <= REPLAY_IDLE;
      replay_current <= '0;
      replay_region  <= '0;
      replay_pos     <= '0;
      replay_left    <= '0;
      replay_words   <= '0;
      replay_clamped <= '0;
      replay_flag    <= 1'b0;
      hold           <= 1'b0;
      quiet          <= '0;
      quiet_done     <= 1'b0;
    end else begin
      // Hold replay from a core reset until the report link has been quiet.
      // quiet_done is quiet == QUIET_CYCLES, kept as a flop for the rewind.
      if (core_in_reset) begin
        hold       <= 1'b1;
        quiet      <= '0;
        quiet_done <= 1'b0;
      end else if (hold) begin
        if (rel_busy || rel_line_busy || !inflight_zero || read_job_active) begin
          quiet      <= '0;
          quiet_done <= 1'b0;
        end else if (!quiet_done) begin
          quiet      <= quiet + 11'd1;
          quiet_done <= quiet == 11'(QUIET_CYCLES - 1);
        end
        if (rewind) hold <= 1'b0;
      end

      case (replay_state)
        REPLAY_IDLE: begin
          if (replay_start_ok && !rel_busy && !core_in_reset) begin
            replay_state   <= REPLAY_META;
            replay_current <= replay_entry;
          end
        end
        REPLAY_META: begin
          replay_state <= REPLAY_HEADER0;
          replay_flag  <= replay_below_mark;
        end
        REPLAY_HEADER0: begin
          replay_state   <= REPLAY_HEADER1;
          replay_clamped <= bins_clamp(meta[33:26]);
        end
        REPLAY_HEADER1: begin
          replay_state  <= REPLAY_SETTLE;
          replay_region <= '0;
          replay_pos    <= '0;
          replay_words  <= region_words(replay_clamped);
          replay_left   <= region_words(replay_clamped);
        end
        // wait for the registered address, length and precharge of the first burst
        REPLAY_SETTLE: begin
          if (replay_stop) replay_state <= REPLAY_IDLE;
          else replay_state <= REPLAY_SETTLE2;
        end
        REPLAY_SETTLE2: begin
          if (replay_stop) replay_state <= REPLAY_IDLE;
          else replay_state <= REPLAY_DATA;
        end
        default: begin
          if (read_issue) begin
            if (replay_region_end) begin
              replay_pos <= '0;
              replay_left <= replay_words;
              replay_region <= replay_region + 3'd1;
              if (replay_region == 3'd7) replay_state <= REPLAY_IDLE;
            end else begin
              replay_pos <= replay_next_pos;
              replay_left <= replay_next_left;
            end
          end else if (replay_stop) begin
            replay_state <= REPLAY_IDLE;
          end
        end
      endcase

      if (core_in_reset || hold) replay_state <= REPLAY_IDLE;
    end
  end

  // The header pair is never split, so a kill stops the replay at a burst boundary.
  assign advance     = replay_state == REPLAY_HEADER0;
  assign header_push = replay_state == REPLAY_HEADER0 || replay_state == REPLAY_HEADER1;
  always_comb begin
    if (replay_state == REPLAY_HEADER0)
      header_word = {1'b1, replay_current, meta[24], replay_flag, meta[25], meta[45:34], meta[33:26]};
    else
      header_word = {1'b1, meta[23:12], meta[11:0], 8'd0};
  end

  // --------------------------------------------------------------------------
  // release: check the index, then free one entry per cycle up to it

  typedef enum logic [2:0] { REL_IDLE, REL_OFFSET, REL_DISTANCE, REL_CHECK, REL_WALK, REL_DONE } rel_state_t;

  rel_state_t  rel_state;
  logic [8:0]  rel_entry;
  logic [9:0]  rel_offset;
  logic [8:0]  rel_distance;
  logic [8:0]  rel_sent;
  logic        rel_entry_ok;
  logic        rel_in_range;
  logic        rel_step;
  logic        header_busy;
  logic        read_before_column;

  // A release starts after a header pair in progress, and each step waits
  // outside the window between a read's activate and its column command, whose
  // occupancy test is registered. No close, header or rewind runs meanwhile.
  assign header_busy = replay_state == REPLAY_META || replay_state == REPLAY_HEADER0
                       || replay_state == REPLAY_HEADER1;

  assign rel_busy = rel_state != REL_IDLE || rel_valid;
  assign rel_done = rel_state == REL_DONE;
  assign rel_step = rel_state == REL_WALK && rel_in_range && !read_before_column;

  // Take the held ring index of a release request. These are the only flops
  // that read rel_index, and the crossing table names this block by its line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rel_entry <= '0;
    else if (rel_state == REL_IDLE && rel_valid) rel_entry <= rel_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_state        <= REL_IDLE;
      rel_offset       <= '0;
      rel_distance     <= '0;
      rel_sent         <= '0;
      rel_entry_ok     <= 1'b0;
      rel_in_range     <= 1'b0;
      ev_release_error <= 1'b0;
    end else begin
      ev_release_error <= 1'b0;
      case (rel_state)
        REL_IDLE: if (rel_valid) rel_state <= REL_OFFSET;
        REL_OFFSET: if (!header_busy) begin
          rel_offset   <= {1'b0, rel_entry} - {1'b0, release_ptr};
          rel_sent     <= replay_above_mark ? replayed : mark;
          rel_entry_ok <= rel_entry <= RING_LAST;
          rel_state    <= REL_DISTANCE;
        end
        REL_DISTANCE: begin
          rel_distance <= rel_offset[9] ? rel_offset[8:0] + 9'(RING_SLOTS) : rel_offset[8:0];
          rel_state    <= REL_CHECK;
        end
        // only an entry sent to the core at least once can be released
        REL_CHECK: begin
          rel_in_range <= rel_entry_ok && rel_distance < rel_sent;
          rel_state    <= REL_WALK;
        end
        REL_WALK: begin
          if (!rel_in_range) begin
            ev_release_error <= 1'b1;
            rel_state        <= REL_DONE;
          end else if (rel_step && release_ptr == rel_entry) begin
            rel_state <= REL_DONE;
          end
        end
        default: rel_state <= REL_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // ring counters: rewind or a release step, then the writer and replay steps

  function automatic logic [8:0] ring_next(input logic [8:0] entry);
    return entry == RING_LAST ? 9'd0 : entry + 9'd1;
  endfunction

  logic replayed_low, mark_zero, reads_blocked;
  assign replayed_low = replayed[8:1] == 8'd0;
  assign mark_zero    = mark == 9'd0;

  // A step that frees the entry under replay, or one not yet replayed again,
  // stops the replay.
  assign replay_kill = rel_step && replayed_low;

  // End the replay state a cycle after the step. No read starts during a
  // release, so nothing is issued in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) replay_stop <= 1'b0;
    else replay_stop <= replay_kill;
  end

  // The walk starts three cycles after the request, so a read held by the
  // flag of the cycle before is in time.
  assign reads_blocked = rel_busy;
  assign rewind      = hold && !core_in_reset && quiet_done && !rel_busy
                       && inflight_zero && !read_job_active;
  // A close waits for a write burst and for the gap fields, and is registered.
  // No write burst starts while the slot is closing, so nothing changes in the
  // cycle between the decision and the close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) close_now <= 1'b0;
    else close_now <= slot_closing && !close_now && !job_write_active && !gap_sum_step && !gap_last_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ptr  <= '0;
      write_entry  <= '0;
      replay_entry <= '0;
      stored       <= '0;
      replayed     <= '0;
      mark         <= '0;
      ev_stored    <= 1'b0;
      ev_replayed  <= 1'b0;
      ev_released  <= '0;
      ev_damaged   <= 1'b0;
    end else begin
      ev_stored   <= close_now && slot_store;
      ev_damaged  <= close_now && slot_store && meta_wdata[25];
      ev_replayed <= advance;
      ev_released <= 9'(rel_step);

      if (close_now && slot_store) write_entry <= ring_next(write_entry);

      // A header never meets a rewind or a release step. The sums come from
      // the registers alone, so the decisions only steer the selection.
      if (close_now && slot_store) stored <= stored + 9'd1;
      if (rewind) begin
        mark         <= replay_above_mark ? replayed : mark;
        replayed     <= '0;
        replay_entry <= release_ptr;
      end else if (rel_step) begin
        release_ptr <= ring_next(release_ptr);
        // a close may meet a release step, and then the count stays
        stored      <= (close_now && slot_store) ? stored : stored - 9'd1;
        if (!mark_zero) mark <= mark - 9'd1;
        if (replayed[0] || !replayed_low) replayed <= replayed - 9'd1;
        if (replayed == 9'd0) replay_entry <= ring_next(release_ptr);
      end else if (advance) begin
        replayed     <= replayed + 9'd1;
        replay_entry <= ring_next(replay_entry);
      end
    end
  end

  // Compare the counters a cycle late. A release stays busy for a cycle after
  // its last step, and a close or header is followed by idle cycles, so every
  // user sees settled flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_full         <= 1'b0;
      replay_pending    <= 1'b0;
      replay_above_mark <= 1'b0;
      replay_below_mark <= 1'b0;
      st_in_use         <= '0;
    end else begin
      ring_full         <= stored == 9'(RING_SLOTS);
      replay_pending    <= replayed != stored;
      replay_above_mark <= replayed > mark;
      replay_below_mark <= replayed < mark;
      st_in_use         <= stored + 9'(slot_open && slot_store);
    end
  end

  assign st_ring_full     = ring_full;
  assign st_burst_running = burst_left != 0;

  // --------------------------------------------------------------------------
  // command engine

  init_step_t  init_step;
  logic        job_write;
  logic [10:0] job_addr;
  logic [6:0]  job_len;
  logic [6:0]  job_last_word, job_end_early;
  logic        at_column, at_terminate, at_precharge, at_end;
  logic        at_first_word, at_last_word;
  logic [6:0]  job_last_early;
  logic [8:0]  job_entry;
  logic [6:0]  job_precharge_early;
  logic        job_cancel;
  logic [10:0] refresh_timer;
  logic        refresh_due;
  logic [1:0]  write_pick;
  logic        write_pick_valid;
  logic [1:0]  write_last;

  // command registers and the pins' value while the domain is in reset
  logic       cmd_cke, cmd_cs_n, running;
  logic [2:0] cmd_code;
  logic       sdram_started;

  // Set once the part is initialised and cleared only by configuration, so a
  // later reset knows that the part may be in a burst.
  initial sdram_started = 1'b0;
  always_ff @(posedge clk) if (st_init_done) sdram_started <= 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  // A burst of a running part would wrap in its row while the domain is held,
  // so BURST TERMINATE is sent throughout the reset. A part that was never
  // initialised sees CKE low and no command.
  assign sd_cke  = running ? cmd_cke : sdram_started;
  assign sd_cs_n = running ? cmd_cs_n : !sdram_started;
  assign sd_cmd  = running ? cmd_code : (sdram_started ? CMD_TERMINATE : CMD_NOP);

  // eng_idle, job_write_active and read_job_active are flops that follow
  // eng_state, so the issue decision starts from single registers.
  logic eng_idle;
  assign st_init_done     = eng_state != ENG_INIT;

  // a read between its activate and its column command, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_before_column <= 1'b0;
    else if (read_issue) read_before_column <= 1'b1;
    else if (at_column) read_before_column <= 1'b0;
  end

  // Pick round robin over the lanes with a burst ready. The lanes that come
  // before each lane are kept as masks with write_last, so the pick is one
  // level of masking and the next job's fields an and-or of the lanes.
  function automatic logic [15:0] lanes_ahead(input logic [1:0] last);
    logic [15:0] ahead;
    for (int l = 0; l < 4; l++)
      for (int m = 0; m < 4; m++)
        ahead[4*l + m] = 2'(2'(m) - last - 2'd1) < 2'(2'(l) - last - 2'd1);
    return ahead;
  endfunction

  logic [15:0] write_ahead;
  logic [3:0]  write_grant;

  always_comb begin
    write_pick = write_last;
    for (int l = 0; l < 4; l++) begin
      write_grant[l] = lane_burst_ok[l] && (lane_burst_ok & write_ahead[4*l +: 4]) == 4'd0;
      if (write_grant[l]) write_pick = 2'(l);
    end
    write_pick_valid = lane_burst_ok != 4'd0;
  end

  // Choose the next job two cycles ahead from registered candidates: grant
  // a lane, then form the job's fields from the registered grant. The engine
  // checks only the cheap live conditions when it is idle.
  logic        write_granted_any;
  logic [1:0]  write_granted_lane;
  logic        next_read;
  logic [22:0] next_addr;
  logic [6:0]  next_len;
  logic [6:0]  next_precharge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_granted      <= '0;
      write_granted_any  <= 1'b0;
      write_granted_lane <= '0;
    end else begin
      write_granted      <= write_grant;
      write_granted_any  <= write_pick_valid;
      write_granted_lane <= write_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_write      <= 1'b0;
      next_write_lane <= '0;
      next_read       <= 1'b0;
      next_lane       <= '0;
      next_addr       <= '0;
      next_len        <= '0;
      next_precharge  <= '0;
    end else begin
      next_write      <= write_granted_any;
      next_write_lane <= write_granted;
      // A release step can stop the replay in any cycle of its walk, so no
      // read starts while a release is in progress. The hold and the release
      // are taken a cycle early, as they were the cycle before the issue. A
      // read is never next while a write is, so the issue needs no priority.
      next_read  <= replay_state == REPLAY_DATA && replay_room && !reads_blocked && !hold && !core_in_reset
                    && !write_granted_any;
      next_lane  <= write_granted_lane;
      next_addr      <= write_granted_any ? '0 : replay_addr;
      next_len       <= write_granted_any ? '0 : replay_len;
      next_precharge <= write_granted_any ? '0 : replay_precharge;
      for (int l = 0; l < 4; l++) begin
        if (write_granted[l]) begin
          next_addr      <= lane_addr[l];
          next_len       <= lane_len[l];
          next_precharge <= lane_precharge[l];
        end
      end
    end
  end

  // The masks follow write_last a cycle later, which the next pick never
  // sees, since the engine is busy with the burst just issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_ahead <= lanes_ahead(2'd0);
    else write_ahead <= lanes_ahead(write_last);
  end

  // A lane in a write burst is flagged from the issue on, as job_write_active
  // and job_lane would show it, but from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_in_burst <= '0;
    else for (int l = 0; l < 4; l++) begin
      if (write_issue) lane_in_burst[l] <= next_lane == 2'(l);
      else if (at_end) lane_in_burst[l] <= 1'b0;
    end
  end

  // A slot takes write bursts while it is open, not closing and past its
  // open step. The flag is formed a cycle ahead from the events that change
  // those three.
  logic slot_writable;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) slot_writable <= 1'b0;
    else slot_writable <= slot_open && !slot_closing && !close_now && !act_open && !act_close
                          && !fh_clock_lost && !lanes_done;
  end

  // A read is next only while the replay was in its data state a cycle
  // before with no core reset or hold, and only a core reset can end that
  // state in the cycle after, so the read checks core_in_reset alone.
  assign write_issue = eng_idle && !refresh_due && next_write && slot_writable;
  always_comb begin
    for (int l = 0; l < 4; l++)
      write_issue_lane[l] = eng_idle && !refresh_due && next_write_lane[l] && slot_writable;
  end
  assign read_issue  = eng_idle && !refresh_due && next_read && !core_in_reset;

  // Test whether the entry under replay is still stored, in three registered
  // stages. A release step waits while a read sits between activate and column
  // command, and a step in the issue cycle that frees the entry kills the read.
  logic       job_entry_stored;
  logic [9:0] current_offset;
  logic [8:0] current_distance;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_offset   <= '0;
      current_distance <= '0;
      job_entry_stored <= 1'b0;
    end else begin
      current_offset   <= {1'b0, replay_current} - {1'b0, release_ptr};
      current_distance <= current_offset[9] ? current_offset[8:0] + 9'(RING_SLOTS) : current_offset[8:0];
      job_entry_stored <= current_distance < stored;
    end
  end

  // Mark the column, terminate, precharge and last cycles of a burst one cycle
  // ahead, so the command registers see single flops. No event falls on the
  // first cycle of a burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_column     <= 1'b0;
      at_first_word <= 1'b0;
      at_last_word  <= 1'b0;
      at_terminate  <= 1'b0;
      at_precharge  <= 1'b0;
      at_end        <= 1'b0;
    end else begin
      at_column     <= eng_state == ENG_BURST && eng_count == 7'(T_RCD - 1);
      at_first_word <= eng_state == ENG_BURST && eng_count == 7'(T_RCD - 2);
      at_last_word  <= eng_state == ENG_BURST && eng_count == job_last_early;
      at_terminate  <= eng_state == ENG_BURST && job_write && eng_count == job_last_word;
      at_precharge  <= eng_state == ENG_BURST && eng_count == job_precharge_early;
      at_end        <= eng_state == ENG_BURST && eng_count == job_end_early;
    end
  end

  // Compare the init count a cycle ahead, so each step sees one flop. Each
  // flag is init_count == its value, and a step that clears the count clears
  // the flags with it.
  assign init_clear = eng_state == ENG_INIT
                      && ((init_step == INIT_FIRST && sdram_started && init_at_rfc)
                          || (init_step == INIT_WAIT && init_at_wait)
                          || (init_step == INIT_PRECHARGE && init_at_rp)
                          || ((init_step == INIT_REFRESH0 || init_step == INIT_REFRESH1) && init_at_refresh));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_at_rfc     <= T_RFC == 0;
      init_at_wait    <= INIT_CYCLES == 0;
      init_at_rp      <= T_RP == 1;
      init_at_refresh <= T_RFC == 1;
      init_at_mode    <= T_MRD == 1;
    end else if (init_clear) begin
      init_at_rfc     <= T_RFC == 0;
      init_at_wait    <= INIT_CYCLES == 0;
      init_at_rp      <= T_RP == 1;
      init_at_refresh <= T_RFC == 1;
      init_at_mode    <= T_MRD == 1;
    end else begin
      init_at_rfc     <= init_count == 14'(T_RFC - 1);
      init_at_wait    <= init_count == 14'(INIT_CYCLES - 1);
      init_at_rp      <= init_count == 14'(T_RP - 2);
      init_at_refresh <= init_count == 14'(T_RFC - 2);
      init_at_mode    <= init_count == 14'(T_MRD - 2);
    end
  end

  logic [3:0] burst_lane, burst_take;
  logic       burst_miss;
  logic       data_phase;
  logic       data_phase_q;
  assign data_phase = data_phase_q;

  // A write burst pops its lane on the head's kind alone, and the lane in its
  // data phase comes from a register. The FIFO ignores a pop while it is
  // empty, and the mask and the damaged flag look at lane_valid too.
  // burst_lane is one-hot during a write's data phase and zero otherwise, so
  // a miss is a test of each lane on its own.
  always_comb begin
    burst_miss = 1'b0;
    for (int l = 0; l < 4; l++) begin
      burst_take[l] = burst_lane[l] && lane_valid[l] && head_kind[l] == KIND_DATA;
      lane_ready[l] = act_pop[l] || (burst_lane[l] && head_kind[l] == KIND_DATA);
      if (burst_lane[l] && !(lane_valid[l] && head_kind[l] == KIND_DATA)) burst_miss = 1'b1;
    end
  end

  // A masked word marks the slot a cycle later, which is still before the
  // close, since a close waits for the write burst to end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) burst_damage <= 1'b0;
    else burst_damage <= burst_miss;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_state     <= ENG_INIT;
      eng_idle      <= 1'b0;
      job_write_active <= 1'b0;
      read_job_active  <= 1'b0;
      init_step     <= INIT_FIRST;
      eng_count     <= '0;
      init_count    <= '0;
      data_phase_q  <= 1'b0;
      burst_lane    <= '0;
      job_last_word <= '0;
      job_last_early <= '0;
      job_end_early <= '0;
      job_write     <= 1'b0;
      job_addr      <= '0;
      job_len       <= '0;
      job_lane      <= '0;
      job_entry     <= '0;
      job_precharge_early <= '0;
      job_cancel    <= 1'b0;
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
      write_last    <= '0;
      cmd_cke       <= 1'b0;
      cmd_cs_n      <= 1'b1;
      cmd_code      <= CMD_NOP;
      sd_ba         <= '0;
      sd_a          <= '0;
      sd_dq_out     <= '0;
      sd_dq_oe      <= 1'b0;
      sd_dqm        <= 4'hF;
    end else begin
      cmd_cke   <= 1'b1;
      cmd_cs_n  <= 1'b0;
      cmd_code  <= CMD_NOP;
      sd_dq_oe  <= 1'b0;
      eng_count  <= eng_count + 7'd1;
      init_count <= init_count + 14'd1;

      // mask every write cycle outside the lane's words, up to the precharge
      sd_dqm <= {4{job_write_active && burst_take == '0}};

      // the data phase runs from the column command to the last word
      if (at_first_word) begin
        data_phase_q <= 1'b1;
        for (int l = 0; l < 4; l++) burst_lane[l] <= job_write && job_lane == 2'(l);
      end
      if (at_last_word) begin
        data_phase_q <= 1'b0;
        burst_lane   <= '0;
      end

      if (eng_state != ENG_INIT) begin
        // Compare with >= so that a lower interval written while the timer
        // is above it takes effect at once instead of after a wrap.
        if (refresh_timer >= cfg_refresh_last) begin
          refresh_timer <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 11'd1;
        end
      end

      case (eng_state)
        ENG_INIT: begin
          case (init_step)
            // After a reset of a running controller the part may be in a
            // full-page burst with a row open, so close every bank first.
            INIT_FIRST: begin
              if (!sdram_started) init_step <= INIT_WAIT;
              else if (init_at_rfc) begin
                cmd_code   <= CMD_PRECHARGE;
                sd_a       <= 13'h0400;
                init_count <= '0;
                init_step  <= INIT_WAIT;
              end
            end
            INIT_WAIT: if (init_at_wait) begin
              cmd_code    <= CMD_PRECHARGE;
              sd_a      <= 13'h0400;
              init_count <= '0;
              init_step <= INIT_PRECHARGE;
            end
            INIT_PRECHARGE: if (init_at_rp) begin
              cmd_code    <= CMD_REFRESH;
              init_count <= '0;
              init_step <= INIT_REFRESH0;
            end
            INIT_REFRESH0: if (init_at_refresh) begin
              cmd_code    <= CMD_REFRESH;
              init_count <= '0;
              init_step <= INIT_REFRESH1;
            end
            INIT_REFRESH1: if (init_at_refresh) begin
              cmd_code    <= CMD_MODE;
              sd_ba     <= '0;
              sd_a      <= MODE_WORD;
              init_count <= '0;
              init_step <= INIT_MODE;
            end
            INIT_MODE: if (init_at_mode) begin
              eng_state <= ENG_IDLE;
              eng_idle  <= 1'b1;
              init_step <= INIT_END;
            end
            default: begin
              eng_state <= ENG_IDLE;
              eng_idle  <= 1'b1;
            end
          endcase
        end

        ENG_IDLE: begin
          eng_count <= 7'd1;
          if (refresh_due) begin
            cmd_code      <= CMD_REFRESH;
            refresh_due <= 1'b0;
            eng_state   <= ENG_REFRESH;
            eng_idle    <= 1'b0;
          end else if (write_issue || read_issue) begin
            job_write  <= write_issue;
            job_addr   <= next_addr[10:0];
            job_len    <= next_len;
            job_lane   <= next_lane;
            job_entry  <= write_issue ? write_entry : replay_current;
            job_cancel <= 1'b0;
            job_precharge_early <= next_precharge - 7'd1;
            job_last_word <= 7'(T_RCD - 1) + next_len;
            job_last_early <= 7'(T_RCD - 2) + next_len;
            job_end_early <= next_precharge + 7'(T_RP - 2);
            if (write_issue) write_last <= next_lane;
            cmd_code    <= CMD_ACTIVE;
            sd_ba     <= next_addr[10:9];
            sd_a      <= {1'b0, next_addr[22:11]};
            eng_state <= ENG_BURST;
            eng_idle  <= 1'b0;
            job_write_active <= write_issue;
            read_job_active  <= !write_issue;
          end
        end

        ENG_BURST: begin
          if (at_column) begin
            sd_ba <= job_addr[10:9];
            sd_a  <= {4'b0000, job_addr[8:0]};
            if (job_write) cmd_code <= CMD_WRITE;
            else if (job_entry_stored) cmd_code <= CMD_READ;
            else job_cancel <= 1'b1;
          end
          if (data_phase && job_write) begin
            sd_dq_out <= head_word[job_lane];
            sd_dq_oe  <= 1'b1;
          end
          // end a write burst right after its last word, so write recovery starts there
          if (at_terminate) cmd_code <= CMD_TERMINATE;
          if (at_precharge) begin
            cmd_code <= CMD_PRECHARGE;
            sd_a   <= '0;
          end
          if (at_end) begin
            eng_state        <= ENG_IDLE;
            eng_idle         <= 1'b1;
            job_write_active <= 1'b0;
            read_job_active  <= 1'b0;
          end
        end

        default: begin
          if (eng_count == 7'(T_RFC - 1)) begin
            eng_state <= ENG_IDLE;
            eng_idle  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign read_cancel = at_column && !job_write && !job_entry_stored;

  // --------------------------------------------------------------------------
  // read return and replay push

  logic [READ_LATENCY-1:0] read_tag;
  logic                    read_word;

  assign read_word = read_job_active && data_phase
                     && !(job_cancel || read_cancel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_tag <= '0;
    else read_tag <= {read_tag[READ_LATENCY-2:0], read_word};
  end

  assign read_words_pending = read_tag != 0;

  // Register the reservation change of an issue or cancel before adding it.
  // The count lags by two cycles, which the engine's busy time covers.
  logic [11:0] inflight_delta, job_len_negative, inflight_next;

  // The zero test of the count follows it a cycle later. A read job covers
  // every cycle from its issue until its count is up, so the rewind and the
  // quiet count never see a stale zero.
  assign inflight_next = inflight + inflight_delta - 12'(read_tag[READ_LATENCY-1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rp_valid         <= 1'b0;
      rp_data          <= '0;
      inflight         <= '0;
      inflight_zero    <= 1'b1;
      inflight_delta   <= '0;
      job_len_negative <= '0;
    end else begin
      rp_valid <= 1'b0;
      if (read_tag[READ_LATENCY-1]) begin
        rp_valid <= !hold && !core_in_reset;
        rp_data  <= {1'b0, sd_dq_in};
      end else if (header_push) begin
        rp_valid <= !core_in_reset;
        rp_data  <= header_word;
      end
      job_len_negative <= 12'd0 - 12'(job_len);
      if (read_issue) inflight_delta <= 12'(replay_len);
      else if (read_cancel) inflight_delta <= job_len_negative;
      else inflight_delta <= '0;
      inflight      <= inflight_next;
      inflight_zero <= inflight == 12'd0;
    end
  end

`ifndef SYNTHESIS
  // checks of the ring and the bursts
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk) begin
    if (rst_n && eng_state == ENG_BURST && eng_count == 7'(T_RCD)) begin
      if (10'(job_addr[8:0]) + 10'(job_len) > 10'd512)
        $error("bridge_ctrl: burst at column %0d of %0d words crosses the row end", job_addr[8:0], job_len);
      if (job_write && !(slot_open && slot_store && job_entry == write_entry))
        $error("bridge_ctrl: write to ring entry %0d, which is not being written", job_entry);
      if (!job_write && !read_cancel && ring_dist(release_ptr, job_entry) >= stored)
        $error("bridge_ctrl: read of free ring entry %0d", job_entry);
    end
    if (rst_n && rp_valid && !rp_ready && !core_in_reset && !hold)
      $error("bridge_ctrl: replay fifo refused a word despite the reservation");
    if (rst_n && (eng_idle != (eng_state == ENG_IDLE) || job_write_active != (eng_state == ENG_BURST && job_write)
                  || read_job_active != (eng_state == ENG_BURST && !job_write)))
      $error("bridge_ctrl: engine flags disagree with state %0d", eng_state);
    if (rst_n && replayed > stored)
      $error("bridge_ctrl: replay count %0d above stored count %0d", replayed, stored);
  end

  // A burst masks a beat only at the end of the lane's frame, so no data word
  // of the same frame may follow. One that does came from a frame end flag
  // that overtook the words in front of it.
  logic [3:0] lane_cut;
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n || lane_state[l] != LANE_FRAME || fh_clock_lost) lane_cut[l] <= 1'b0;
      else if (burst_lane[l] && !burst_take[l]) lane_cut[l] <= 1'b1;
      if (rst_n && lane_cut[l] && burst_take[l] && !fh_clock_lost)
        $error("bridge_ctrl: lane %0d wrote a data word after a masked word of its frame", l);
    end
  end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
