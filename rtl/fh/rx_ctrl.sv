// Receiver control, clock monitor and relock sequencer

module rx_ctrl #(
  parameter int LOSS_CYCLES     = 64,
  parameter int PRESENT_CHANGES = 64,
  parameter int STEP_CYCLES     = 16
) (
  input  logic        clk_sdram,
  input  logic        rst_n,

  // Local register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  // Only RX_CTRL has writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // From the clk_fh domain, all asynchronous here
  input  logic        fh_toggle,
  input  logic        fh_running,
  input  logic [3:0]  fh_block_lock,
  input  logic [3:0]  fh_eye_trained,
  input  logic [27:0] fh_delay_tap,
  input  logic [63:0] fh_crc_errors_gray,
  input  logic [63:0] fh_header_errors_gray,

  // Clock restart and reset request, static levels into the clk_fh side
  output logic        eclk_stop,
  output logic        div_rst,
  output logic        fh_reset_req,

  output logic        fh_clock_lost
);

  localparam logic [2:0] S_RUN     = 3'd0;
  localparam logic [2:0] S_LOST    = 3'd1;
  localparam logic [2:0] S_STOP    = 3'd2;
  localparam logic [2:0] S_RESET   = 3'd3;
  localparam logic [2:0] S_RELEASE = 3'd4;
  localparam logic [2:0] S_START   = 3'd5;
  localparam logic [2:0] S_TRAIN   = 3'd6;
  localparam logic [2:0] S_HOLD    = 3'd7;

  // Cross the status from clk_fh
  logic         toggle;
  logic         running;
  logic [3:0]   block_lock;
  logic [3:0]   eye_trained;
  logic [27:0]  delay_tap;
  logic [127:0] counters_gray;

  lib_sync2 #(.W(10)) u_sync_status (
    .clk(clk_sdram), .rst_n,
    .d({fh_toggle, fh_running, fh_block_lock, fh_eye_trained}),
    .q({toggle, running, block_lock, eye_trained})
  );

  // The taps are read only while their lane shows trained, when they are stable
  lib_sync2 #(.W(28)) u_sync_tap (.clk(clk_sdram), .rst_n, .d(fh_delay_tap), .q(delay_tap));

  lib_sync2 #(.W(128)) u_sync_counters (
    .clk(clk_sdram), .rst_n,
    .d({fh_header_errors_gray, fh_crc_errors_gray}), .q(counters_gray)
  );

  // Clock monitor
  logic       toggle_last;
  logic       toggle_change;
  logic [6:0] quiet;
  logic [6:0] changes;
  logic       clock_present;
  logic       clock_stable;

  assign toggle_change = toggle ^ toggle_last;
  assign clock_present = (quiet != 7'(LOSS_CYCLES));
  assign clock_stable  = (changes == 7'(PRESENT_CHANGES));

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      quiet       <= 7'(LOSS_CYCLES);
      changes     <= '0;
    end else begin
      toggle_last <= toggle;
      if (toggle_change) quiet <= '0;
      else if (clock_present) quiet <= quiet + 1'b1;
      if (!clock_present) changes <= '0;
      else if (toggle_change && !clock_stable) changes <= changes + 1'b1;
    end
  end

  // Registers written by the host
  logic ctrl_enable;
  logic ctrl_auto;
  logic retrain;
  // Register the local port on arrival, because the target that drives it
  // sits across the die. The answer comes a cycle later, which the four-phase
  // target waits for.
  logic        port_req;
  logic        port_we;
  logic [15:0] port_addr;
  logic [2:0]  port_wdata;
  logic        selected;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      port_req   <= 1'b0;
      port_we    <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
    end else begin
      port_req   <= reg_req;
      port_we    <= reg_we;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata[2:0];
    end
  end

  assign selected = (port_addr[15:6] == 10'h041);

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_auto   <= 1'b1;
      retrain     <= 1'b0;
    end else begin
      retrain <= 1'b0;
      if (port_req && port_we && selected && port_addr[5:0] == 6'h00) begin
        ctrl_enable <= port_wdata[0];
        retrain     <= port_wdata[1];
        ctrl_auto   <= port_wdata[2];
      end
    end
  end

  // Relock sequencer
  logic [2:0]  state;
  logic [4:0]  step;
  logic [7:0]  start_wait;
  logic [2:0]  start_changes;
  logic [31:0] relock_cycles;
  logic [31:0] relock_time;
  logic [31:0] relocks;
  logic [31:0] clock_losses;
  logic        timing;
  logic        restart;

  assign restart = ctrl_enable && (ctrl_auto || retrain);

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_LOST;
      step          <= '0;
      start_wait    <= '0;
      start_changes <= '0;
      relock_cycles <= '0;
      relock_time   <= '0;
      relocks       <= '0;
      clock_losses  <= '0;
      timing        <= 1'b0;
    end else begin
      step <= step + 1'b1;
      if (timing) relock_cycles <= relock_cycles + 1'b1;

      case (state)

        // Wait for the radio clock to run steadily
        S_LOST: begin
          if (changes == 7'd1 && !timing) begin
            timing        <= 1'b1;
            relock_cycles <= '0;
          end
          if (!clock_present) timing <= 1'b0;
          if (clock_stable) begin
            state <= restart ? S_STOP : S_HOLD;
            step  <= '0;
          end
        end

        // Held by the host or waiting for a retrain
        S_HOLD: begin
          timing <= 1'b0;
          if (!clock_present) begin
            state        <= S_LOST;
            clock_losses <= clock_losses + 1'b1;
          end else if (restart) begin
            state         <= S_STOP;
            step          <= '0;
            timing        <= 1'b1;
            relock_cycles <= '0;
          end
        end

        // Stop the edge clock, reset the divider and the gearing, restart
        S_STOP:    if (step == 5'(STEP_CYCLES - 1)) begin state <= S_RESET;   step <= '0; end
        S_RESET:   if (step == 5'(STEP_CYCLES - 1)) begin state <= S_RELEASE; step <= '0; end
        S_RELEASE: if (step == 5'(STEP_CYCLES - 1)) begin
          state         <= S_START;
          start_wait    <= '0;
          start_changes <= '0;
        end

        // Release the clk_fh reset once clk_fh is seen toggling
        S_START: begin
          start_wait <= start_wait + 1'b1;
          if (toggle_change) start_changes <= start_changes + 1'b1;
          if (start_changes == 3'd4) state <= S_TRAIN;
          else if (start_wait == 8'(2 * LOSS_CYCLES)) state <= S_LOST;
        end

        // Receiver trains its eyes and locks every lane
        S_TRAIN, S_RUN: begin
          if (!clock_present) begin
            state        <= S_LOST;
            clock_losses <= clock_losses + 1'b1;
            timing       <= 1'b0;
          end else if (!ctrl_enable) begin
            state <= S_HOLD;
          end else if (retrain) begin
            state         <= S_STOP;
            step          <= '0;
            timing        <= 1'b1;
            relock_cycles <= '0;
          end else if (state == S_TRAIN && block_lock == 4'hF) begin
            state       <= S_RUN;
            relocks     <= relocks + 1'b1;
            relock_time <= relock_cycles;
            timing      <= 1'b0;
          end
        end

        default: state <= S_LOST;
      endcase
    end
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      eclk_stop     <= 1'b0;
      div_rst       <= 1'b0;
      fh_reset_req  <= 1'b1;
      fh_clock_lost <= 1'b1;
    end else begin
      eclk_stop     <= (state == S_STOP) || (state == S_RESET) || (state == S_RELEASE);
      div_rst       <= (state == S_RESET);
      fh_reset_req  <= (state != S_TRAIN) && (state != S_RUN);
      fh_clock_lost <= (state != S_TRAIN) && (state != S_RUN);
    end
  end

  // Error counters. The crossing copies run two cycles behind the running
  // flag, so a clk_fh reset stops the accumulation before its zeroed
  // counters arrive, and the counts resume from the new values.
  logic [127:0] counters_late;
  logic [127:0] counters_gray_delay;
  logic [3:0]   settle;
  logic [15:0]  seen [8];
  logic [31:0]  totals [8];
  logic [15:0]  current [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      current[index][15] = counters_late[16 * index + 15];
      for (int i = 14; i >= 0; i--) current[index][i] = current[index][i+1] ^ counters_late[16 * index + i];
    end
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      counters_gray_delay <= '0;
      counters_late       <= '0;
      settle              <= '0;
      for (int index = 0; index < 8; index++) begin
        seen[index]   <= '0;
        totals[index] <= '0;
      end
    end else begin
      counters_gray_delay <= counters_gray;
      counters_late       <= counters_gray_delay;
      if (!running) settle <= '0;
      else if (settle != 4'd8) settle <= settle + 1'b1;
      for (int index = 0; index < 8; index++) begin
        if (settle != 4'd8) begin
          seen[index] <= current[index];
        end else if (seen[index] != current[index]) begin
          seen[index]   <= seen[index] + 1'b1;
          totals[index] <= totals[index] + 1'b1;
        end
      end
    end
  end

  // Register reads
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (port_addr[5:0])
      6'h00: read_value = {29'd0, ctrl_auto, 1'b0, ctrl_enable};
      6'h04: read_value = {19'd0, (state >= S_STOP) && (state <= S_TRAIN), state, clock_present,
                           eye_trained, block_lock};
      6'h08: begin
        for (int lane = 0; lane < 4; lane++)
          read_value[8 * lane +: 7] = eye_trained[lane] ? delay_tap[7 * lane +: 7] : 7'd0;
      end
      6'h10: read_value = totals[0];
      6'h14: read_value = totals[1];
      6'h18: read_value = totals[2];
      6'h1C: read_value = totals[3];
      6'h20: read_value = totals[4];
      6'h24: read_value = totals[5];
      6'h28: read_value = totals[6];
      6'h2C: read_value = totals[7];
      6'h30: read_value = relocks;
      6'h34: read_value = clock_losses;
      6'h38: read_value = relock_time >> 10;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= port_req && selected;
      reg_rdata <= (port_req && selected && !port_we) ? read_value : '0;
    end
  end

endmodule
