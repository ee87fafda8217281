// Eye training of the lane delays

module fh_trainer #(
  parameter int SETTLE_CYCLES  = 16,
  parameter int CLEAN_BLOCKS   = 32,
  parameter int TIMEOUT_CYCLES = 1440
) (
  input  logic        clk_fh,
  input  logic        rst_n,

  input  logic [3:0]  block_valid,
  input  logic [3:0]  header_good,
  input  logic [3:0]  locked,

  output logic [3:0]  loadn,
  output logic [3:0]  move,
  output logic [3:0]  trained,
  output logic [27:0] tap
);

  localparam logic [2:0] T_LOAD    = 3'd0;
  localparam logic [2:0] T_SETTLE  = 3'd1;
  localparam logic [2:0] T_MEASURE = 3'd2;
  localparam logic [2:0] T_STEP    = 3'd3;
  localparam logic [2:0] T_CHOOSE  = 3'd4;
  localparam logic [2:0] T_PLACE   = 3'd5;
  localparam logic [2:0] T_DONE    = 3'd6;
  localparam logic [2:0] T_JUDGE   = 3'd7;

  logic [2:0]  state;
  logic [3:0]  sweeping;
  logic [6:0]  tap_index;
  logic [10:0] timer;
  logic [7:0]  steps;
  logic [3:0]  decided;
  logic [3:0]  good;
  logic [5:0]  clean [4];
  logic [6:0]  run_start [4];
  logic [7:0]  run_length [4];
  logic [6:0]  best_start [4];
  logic [7:0]  best_length [4];
  logic [6:0]  chosen [4];
  logic [3:0]  verdict;
  logic [3:0]  longer;
  logic        measured;
  logic        settle_end;
  logic        timeout;
  logic        last_tap;
  logic        place_end;
  logic        complete;
  logic [3:0]  clean_last;
  logic [3:0]  settled;

  // A lane's tap is good once it is locked and shows CLEAN_BLOCKS good headers
  // in a row, and bad at its first bad header or at the time-out. A lane is
  // settled once it is decided or not swept.
  assign measured = (settled == 4'hF) || timeout;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) verdict[lane] = decided[lane] && good[lane];
  end

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      state     <= T_LOAD;
      sweeping  <= 4'hF;
      tap_index <= '0;
      timer     <= '0;
      steps     <= '0;
      decided   <= '0;
      settled   <= '0;
      good      <= '0;
      loadn     <= 4'hF;
      move      <= '0;
      trained   <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        clean[lane]       <= '0;
        run_start[lane]   <= '0;
        run_length[lane]  <= '0;
        best_start[lane]  <= '0;
        best_length[lane] <= '0;
        chosen[lane]      <= '0;
      end
    end else begin
      loadn <= 4'hF;
      move  <= '0;
      case (state)

        // Load tap 0 into every lane still to be trained
        T_LOAD: begin
          sweeping  <= ~trained;
          loadn     <= trained;
          tap_index <= '0;
          timer     <= '0;
          for (int lane = 0; lane < 4; lane++) begin
            run_length[lane]  <= '0;
            best_length[lane] <= '0;
          end
          state <= T_SETTLE;
        end

        // Let the new delay reach the gearbox output
        T_SETTLE: begin
          timer   <= timer + 1'b1;
          decided <= '0;
          settled <= ~sweeping;
          good    <= '0;
          for (int lane = 0; lane < 4; lane++) clean[lane] <= '0;
          if (settle_end) begin
            timer <= '0;
            state <= T_MEASURE;
          end
        end

        // Judge the tap on every lane and extend or end its good run
        T_MEASURE: begin
          timer <= timer + 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            if (sweeping[lane] && !decided[lane] && block_valid[lane]) begin
              if (!header_good[lane]) begin
                decided[lane] <= 1'b1;
                settled[lane] <= 1'b1;
              end else if (locked[lane]) begin
                clean[lane] <= clean[lane] + 1'b1;
                if (clean_last[lane]) begin
                  decided[lane] <= 1'b1;
                  settled[lane] <= 1'b1;
                  good[lane]    <= 1'b1;
                end
              end
            end
          end
          if (measured) state <= T_JUDGE;
        end

        // Clear the timer here rather than on the verdict, to keep the
        // verdict out of the timer's input
        T_JUDGE: begin
          timer <= '0;
          for (int lane = 0; lane < 4; lane++) begin
            if (verdict[lane]) begin
              run_length[lane] <= run_length[lane] + 1'b1;
              if (run_length[lane] == 0) run_start[lane] <= tap_index;
              if (longer[lane]) begin
                best_length[lane] <= run_length[lane] + 1'b1;
                best_start[lane]  <= (run_length[lane] == 0) ? tap_index : run_start[lane];
              end
            end else begin
              run_length[lane] <= '0;
            end
          end
          state <= last_tap ? T_CHOOSE : T_STEP;
        end

        // Step every swept lane one tap later
        T_STEP: begin
          move      <= sweeping;
          tap_index <= tap_index + 1'b1;
          state     <= T_SETTLE;
        end

        // Take the centre of the widest run of good taps
        T_CHOOSE: begin
          for (int lane = 0; lane < 4; lane++) begin
            chosen[lane] <= best_start[lane] + 7'((best_length[lane] - 8'd1) >> 1);
            if (best_length[lane] == 0) sweeping[lane] <= 1'b0;
          end
          loadn <= ~sweeping;
          steps <= '0;
          state <= T_PLACE;
        end

        // Reload tap 0 and step each lane up to its chosen tap
        T_PLACE: begin
          steps <= steps + 1'b1;
          if (steps[0]) begin
            for (int lane = 0; lane < 4; lane++)
              move[lane] <= sweeping[lane] && (7'(steps >> 1) < chosen[lane]);
          end
          if (place_end) begin
            trained <= trained | sweeping;
            state   <= complete ? T_DONE : T_LOAD;
          end
        end

        default: ;
      endcase
    end
  end

  // Compare the counters a cycle early. The timer and the step count only
  // count up in their states and start from zero, a lane's clean count moves
  // only on a block, and the tap index, sweep and trained lanes hold still
  // while the flag that watches them is used.
  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      settle_end <= 1'b0;
      timeout    <= 1'b0;
      last_tap   <= 1'b0;
      place_end  <= 1'b0;
      complete   <= 1'b0;
      clean_last <= '0;
    end else begin
      settle_end <= (timer == 11'(SETTLE_CYCLES - 2));
      timeout    <= (timer == 11'(TIMEOUT_CYCLES - 2));
      last_tap   <= (tap_index == 7'd127);
      place_end  <= (steps == 8'd254);
      complete   <= ((trained | sweeping) == 4'hF);
      for (int lane = 0; lane < 4; lane++) clean_last[lane] <= (clean[lane] == 6'(CLEAN_BLOCKS - 1));
    end
  end

  // Extending the current run would beat the best one
  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) longer <= '0;
    else for (int lane = 0; lane < 4; lane++) longer[lane] <= (run_length[lane] >= best_length[lane]);
  end

  // Chosen tap once trained, the sweep position before
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      tap[7 * lane +: 7] = trained[lane] ? chosen[lane] : tap_index;
  end

endmodule
