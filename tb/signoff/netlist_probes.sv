// Idle stage probe points

// The flattened netlist keeps no core hierarchy, so the testbench's stage probes
// and reset forces are pointed at these constant signals instead.
module netlist_probes;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        occ_start = 1'b0;
  logic [63:0] occ_desc = '0;
  logic        bank_full = 1'b0;
  logic [63:0] bank_full_desc = '0;
  logic        bank_full_id = 1'b0;
  logic        drain_valid = 1'b0;
  logic        drain_bank = 1'b0;
  logic [4:0]  drain_beam = '0;
  logic [7:0]  drain_bin = '0;
  logic        drain_out_valid = 1'b0;
  logic [17:0] drain_re = '0;
  logic [17:0] drain_im = '0;
  logic        host_reset = 1'b1;
  logic        reset_in = 1'b1;
  logic        reset_out = 1'b1;
  logic [127:0] zero = '0;

  netlist_probes_corr u_corr ();
  netlist_probes_back u_back ();
endmodule

module netlist_probes_corr;
  logic        y_valid = 1'b0;
  logic        y_occ = 1'b0;
  logic [5:0]  y_antenna = '0;
  logic [7:0]  y_bin = '0;
  logic [15:0] y_re = '0;
  logic [15:0] y_im = '0;
endmodule

module netlist_probes_back;
  logic        start_occasion = 1'b0;
  logic        next_bank = 1'b0;
  logic [63:0] event_desc = '0;

  netlist_probes_stage u_ifft ();
  netlist_probes_stage u_power ();
  netlist_probes_stage u_profile ();
endmodule

module netlist_probes_stage;
  logic        out_valid = 1'b0;
  logic        out_bank = 1'b0;
  logic [4:0]  out_beam = '0;
  logic [7:0]  out_pos = '0;
  logic [7:0]  out_cell = '0;
  logic [17:0] out_re = '0;
  logic [17:0] out_im = '0;
  logic [23:0] out_power = '0;
  logic        floor_valid = 1'b0;
  logic        floor_bank = 1'b0;
  logic [4:0]  floor_beam = '0;
  logic [27:0] floor_own = '0;
  logic [27:0] floor_used = '0;
  logic [27:0] floor_threshold = '0;
  logic        cand_valid = 1'b0;
  logic        cand_bank = 1'b0;
  logic [4:0]  cand_beam = '0;
  logic        cand_rank = 1'b0;
  logic        cand_report = 1'b0;
  logic [7:0]  cand_cell = '0;
  logic [23:0] cand_pm = '0;
  logic [23:0] cand_p0 = '0;
  logic [23:0] cand_pp = '0;
  logic [23:0] cand_floor = '0;
endmodule
