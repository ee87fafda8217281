// Core registers

module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // local register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // trace window
  output logic        trc_req,
  output logic        trc_we,
  output logic [15:0] trc_addr,
  output logic [31:0] trc_wdata,
  input  logic        trc_ack,
  input  logic [31:0] trc_rdata,

  // configuration
  output logic        core_enable,
  output logic [15:0] zc_occ0,
  output logic [15:0] zc_occ1,
  output logic [15:0] threshold,
  output logic [15:0] sidelobe_ratio,

  // weights
  output logic        weight_we,
  output logic [10:0] weight_index,
  output logic [31:0] weight_data,
  output logic        weight_ctrl_we,
  output logic [31:0] weight_ctrl_wdata,
  input  logic [31:0] weight_ctrl_rdata,
  input  logic [3:0]  weight_active,

  // event counts
  input  logic        slot_count_inc,
  input  logic        user_count_inc,
  input  logic        abort_inc
);

  localparam logic [15:0] CORE_CTRL       = 16'h2000;
  localparam logic [15:0] ZC_OCC0         = 16'h2004;
  localparam logic [15:0] ZC_OCC1         = 16'h2008;
  localparam logic [15:0] THRESHOLD       = 16'h200C;
  localparam logic [15:0] SIDELOBE_RATIO  = 16'h2010;
  localparam logic [15:0] WEIGHT_CTRL     = 16'h2014;
  localparam logic [15:0] WEIGHT_STATUS   = 16'h2018;
  localparam logic [15:0] SLOTS_PROCESSED = 16'h201C;
  localparam logic [15:0] USERS_REPORTED  = 16'h2020;
  localparam logic [15:0] SLOTS_ABORTED   = 16'h2024;

  // pass the trace window through
  logic local_req;
  logic local_write;

  assign trc_req     = reg_req && reg_addr[15];
  assign trc_we      = reg_we;
  assign trc_addr    = reg_addr;
  assign trc_wdata   = reg_wdata;
  assign local_req   = reg_req && !reg_addr[15];
  assign local_write = local_req && reg_we;

  // weight memory window 0x4000 to 0x5FFC
  assign weight_we         = local_write && reg_addr[15:13] == 3'b010;
  assign weight_index      = reg_addr[12:2];
  assign weight_data       = reg_wdata;
  assign weight_ctrl_we    = local_write && reg_addr == WEIGHT_CTRL;
  assign weight_ctrl_wdata = reg_wdata;

  logic [31:0] slots_processed;
  logic [31:0] users_reported;
  logic [31:0] slots_aborted;
  logic        local_ack;
  logic [31:0] local_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable     <= 1'b0;
      zc_occ0         <= '0;
      zc_occ1         <= '0;
      threshold       <= '0;
      sidelobe_ratio  <= '0;
      slots_processed <= '0;
      users_reported  <= '0;
      slots_aborted   <= '0;
      local_ack       <= 1'b0;
      local_rdata     <= '0;
    end else begin
      if (slot_count_inc) slots_processed <= slots_processed + 32'd1;
      if (user_count_inc) users_reported  <= users_reported + 32'd1;
      if (abort_inc)      slots_aborted   <= slots_aborted + 32'd1;

      if (local_write) begin
        case (reg_addr)
          CORE_CTRL:      core_enable    <= reg_wdata[0];
          ZC_OCC0:        zc_occ0        <= reg_wdata[15:0];
          ZC_OCC1:        zc_occ1        <= reg_wdata[15:0];
          THRESHOLD:      threshold      <= reg_wdata[15:0];
          SIDELOBE_RATIO: sidelobe_ratio <= reg_wdata[15:0];
          default: ;
        endcase
      end

      // answer every local address a cycle later
      local_ack <= local_req;
      if (local_req) begin
        case (reg_addr)
          CORE_CTRL:       local_rdata <= {31'd0, core_enable};
          ZC_OCC0:         local_rdata <= {16'd0, zc_occ0};
          ZC_OCC1:         local_rdata <= {16'd0, zc_occ1};
          THRESHOLD:       local_rdata <= {16'd0, threshold};
          SIDELOBE_RATIO:  local_rdata <= {16'd0, sidelobe_ratio};
          WEIGHT_CTRL:     local_rdata <= weight_ctrl_rdata;
          WEIGHT_STATUS:   local_rdata <= {28'd0, weight_active};
          SLOTS_PROCESSED: local_rdata <= slots_processed;
          USERS_REPORTED:  local_rdata <= users_reported;
          SLOTS_ABORTED:   local_rdata <= slots_aborted;
          default:         local_rdata <= '0;
        endcase
      end
    end
  end

  assign reg_ack   = local_ack || trc_ack;
  assign reg_rdata = trc_ack ? trc_rdata : local_rdata;

endmodule
