// Strongest cell per beam

module core_peak (
  input  logic        clk,
  input  logic        rst_n,

  // profile writes, cells in bit-reversed order
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [4:0]  wr_beam,
  input  logic [7:0]  wr_cell,
  input  logic [23:0] wr_power,

  // neighbour reads from the bank just written
  output logic        rd_en,
  output logic        rd_bank,
  output logic [12:0] rd_addr,
  input  logic [23:0] rd_data,

  // floor and threshold of the beam, four cycles after its last write
  input  logic        floor_valid,
  input  logic [23:0] floor_value,
  input  logic [23:0] floor_threshold,

  output logic        cand_valid,
  output logic        cand_bank,
  output logic [4:0]  cand_beam,
  output logic [7:0]  cand_cell,
  output logic [23:0] cand_pm,
  output logic [23:0] cand_p0,
  output logic [23:0] cand_pp,
  output logic [23:0] cand_floor,
  output logic        peak_done,
  output logic        peak_done_bank
);

  logic        [23:0] best_power;
  logic        [7:0]  best_cell;
  logic               take;
  logic        [23:0] end_power;
  logic        [7:0]  end_cell;
  logic               end_bank;
  logic        [4:0]  end_beam;
  logic        [3:0]  step;
  logic        [23:0] pm, pp;

  // Keep the largest power, the lowest cell on a tie
  assign take = (wr_cell == 8'd0) || (wr_power > best_power)
             || (wr_power == best_power && wr_cell < best_cell);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_cell  <= '0;
    end else if (wr_valid && take) begin
      best_power <= wr_power;
      best_cell  <= wr_cell;
    end
  end

  // Read the neighbours once the beam's last cell is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= '0;
      end_power <= '0;
      end_cell  <= '0;
      end_bank  <= 1'b0;
      end_beam  <= '0;
      pm        <= '0;
      pp        <= '0;
    end else begin
      step <= {step[2:0], wr_valid && wr_cell == 8'hff};
      if (wr_valid && wr_cell == 8'hff) begin
        end_power <= take ? wr_power : best_power;
        end_cell  <= take ? wr_cell : best_cell;
        end_bank  <= wr_bank;
        end_beam  <= wr_beam;
      end
      if (step[1])
        pm <= rd_data;
      if (step[2])
        pp <= rd_data;
    end
  end

  assign rd_en   = step[0] || step[1];
  assign rd_bank = end_bank;
  assign rd_addr = {end_beam, step[0] ? end_cell - 8'd1 : end_cell + 8'd1};

  // Decide against the threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid     <= 1'b0;
      cand_bank      <= 1'b0;
      cand_beam      <= '0;
      cand_cell      <= '0;
      cand_pm        <= '0;
      cand_p0        <= '0;
      cand_pp        <= '0;
      cand_floor     <= '0;
      peak_done      <= 1'b0;
      peak_done_bank <= 1'b0;
    end else begin
      cand_valid     <= floor_valid && end_power > floor_threshold;
      peak_done      <= floor_valid && end_beam == 5'd31;
      peak_done_bank <= end_bank;
      if (floor_valid) begin
        cand_bank  <= end_bank;
        cand_beam  <= end_beam;
        cand_cell  <= end_cell;
        cand_pm    <= pm;
        cand_p0    <= end_power;
        cand_pp    <= pp;
        cand_floor <= floor_value;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (floor_valid && !step[3])
      $error("core_peak: floor arrived out of step with the neighbour reads");
  end
`endif

endmodule
