// Detector prototype top level

module prach_top (
  input  wire        clk25,
  input  wire        rst_n_pin,

  // fronthaul
  input  wire        fh_clk_p,
  input  wire [3:0]  fh_data_p,

  // report link
  output wire [1:0]  rpt_p,

  // SDRAM
  output wire        sd_clk,
  output wire        sd_cke,
  output wire        sd_cs_n,
  output wire        sd_ras_n,
  output wire        sd_cas_n,
  output wire        sd_we_n,
  output wire [1:0]  sd_ba,
  output wire [11:0] sd_a,
  inout  wire [31:0] sd_dq,
  output wire [3:0]  sd_dqm,

  // USB FIFO bridge
  input  wire        usb_clk,
  inout  wire [31:0] usb_data,
  inout  wire [3:0]  usb_be,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,
  output wire        usb_reset_n,
  output wire        usb_wakeup_n,
  output wire [1:0]  usb_gpio,

  output wire [3:0]  led_n
);

  // clocks
  logic clk_sdram, clk_sdram_out, clk_sdram_rd, clk_core, clk_rpt, clk_host;
  logic eclk_fh, clk_fh;
  logic pll_a_lock, pll_b_lock;
  logic fh_stop, fh_div_rst;

  // resets
  logic rst_fh_n, rst_sdram_n, rst_core_n, rst_rpt_n, rst_host_n;
  logic hold_fh, hold_sdram, hold_core, hold_rpt, host_rst_req, fh_rst_req;
  logic por_rst_n;

  // PLLs
  lib_pll_a #(
    .SDRAM_CLOCK_PHASE (23),
    .CAPTURE_PHASE     (20)
  ) u_pll_a (
    .clki   (clk25),
    .rst    (1'b0),
    .clkop  (clk_sdram),
    .clkos  (clk_sdram_out),
    .clkos2 (clk_sdram_rd),
    .lock   (pll_a_lock)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic pll_b_spare;
  // verilator lint_on UNUSEDSIGNAL
  lib_pll_b u_pll_b (
    .clki   (clk25),
    .rst    (1'b0),
    .clkop  (clk_rpt),
    .clkos  (clk_core),
    .clkos2 (pll_b_spare),
    .lock   (pll_b_lock)
  );

  assign clk_host = usb_clk;

  // domain resets
  lib_reset_sync u_por_sync   (.clk(clk_host),  .arst_n(rst_n_pin),                                 .rst_n(por_rst_n));
  lib_reset_sync u_host_sync  (.clk(clk_host),  .arst_n(rst_n_pin & ~host_rst_req),                 .rst_n(rst_host_n));
  lib_reset_sync u_sdram_sync (.clk(clk_sdram), .arst_n(rst_n_pin & pll_a_lock & ~hold_sdram),      .rst_n(rst_sdram_n));
  lib_reset_sync u_core_sync  (.clk(clk_core),  .arst_n(rst_n_pin & pll_b_lock & ~hold_core),       .rst_n(rst_core_n));
  lib_reset_sync u_rpt_sync   (.clk(clk_rpt),   .arst_n(rst_n_pin & pll_b_lock & ~hold_rpt),        .rst_n(rst_rpt_n));

  // fronthaul clocking and receiver
  logic fh_toggle;
  logic fh_clock_lost;

  fh_clocking u_fh_clocking (
    .fh_clk_p  (fh_clk_p),
    .fh_clk_n  (1'b0),
    .arst_n    (rst_n_pin),
    .fh_arst_n (rst_n_pin & ~hold_fh & ~fh_rst_req),
    .eclk_stop (fh_stop),
    .div_rst   (fh_div_rst),
    .eclk_fh   (eclk_fh),
    .clk_fh    (clk_fh),
    .rst_fh_n  (rst_fh_n),
    .fh_toggle (fh_toggle)
  );

  logic [3:0]   lane_valid, lane_ready;
  logic [7:0]   lane_kind;
  logic [127:0] lane_data;
  logic         fh_running;
  logic [3:0]   fh_block_lock, fh_eye_trained;
  logic [27:0]  fh_delay_tap;
  logic [63:0]  fh_crc_errors_gray, fh_header_errors_gray;

  fh_rx u_fh_rx (
    .clk_fh             (clk_fh),
    .rst_fh_n           (rst_fh_n),
    .eclk_fh            (eclk_fh),
    .iddr_rst           (fh_div_rst),
    .fh_data_p          (fh_data_p),
    .fh_data_n          (4'b0000),
    .lane_valid         (lane_valid),
    .lane_kind          (lane_kind),
    .lane_data          (lane_data),
    .lane_ready         (lane_ready),
    .running            (fh_running),
    .block_lock         (fh_block_lock),
    .eye_trained        (fh_eye_trained),
    .delay_tap          (fh_delay_tap),
    .crc_errors_gray    (fh_crc_errors_gray),
    .header_errors_gray (fh_header_errors_gray)
  );

  // lane FIFOs into clk_sdram
  logic [3:0]   lf_valid, lf_ready;
  logic [135:0] lf_data;
  logic [39:0]  lf_count;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_fifo
    // verilator lint_off UNUSEDSIGNAL
    logic [9:0] wr_count;
    // verilator lint_on UNUSEDSIGNAL
    logic [9:0] rd_count;
    logic       rd_marked;

    // mark every word that starts or ends a frame
    lib_async_fifo #(.W(34), .AW(9), .OUTPUT_REG(1), .MARKS(1)) u_fifo (
      .wr_clk    (clk_fh),
      .wr_rst_n  (rst_fh_n),
      .wr_valid  (lane_valid[lane]),
      .wr_ready  (lane_ready[lane]),
      .wr_data   ({lane_kind[2*lane +: 2], lane_data[32*lane +: 32]}),
      .wr_mark   (lane_kind[2*lane +: 2] != 2'd0),
      .wr_count  (wr_count),
      .rd_clk    (clk_sdram),
      .rd_rst_n  (rst_sdram_n),
      .rd_valid  (lf_valid[lane]),
      .rd_ready  (lf_ready[lane]),
      .rd_data   (lf_data[34*lane +: 34]),
      .rd_count  (rd_count),
      .rd_marked (rd_marked)
    );

    // pass the frame end flag in the fill's top bit, the fill saturated at 511
    assign lf_count[10*lane +: 10] = {rd_marked, rd_count[9] ? 9'h1FF : rd_count[8:0]};
  end

  // receiver control in clk_sdram
  logic        sd_reg_req, sd_reg_we, sd_reg_ack, rx_reg_ack, br_reg_ack;
  logic [15:0] sd_reg_addr;
  logic [31:0] sd_reg_wdata, sd_reg_rdata, rx_reg_rdata, br_reg_rdata;
  logic        rx_sel, br_sel;

  rx_ctrl u_rx_ctrl (
    .clk_sdram             (clk_sdram),
    .rst_n                 (rst_sdram_n),
    .reg_req               (sd_reg_req & rx_sel),
    .reg_we                (sd_reg_we),
    .reg_addr              (sd_reg_addr),
    .reg_wdata             (sd_reg_wdata),
    .reg_ack               (rx_reg_ack),
    .reg_rdata             (rx_reg_rdata),
    .fh_toggle             (fh_toggle),
    .fh_running            (fh_running),
    .fh_block_lock         (fh_block_lock),
    .fh_eye_trained        (fh_eye_trained),
    .fh_delay_tap          (fh_delay_tap),
    .fh_crc_errors_gray    (fh_crc_errors_gray),
    .fh_header_errors_gray (fh_header_errors_gray),
    .eclk_stop             (fh_stop),
    .div_rst               (fh_div_rst),
    .fh_reset_req          (fh_rst_req),
    .fh_clock_lost         (fh_clock_lost)
  );

  // clk_sdram register decode: bridge 0x1000-0x103F, receiver 0x1040-0x107F
  logic        sd_glue_ack;
  logic [15:0] rb_sd_addr, rb_core_addr, rb_rpt_addr;
  logic [31:0] rb_sd_wdata, rb_core_wdata, rb_rpt_wdata;
  logic [31:0] rb_sd_rdata, rb_core_rdata, rb_rpt_rdata;
  logic        rb_sd_req, rb_sd_we, rb_sd_ack;
  logic        rb_core_req, rb_core_we, rb_core_ack;
  logic        rb_rpt_req, rb_rpt_we, rb_rpt_ack;

  rb_target u_sdram_target (
    .clk       (clk_sdram),
    .rst_n     (rst_sdram_n),
    .req       (rb_sd_req),
    .we        (rb_sd_we),
    .addr      (rb_sd_addr),
    .wdata     (rb_sd_wdata),
    .ack       (rb_sd_ack),
    .rdata     (rb_sd_rdata),
    .reg_req   (sd_reg_req),
    .reg_we    (sd_reg_we),
    .reg_addr  (sd_reg_addr),
    .reg_wdata (sd_reg_wdata),
    .reg_ack   (sd_reg_ack),
    .reg_rdata (sd_reg_rdata)
  );

  assign br_sel      = sd_reg_addr[15:6] == 10'b0001_0000_00;
  assign rx_sel      = sd_reg_addr[15:6] == 10'b0001_0000_01;

  // Answer the unowned addresses a cycle later, off the path from the address compare
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) sd_glue_ack <= 1'b0;
    else sd_glue_ack <= sd_reg_req & ~br_sel & ~rx_sel;
  end

  assign sd_reg_ack  = br_reg_ack | rx_reg_ack | sd_glue_ack;
  assign sd_reg_rdata = br_reg_ack ? br_reg_rdata : rx_reg_ack ? rx_reg_rdata : 32'h0;

  // speed bridge and SDRAM controller
  logic        core_in_reset_sd;
  logic        rp_wr_valid, rp_wr_ready;
  logic [32:0] rp_wr_data;
  logic [11:0] rp_wr_count;
  logic        rel_req, rel_ack;
  logic [8:0]  rel_index;
  logic [5:0]  sdram_events;

  // the 4,096-row part has no A12
  // verilator lint_off UNUSEDSIGNAL
  wire  [12:0] sd_a_full;
  // verilator lint_on UNUSEDSIGNAL
  assign sd_a = sd_a_full[11:0];

  lib_sync2 u_core_reset_sd (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(~rst_core_n), .q(core_in_reset_sd));

  // a receiver held in reset closes the slot in progress like a lost clock
  logic fh_held_sd;
  lib_sync2 u_fh_reset_sd (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(~rst_fh_n), .q(fh_held_sd));

  // Register the radio-down level next to the bridge, because the clock
  // monitor sits in the receiver control across the die.
  logic fh_down;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) fh_down <= 1'b1;
    else fh_down <= fh_clock_lost | fh_held_sd;
  end

  bridge_top u_bridge (
    .clk_sdram     (clk_sdram),
    .clk_sdram_rd  (clk_sdram_rd),
    .rst_n         (rst_sdram_n),
    .lane_valid    (lf_valid),
    .lane_ready    (lf_ready),
    .lane_data     (lf_data),
    .rp_valid      (rp_wr_valid),
    .rp_ready      (rp_wr_ready),
    .rp_data       (rp_wr_data),
    .rp_count      (rp_wr_count),
    .lane_count    (lf_count),
    .core_in_reset (core_in_reset_sd),
    .fh_clock_lost (fh_down),
    .rel_req       (rel_req),
    .rel_index     (rel_index),
    .rel_ack       (rel_ack),
    .reg_req       (sd_reg_req & br_sel),
    .reg_we        (sd_reg_we),
    .reg_addr      (sd_reg_addr),
    .reg_wdata     (sd_reg_wdata),
    .reg_ack       (br_reg_ack),
    .reg_rdata     (br_reg_rdata),
    .sd_cke        (sd_cke),
    .sd_cs_n       (sd_cs_n),
    .sd_ras_n      (sd_ras_n),
    .sd_cas_n      (sd_cas_n),
    .sd_we_n       (sd_we_n),
    .sd_ba         (sd_ba),
    .sd_a          (sd_a_full),
    .sd_dq         (sd_dq),
    .sd_dqm        (sd_dqm)
  );

  // SDRAM clock from the shifted PLL output
  lib_oddr_x1 u_sd_clk (.sclk(clk_sdram_out), .rst(1'b0), .d0(1'b1), .d1(1'b0), .q(sd_clk));

  // replay FIFO into clk_core
  logic        rp_valid, rp_ready;
  logic [32:0] rp_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] rp_rd_count;
  logic        rp_marked;
  // verilator lint_on UNUSEDSIGNAL

  lib_async_fifo #(.W(33), .AW(11)) u_replay_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (rst_sdram_n),
    .wr_valid (rp_wr_valid),
    .wr_ready (rp_wr_ready),
    .wr_data  (rp_wr_data),
    .wr_mark  (1'b0),
    .wr_count (rp_wr_count),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_valid (rp_valid),
    .rd_ready (rp_ready),
    .rd_data  (rp_data),
    .rd_count (rp_rd_count),
    .rd_marked(rp_marked)
  );

  // detector core
  logic        rl_valid, rl_ready;
  logic [32:0] rl_data;
  logic        rf_valid, rf_ready;
  logic [32:0] rf_data;
  logic        core_reg_req, core_reg_we, core_reg_ack;
  logic [15:0] core_reg_addr;
  logic [31:0] core_reg_wdata, core_reg_rdata;
  logic        trc_req, trc_we, trc_ack;
  logic [15:0] trc_addr;
  logic [31:0] trc_wdata, trc_rdata;
  logic        core_running;
  logic [10:0] core_unit_events;

  rb_target u_core_target (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .req       (rb_core_req),
    .we        (rb_core_we),
    .addr      (rb_core_addr),
    .wdata     (rb_core_wdata),
    .ack       (rb_core_ack),
    .rdata     (rb_core_rdata),
    .reg_req   (core_reg_req),
    .reg_we    (core_reg_we),
    .reg_addr  (core_reg_addr),
    .reg_wdata (core_reg_wdata),
    .reg_ack   (core_reg_ack),
    .reg_rdata (core_reg_rdata)
  );

  prach_core u_core (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready),
    .rp_data      (rp_data),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_data      (rf_data),
    .reg_req      (core_reg_req),
    .reg_we       (core_reg_we),
    .reg_addr     (core_reg_addr),
    .reg_wdata    (core_reg_wdata),
    .reg_ack      (core_reg_ack),
    .reg_rdata    (core_reg_rdata),
    .trc_req      (trc_req),
    .trc_we       (trc_we),
    .trc_addr     (trc_addr),
    .trc_wdata    (trc_wdata),
    .trc_ack      (trc_ack),
    .trc_rdata    (trc_rdata),
    .core_running (core_running),
    .events       (core_unit_events)
  );

  // trace events from the stream handshakes
  logic [15:0] core_events;
  logic [1:0]  rpt_events;
  logic        clock_lost_seen, core_reset_seen, rp_stall_seen, rf_stall_seen, rel_req_seen;
  logic        rel_ack_seen;

  // each level event is recorded on its rising edge only
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      clock_lost_seen <= 1'b0;
      core_reset_seen <= 1'b0;
      rel_ack_seen    <= 1'b0;
    end else begin
      clock_lost_seen <= fh_clock_lost;
      core_reset_seen <= core_in_reset_sd;
      rel_ack_seen    <= rel_ack;
    end
  end

  // Register the clk_sdram events, because the FIFO handshakes behind them
  // already take two LUT levels and the sender adds its own.
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) sdram_events <= '0;
    else sdram_events <= {
      lf_valid[0] & lf_ready[0] & (lf_data[33:32] == 2'd2),
      lf_valid[0] & lf_ready[0] & (lf_data[33:32] == 2'd1),
      core_in_reset_sd & ~core_reset_seen,
      fh_clock_lost & ~clock_lost_seen,
      rp_wr_valid & rp_wr_ready & rp_wr_data[32],
      rel_ack & ~rel_ack_seen
    };
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rp_stall_seen <= 1'b0;
      rf_stall_seen <= 1'b0;
    end else begin
      rp_stall_seen <= core_running & ~rp_valid;
      rf_stall_seen <= rf_valid & ~rf_ready;
    end
  end

  assign core_events[0]    = rp_valid & rp_ready & rp_data[32];
  assign core_events[1]    = rf_valid & rf_ready & rf_data[32] & (rf_data[31:28] == 4'd1);
  assign core_events[2]    = rf_valid & rf_ready & rf_data[32] & (rf_data[31:28] == 4'd2);
  assign core_events[3]    = core_running & ~rp_valid & ~rp_stall_seen;
  assign core_events[4]    = rf_valid & ~rf_ready & ~rf_stall_seen;
  assign core_events[15:5] = core_unit_events;

  always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin
    if (!rst_rpt_n)
      rel_req_seen <= 1'b0;
    else
      rel_req_seen <= rel_req;
  end

  assign rpt_events = {rel_req & ~rel_req_seen, rl_valid & rl_ready & rl_data[32]};

  core_trace u_trace (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .core_events  (core_events),
    .clk_sdram    (clk_sdram),
    .rst_sdram_n  (rst_sdram_n),
    .sdram_events (sdram_events),
    .clk_rpt      (clk_rpt),
    .rst_rpt_n    (rst_rpt_n),
    .rpt_events   (rpt_events),
    .trc_req      (trc_req),
    .trc_we       (trc_we),
    .trc_addr     (trc_addr),
    .trc_wdata    (trc_wdata),
    .trc_ack      (trc_ack),
    .trc_rdata    (trc_rdata)
  );

  // report FIFO into clk_rpt
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  rf_wr_count, rf_rd_count;
  logic        rf_marked;
  // verilator lint_on UNUSEDSIGNAL

  lib_async_fifo #(.W(33), .AW(9)) u_report_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_valid (rf_valid),
    .wr_ready (rf_ready),
    .wr_data  (rf_data),
    .wr_mark  (1'b0),
    .wr_count (rf_wr_count),
    .rd_clk   (clk_rpt),
    .rd_rst_n (rst_rpt_n),
    .rd_valid (rl_valid),
    .rd_ready (rl_ready),
    .rd_data  (rl_data),
    .rd_count (rf_rd_count),
    .rd_marked(rf_marked)
  );

  // report link
  logic        rpt_reg_req, rpt_reg_we, rpt_reg_ack;
  logic [15:0] rpt_reg_addr;
  logic [31:0] rpt_reg_wdata, rpt_reg_rdata;
  logic [1:0]  rpt_n_unused;

  rb_target u_rpt_target (
    .clk       (clk_rpt),
    .rst_n     (rst_rpt_n),
    .req       (rb_rpt_req),
    .we        (rb_rpt_we),
    .addr      (rb_rpt_addr),
    .wdata     (rb_rpt_wdata),
    .ack       (rb_rpt_ack),
    .rdata     (rb_rpt_rdata),
    .reg_req   (rpt_reg_req),
    .reg_we    (rpt_reg_we),
    .reg_addr  (rpt_reg_addr),
    .reg_wdata (rpt_reg_wdata),
    .reg_ack   (rpt_reg_ack),
    .reg_rdata (rpt_reg_rdata)
  );

  report_link u_report_link (
    .clk_rpt    (clk_rpt),
    .rst_n      (rst_rpt_n),
    .fifo_valid (rl_valid),
    .fifo_ready (rl_ready),
    .fifo_data  (rl_data),
    .rpt_p      (rpt_p),
    .rpt_n      (rpt_n_unused),
    .rel_req    (rel_req),
    .rel_index  (rel_index),
    .rel_ack    (rel_ack),
    .reg_req    (rpt_reg_req),
    .reg_we     (rpt_reg_we),
    .reg_addr   (rpt_reg_addr),
    .reg_wdata  (rpt_reg_wdata),
    .reg_ack    (rpt_reg_ack),
    .reg_rdata  (rpt_reg_rdata)
  );

  // host port
  host_top u_host (
    .clk_host       (clk_host),
    .rst_n          (rst_host_n),
    .por_rst_n      (por_rst_n),
    .usb_data       (usb_data),
    .usb_be         (usb_be),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .rb_sdram_req   (rb_sd_req),
    .rb_sdram_we    (rb_sd_we),
    .rb_sdram_addr  (rb_sd_addr),
    .rb_sdram_wdata (rb_sd_wdata),
    .rb_sdram_ack   (rb_sd_ack),
    .rb_sdram_rdata (rb_sd_rdata),
    .rb_core_req    (rb_core_req),
    .rb_core_we     (rb_core_we),
    .rb_core_addr   (rb_core_addr),
    .rb_core_wdata  (rb_core_wdata),
    .rb_core_ack    (rb_core_ack),
    .rb_core_rdata  (rb_core_rdata),
    .rb_rpt_req     (rb_rpt_req),
    .rb_rpt_we      (rb_rpt_we),
    .rb_rpt_addr    (rb_rpt_addr),
    .rb_rpt_wdata   (rb_rpt_wdata),
    .rb_rpt_ack     (rb_rpt_ack),
    .rb_rpt_rdata   (rb_rpt_rdata),
    .hold_fh        (hold_fh),
    .hold_sdram     (hold_sdram),
    .hold_core      (hold_core),
    .hold_rpt       (hold_rpt),
    .host_rst_req   (host_rst_req),
    .in_reset_fh    (~rst_fh_n),
    .in_reset_sdram (~rst_sdram_n),
    .in_reset_core  (~rst_core_n),
    .in_reset_rpt   (~rst_rpt_n),
    .pll_a_lock     (pll_a_lock),
    .pll_b_lock     (pll_b_lock)
  );

  // inactive bridge controls
  assign usb_siwu_n   = 1'b1;
  assign usb_wakeup_n = 1'b1;
  assign usb_gpio     = 2'b11;
  assign usb_reset_n  = rst_n_pin;

  // status LEDs
  assign led_n = ~{core_running, &fh_block_lock, pll_b_lock, pll_a_lock};

endmodule
