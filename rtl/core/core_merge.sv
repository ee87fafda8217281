// Beam merge and report records

module core_merge (
  input  logic        clk,
  input  logic        rst_n,

  // candidates from the peak search
  input  logic        cand_valid,
  input  logic        cand_bank,
  input  logic [4:0]  cand_beam,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cand_rank,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  window_bank0,
  input  logic [2:0]  window_bank1,
  /* verilator lint_on UNUSEDSIGNAL */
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
    S_IDLE, S_A_NEXT, S_A_SELF, S_A_SCAN, S_A_DRAIN, S_A_DECIDE,
    S_B_NEXT, S_B_CUR, S_B_LEFT, S_B_RIGHT, S_B_GROUP, S_B_PROFILE,
    S_FRAC_SETUP, S_FRAC_CHECK, S_FRAC_WAIT, S_USER, S_END, S_SKIP,
    S_EMIT, S_FINISH
  } state_t;

  state_t state;

  // Candidate store: two banks of 32 beams
  logic        cand_rd_en;
  logic [5:0]  cand_rd_addr;
  logic [55:0] cand_rd_data;
  logic [7:0]  rd_cell;
  logic [23:0] rd_power, rd_floor;
  logic [31:0] mask [2];
  logic [1:0]  ready;

  lib_ram_1clk #(.W(56), .AW(6)) u_cand (
    .clk     (clk),
    .wr_en   (cand_valid),
    .wr_addr ({cand_bank, cand_beam}),
    .wr_data ({cand_cell, cand_p0, cand_floor}),
    .rd_en   (cand_rd_en),
    .rd_addr (cand_rd_addr),
    .rd_data (cand_rd_data)
  );

  assign {rd_cell, rd_power, rd_floor} = cand_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask[0] <= '0;
      mask[1] <= '0;
      ready   <= '0;
    end else begin
      if (cand_valid)
        mask[cand_bank][cand_beam] <= 1'b1;
      if (peak_done)
        ready[peak_done_bank] <= 1'b1;
      if (bank_done) begin
        mask[bank_done_id]  <= '0;
        ready[bank_done_id] <= 1'b0;
      end
    end
  end

  function automatic logic near(input logic [7:0] n, input logic [7:0] m);
    logic [7:0] d;
    d = n - m;
    return d == 8'd0 || d == 8'd1 || d == 8'hff;
  endfunction

  // Occasion in work
  logic        bank;
  logic [63:0] desc;
  logic [15:0] ratio;
  logic [31:0] cands;
  logic [31:0] survive;
  logic [5:0]  beam;
  logic [5:0]  other;
  logic [7:0]  n_cands;
  logic [7:0]  n_users;

  // Sidelobe scan
  logic [7:0]  self_cell;
  logic [23:0] self_power;
  logic [39:0] self_scaled;
  logic        scan_issue;
  logic        scan_data;
  logic        scan_hit;
  logic [23:0] scan_power;
  logic [23:0] strongest;
  logic [1:0]  drain;

  // Grouping and interpolation
  logic [23:0] cur_floor;
  logic [7:0]  left_cell, right_cell;
  logic [23:0] left_power, right_power;
  logic        beaten;
  logic [2:0]  prof_step;
  logic [23:0] prof_value [4];
  logic        frac_delay;
  logic [23:0] pm, p0, pp;
  logic signed [24:0] num;
  logic signed [27:0] den;
  logic [7:0]  frac_mag;
  logic signed [8:0] frac;
  logic signed [8:0] frac_angle_q;
  logic signed [8:0] frac_delay_q;

  // Divider
  logic        div_start;
  logic        div_done;
  logic [31:0] div_quotient;

  /* verilator lint_off PINCONNECTEMPTY */
  lib_divider #(.NW(32), .DW(26)) u_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (div_start),
    .dividend  ({num[24] ? 24'(-num) : 24'(num), 8'd0}),
    .divisor   (den[25:0]),
    .busy      (),
    .done      (div_done),
    .quotient  (div_quotient),
    .remainder ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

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

  assign beaten = (beam != 6'd0 && survive[beam[4:0] - 5'd1] && near(left_cell, self_cell)
                   && left_power >= self_power)
               || (beam != 6'd31 && survive[beam[4:0] + 5'd1] && near(right_cell, self_cell)
                   && right_power > self_power);

  assign frac_mag = (div_quotient > 32'd128) ? 8'd128 : div_quotient[7:0];

  // Candidate and profile read addresses
  logic [4:0] index;
  logic [4:0] other_index;
  logic       past_end;
  logic [1:0] prof_word;

  assign index       = beam[4:0];
  assign other_index = other[4:0];
  assign past_end    = beam[5];
  assign prof_word   = prof_step[1:0];

  always_comb begin
    cand_rd_en   = 1'b0;
    cand_rd_addr = {bank, index};
    case (state)
      S_A_NEXT:  cand_rd_en = !past_end && cands[index];
      S_A_SCAN: begin
        cand_rd_en   = 1'b1;
        cand_rd_addr = {bank, other_index};
      end
      S_B_NEXT:  cand_rd_en = !past_end && survive[index];
      S_B_CUR: begin
        cand_rd_en   = 1'b1;
        cand_rd_addr = {bank, index - 5'd1};
      end
      S_B_LEFT: begin
        cand_rd_en   = 1'b1;
        cand_rd_addr = {bank, index + 5'd1};
      end
      default: ;
    endcase
  end

  assign prof_rd_en   = state == S_B_PROFILE && !prof_step[2];
  assign prof_rd_bank = bank;
  always_comb begin
    case (prof_word)
      2'd0:    prof_rd_addr = {index - 5'd1, self_cell};
      2'd1:    prof_rd_addr = {index + 5'd1, self_cell};
      2'd2:    prof_rd_addr = {index, self_cell - 8'd1};
      default: prof_rd_addr = {index, self_cell + 8'd1};
    endcase
  end

  // Strongest candidate within one cell, one beam a cycle
  assign scan_issue = state == S_A_SCAN && cands[other[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_data   <= 1'b0;
      scan_hit    <= 1'b0;
      scan_power  <= '0;
      self_scaled <= '0;
    end else begin
      scan_data   <= scan_issue;
      scan_hit    <= scan_data && near(rd_cell, self_cell);
      scan_power  <= rd_power;
      self_scaled <= self_power * ratio;
    end
  end

  // Sequence the occasion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      bank         <= 1'b0;
      desc         <= '0;
      ratio        <= '0;
      cands        <= '0;
      survive      <= '0;
      beam         <= '0;
      other        <= '0;
      n_cands      <= '0;
      n_users      <= '0;
      self_cell    <= '0;
      self_power   <= '0;
      strongest    <= '0;
      drain        <= '0;
      cur_floor    <= '0;
      left_cell    <= '0;
      left_power   <= '0;
      right_cell   <= '0;
      right_power  <= '0;
      prof_step    <= '0;
      for (int i = 0; i < 4; i++) begin
        prof_value[i] <= '0;
        word[i]       <= '0;
      end
      frac_delay   <= 1'b0;
      pm           <= '0;
      p0           <= '0;
      pp           <= '0;
      num          <= '0;
      den          <= '0;
      frac         <= '0;
      frac_angle_q <= '0;
      frac_delay_q <= '0;
      div_start    <= 1'b0;
      hold_valid   <= 1'b0;
      hold_slot    <= '0;
      hold_ring    <= '0;
      hold_users   <= '0;
      hold_cands   <= '0;
      word_index   <= '0;
      emit_slot    <= 1'b0;
      emit_return  <= S_IDLE;
      job_pop      <= 1'b0;
      bank_done    <= 1'b0;
      bank_done_id <= 1'b0;
      user_count_inc <= 1'b0;
      slot_count_inc <= 1'b0;
    end else begin
      job_pop        <= 1'b0;
      bank_done      <= 1'b0;
      div_start      <= 1'b0;
      user_count_inc <= 1'b0;
      slot_count_inc <= 1'b0;

      if (scan_hit && scan_power > strongest)
        strongest <= scan_power;

      case (state)
        // Take the next job once its profile is complete
        S_IDLE: begin
          if (job_valid && !job_pop) begin
            if (job_skip) begin
              desc    <= job_desc;
              job_pop <= 1'b1;
              state   <= S_SKIP;
            end else if (ready[job_bank]) begin
              bank    <= job_bank;
              desc    <= job_desc;
              ratio   <= job_bank ? ratio_bank1 : ratio_bank0;
              cands   <= mask[job_bank];
              survive <= '0;
              beam    <= '0;
              n_cands <= '0;
              n_users <= '0;
              job_pop <= 1'b1;
              state   <= S_A_NEXT;
            end
          end
        end

        // Sidelobe rule
        S_A_NEXT: begin
          if (beam[5]) begin
            beam  <= '0;
            state <= S_B_NEXT;
          end else if (cands[beam[4:0]]) begin
            n_cands <= n_cands + 8'd1;
            state   <= S_A_SELF;
          end else begin
            beam <= beam + 6'd1;
          end
        end

        S_A_SELF: begin
          self_cell  <= rd_cell;
          self_power <= rd_power;
          strongest  <= '0;
          other      <= '0;
          state      <= S_A_SCAN;
        end

        S_A_SCAN: begin
          other <= other + 6'd1;
          if (other[4:0] == 5'd31) begin
            drain <= '0;
            state <= S_A_DRAIN;
          end
        end

        S_A_DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == 2'd2)
            state <= S_A_DECIDE;
        end

        S_A_DECIDE: begin
          survive[beam[4:0]] <= ratio == 16'd0 || self_scaled >= 40'(strongest);
          beam  <= beam + 6'd1;
          state <= S_A_NEXT;
        end

        // Grouping with the neighbour beams
        S_B_NEXT: begin
          if (beam[5])
            state <= S_END;
          else if (survive[beam[4:0]])
            state <= S_B_CUR;
          else
            beam <= beam + 6'd1;
        end

        S_B_CUR: begin
          self_cell  <= rd_cell;
          self_power <= rd_power;
          cur_floor  <= rd_floor;
          state      <= S_B_LEFT;
        end

        S_B_LEFT: begin
          left_cell  <= rd_cell;
          left_power <= rd_power;
          state      <= S_B_RIGHT;
        end

        S_B_RIGHT: begin
          right_cell  <= rd_cell;
          right_power <= rd_power;
          state       <= S_B_GROUP;
        end

        S_B_GROUP: begin
          if (beaten) begin
            beam  <= beam + 6'd1;
            state <= S_B_NEXT;
          end else begin
            prof_step <= '0;
            state     <= S_B_PROFILE;
          end
        end

        // Beams b-1, b+1 at cell n, then cells n-1, n+1 of beam b
        S_B_PROFILE: begin
          prof_step <= prof_step + 3'd1;
          if (prof_step != 3'd0)
            prof_value[prof_step[1:0] - 2'd1] <= prof_rd_data;
          if (prof_step == 3'd4) begin
            frac_delay <= 1'b0;
            state      <= S_FRAC_SETUP;
          end
        end

        // Parabolic offset, angle first
        S_FRAC_SETUP: begin
          pm <= frac_delay ? prof_value[2] : prof_value[0];
          pp <= frac_delay ? prof_value[3] : prof_value[1];
          p0 <= self_power;
          state <= S_FRAC_CHECK;
        end

        S_FRAC_CHECK: begin
          num   <= 25'(pp) - 25'(pm);
          den   <= signed'(28'({p0, 2'b00})) - signed'(28'({pm, 1'b0})) - signed'(28'({pp, 1'b0}));
          drain <= '0;
          state <= S_FRAC_WAIT;
        end

        // Divide, or take 0 for a flat or inverted parabola and for the edge beams
        S_FRAC_WAIT: begin
          case (drain)
            2'd0: begin
              if (den <= 28'sd0 || (!frac_delay && (beam == 6'd0 || beam == 6'd31))) begin
                frac  <= '0;
                drain <= 2'd2;
              end else begin
                div_start <= 1'b1;
                drain     <= 2'd1;
              end
            end
            2'd1: drain <= 2'd3;
            2'd3: begin
              if (div_done) begin
                frac  <= num[24] ? -9'(frac_mag) : 9'(frac_mag);
                drain <= 2'd2;
              end
            end
            default: begin
              if (frac_delay) begin
                frac_delay_q <= frac;
                state        <= S_USER;
              end else begin
                frac_angle_q <= frac;
                frac_delay   <= 1'b1;
                state        <= S_FRAC_SETUP;
              end
            end
          endcase
        end

        // USER record
        S_USER: begin
          word[0] <= {prach_pkg::REC_USER, desc[prach_pkg::D_FLAGS +: 4], desc[prach_pkg::D_WSET +: 4], desc[prach_pkg::D_OCC], 7'd0,
                      desc[prach_pkg::D_SLOT +: 12]};
          word[1] <= {{3'd0, beam[4:0], 8'd0} + 16'(frac_angle_q), {self_cell, 8'd0} + 16'(frac_delay_q)};
          word[2] <= {3'd0, beam[4:0], self_power};
          word[3] <= {self_cell, cur_floor};
          word_index  <= '0;
          emit_slot   <= 1'b0;
          emit_return <= S_B_NEXT;
          n_users     <= n_users + 8'd1;
          beam        <= beam + 6'd1;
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
