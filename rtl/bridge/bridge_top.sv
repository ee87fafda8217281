// Speed bridge

module bridge_top (
  input  logic         clk_sdram,
  input  logic         clk_sdram_rd,
  input  logic         rst_n,

  input  logic [3:0]   lane_valid,
  output logic [3:0]   lane_ready,
  input  logic [135:0] lane_data,
  input  logic [39:0]  lane_count,

  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [32:0]  rp_data,
  input  logic [11:0]  rp_count,

  input  logic         core_in_reset,
  input  logic         fh_clock_lost,

  input  logic         rel_req,
  input  logic [8:0]   rel_index,
  output logic         rel_ack,

  input  logic         reg_req,
  input  logic         reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  reg_addr,    // the domain glue decodes bits 15:6
  input  logic [31:0]  reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output wire          sd_cke,
  output wire          sd_cs_n,
  output wire          sd_ras_n,
  output wire          sd_cas_n,
  output wire          sd_we_n,
  output wire  [1:0]   sd_ba,
  output wire  [12:0]  sd_a,
  inout  wire  [31:0]  sd_dq,
  output wire  [3:0]   sd_dqm
);

  // release handshake from clk_rpt
  logic rel_req_sync;
  logic rel_valid, rel_done, rel_seen;

  lib_sync2 u_rel_sync (.clk(clk_sdram), .rst_n(rst_n), .d(rel_req), .q(rel_req_sync));

  // Take rel_index only after the synchronized request, since it is stable by then.
  assign rel_valid = rel_req_sync && !rel_seen && !rel_ack;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      rel_seen <= 1'b0;
      rel_ack  <= 1'b0;
    end else begin
      if (rel_valid) rel_seen <= 1'b1;
      if (rel_done) rel_ack <= 1'b1;
      if (!rel_req_sync && rel_ack) begin
        rel_ack  <= 1'b0;
        rel_seen <= 1'b0;
      end
    end
  end

  // settings
  logic       cfg_capture, cfg_burst_mode, cfg_replay, cfg_arm;
  logic [8:0] cfg_burst_length;
  logic [10:0] cfg_refresh_interval, cfg_refresh_last;

  // status and events
  logic [8:0] st_in_use;
  logic       st_burst_running, st_ring_full, st_init_done;
  logic       ev_stored, ev_replayed, ev_dropped, ev_damaged, ev_release_error;
  logic [8:0] ev_released;

  // SDRAM command and data before the I/O cells
  logic        cmd_cke, cmd_cs_n;
  logic [2:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;
  logic [31:0] dq_out;
  logic        dq_oe;
  logic [3:0]  dq_mask;
  logic [31:0] dq_capture, dq_in;

  bridge_ctrl u_ctrl (
    .clk              (clk_sdram),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_data        (lane_data),
    .lane_count       (lane_count),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_data          (rp_data),
    .rp_count         (rp_count),
    .core_in_reset    (core_in_reset),
    .fh_clock_lost    (fh_clock_lost),
    .rel_valid        (rel_valid),
    .rel_index        (rel_index),
    .rel_line_busy    (rel_req_sync | rel_ack),
    .rel_done         (rel_done),
    .cfg_capture      (cfg_capture),
    .cfg_burst_mode   (cfg_burst_mode),
    .cfg_arm          (cfg_arm),
    .cfg_replay       (cfg_replay),
    .cfg_burst_length (cfg_burst_length),
    .cfg_refresh_last (cfg_refresh_last),
    .st_in_use        (st_in_use),
    .st_burst_running (st_burst_running),
    .st_ring_full     (st_ring_full),
    .st_init_done     (st_init_done),
    .ev_stored        (ev_stored),
    .ev_replayed      (ev_replayed),
    .ev_released      (ev_released),
    .ev_dropped       (ev_dropped),
    .ev_damaged       (ev_damaged),
    .ev_release_error (ev_release_error),
    .sd_cke           (cmd_cke),
    .sd_cs_n          (cmd_cs_n),
    .sd_cmd           (cmd),
    .sd_ba            (cmd_ba),
    .sd_a             (cmd_a),
    .sd_dq_out        (dq_out),
    .sd_dq_oe         (dq_oe),
    .sd_dqm           (dq_mask),
    .sd_dq_in         (dq_in)
  );

  // command, address, mask and clock enable pins
  lib_io_out_reg #(.W(24)) u_cmd_pins (
    .clk (clk_sdram),
    .d   ({cmd_cke, cmd_cs_n, cmd, cmd_ba, cmd_a, dq_mask}),
    .pin ({sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm})
  );

  // Capture read data in the I/O cell on clk_sdram_rd. The write data and its
  // enable leave from fabric flops on clk_sdram, because an I/O cell has one clock.
  lib_io_bidir_in_reg #(.W(32)) u_dq_pins (
    .clk    (clk_sdram),
    .clk_in (clk_sdram_rd),
    .d      (dq_out),
    .oe     ({32{dq_oe}}),
    .q      (dq_capture),
    .pin    (sd_dq)
  );

  // move the capture into clk_sdram, 2.6 ns after the capture edge
  always_ff @(posedge clk_sdram) dq_in <= dq_capture;

  // register port, 0x1000 to 0x103F
  logic [31:0] slots_stored, slots_replayed, slots_released, slots_dropped, slots_damaged;
  logic [31:0] release_errors;
  logic [11:0] replay_high_water;
  logic [8:0]  lane_high_water;
  logic [8:0]  lane_fill [4];
  logic [8:0]  pair_peak [2];
  logic [8:0]  lane_peak;
  logic        hw_clear_replay, hw_clear_lane;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_fill[l] = lane_count[10*l +: 9];
    end
  end

  // Register the local port on arrival, because the target that drives it
  // sits across the die. The answer comes a cycle later, which the four-phase
  // target waits for.
  logic        port_req;
  logic        port_we;
  logic [5:2]  port_addr;
  logic [10:0] port_wdata;
  logic        port_wide;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      port_req   <= 1'b0;
      port_we    <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
      port_wide  <= 1'b0;
    end else begin
      port_req   <= reg_req;
      port_we    <= reg_we;
      port_addr  <= reg_addr[5:2];
      port_wdata <= reg_wdata[10:0];
      port_wide  <= reg_wdata[31:11] != '0;
    end
  end

  assign hw_clear_replay = port_req && port_we && port_addr[5:2] == 4'h8;
  assign hw_clear_lane   = port_req && port_we && port_addr[5:2] == 4'h9;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture       <= 1'b0;
      cfg_burst_mode    <= 1'b0;
      cfg_replay        <= 1'b0;
      cfg_arm           <= 1'b0;
      cfg_burst_length  <= 9'd250;
      cfg_refresh_interval <= 11'd2000;
      cfg_refresh_last  <= 11'd1999;
      slots_stored      <= '0;
      slots_replayed    <= '0;
      slots_released    <= '0;
      slots_dropped     <= '0;
      slots_damaged     <= '0;
      release_errors    <= '0;
      replay_high_water <= '0;
      lane_high_water   <= '0;
      pair_peak[0]      <= '0;
      pair_peak[1]      <= '0;
      lane_peak         <= '0;
      reg_ack           <= 1'b0;
      reg_rdata         <= '0;
    end else begin
      cfg_arm <= 1'b0;
      reg_ack <= port_req;

      // 0 and 1 both give a refresh every cycle that the engine allows
      cfg_refresh_last <= cfg_refresh_interval == '0 ? '0 : cfg_refresh_interval - 11'd1;

      slots_stored   <= slots_stored + 32'(ev_stored);
      slots_replayed <= slots_replayed + 32'(ev_replayed);
      slots_released <= slots_released + 32'(ev_released);
      slots_dropped  <= slots_dropped + 32'(ev_dropped);
      slots_damaged  <= slots_damaged + 32'(ev_damaged);
      release_errors <= release_errors + 32'(ev_release_error);

      if (hw_clear_replay) replay_high_water <= '0;
      else if (rp_count > replay_high_water) replay_high_water <= rp_count;

      // Take the largest lane fill in two registered steps, then compare.
      // A clear empties the steps, so no fill from before it is kept.
      if (hw_clear_lane) begin
        pair_peak[0]    <= '0;
        pair_peak[1]    <= '0;
        lane_peak       <= '0;
        lane_high_water <= '0;
      end else begin
        pair_peak[0] <= lane_fill[1] > lane_fill[0] ? lane_fill[1] : lane_fill[0];
        pair_peak[1] <= lane_fill[3] > lane_fill[2] ? lane_fill[3] : lane_fill[2];
        lane_peak    <= pair_peak[1] > pair_peak[0] ? pair_peak[1] : pair_peak[0];
        if (lane_peak > lane_high_water) lane_high_water <= lane_peak;
      end

      if (port_req && port_we) begin
        case (port_addr[5:2])
          4'h0: begin
            cfg_capture    <= port_wdata[0];
            cfg_burst_mode <= port_wdata[1];
            cfg_arm        <= port_wdata[2];
            cfg_replay     <= port_wdata[3];
          end
          4'h1: cfg_burst_length <= port_wdata[8:0];

          // saturate, because a wrapped interval would refresh too seldom
          4'hB: cfg_refresh_interval <= port_wide ? 11'd2047 : port_wdata;
          default: ;
        endcase
      end

      if (port_req) begin
        case (port_addr[5:2])
          4'h0: reg_rdata <= {28'd0, cfg_replay, 1'b0, cfg_burst_mode, cfg_capture};
          4'h1: reg_rdata <= {23'd0, cfg_burst_length};
          4'h2: reg_rdata <= {13'd0, st_init_done, st_ring_full, st_burst_running, 7'd0, st_in_use};
          4'h3: reg_rdata <= slots_stored;
          4'h4: reg_rdata <= slots_replayed;
          4'h5: reg_rdata <= slots_released;
          4'h6: reg_rdata <= slots_dropped;
          4'h7: reg_rdata <= slots_damaged;
          4'h8: reg_rdata <= {20'd0, replay_high_water};
          4'h9: reg_rdata <= {23'd0, lane_high_water};
          4'hA: reg_rdata <= release_errors;
          4'hB: reg_rdata <= {21'd0, cfg_refresh_interval};
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
