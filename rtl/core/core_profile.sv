// Profile store

module core_profile (
  input  logic        clk,
  input  logic        rst_n,

  // power writes
  input  logic        wr_valid,
  input  logic        wr_bank,
  input  logic [4:0]  wr_beam,
  input  logic [7:0]  wr_cell,
  input  logic [23:0] wr_power,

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

  // candidates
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

  core_peak u_peak (
    .clk                (clk),
    .rst_n              (rst_n),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_beam            (wr_beam),
    .wr_cell            (wr_cell),
    .wr_power           (wr_power),
    .rd_en              (peak_rd_en),
    .rd_bank            (peak_rd_bank),
    .rd_addr            (peak_rd_addr),
    .rd_data            (peak_rd_data),
    .threshold_bank0    (threshold_bank0),
    .threshold_bank1    (threshold_bank1),
    .second_ratio_bank0 (second_ratio_bank0),
    .second_ratio_bank1 (second_ratio_bank1),
    .guard_bank0        (guard_bank0),
    .guard_bank1        (guard_bank1),
    .average_bank0      (average_bank0),
    .average_bank1      (average_bank1),
    .occasion_bank0     (occasion_bank0),
    .occasion_bank1     (occasion_bank1),
    .floor_valid        (floor_valid),
    .floor_bank         (floor_bank),
    .floor_beam         (floor_beam),
    .floor_own          (floor_own),
    .floor_used         (floor_used),
    .floor_threshold    (floor_threshold),
    .cand_valid         (cand_valid),
    .cand_bank          (cand_bank),
    .cand_beam          (cand_beam),
    .cand_rank          (cand_rank),
    .cand_report        (cand_report),
    .cand_cell          (cand_cell),
    .cand_pm            (cand_pm),
    .cand_p0            (cand_p0),
    .cand_pp            (cand_pp),
    .cand_floor         (cand_floor),
    .peak_done          (peak_done),
    .peak_done_bank     (peak_done_bank)
  );

endmodule
