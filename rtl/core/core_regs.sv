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
  output logic [15:0] second_ratio,
  output logic [3:0]  delay_window,
  output logic [5:0]  second_guard,
  output logic        delay_manual,
  output logic        floor_average,
  output logic        shift_manual,
  output logic [3:0]  power_shift,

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
  localparam logic [15:0] SECOND_RATIO    = 16'h2028;
  localparam logic [15:0] DELAY_RULES     = 16'h202C;
  localparam logic [15:0] FLOOR_CTRL      = 16'h2030;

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
  logic        delay_refused;
  logic        delay_refuse;

  // Refuse a window outside 1 to 8 or a guard below twice the window
  assign delay_refuse = reg_wdata[3:0] == 4'd0 || reg_wdata[3:0] > 4'd8
                     || reg_wdata[13:8] < {1'b0, reg_wdata[3:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable     <= 1'b0;
      zc_occ0         <= '0;
      zc_occ1         <= '0;
      threshold       <= '0;
      sidelobe_ratio  <= '0;
      second_ratio    <= '0;
      delay_window    <= 4'd1;
      second_guard    <= 6'd2;
      delay_manual    <= 1'b0;
      delay_refused   <= 1'b0;
      floor_average   <= 1'b1;
      shift_manual    <= 1'b0;
      power_shift     <= 4'd8;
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
          SECOND_RATIO:   second_ratio   <= reg_wdata[15:0];
          DELAY_RULES: begin
            delay_refused <= delay_refuse;
            if (!delay_refuse) begin
              delay_window <= reg_wdata[3:0];
              second_guard <= reg_wdata[13:8];
              delay_manual <= reg_wdata[16];
            end
          end
          FLOOR_CTRL: begin
            floor_average <= reg_wdata[0];
            shift_manual  <= reg_wdata[4];
            power_shift   <= reg_wdata[11:8];
          end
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
          SECOND_RATIO:    local_rdata <= {16'd0, second_ratio};
          DELAY_RULES:     local_rdata <= {delay_refused, 14'd0, delay_manual, 2'd0, second_guard,
                                           4'd0, delay_window};
          FLOOR_CTRL:      local_rdata <= {20'd0, power_shift, 3'd0, shift_manual, 3'd0, floor_average};
          default:         local_rdata <= '0;
        endcase
      end
    end
  end

  assign reg_ack   = local_ack || trc_ack;
  assign reg_rdata = trc_ack ? trc_rdata : local_rdata;

endmodule
