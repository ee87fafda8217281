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

  // The valid bits are kept apart from the data, which goes without reset to
  // keep the reset net off two thousand flip-flops.
  logic            root_flag;
  logic [WORD-2:0] root_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_flag <= 1'b0;
    else
      root_flag <= y_valid;
  end

  always_ff @(posedge clk) begin
    root_data    <= {y_antenna == 6'd0, y_first, y_occ, y_bin, y_sum, y_im, y_re};
    root_antenna <= y_antenna;
    root_last    <= y_last;
  end

  assign root_valid = root_flag;
  assign root_occ   = root_data[57];
  assign root_first = root_data[58];

  // Every replica is kept, because synthesis would otherwise merge the
  // identical registers back into one net of fanout 32.
  logic [MIDS-1:0]         mid_flag;
  logic [MIDS*(WORD-1)-1:0] mid_data;

  for (genvar m = 0; m < MIDS; m++) begin : g_mid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        mid_flag[m] <= 1'b0;
      else
        mid_flag[m] <= root_flag;
    end

    (* keep *)
    always_ff @(posedge clk)
      mid_data[m*(WORD-1) +: WORD-1] <= root_data;
  end

  logic [LANES-1:0]          leaf_flag;
  logic [LANES*(WORD-1)-1:0] leaf_data;

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        leaf_flag[l] <= 1'b0;
      else
        leaf_flag[l] <= mid_flag[l / PER_MID];
    end

    (* keep *)
    always_ff @(posedge clk)
      leaf_data[l*(WORD-1) +: WORD-1] <= mid_data[(l / PER_MID)*(WORD-1) +: WORD-1];

    // valid sits at bit 57 of the lane word
    assign leaf[l*WORD +: WORD] = {leaf_data[l*(WORD-1) + 57 +: 3], leaf_flag[l],
                                   leaf_data[l*(WORD-1) +: 57]};
  end

endmodule
