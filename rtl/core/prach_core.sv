// Detector core

module prach_core (
  input  logic        clk,
  input  logic        rst_n,

  // replay FIFO read side
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [32:0] rp_data,

  // report FIFO write side, bit 32 marks W0
  output logic        rf_valid,
  input  logic        rf_ready,
  output logic [32:0] rf_data,

  // local register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // trace register window 0x8000 to 0xFFFF
  output logic        trc_req,
  output logic        trc_we,
  output logic [15:0] trc_addr,
  output logic [31:0] trc_wdata,
  input  logic        trc_ack,
  input  logic [31:0] trc_rdata,

  output logic        core_running,
  output logic [10:0] events
);

  // registers
  logic        core_enable;
  logic [15:0] zc_occ0;
  logic [15:0] zc_occ1;
  logic [15:0] threshold;
  logic [15:0] sidelobe_ratio;
  logic [15:0] second_ratio;
  logic [3:0]  delay_window;
  logic [5:0]  second_guard;
  logic        delay_manual;
  logic        floor_average;
  logic        shift_manual;
  logic [3:0]  power_shift;
  logic        weight_we;
  logic [10:0] weight_index;
  logic [31:0] weight_data;
  logic        weight_ctrl_we;
  logic [31:0] weight_ctrl_wdata;
  logic [31:0] weight_ctrl_rdata;
  logic [3:0]  weight_active;
  logic        weight_switched;
  logic        slot_count_inc;
  logic        user_count_inc;
  logic        abort_pulse;

  core_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .trc_req           (trc_req),
    .trc_we            (trc_we),
    .trc_addr          (trc_addr),
    .trc_wdata         (trc_wdata),
    .trc_ack           (trc_ack),
    .trc_rdata         (trc_rdata),
    .core_enable       (core_enable),
    .zc_occ0           (zc_occ0),
    .zc_occ1           (zc_occ1),
    .threshold         (threshold),
    .sidelobe_ratio    (sidelobe_ratio),
    .second_ratio      (second_ratio),
    .delay_window      (delay_window),
    .second_guard      (second_guard),
    .delay_manual      (delay_manual),
    .floor_average     (floor_average),
    .shift_manual      (shift_manual),
    .power_shift       (power_shift),
    .weight_we         (weight_we),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .weight_ctrl_we    (weight_ctrl_we),
    .weight_ctrl_wdata (weight_ctrl_wdata),
    .weight_ctrl_rdata (weight_ctrl_rdata),
    .weight_active     (weight_active),
    .slot_count_inc    (slot_count_inc),
    .user_count_inc    (user_count_inc),
    .abort_inc         (abort_pulse)
  );

  // unpacker
  logic [1:0]  loader_ready;
  logic        cfg_busy;
  logic        bank_free;
  logic        bank_free_id;
  logic        synced;
  logic        lock_found;
  logic        loader_restart;
  logic        occ_claim;
  logic        occ_start;
  logic [63:0] occ_desc;
  logic        skip_valid;
  logic [63:0] skip_desc;
  logic        skip_ready;
  logic        x_valid;
  logic        x_occ;
  logic [5:0]  x_antenna;
  logic [7:0]  x_bin;
  logic        x_first;
  logic        x_last;
  logic [11:0] x_re;
  logic [11:0] x_im;

  core_unpack u_unpack (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_ready),
    .rp_data        (rp_data),
    .enable         (core_enable),
    .wset_index     (weight_active),
    .loader_ready   (loader_ready),
    .cfg_busy       (cfg_busy),
    .bank_free      (bank_free),
    .bank_free_id   (bank_free_id),
    .synced         (synced),
    .lock_found     (lock_found),
    .abort_pulse    (abort_pulse),
    .loader_restart (loader_restart),
    .occ_claim      (occ_claim),
    .occ_start      (occ_start),
    .occ_desc       (occ_desc),
    .skip_valid     (skip_valid),
    .skip_desc      (skip_desc),
    .skip_ready     (skip_ready),
    .x_valid        (x_valid),
    .x_occ          (x_occ),
    .x_antenna      (x_antenna),
    .x_bin          (x_bin),
    .x_first        (x_first),
    .x_last         (x_last),
    .x_re           (x_re),
    .x_im           (x_im)
  );

  assign core_running = synced;

  // root generator and correlator
  logic        y_valid;
  logic        y_occ;
  logic [5:0]  y_antenna;
  logic [7:0]  y_bin;
  logic        y_first;
  logic        y_last;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic [16:0] y_sum;

  core_correlator u_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .zc_occ0      (zc_occ0),
    .zc_occ1      (zc_occ1),
    .cfg_busy     (cfg_busy),
    .occ_start    (occ_start),
    .occ_start_id (occ_desc[prach_pkg::D_OCC]),
    .x_valid      (x_valid),
    .x_occ        (x_occ),
    .x_antenna    (x_antenna),
    .x_bin        (x_bin),
    .x_first      (x_first),
    .x_last       (x_last),
    .x_re         (x_re),
    .x_im         (x_im),
    .y_valid      (y_valid),
    .y_occ        (y_occ),
    .y_antenna    (y_antenna),
    .y_bin        (y_bin),
    .y_first      (y_first),
    .y_last       (y_last),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_sum        (y_sum)
  );

  // weight store, broadcast and lanes
  logic        bank_full;
  logic        bank_full_id;
  logic [63:0] bank_full_desc;
  logic        drain_valid;
  logic        drain_bank;
  logic [4:0]  drain_beam;
  logic [7:0]  drain_bin;
  logic        drain_out_valid;
  logic [17:0] drain_re;
  logic [17:0] drain_im;

  core_lanes u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .y_valid           (y_valid),
    .y_occ             (y_occ),
    .y_antenna         (y_antenna),
    .y_bin             (y_bin),
    .y_first           (y_first),
    .y_last            (y_last),
    .y_re              (y_re),
    .y_im              (y_im),
    .y_sum             (y_sum),
    .weight_we         (weight_we),
    .weight_index      (weight_index),
    .weight_data       (weight_data),
    .weight_ctrl_we    (weight_ctrl_we),
    .weight_ctrl_wdata (weight_ctrl_wdata),
    .weight_ctrl_rdata (weight_ctrl_rdata),
    .weight_active     (weight_active),
    .weight_switched   (weight_switched),
    .loader_restart    (loader_restart),
    .occ_claim         (occ_claim),
    .loader_ready      (loader_ready),
    .occ_start         (occ_start),
    .occ_desc          (occ_desc),
    .bank_full         (bank_full),
    .bank_full_id      (bank_full_id),
    .bank_full_desc    (bank_full_desc),
    .drain_valid       (drain_valid),
    .drain_bank        (drain_bank),
    .drain_beam        (drain_beam),
    .drain_bin         (drain_bin),
    .drain_out_valid   (drain_out_valid),
    .drain_re          (drain_re),
    .drain_im          (drain_im)
  );

  // IFFT, profile, peak search and merge
  logic        rec_first;
  logic [31:0] rec_word;

  core_back u_back (
    .clk                (clk),
    .rst_n              (rst_n),
    .bank_full          (bank_full),
    .bank_full_id       (bank_full_id),
    .bank_full_desc     (bank_full_desc),
    .bank_free          (bank_free),
    .bank_free_id       (bank_free_id),
    .drain_valid        (drain_valid),
    .drain_bank         (drain_bank),
    .drain_beam         (drain_beam),
    .drain_bin          (drain_bin),
    .drain_out_valid    (drain_out_valid),
    .drain_re           (drain_re),
    .drain_im           (drain_im),
    .skip_valid         (skip_valid),
    .skip_desc          (skip_desc),
    .skip_ready         (skip_ready),
    .cfg_threshold      (threshold),
    .cfg_sidelobe_ratio (sidelobe_ratio),
    .cfg_second_ratio   (second_ratio),
    .cfg_delay_window   (delay_window),
    .cfg_second_guard   (second_guard),
    .cfg_delay_manual   (delay_manual),
    .cfg_floor_average  (floor_average),
    .cfg_shift_manual   (shift_manual),
    .cfg_power_shift    (power_shift),
    .rec_valid          (rf_valid),
    .rec_ready          (rf_ready),
    .rec_first          (rec_first),
    .rec_word           (rec_word),
    .user_count_inc     (user_count_inc),
    .slot_count_inc     (slot_count_inc)
  );

  assign rf_data = {rec_first, rec_word};

  // trace events
  assign events = {
    occ_start & occ_desc[prach_pkg::D_FLAGS + prach_pkg::FLAG_REPLAYED],
    occ_start & occ_desc[prach_pkg::D_OCC],
    lock_found,
    weight_switched,
    slot_count_inc,
    user_count_inc,
    abort_pulse,
    skip_valid,
    bank_free,
    bank_full,
    occ_start
  };

endmodule
