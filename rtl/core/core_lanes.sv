// Weight store, broadcast tree and beam lanes

module core_lanes
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // correlated samples
  input  logic        y_valid,
  input  logic        y_occ,
  input  logic [5:0]  y_antenna,
  input  logic [7:0]  y_bin,
  input  logic        y_first,
  input  logic        y_last,
  input  logic [15:0] y_re,
  input  logic [15:0] y_im,
  input  logic [16:0] y_sum,

  // weight registers
  input  logic        weight_we,
  input  logic [10:0] weight_index,
  input  logic [31:0] weight_data,
  input  logic        weight_ctrl_we,
  input  logic [31:0] weight_ctrl_wdata,
  output logic [31:0] weight_ctrl_rdata,
  output logic [3:0]  weight_active,
  output logic        weight_switched,

  // occasion sequencing
  input  logic        loader_restart,
  input  logic        occ_claim,
  output logic [1:0]  loader_ready,
  input  logic        occ_start,
  input  logic [63:0] occ_desc,

  // bank handshake
  output logic        bank_full,
  output logic        bank_full_id,
  output logic [63:0] bank_full_desc,

  // drain port
  input  logic        drain_valid,
  input  logic        drain_bank,
  input  logic [4:0]  drain_beam,
  input  logic [7:0]  drain_bin,
  output logic        drain_out_valid,
  output logic [17:0] drain_re,
  output logic [17:0] drain_im
);

  localparam int LANES = BEAMS;

  // broadcast tree
  logic             root_valid;
  logic             root_occ;
  logic [5:0]       root_antenna;
  logic             root_first;
  logic             root_last;
  logic [LANES*61-1:0] leaf;

  core_broadcast #(.LANES(LANES), .MIDS(4)) u_bcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .y_valid      (y_valid),
    .y_occ        (y_occ),
    .y_antenna    (y_antenna),
    .y_bin        (y_bin),
    .y_first      (y_first),
    .y_last       (y_last),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_sum        (y_sum),
    .root_valid   (root_valid),
    .root_occ     (root_occ),
    .root_antenna (root_antenna),
    .root_first   (root_first),
    .root_last    (root_last),
    .leaf         (leaf)
  );

  // weight store
  logic         chain_load;
  logic [199:0] chain_feed;

  core_weights u_weights (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_we      (weight_we),
    .host_index   (weight_index),
    .host_data    (weight_data),
    .ctrl_we      (weight_ctrl_we),
    .ctrl_wdata   (weight_ctrl_wdata),
    .ctrl_rdata   (weight_ctrl_rdata),
    .active_index (weight_active),
    .switched     (weight_switched),
    .restart      (loader_restart),
    .occ_claim    (occ_claim),
    .loader_ready (loader_ready),
    .root_valid   (root_valid),
    .root_first   (root_first),
    .root_occ     (root_occ),
    .root_antenna (root_antenna),
    .chain_load   (chain_load),
    .chain_feed   (chain_feed)
  );

  // drain request fanout
  logic [LANES-1:0] drain_root_sel;
  logic             drain_root_bank;
  logic [7:0]       drain_root_bin;
  logic [4*9-1:0]   drain_mid;
  logic [LANES-1:0] drain_mid_sel;
  logic [LANES*9-1:0] drain_leaf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_root_sel <= '0;
    else
      drain_root_sel <= drain_valid ? LANES'(1) << drain_beam : '0;
  end

  always_ff @(posedge clk) begin
    drain_root_bank <= drain_bank;
    drain_root_bin  <= drain_bin;
  end

  for (genvar m = 0; m < 4; m++) begin : g_drain_mid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        drain_mid_sel[m*8 +: 8] <= '0;
      else
        drain_mid_sel[m*8 +: 8] <= drain_root_sel[m*8 +: 8];
    end

    (* keep *)
    always_ff @(posedge clk)
      drain_mid[m*9 +: 9] <= {drain_root_bank, drain_root_bin};
  end

  // lanes and weight chains
  // the last lane of each chain feeds nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*50-1:0] chain_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*36-1:0] drain_word;
  logic [LANES-1:0]    drain_lane_sel;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [49:0] chain_in;

    if (l % 8 == 0) begin : g_head
      assign chain_in = chain_feed[(l / 8)*50 +: 50];
    end else begin : g_link
      assign chain_in = chain_out[(l - 1)*50 +: 50];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        drain_lane_sel[l] <= 1'b0;
      else
        drain_lane_sel[l] <= drain_mid_sel[l];
    end

    (* keep *)
    always_ff @(posedge clk)
      drain_leaf[l*9 +: 9] <= drain_mid[(l / 8)*9 +: 9];

    core_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .leaf       (leaf[l*61 +: 61]),
      .chain_load (chain_load),
      .chain_in   (chain_in),
      .chain_out  (chain_out[l*50 +: 50]),
      .drain_sel  (drain_lane_sel[l]),
      .drain_bank (drain_leaf[l*9 + 8]),
      .drain_bin  (drain_leaf[l*9 +: 8]),
      .drain_word (drain_word[l*36 +: 36])
    );
  end

  // select the drained lane with an OR tree, 32 to 8 to 2 to 1
  logic [8*36-1:0] or_eight;
  logic [2*36-1:0] or_two;
  logic [35:0]     or_one;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      or_eight[i*36 +: 36] <= drain_word[(4*i)*36 +: 36] | drain_word[(4*i+1)*36 +: 36]
                            | drain_word[(4*i+2)*36 +: 36] | drain_word[(4*i+3)*36 +: 36];
    for (int i = 0; i < 2; i++)
      or_two[i*36 +: 36] <= or_eight[(4*i)*36 +: 36] | or_eight[(4*i+1)*36 +: 36]
                          | or_eight[(4*i+2)*36 +: 36] | or_eight[(4*i+3)*36 +: 36];
    or_one <= or_two[35:0] | or_two[71:36];
  end

  assign drain_re = or_one[35:18];
  assign drain_im = or_one[17:0];

  // match the drain latency of eight cycles
  logic [7:0] drain_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_delay <= '0;
    else
      drain_delay <= {drain_delay[6:0], drain_valid};
  end

  assign drain_out_valid = drain_delay[7];

  // bank full once the last write has landed
  logic [6:0]  last_delay;
  logic [6:0]  bank_delay;
  logic [63:0] desc_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay   <= '0;
      bank_delay   <= '0;
      desc_bank[0] <= '0;
      desc_bank[1] <= '0;
    end else begin
      last_delay <= {last_delay[5:0], root_valid && root_last};
      bank_delay <= {bank_delay[5:0], root_occ};
      if (occ_start)
        desc_bank[occ_desc[D_OCC]] <= occ_desc;
    end
  end

  assign bank_full      = last_delay[6];
  assign bank_full_id   = bank_delay[6];
  assign bank_full_desc = desc_bank[bank_full_id];

endmodule
