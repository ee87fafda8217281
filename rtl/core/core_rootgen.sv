// Zadoff-Chu root generator

module core_rootgen (
  input  logic        clk,
  input  logic        rst_n,

  // root and length per occasion, {N_ZC, u}
  input  logic [15:0] zc_occ0,
  input  logic [15:0] zc_occ1,
  output logic        cfg_busy,
  input  logic        occ_start,
  input  logic        occ_start_id,

  // sample sequence in
  input  logic        in_valid,
  input  logic        in_occ,
  input  logic        in_first,

  // conj(z) five cycles later
  output logic [11:0] cos_out,
  output logic [11:0] sin_out
);

  // derived values per occasion
  logic [1:0]  comp_valid;
  logic [15:0] comp_src  [2];
  logic [7:0]  comp_umod [2];
  logic [23:0] comp_recip[2];

  logic [1:0]  stale;

  assign stale[0]  = !comp_valid[0] || comp_src[0] != zc_occ0;
  assign stale[1]  = !comp_valid[1] || comp_src[1] != zc_occ1;

  typedef enum logic [2:0] {C_IDLE, C_RECIP, C_RECIP_WAIT, C_MOD, C_MOD_WAIT} cstate_t;

  cstate_t     cstate;
  logic        target;
  logic [15:0] target_src;
  logic        div_start;
  logic        div_busy;
  logic        div_done;
  logic [24:0] div_dividend;
  logic [7:0]  div_divisor;
  // R fits 24 bits for every N_ZC above 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] div_quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  div_remainder;

  assign cfg_busy     = cstate != C_IDLE || stale != 2'b00;
  assign div_divisor  = target_src[15:8];
  assign div_dividend = cstate == C_RECIP ? 25'h1000000 + 25'(target_src[15:9])
                                          : 25'(target_src[7:0]);
  assign div_start    = (cstate == C_RECIP || cstate == C_MOD) && !div_busy;

  lib_divider #(.NW(25), .DW(8)) u_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (div_start),
    .dividend  (div_dividend),
    .divisor   (div_divisor),
    .busy      (div_busy),
    .done      (div_done),
    .quotient  (div_quotient),
    .remainder (div_remainder)
  );

  // compute R and u mod N_ZC after every change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate        <= C_IDLE;
      target        <= 1'b0;
      target_src    <= '0;
      comp_valid    <= '0;
      comp_src[0]   <= '0;
      comp_src[1]   <= '0;
      comp_umod[0]  <= '0;
      comp_umod[1]  <= '0;
      comp_recip[0] <= '0;
      comp_recip[1] <= '0;
    end else begin
      case (cstate)
        C_IDLE: begin
          if (stale[0] || stale[1]) begin
            target     <= !stale[0];
            target_src <= stale[0] ? zc_occ0 : zc_occ1;
            cstate     <= C_RECIP;
          end
        end
        C_RECIP:
          if (!div_busy) cstate <= C_RECIP_WAIT;
        C_RECIP_WAIT:
          if (div_done) begin
            comp_recip[target] <= div_quotient[23:0];
            cstate             <= C_MOD;
          end
        C_MOD:
          if (!div_busy) cstate <= C_MOD_WAIT;
        C_MOD_WAIT:
          if (div_done) begin
            comp_umod[target]  <= div_remainder;
            comp_src[target]   <= target_src;
            comp_valid[target] <= 1'b1;
            cstate             <= C_IDLE;
          end
        default: cstate <= C_IDLE;
      endcase
    end
  end

  // latch the working set when an occasion starts
  logic [7:0]  work_umod [2];
  logic [7:0]  work_len  [2];
  logic [23:0] work_recip[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 2; o++) begin
        work_umod[o]  <= '0;
        work_len[o]   <= '0;
        work_recip[o] <= '0;
      end
    end else if (occ_start) begin
      work_umod[occ_start_id]  <= comp_umod[occ_start_id];
      work_len[occ_start_id]   <= comp_src[occ_start_id][15:8];
      work_recip[occ_start_id] <= comp_recip[occ_start_id];
    end
  end

  // step the phase recursion
  logic [7:0] phase_p;
  logic [7:0] phase_q;
  logic [7:0] umod;
  logic [7:0] len;
  logic [8:0] next_p;
  logic [8:0] next_q;
  logic [8:0] twice_u;
  logic [7:0] p1;
  logic       occ1;

  assign umod    = work_umod[in_occ];
  assign len     = work_len[in_occ];
  assign next_p  = {1'b0, phase_p} + {1'b0, phase_q};
  assign next_q  = {1'b0, phase_q} + {1'b0, umod};
  assign twice_u = {umod, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_p <= '0;
      phase_q <= '0;
      p1      <= '0;
      occ1    <= 1'b0;
    end else begin
      occ1 <= in_occ;
      if (in_valid) begin
        if (in_first) begin
          p1      <= '0;
          phase_p <= umod;
          phase_q <= twice_u >= {1'b0, len} ? 8'(twice_u - {1'b0, len}) : twice_u[7:0];
        end else begin
          p1      <= phase_p;
          phase_p <= next_p >= {1'b0, len} ? 8'(next_p - {1'b0, len}) : next_p[7:0];
          phase_q <= next_q >= {1'b0, len} ? 8'(next_q - {1'b0, len}) : next_q[7:0];
        end
      end
    end
  end

  // multiply p by R modulo 2**24 in two halves
  logic [23:0] recip1;
  logic [23:0] prod_lo;
  logic [23:0] prod_hi;
  logic [23:0] sum_lo;
  logic [23:0] sum_hi;
  // only bits 23:14 form theta
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] angle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  theta;

  assign recip1 = work_recip[occ1];

  always_comb begin
    sum_lo = '0;
    sum_hi = '0;
    for (int i = 0; i < 4; i++) begin
      if (p1[i])     sum_lo = sum_lo + (recip1 << i);
      if (p1[i + 4]) sum_hi = sum_hi + (recip1 << i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_lo <= '0;
      prod_hi <= '0;
      theta   <= '0;
    end else begin
      prod_lo <= sum_lo;
      prod_hi <= sum_hi;
      theta   <= angle[23:14];
    end
  end

  assign angle = prod_lo + (prod_hi << 4) + 24'h002000;

  // look up cos and sin of theta
  logic [23:0] table_word;

  // Icarus cannot pass a parameter on into a string parameter, so the path is
  // given here, relative to the repository root.
  lib_rom #(.W(24), .AW(10), .FILE("rtl/gen/zc_table.hex")) u_table (
    .clk     (clk),
    .rd_en   (1'b1),
    .rd_addr (theta),
    .rd_data (table_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= '0;
      sin_out <= '0;
    end else begin
      cos_out <= table_word[11:0];
      sin_out <= table_word[23:12];
    end
  end

endmodule
