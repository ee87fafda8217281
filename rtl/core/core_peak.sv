// Peak search and noise floor

module core_peak (
  input  logic        clk,
  input  logic        rst_n,

  // profile writes, cells in bit-reversed order
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [4:0]  wr_beam,
  input  logic [7:0]  wr_cell,
  input  logic [23:0] wr_power,

  // scan reads from the bank just written
  output logic        rd_en,
  output logic        rd_bank,
  output logic [12:0] rd_addr,
  input  logic [23:0] rd_data,

  // settings sampled for the occasion in each profile bank
  input  logic [15:0] threshold_bank0,
  input  logic [15:0] threshold_bank1,
  input  logic [15:0] second_ratio_bank0,
  input  logic [15:0] second_ratio_bank1,
  input  logic [5:0]  guard_bank0,
  input  logic [5:0]  guard_bank1,
  input  logic        average_bank0,
  input  logic        average_bank1,
  input  logic        occasion_bank0,
  input  logic        occasion_bank1,

  // floors per beam, in 1/16 LSB
  output logic        floor_valid,
  output logic        floor_bank,
  output logic [4:0]  floor_beam,
  output logic [27:0] floor_own,
  output logic [27:0] floor_used,
  output logic [27:0] floor_threshold,

  output logic        cand_valid,
  output logic        cand_bank,
  output logic [4:0]  cand_beam,
  output logic        cand_rank,
  output logic        cand_report,
  output logic [7:0]  cand_cell,
  output logic [23:0] cand_pm,
  output logic [23:0] cand_p0,
  output logic [23:0] cand_pp,
  output logic [23:0] cand_floor,
  output logic        peak_done,
  output logic        peak_done_bank
);

  // Reciprocal of the cells kept outside the guard, R_C = round(2^20 / C)
  function automatic logic [12:0] reciprocal(input int guard);
    int kept;
    kept = 255 - 2 * guard;
    return 13'(((1 << 20) + kept / 2) / kept);
  endfunction

  localparam int GUARDS = 64;

  logic [12:0] reciprocal_table [GUARDS];

  for (genvar g = 0; g < GUARDS; g++) begin : g_reciprocal
    assign reciprocal_table[g] = reciprocal(g);
  end

  // Write pass: strongest cell, the lowest on a tie
  logic [23:0] best_power;
  logic [7:0]  best_cell;
  logic        take;
  logic        beam_end;

  assign take     = (wr_cell == 8'd0) || (wr_power > best_power)
                 || (wr_power == best_power && wr_cell < best_cell);
  assign beam_end = wr_valid && wr_cell == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_cell  <= '0;
    end else if (wr_valid && take) begin
      best_power <= wr_power;
      best_cell  <= wr_cell;
    end
  end

  // Beam record and scan reads, cells 0 to 255 after the beam's last write
  logic        written_bank;
  logic [4:0]  written_beam;
  logic [7:0]  written_n1;
  logic [23:0] written_p1;
  logic        reading;
  logic [7:0]  read_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_bank <= 1'b0;
      written_beam <= '0;
      written_n1   <= '0;
      written_p1   <= '0;
      reading      <= 1'b0;
      read_cell    <= '0;
    end else begin
      if (beam_end) begin
        written_bank <= wr_bank;
        written_beam <= wr_beam;
        written_n1   <= take ? wr_cell : best_cell;
        written_p1   <= take ? wr_power : best_power;
        reading      <= 1'b1;
        read_cell    <= '0;
      end else if (reading) begin
        if (read_cell == 8'hff)
          reading <= 1'b0;
        read_cell <= read_cell + 8'd1;
      end
    end
  end

  assign rd_en   = reading;
  assign rd_bank = written_bank;
  assign rd_addr = {written_beam, read_cell};

  // Arrival of each cell two cycles after its read
  logic        read_q;
  logic [7:0]  read_cell_q;
  logic        arrive;
  logic [7:0]  arrive_cell;
  logic [23:0] arrive_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      read_cell_q  <= '0;
      arrive       <= 1'b0;
      arrive_cell  <= '0;
      arrive_power <= '0;
    end else begin
      read_q       <= reading;
      read_cell_q  <= read_cell;
      arrive       <= read_q;
      arrive_cell  <= read_cell_q;
      arrive_power <= rd_data;
    end
  end

  // Scan window
  //
  // Cells 1 to 254 are tested as their right neighbour arrives. Cells 255 and 0
  // need cell 0 and 1 of the same beam, so they are tested in the two cycles
  // after cell 255 (tail_last, tail_first), which are also the first two
  // arrivals of the next beam. Those arrivals test nothing, so the window and
  // the comparators are free for the wrap.
  logic        tail_last;
  logic        tail_first;
  logic        shift;
  logic        test;
  logic        first_test;
  logic [23:0] left_power;
  logic [23:0] centre_power;
  logic [7:0]  centre_cell;
  logic        rising;
  logic        rises_after_first;
  logic [23:0] hold_first;
  logic [23:0] hold_second;
  logic [23:0] compare_right;
  logic [23:0] right_power;
  logic [23:0] test_power;
  logic [7:0]  test_cell;
  logic        right_higher;
  logic        local_max;

  assign shift         = arrive || tail_last;
  assign test          = (arrive && arrive_cell >= 8'd2) || tail_last || tail_first;
  assign first_test    = arrive && arrive_cell == 8'd2;
  assign compare_right = tail_last ? hold_first : arrive_power;
  assign right_power   = tail_first ? hold_second : compare_right;
  assign test_power    = tail_first ? hold_first : centre_power;
  assign test_cell     = tail_first ? 8'd0 : centre_cell;
  assign right_higher  = compare_right > centre_power;
  assign local_max     = rising && (tail_first ? !rises_after_first : !right_higher);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_last         <= 1'b0;
      tail_first        <= 1'b0;
      left_power        <= '0;
      centre_power      <= '0;
      centre_cell       <= '0;
      rising            <= 1'b0;
      rises_after_first <= 1'b0;
      hold_first        <= '0;
      hold_second       <= '0;
    end else begin
      tail_last  <= arrive && arrive_cell == 8'hff;
      tail_first <= tail_last;

      if (shift) begin
        left_power   <= centre_power;
        centre_power <= arrive_power;
        centre_cell  <= arrive_cell;
        rising       <= right_higher;
      end

      // keep cells 0 and 1 for the wrap
      if (arrive && arrive_cell == 8'd1) begin
        hold_first        <= centre_power;
        hold_second       <= arrive_power;
        rises_after_first <= right_higher;
      end
    end
  end

  // Scan state of the beam being tested
  logic        scan_bank;
  logic [4:0]  scan_beam;
  logic [7:0]  scan_n1;
  logic [23:0] scan_p1;
  logic [5:0]  scan_guard;
  logic [7:0]  distance;
  logic [7:0]  distance_back;
  logic        outside;
  logic        beats_second;
  logic        take_second;
  logic [31:0] sum;
  logic [23:0] pm1, pp1;
  logic [7:0]  n2;
  logic [23:0] p2, pm2, pp2;
  logic        have2;

  assign scan_guard    = scan_bank ? guard_bank1 : guard_bank0;
  assign distance      = test_cell - scan_n1;
  assign distance_back = scan_n1 - test_cell;
  assign outside       = distance > {2'b00, scan_guard} && distance_back > {2'b00, scan_guard};

  // Cells arrive in rising order, so a later cell must be stronger, except
  // cell 0, tested last, which wins a tie. The carry-in picks > or >=.
  assign beats_second  = !1'(({1'b0, p2} + {1'b0, ~test_power} + 25'(!tail_first)) >> 24);
  assign take_second   = test && local_max && outside && (first_test || !have2 || beats_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_bank <= 1'b0;
      scan_beam <= '0;
      scan_n1   <= '0;
      scan_p1   <= '0;
      sum       <= '0;
      pm1       <= '0;
      pp1       <= '0;
      n2        <= '0;
      p2        <= '0;
      pm2       <= '0;
      pp2       <= '0;
      have2     <= 1'b0;
    end else begin
      // take the next beam's record once the previous beam's wrap is tested
      if (arrive && arrive_cell == 8'd1) begin
        scan_bank <= written_bank;
        scan_beam <= written_beam;
        scan_n1   <= written_n1;
        scan_p1   <= written_p1;
      end

      if (test)
        sum <= (first_test ? 32'd0 : sum) + (outside ? 32'(test_power) : 32'd0);

      if (test && test_cell == scan_n1) begin
        pm1 <= left_power;
        pp1 <= right_power;
      end

      if (take_second) begin
        n2    <= test_cell;
        p2    <= test_power;
        pm2   <= left_power;
        pp2   <= right_power;
        have2 <= 1'b1;
      end else if (first_test)
        have2 <= 1'b0;
    end
  end

  // Beam end: F, Fu and T with one multiplier
  logic [9:0]  step;
  logic        end_bank;
  logic [4:0]  end_beam;
  logic [7:0]  end_n1;
  logic [23:0] end_p1;
  logic [23:0] end_pm1, end_pp1;
  logic [7:0]  end_n2;
  logic [23:0] end_p2, end_pm2, end_pp2;
  logic        end_have2;
  logic        end_occasion;
  logic        end_average;
  logic [5:0]  end_guard;
  logic [15:0] end_threshold;
  logic [15:0] end_second_ratio;
  logic [31:0] mul_a;
  logic [15:0] mul_b;
  logic [47:0] product;
  logic [31:0] own_rounded;
  logic [27:0] own;
  logic [27:0] used;
  logic [27:0] used_next;
  logic [27:0] threshold;
  logic        ratio_ok;
  logic        pass1, keep2;
  logic        store_rd;
  logic        store_wr;
  logic [27:0] previous;

  assign end_occasion     = end_bank ? occasion_bank1 : occasion_bank0;
  assign end_average      = end_bank ? average_bank1 : average_bank0;
  assign end_guard        = end_bank ? guard_bank1 : guard_bank0;
  assign end_threshold    = end_bank ? threshold_bank1 : threshold_bank0;
  assign end_second_ratio = end_bank ? second_ratio_bank1 : second_ratio_bank0;
  assign own_rounded      = 32'((33'(product[47:15]) + 33'd1) >> 1);
  assign used_next        = 28'((29'(own) + 29'(end_average ? previous : own) + 29'd1) >> 1);
  assign store_rd         = step[0];
  assign store_wr         = step[3];

  // Keep the own floor of every beam of the last occasion 0 and occasion 1
  lib_ram_1clk #(.W(28), .AW(6), .READ_OLD(1'b0)) u_store (
    .clk     (clk),
    .wr_en   (store_wr),
    .wr_addr ({end_occasion, end_beam}),
    .wr_data (own),
    .rd_en   (store_rd),
    .rd_addr ({end_occasion, end_beam}),
    .rd_data (previous)
  );

  // These registers have no reset, so that their saturation maps onto the
  // flip-flops' synchronous set. Each is written before it is read.
  always_ff @(posedge clk) begin
    product <= mul_a * mul_b;

    // F = usat((S R_C + 2^15) >> 16, 28)
    if (step[2]) begin
      if (|own_rounded[31:28])
        own <= '1;
      else
        own <= own_rounded[27:0];
    end

    // T = usat((Fu THRESHOLD) >> 8, 28)
    if (step[6]) begin
      if (|product[47:36])
        threshold <= '1;
      else
        threshold <= product[35:8];
    end

    // reported floor min(Fu, 2^24 - 1)
    if (step[7]) begin
      if (|used[27:24])
        cand_floor <= '1;
      else
        cand_floor <= used[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= '0;
      end_bank  <= 1'b0;
      end_beam  <= '0;
      end_n1    <= '0;
      end_p1    <= '0;
      end_pm1   <= '0;
      end_pp1   <= '0;
      end_n2    <= '0;
      end_p2    <= '0;
      end_pm2   <= '0;
      end_pp2   <= '0;
      end_have2 <= 1'b0;
      mul_a     <= '0;
      mul_b     <= '0;
      used      <= '0;
      ratio_ok  <= 1'b0;
      keep2     <= 1'b0;
    end else begin
      step <= {step[8:0], tail_first};

      // take the beam record while the wrap is tested, the scan results after it
      if (tail_first) begin
        end_bank <= scan_bank;
        end_beam <= scan_beam;
        end_n1   <= scan_n1;
        end_p1   <= scan_p1;
      end
      if (step[0]) begin
        end_pm1   <= pm1;
        end_pp1   <= pp1;
        end_n2    <= n2;
        end_p2    <= p2;
        end_pm2   <= pm2;
        end_pp2   <= pp2;
        end_have2 <= have2;
      end

      // S R_C, then P2 SECOND_RATIO, then Fu THRESHOLD
      if (step[0]) begin
        mul_a <= sum;
        mul_b <= 16'(reciprocal_table[end_guard]);
      end else if (step[1]) begin
        mul_a <= 32'(end_p2);
        mul_b <= end_second_ratio;
      end else if (step[4]) begin
        mul_a <= 32'(used);
        mul_b <= end_threshold;
      end

      // Fu, averaged with the stored floor when the two-slot rule allows
      if (step[3]) begin
        used     <= used_next;
        ratio_ok <= (|product[39:24]) || product[23:0] >= end_p1;
      end

      // A second maximum that fails only the ratio test still goes to the
      // merge, as a suppressor with its report bit clear.
      if (step[7])
        keep2 <= end_second_ratio != 16'd0 && pass1 && end_have2 && end_p2 > threshold[27:4];
    end
  end

  // 16 P > T holds exactly when P > T >> 4, because 16 P is a multiple of 16
  assign pass1 = end_p1 > threshold[27:4];

  // Floor and candidates, rank 0 before rank 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid     <= 1'b0;
      floor_bank      <= 1'b0;
      floor_beam      <= '0;
      floor_own       <= '0;
      floor_used      <= '0;
      floor_threshold <= '0;
      cand_valid      <= 1'b0;
      cand_bank       <= 1'b0;
      cand_beam       <= '0;
      cand_rank       <= 1'b0;
      cand_report     <= 1'b0;
      cand_cell       <= '0;
      cand_pm         <= '0;
      cand_p0         <= '0;
      cand_pp         <= '0;
      peak_done       <= 1'b0;
      peak_done_bank  <= 1'b0;
    end else begin
      floor_valid <= step[7];
      if (step[7]) begin
        floor_bank      <= end_bank;
        floor_beam      <= end_beam;
        floor_own       <= own;
        floor_used      <= used;
        floor_threshold <= threshold;
      end

      cand_valid <= (step[7] && pass1) || (step[8] && keep2);
      if (step[7]) begin
        cand_bank   <= end_bank;
        cand_beam   <= end_beam;
        cand_rank   <= 1'b0;
        cand_report <= 1'b1;
        cand_cell   <= end_n1;
        cand_pm     <= end_pm1;
        cand_p0     <= end_p1;
        cand_pp     <= end_pp1;
      end else if (step[8]) begin
        cand_rank   <= 1'b1;
        cand_report <= ratio_ok;
        cand_cell   <= end_n2;
        cand_pm     <= end_pm2;
        cand_p0     <= end_p2;
        cand_pp     <= end_pp2;
      end

      peak_done      <= step[9] && end_beam == 5'd31;
      peak_done_bank <= end_bank;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (beam_end && reading && read_cell != 8'hff)
        $error("core_peak: beam %0d written before the scan of the previous beam ended", wr_beam);
      if (tail_first && step[8:0] != '0)
        $error("core_peak: beam end still busy when the next scan ended");
    end
  end
`endif

endmodule
