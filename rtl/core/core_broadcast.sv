// Lane broadcast tree

module core_broadcast #(
  parameter int LANES = 32,
  parameter int MIDS  = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // correlated sample and tag
  input  logic                  y_valid,
  input  logic                  y_occ,
  input  logic [5:0]            y_antenna,
  input  logic [7:0]            y_bin,
  input  logic                  y_first,
  input  logic                  y_last,
  input  logic [15:0]           y_re,
  input  logic [15:0]           y_im,
  input  logic [16:0]           y_sum,

  // root tag for the control logic
  output logic                  root_valid,
  output logic                  root_occ,
  output logic [5:0]            root_antenna,
  output logic                  root_first,
  output logic                  root_last,

  // one word per lane, {init, first, bank, valid, bin, y_sum, y_im, y_re}
  output logic [LANES*61-1:0]   leaf
);

  localparam int WORD = 61;
  localparam int PER_MID = LANES / MIDS;

  logic [WORD-1:0] root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root         <= '0;
      root_antenna <= '0;
      root_last    <= 1'b0;
    end else begin
      root         <= {y_antenna == 6'd0, y_first, y_occ, y_valid, y_bin, y_sum, y_im, y_re};
      root_antenna <= y_antenna;
      root_last    <= y_last;
    end
  end

  assign root_valid = root[57];
  assign root_occ   = root[58];
  assign root_first = root[59];

  // Every replica is kept, because synthesis would otherwise merge the
  // identical registers back into one net of fanout 32.
  logic [MIDS*WORD-1:0] mid;

  for (genvar m = 0; m < MIDS; m++) begin : g_mid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        mid[m*WORD +: WORD] <= '0;
      else
        mid[m*WORD +: WORD] <= root;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        leaf[l*WORD +: WORD] <= '0;
      else
        leaf[l*WORD +: WORD] <= mid[(l / PER_MID)*WORD +: WORD];
    end
  end

endmodule
