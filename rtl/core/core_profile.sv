// Profile store, noise floor and threshold

module core_profile (
  input  logic        clk,
  input  logic        rst_n,

  // power writes
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [4:0]  wr_beam,
  input  logic [7:0]  wr_cell,
  input  logic [23:0] wr_power,

  // THRESHOLD as sampled for the occasion in each bank
  input  logic [15:0] threshold_bank0,
  input  logic [15:0] threshold_bank1,

  // floor per beam
  output logic        floor_valid,
  output logic        floor_bank,
  output logic [4:0]  floor_beam,
  output logic [23:0] floor_value,
  output logic [23:0] floor_threshold,

  // candidates
  output logic        cand_valid,
  output logic        cand_bank,
  output logic [4:0]  cand_beam,
  output logic [7:0]  cand_cell,
  output logic [23:0] cand_pm,
  output logic [23:0] cand_p0,
  output logic [23:0] cand_pp,
  output logic [23:0] cand_floor,
  output logic        peak_done,
  output logic        peak_done_bank,

  // merge reads
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [12:0] rd_addr,
  output logic [23:0] rd_data
);

  logic        peak_rd_en;
  logic        peak_rd_bank;
  logic [12:0] peak_rd_addr;
  logic [23:0] peak_rd_data;
  logic [23:0] bank_data [2];
  logic        peak_sel, merge_sel;

  // Two banks, each 32 beams of 256 cells
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        use_peak;
    assign use_peak = peak_rd_en && peak_rd_bank == 1'(b);

    lib_ram_1clk #(.W(24), .AW(13)) u_ram (
      .clk     (clk),
      .wr_en   (wr_valid && wr_bank == 1'(b)),
      .wr_addr ({wr_beam, wr_cell}),
      .wr_data (wr_power),
      .rd_en   (use_peak || (rd_en && rd_bank == 1'(b))),
      .rd_addr (use_peak ? peak_rd_addr : rd_addr),
      .rd_data (bank_data[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_sel  <= 1'b0;
      merge_sel <= 1'b0;
    end else begin
      if (peak_rd_en)
        peak_sel <= peak_rd_bank;
      if (rd_en)
        merge_sel <= rd_bank;
    end
  end

  assign peak_rd_data = bank_data[peak_sel];
  assign rd_data      = bank_data[merge_sel];

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (peak_rd_en && rd_en && peak_rd_bank == rd_bank)
      $error("core_profile: peak search and merge read bank %0d in the same cycle", rd_bank);
  end
`endif

  // Sum the beam's powers on the write pass
  logic [31:0] sum;
  logic [2:0]  beam_end;
  logic        end_bank;
  logic [4:0]  end_beam;
  logic [23:0] floor_q;
  logic [15:0] factor_q;
  logic [39:8] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum      <= '0;
      beam_end <= '0;
      end_bank <= 1'b0;
      end_beam <= '0;
    end else begin
      if (wr_valid)
        sum <= (wr_cell == 8'd0 ? 32'd0 : sum) + 32'(wr_power);
      beam_end <= {beam_end[1:0], wr_valid && wr_cell == 8'hff};
      if (wr_valid && wr_cell == 8'hff) begin
        end_bank <= wr_bank;
        end_beam <= wr_beam;
      end
    end
  end

  // Scale the floor by THRESHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q         <= '0;
      factor_q        <= '0;
      product         <= '0;
      floor_valid     <= 1'b0;
      floor_bank      <= 1'b0;
      floor_beam      <= '0;
      floor_value     <= '0;
      floor_threshold <= '0;
    end else begin
      if (beam_end[0]) begin
        floor_q  <= sum[31:8];
        factor_q <= end_bank ? threshold_bank1 : threshold_bank0;
      end
      if (beam_end[1])
        product <= 32'((40'(floor_q) * 40'(factor_q)) >> 8);
      floor_valid <= beam_end[2];
      if (beam_end[2]) begin
        floor_bank      <= end_bank;
        floor_beam      <= end_beam;
        floor_value     <= floor_q;
        floor_threshold <= (|product[39:32]) ? 24'hffffff : product[31:8];
      end
    end
  end

  core_peak u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_beam         (wr_beam),
    .wr_cell         (wr_cell),
    .wr_power        (wr_power),
    .rd_en           (peak_rd_en),
    .rd_bank         (peak_rd_bank),
    .rd_addr         (peak_rd_addr),
    .rd_data         (peak_rd_data),
    .floor_valid     (floor_valid),
    .floor_value     (floor_value),
    .floor_threshold (floor_threshold),
    .cand_valid      (cand_valid),
    .cand_bank       (cand_bank),
    .cand_beam       (cand_beam),
    .cand_cell       (cand_cell),
    .cand_pm         (cand_pm),
    .cand_p0         (cand_p0),
    .cand_pp         (cand_pp),
    .cand_floor      (cand_floor),
    .peak_done       (peak_done),
    .peak_done_bank  (peak_done_bank)
  );

endmodule
