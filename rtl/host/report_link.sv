// Report link

module report_link (
  input  logic        clk_rpt,
  input  logic        rst_n,

  // report FIFO read side
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [32:0] fifo_data,

  // serial lanes
  output logic [1:0]  rpt_p,
  output logic [1:0]  rpt_n,

  // slot release to the bridge
  output logic        rel_req,
  output logic [8:0]  rel_index,
  input  logic        rel_ack,

  // local register port
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,     // bits 15:12 select the domain
  input  logic [31:0] reg_wdata,    // only RPT_CTRL bit 0 is writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
  localparam logic [9:0] K27_7_NEG = 10'b1101101000;
  localparam logic [9:0] K27_7_POS = 10'b0010010111;
  localparam logic [9:0] K29_7_NEG = 10'b1011101000;
  localparam logic [9:0] K29_7_POS = 10'b0100010111;

  localparam logic [1:0] SYM_DATA  = 2'd0;
  localparam logic [1:0] SYM_IDLE  = 2'd1;
  localparam logic [1:0] SYM_START = 2'd2;
  localparam logic [1:0] SYM_END   = 2'd3;

  // 5b/6b sub-block, returns {disparity after, abcdei}
  function automatic logic [6:0] encode_6b(input logic [4:0] x, input logic rd);
    logic [5:0] c6;
    logic       unbalanced;

    // the table holds the form sent at negative running disparity
    case (x)
      5'd0:    c6 = 6'b100111;
      5'd1:    c6 = 6'b011101;
      5'd2:    c6 = 6'b101101;
      5'd3:    c6 = 6'b110001;
      5'd4:    c6 = 6'b110101;
      5'd5:    c6 = 6'b101001;
      5'd6:    c6 = 6'b011001;
      5'd7:    c6 = 6'b111000;
      5'd8:    c6 = 6'b111001;
      5'd9:    c6 = 6'b100101;
      5'd10:   c6 = 6'b010101;
      5'd11:   c6 = 6'b110100;
      5'd12:   c6 = 6'b001101;
      5'd13:   c6 = 6'b101100;
      5'd14:   c6 = 6'b011100;
      5'd15:   c6 = 6'b010111;
      5'd16:   c6 = 6'b011011;
      5'd17:   c6 = 6'b100011;
      5'd18:   c6 = 6'b010011;
      5'd19:   c6 = 6'b110010;
      5'd20:   c6 = 6'b001011;
      5'd21:   c6 = 6'b101010;
      5'd22:   c6 = 6'b011010;
      5'd23:   c6 = 6'b111010;
      5'd24:   c6 = 6'b110011;
      5'd25:   c6 = 6'b100110;
      5'd26:   c6 = 6'b010110;
      5'd27:   c6 = 6'b110110;
      5'd28:   c6 = 6'b001110;
      5'd29:   c6 = 6'b101110;
      5'd30:   c6 = 6'b011110;
      default: c6 = 6'b101011;
    endcase

    // invert unbalanced codes and D.7 at positive disparity
    unbalanced = ($countones(c6) != 3);
    if (rd && (unbalanced || x == 5'd7))
      c6 = ~c6;
    return {rd ^ unbalanced, c6};
  endfunction

  // 3b/4b sub-block, returns {disparity after, fghj}
  function automatic logic [4:0] encode_4b(input logic [2:0] y, input logic [4:0] x, input logic rd);
    logic [3:0] c4;
    logic       unbalanced;

    case (y)
      3'd0: c4 = 4'b1011;
      3'd1: c4 = 4'b1001;
      3'd2: c4 = 4'b0101;
      3'd3: c4 = 4'b1100;
      3'd4: c4 = 4'b1101;
      3'd5: c4 = 4'b1010;
      3'd6: c4 = 4'b0110;
      default:
        // use the alternate D.x.7 where the primary makes a run of five
        if (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)
            || rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))
          c4 = 4'b0111;
        else
          c4 = 4'b1110;
    endcase

    unbalanced = ($countones(c4) != 2);
    if (rd && (unbalanced || y == 3'd3))
      c4 = ~c4;
    return {rd ^ unbalanced, c4};
  endfunction

  // CRC-16, polynomial 0x1021, one byte MSB first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic        enable;
  logic [31:0] records_sent;
  logic [31:0] releases_sent;

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      // answer every clk_rpt address, since no other unit shares the port
      if (reg_req) begin
        reg_ack <= 1'b1;
        if (reg_we) begin
          if (reg_addr[11:0] == 12'h000)
            enable <= reg_wdata[0];
        end else begin
          case (reg_addr[11:0])
            12'h000: reg_rdata <= {31'd0, enable};
            12'h004: reg_rdata <= records_sent;
            12'h008: reg_rdata <= releases_sent;
            default: reg_rdata <= '0;
          endcase
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Record collection
  // ------------------------------------------------------------------

  logic [31:0] record [4];
  logic [2:0]  record_count;
  logic        record_full;
  logic        frame_load;

  assign record_full = (record_count == 3'd4);
  assign fifo_ready  = enable && !record_full;

  // A word without a W0 before it is dropped, and a W0 restarts the record.
  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      for (int i = 0; i < 4; i++)
        record[i] <= '0;
    end else begin
      if (frame_load)
        record_count <= '0;
      else if (fifo_valid && fifo_ready) begin
        if (fifo_data[32]) begin
          record[0]    <= fifo_data[31:0];
          record_count <= 3'd1;
        end else if (record_count != 0) begin
          record[record_count[1:0]] <= fifo_data[31:0];
          record_count              <= record_count + 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame sequencer
  // ------------------------------------------------------------------

  // One symbol takes five cycles. The next symbol is chosen in phase 1,
  // encoded in phases 2 and 3 and loaded into the shifters in phase 4.
  logic [2:0]  phase;
  logic        in_frame;
  logic        idle_sent;
  logic [3:0]  symbol_index;
  logic [63:0] lane_bytes [2];
  logic [15:0] lane_crc [2];
  logic        frame_is_slot;
  logic [8:0]  frame_ring_index;
  logic [1:0]  next_kind;
  logic [7:0]  next_byte [2];
  logic [1:0]  release_delay;

  assign frame_load = (phase == 3'd1) && !in_frame && idle_sent && record_full && enable;

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= '0;
      in_frame         <= 1'b0;
      idle_sent        <= 1'b0;
      symbol_index     <= '0;
      frame_is_slot    <= 1'b0;
      frame_ring_index <= '0;
      next_kind        <= SYM_IDLE;
      release_delay    <= '0;
      records_sent     <= '0;
      for (int l = 0; l < 2; l++) begin
        lane_bytes[l] <= '0;
        lane_crc[l]   <= '0;
        next_byte[l]  <= '0;
      end
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;

      if (phase == 3'd1) begin
        release_delay <= {release_delay[0], 1'b0};

        if (frame_load) begin
          lane_bytes[0]    <= {record[0], record[1]};
          lane_bytes[1]    <= {record[2], record[3]};
          lane_crc[0]      <= 16'hFFFF;
          lane_crc[1]      <= 16'hFFFF;
          frame_is_slot    <= (record[0][31:28] == prach_pkg::REC_SLOT);
          frame_ring_index <= record[1][24:16];
          in_frame         <= 1'b1;
          symbol_index     <= 4'd1;
          next_kind        <= SYM_START;
        end else if (in_frame) begin
          symbol_index <= symbol_index + 4'd1;
          if (symbol_index <= 4'd8) begin
            next_kind <= SYM_DATA;
            for (int l = 0; l < 2; l++) begin
              next_byte[l]  <= lane_bytes[l][63:56];
              lane_bytes[l] <= {lane_bytes[l][55:0], 8'd0};
              lane_crc[l]   <= crc16_byte(lane_crc[l], lane_bytes[l][63:56]);
            end
          end else if (symbol_index <= 4'd10) begin
            next_kind <= SYM_DATA;
            for (int l = 0; l < 2; l++) begin
              next_byte[l] <= lane_crc[l][15:8];
              lane_crc[l]  <= {lane_crc[l][7:0], 8'd0};
            end
          end else begin
            next_kind    <= SYM_END;
            in_frame     <= 1'b0;
            idle_sent    <= 1'b0;
            records_sent <= records_sent + 32'd1;
            if (frame_is_slot)
              release_delay[0] <= 1'b1;
          end
        end else begin
          next_kind <= SYM_IDLE;
          idle_sent <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Encoders and serializers
  // ------------------------------------------------------------------

  logic [1:0] disparity;
  logic [1:0] half_disparity;
  logic [5:0] code6 [2];
  logic [9:0] code [2];
  logic [9:0] shifter [2];

  // The K28.5 held in the shifters at reset leaves first, so the disparity
  // register starts positive for the symbol after it.
  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      disparity      <= 2'b11;
      half_disparity <= 2'b00;
      for (int l = 0; l < 2; l++) begin
        code6[l]   <= '0;
        code[l]    <= K28_5_NEG;
        shifter[l] <= K28_5_NEG;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        // encode the 6b sub-block or a control symbol
        if (phase == 3'd2) begin
          case (next_kind)
            SYM_IDLE:  code[l] <= disparity[l] ? K28_5_POS : K28_5_NEG;
            SYM_START: code[l] <= disparity[l] ? K27_7_POS : K27_7_NEG;
            SYM_END:   code[l] <= disparity[l] ? K29_7_POS : K29_7_NEG;
            default:   {half_disparity[l], code6[l]} <= encode_6b(next_byte[l][4:0], disparity[l]);
          endcase
        end

        // encode the 4b sub-block
        if (phase == 3'd3) begin
          if (next_kind == SYM_IDLE)
            disparity[l] <= !disparity[l];
          else if (next_kind == SYM_DATA) begin
            {disparity[l], code[l][3:0]} <= encode_4b(next_byte[l][7:5], next_byte[l][4:0],
                                                      half_disparity[l]);
            code[l][9:4] <= code6[l];
          end
        end

        if (phase == 3'd4)
          shifter[l] <= code[l];
        else
          shifter[l] <= {shifter[l][7:0], 2'b00};
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic serial;
    logic oddr_rst;

    // Give each output cell a reset flop of its own, so that the reset reaches
    // the pin from a flop placed beside it rather than across the die.
    always_ff @(posedge clk_rpt or negedge rst_n) begin
      if (!rst_n) oddr_rst <= 1'b1;
      else oddr_rst <= 1'b0;
    end

    lib_oddr_x1 u_oddr (
      .sclk (clk_rpt),
      .rst  (oddr_rst),
      .d0   (shifter[l][9]),
      .d1   (shifter[l][8]),
      .q    (serial)
    );

    lib_lvds_out u_lvds (
      .i (serial),
      .p (rpt_p[l]),
      .n (rpt_n[l])
    );
  end

  // ------------------------------------------------------------------
  // Slot release
  // ------------------------------------------------------------------

  // Releases are cumulative, so a newer one replaces a release still waiting.
  logic       rel_ack_sync;
  logic       rel_pending;
  logic [8:0] rel_pending_index;

  lib_sync2 #(.W(1)) u_rel_ack_sync (
    .clk   (clk_rpt),
    .rst_n (rst_n),
    .d     (rel_ack),
    .q     (rel_ack_sync)
  );

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      rel_req           <= 1'b0;
      rel_index         <= '0;
      rel_pending       <= 1'b0;
      rel_pending_index <= '0;
      releases_sent     <= '0;
    end else begin
      if (release_delay[1] && phase == 3'd1) begin
        rel_pending       <= 1'b1;
        rel_pending_index <= frame_ring_index;
      end

      if (rel_req && rel_ack_sync) begin
        rel_req       <= 1'b0;
        releases_sent <= releases_sent + 32'd1;
      end else if (!rel_req && !rel_ack_sync && rel_pending
                   && !(release_delay[1] && phase == 3'd1)) begin
        rel_req     <= 1'b1;
        rel_index   <= rel_pending_index;
        rel_pending <= 1'b0;
      end
    end
  end

endmodule
