// Beam merge and report records

module core_merge (
  input  logic        clk,
  input  logic        rst_n,

  // candidates from the peak search
  input  logic        cand_valid,
  input  logic        cand_bank,
  input  logic [4:0]  cand_beam,
  input  logic        cand_rank,
  input  logic        cand_report,
  input  logic [7:0]  cand_cell,
  input  logic [23:0] cand_p0,
  input  logic [23:0] cand_floor,
  input  logic        peak_done,
  input  logic        peak_done_bank,

  // jobs in record order: an occasion in a profile bank, or a skipped slot
  input  logic        job_valid,
  input  logic        job_skip,
  input  logic        job_bank,
  input  logic [63:0] job_desc,
  output logic        job_pop,
  input  logic [15:0] ratio_bank0,
  input  logic [15:0] ratio_bank1,
  input  logic [3:0]  window_bank0,
  input  logic [3:0]  window_bank1,
  output logic        bank_done,
  output logic        bank_done_id,

  // profile reads
  output logic        prof_rd_en,
  output logic        prof_rd_bank,
  output logic [12:0] prof_rd_addr,
  input  logic [23:0] prof_rd_data,

  // records
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_first,
  output logic [31:0] rec_word,
  output logic        user_count_inc,
  output logic        slot_count_inc
);

  typedef enum logic [4:0] {
    S_IDLE, S_CLEAR,
    S_BUILD_NEXT, S_BUILD_LOOK, S_BUILD_OLD, S_BUILD_WRITE,
    S_SIDE_NEXT, S_SIDE_SELF, S_SIDE_TABLE, S_SIDE_CAND, S_SIDE_LAST, S_SIDE_DECIDE,
    S_GROUP_NEXT, S_GROUP_READ, S_GROUP_DECIDE,
    S_PROFILE, S_FRAC_START, S_FRAC_WAIT, S_USER,
    S_END, S_SKIP, S_EMIT, S_FINISH
  } state_t;

  state_t state;

  // Store: candidates at {00, bank, beam, rank}, cell table at {1, cell}
  logic        store_wr_en;
  logic [8:0]  store_wr_addr;
  logic [56:0] store_wr_data;
  logic        store_rd_en;
  logic [8:0]  store_rd_addr;
  logic [56:0] store_rd_data;
  logic        table_wr;
  logic [7:0]  table_wr_cell;
  logic [6:0]  table_wr_word;
  logic [7:0]  rd_cell;
  logic [23:0] rd_power, rd_floor;
  logic        rd_report;
  logic        rd_valid;
  logic [5:0]  rd_index;

  // Candidate writes never wait, so a table write waits for a free cycle.
  assign store_wr_en   = cand_valid || table_wr;
  assign store_wr_addr = cand_valid ? {2'b00, cand_bank, cand_beam, cand_rank} : {1'b1, table_wr_cell};
  assign store_wr_data = {cand_report, cand_cell, cand_p0, cand_floor[23:7],
                          cand_valid ? cand_floor[6:0] : table_wr_word};

  // The merge reads only its own bank and the table, and the peak search
  // writes only the other bank, so no read meets a write of its address.
  lib_ram_1clk #(.W(57), .AW(9), .READ_OLD(1'b0)) u_store (
    .clk     (clk),
    .wr_en   (store_wr_en),
    .wr_addr (store_wr_addr),
    .wr_data (store_wr_data),
    .rd_en   (store_rd_en),
    .rd_addr (store_rd_addr),
    .rd_data (store_rd_data)
  );

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (store_rd_en && store_wr_en && store_rd_addr == store_wr_addr)
      $error("core_merge: store address %0d read and written in one cycle", store_rd_addr);
  end
`endif

  assign {rd_report, rd_cell, rd_power, rd_floor} = store_rd_data;
  assign rd_valid = store_rd_data[6];
  assign rd_index = store_rd_data[5:0];

  // Presence masks and completed banks
  logic [63:0] mask [2];
  logic [1:0]  ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask[0] <= '0;
      mask[1] <= '0;
      ready   <= '0;
    end else begin
      if (cand_valid)
        mask[cand_bank][{cand_beam, cand_rank}] <= 1'b1;
      if (peak_done)
        ready[peak_done_bank] <= 1'b1;
      if (bank_done) begin
        mask[bank_done_id]  <= '0;
        ready[bank_done_id] <= 1'b0;
      end
    end
  end

  // Occasion in work
  logic        bank;
  logic [63:0] desc;
  logic [15:0] ratio;
  logic [3:0]  window;
  logic [63:0] cands;
  logic [63:0] survive;
  logic [6:0]  index;
  logic [5:0]  entry;
  logic [4:0]  beam;
  logic        past_end;
  logic [7:0]  n_cands;
  logic [7:0]  n_users;

  assign entry    = index[5:0];
  assign beam     = index[5:1];
  assign past_end = index[6];

  // Candidate in work and its comparisons
  logic [7:0]  self_cell;
  logic [23:0] self_power;
  logic [23:0] self_floor;
  logic [39:0] self_scaled;
  logic [7:0]  clear_cell;
  logic        old_valid;
  logic [4:0]  step;
  logic [7:0]  scan_cell;
  logic        hit_pending;
  logic [23:0] strongest;
  logic        beaten;
  logic [5:0]  neighbour;
  logic        neighbour_ok;
  logic        neighbour_pending;
  logic        neighbour_left;
  logic [7:0]  offset;
  logic [7:0]  distance;
  logic        near;

  // Circular distance of the read cell from the candidate's, against W
  assign offset   = rd_cell - self_cell;
  assign distance = offset[7] ? self_cell - rd_cell : offset;
  assign near     = distance <= {4'd0, window};

  assign scan_cell = self_cell - {4'd0, window} + {3'd0, step};

  // Neighbours in grouping order: beam b-1 ranks 0 and 1, then beam b+1
  always_comb begin
    neighbour    = {step[1] ? beam + 5'd1 : beam - 5'd1, step[0]};
    neighbour_ok = survive[neighbour] && (step[1] ? beam != 5'd31 : beam != 5'd0);
  end

  // Interpolation
  logic [2:0]  prof_step;
  logic [23:0] prof_value [4];
  logic        frac_delay;
  logic        frac_start;
  logic        frac_done;
  logic signed [8:0] frac;
  logic signed [8:0] frac_angle_q;
  logic signed [8:0] frac_delay_q;

  core_merge_frac u_frac (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (frac_start),
    .force_zero (!frac_delay && (beam == 5'd0 || beam == 5'd31)),
    .pm         (frac_delay ? prof_value[2] : prof_value[0]),
    .p0         (self_power),
    .pp         (frac_delay ? prof_value[3] : prof_value[1]),
    .done       (frac_done),
    .frac       (frac)
  );

  assign frac_start = state == S_FRAC_START;

  // Pending occasion 0 of a slot
  logic        hold_valid;
  logic [11:0] hold_slot;
  logic [8:0]  hold_ring;
  logic [7:0]  hold_users;
  logic [7:0]  hold_cands;

  // Record being sent
  logic [31:0] word [4];
  logic [1:0]  word_index;
  logic        emit_slot;
  state_t      emit_return;

  // Store reads and table writes of each state
  always_comb begin
    store_rd_en   = 1'b0;
    store_rd_addr = {2'b00, bank, entry};
    table_wr      = 1'b0;
    table_wr_cell = self_cell;
    table_wr_word = {1'b1, entry};
    case (state)
      S_CLEAR: begin
        table_wr      = !cand_valid;
        table_wr_cell = clear_cell;
        table_wr_word = '0;
      end
      S_BUILD_NEXT, S_SIDE_NEXT:
        store_rd_en = !past_end && cands[entry];
      S_BUILD_LOOK: begin
        store_rd_en   = 1'b1;
        store_rd_addr = {1'b1, rd_cell};
      end
      S_BUILD_OLD: begin
        store_rd_en   = 1'b1;
        store_rd_addr = {2'b00, bank, rd_index};
      end
      S_BUILD_WRITE:
        table_wr = !cand_valid && (!old_valid || self_power > rd_power);
      S_SIDE_TABLE: begin
        store_rd_en   = 1'b1;
        store_rd_addr = {1'b1, scan_cell};
      end
      S_SIDE_CAND: begin
        store_rd_en   = rd_valid;
        store_rd_addr = {2'b00, bank, rd_index};
      end
      S_GROUP_NEXT:
        store_rd_en = !past_end && cands[entry];
      S_GROUP_READ: begin
        store_rd_en   = step != 5'd4;
        store_rd_addr = {2'b00, bank, neighbour};
      end
      default: ;
    endcase
  end

  assign prof_rd_en   = state == S_PROFILE && !prof_step[2];
  assign prof_rd_bank = bank;
  always_comb begin
    case (prof_step[1:0])
      2'd0:    prof_rd_addr = {beam - 5'd1, self_cell};
      2'd1:    prof_rd_addr = {beam + 5'd1, self_cell};
      2'd2:    prof_rd_addr = {beam, self_cell - 8'd1};
      default: prof_rd_addr = {beam, self_cell + 8'd1};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      self_scaled <= '0;
    else
      self_scaled <= self_power * ratio;
  end

  // Sequence the occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= S_IDLE;
      bank              <= 1'b0;
      desc              <= '0;
      ratio             <= '0;
      window            <= '0;
      cands             <= '0;
      survive           <= '0;
      index             <= '0;
      n_cands           <= '0;
      n_users           <= '0;
      self_cell         <= '0;
      self_power        <= '0;
      self_floor        <= '0;
      clear_cell        <= '0;
      old_valid         <= 1'b0;
      step              <= '0;
      hit_pending       <= 1'b0;
      strongest         <= '0;
      beaten            <= 1'b0;
      neighbour_pending <= 1'b0;
      neighbour_left    <= 1'b0;
      prof_step         <= '0;
      for (int i = 0; i < 4; i++) begin
        prof_value[i] <= '0;
        word[i]       <= '0;
      end
      frac_delay        <= 1'b0;
      frac_angle_q      <= '0;
      frac_delay_q      <= '0;
      hold_valid        <= 1'b0;
      hold_slot         <= '0;
      hold_ring         <= '0;
      hold_users        <= '0;
      hold_cands        <= '0;
      word_index        <= '0;
      emit_slot         <= 1'b0;
      emit_return       <= S_IDLE;
      job_pop           <= 1'b0;
      bank_done         <= 1'b0;
      bank_done_id      <= 1'b0;
      user_count_inc    <= 1'b0;
      slot_count_inc    <= 1'b0;
    end else begin
      job_pop        <= 1'b0;
      bank_done      <= 1'b0;
      user_count_inc <= 1'b0;
      slot_count_inc <= 1'b0;

      case (state)
        // Take the next job once its profile is complete
        S_IDLE: begin
          if (job_valid && !job_pop) begin
            if (job_skip) begin
              desc    <= job_desc;
              job_pop <= 1'b1;
              state   <= S_SKIP;
            end else if (ready[job_bank]) begin
              bank       <= job_bank;
              desc       <= job_desc;
              ratio      <= job_bank ? ratio_bank1 : ratio_bank0;
              window     <= job_bank ? window_bank1 : window_bank0;
              cands      <= mask[job_bank];
              index      <= '0;
              clear_cell <= '0;
              n_cands    <= '0;
              n_users    <= '0;
              job_pop    <= 1'b1;
              if ((job_bank ? ratio_bank1 : ratio_bank0) == 16'd0) begin
                survive <= mask[job_bank];
                state   <= S_GROUP_NEXT;
              end else begin
                survive <= '0;
                state   <= S_CLEAR;
              end
            end
          end
        end

        // Clear the cell table
        S_CLEAR: begin
          if (!cand_valid) begin
            clear_cell <= clear_cell + 8'd1;
            if (clear_cell == 8'hff)
              state <= S_BUILD_NEXT;
          end
        end

        // Enter each candidate where it is the strongest of its cell
        S_BUILD_NEXT: begin
          if (past_end) begin
            index <= '0;
            state <= S_SIDE_NEXT;
          end else if (cands[entry]) begin
            state <= S_BUILD_LOOK;
          end else begin
            index <= index + 7'd1;
          end
        end

        S_BUILD_LOOK: begin
          self_cell  <= rd_cell;
          self_power <= rd_power;
          state      <= S_BUILD_OLD;
        end

        S_BUILD_OLD: begin
          old_valid <= rd_valid;
          state     <= S_BUILD_WRITE;
        end

        S_BUILD_WRITE: begin
          if (table_wr || !(!old_valid || self_power > rd_power)) begin
            index <= index + 7'd1;
            state <= S_BUILD_NEXT;
          end
        end

        // Sidelobe rule: the strongest entry of the 2W + 1 cells around c
        S_SIDE_NEXT: begin
          if (past_end) begin
            index <= '0;
            state <= S_GROUP_NEXT;
          end else if (cands[entry]) begin
            state <= S_SIDE_SELF;
          end else begin
            index <= index + 7'd1;
          end
        end

        S_SIDE_SELF: begin
          self_cell   <= rd_cell;
          self_power  <= rd_power;
          strongest   <= '0;
          hit_pending <= 1'b0;
          step        <= '0;
          state       <= S_SIDE_TABLE;
        end

        S_SIDE_TABLE: begin
          if (hit_pending && rd_power > strongest)
            strongest <= rd_power;
          state <= S_SIDE_CAND;
        end

        S_SIDE_CAND: begin
          hit_pending <= rd_valid;
          step        <= step + 5'd1;
          if (step == {window, 1'b0})
            state <= S_SIDE_LAST;
          else
            state <= S_SIDE_TABLE;
        end

        S_SIDE_LAST: begin
          if (hit_pending && rd_power > strongest)
            strongest <= rd_power;
          state <= S_SIDE_DECIDE;
        end

        S_SIDE_DECIDE: begin
          survive[entry] <= self_scaled >= 40'(strongest);
          index          <= index + 7'd1;
          state          <= S_SIDE_NEXT;
        end

        // Grouping with both candidates of beams b-1 and b+1
        S_GROUP_NEXT: begin
          if (past_end) begin
            state <= S_END;
          end else if (cands[entry]) begin
            step              <= '0;
            beaten            <= 1'b0;
            neighbour_pending <= 1'b0;
            state             <= S_GROUP_READ;
          end else begin
            index <= index + 7'd1;
          end
        end

        // Count the entry from its own word. A suppressor is only a neighbour
        // of others, so its own test is skipped like that of a dropped entry.
        S_GROUP_READ: begin
          if (step == 5'd0) begin
            self_cell  <= rd_cell;
            self_power <= rd_power;
            self_floor <= rd_floor;
            n_cands    <= n_cands + {7'd0, rd_report};
            if (!survive[entry] || !rd_report) begin
              index <= index + 7'd1;
              state <= S_GROUP_NEXT;
            end
          end else if (neighbour_pending && near
                       && (neighbour_left ? rd_power >= self_power : rd_power > self_power)) begin
            beaten <= 1'b1;
          end
          neighbour_pending <= neighbour_ok;
          neighbour_left    <= !step[1];
          step              <= step + 5'd1;
          if (step == 5'd4)
            state <= S_GROUP_DECIDE;
        end

        S_GROUP_DECIDE: begin
          if (beaten) begin
            index <= index + 7'd1;
            state <= S_GROUP_NEXT;
          end else begin
            prof_step <= '0;
            state     <= S_PROFILE;
          end
        end

        // Beams b-1, b+1 at cell n, then cells n-1, n+1 of beam b
        S_PROFILE: begin
          prof_step <= prof_step + 3'd1;
          if (prof_step != 3'd0)
            prof_value[prof_step[1:0] - 2'd1] <= prof_rd_data;
          if (prof_step == 3'd4) begin
            frac_delay <= 1'b0;
            state      <= S_FRAC_START;
          end
        end

        // Angle offset, then delay offset
        S_FRAC_START: state <= S_FRAC_WAIT;

        S_FRAC_WAIT: begin
          if (frac_done) begin
            if (frac_delay) begin
              frac_delay_q <= frac;
              state        <= S_USER;
            end else begin
              frac_angle_q <= frac;
              frac_delay   <= 1'b1;
              state        <= S_FRAC_START;
            end
          end
        end

        // USER record
        S_USER: begin
          word[0] <= {prach_pkg::REC_USER, desc[prach_pkg::D_FLAGS +: 4], desc[prach_pkg::D_WSET +: 4],
                      desc[prach_pkg::D_OCC], entry[0], 6'd0, desc[prach_pkg::D_SLOT +: 12]};
          word[1] <= {{3'd0, beam, 8'd0} + 16'(frac_angle_q), {self_cell, 8'd0} + 16'(frac_delay_q)};
          word[2] <= {3'd0, beam, self_power};
          word[3] <= {self_cell, self_floor};
          word_index  <= '0;
          emit_slot   <= 1'b0;
          emit_return <= S_GROUP_NEXT;
          n_users     <= n_users + 8'd1;
          index       <= index + 7'd1;
          state       <= S_EMIT;
        end

        // Pair occasion 1 with the held occasion 0 of the same slot
        S_END: begin
          if (!desc[prach_pkg::D_OCC]) begin
            hold_valid <= 1'b1;
            hold_slot  <= desc[prach_pkg::D_SLOT +: 12];
            hold_ring  <= desc[prach_pkg::D_RING +: 9];
            hold_users <= n_users;
            hold_cands <= n_cands;
            state      <= S_FINISH;
          end else begin
            hold_valid <= 1'b0;
            if (hold_valid && hold_slot == desc[prach_pkg::D_SLOT +: 12] && hold_ring == desc[prach_pkg::D_RING +: 9]) begin
              word[0] <= {prach_pkg::REC_SLOT, desc[prach_pkg::D_FLAGS +: 4], desc[prach_pkg::D_WSET +: 4], 1'b1, 7'd0,
                          desc[prach_pkg::D_SLOT +: 12]};
              word[1] <= {7'd0, desc[prach_pkg::D_RING +: 9], hold_users, n_users};
              word[2] <= {desc[prach_pkg::D_GAP_FIRST +: 12], desc[prach_pkg::D_GAP_COUNT +: 12], 8'd0};
              word[3] <= {8'd0, desc[prach_pkg::D_BINS +: 8], hold_cands, n_cands};
              word_index  <= '0;
              emit_slot   <= 1'b1;
              emit_return <= S_FINISH;
              state       <= S_EMIT;
            end else begin
              state <= S_FINISH;
            end
          end
        end

        // SLOT record of a skipped slot; it also ends any held occasion 0
        S_SKIP: begin
          hold_valid <= 1'b0;
          word[0] <= {prach_pkg::REC_SLOT, desc[prach_pkg::D_FLAGS +: 4], desc[prach_pkg::D_WSET +: 4], 1'b1, 7'd0,
                      desc[prach_pkg::D_SLOT +: 12]};
          word[1] <= {7'd0, desc[prach_pkg::D_RING +: 9], 16'd0};
          word[2] <= {desc[prach_pkg::D_GAP_FIRST +: 12], desc[prach_pkg::D_GAP_COUNT +: 12], 8'd0};
          word[3] <= {8'd0, desc[prach_pkg::D_BINS +: 8], 16'd0};
          word_index  <= '0;
          emit_slot   <= 1'b1;
          emit_return <= S_IDLE;
          state       <= S_EMIT;
        end

        S_EMIT: begin
          if (rec_ready) begin
            word[0]    <= word[1];
            word[1]    <= word[2];
            word[2]    <= word[3];
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              user_count_inc <= !emit_slot;
              slot_count_inc <= emit_slot;
              state          <= emit_return;
            end
          end
        end

        S_FINISH: begin
          bank_done    <= 1'b1;
          bank_done_id <= bank;
          state        <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign rec_valid = state == S_EMIT;
  assign rec_first = word_index == 2'd0;
  assign rec_word  = word[0];

endmodule
