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

  // 6b sub-blocks that are unbalanced
  function automatic logic unbalanced_6b(input logic [4:0] x);
    logic unbalanced;
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31:
        unbalanced = 1'b1;
      default:
        unbalanced = 1'b0;
    endcase
    return unbalanced;
  endfunction

  // 5b/6b sub-block at negative running disparity
  function automatic logic [5:0] table_6b(input logic [4:0] x);
    logic [5:0] c6;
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
    return c6;
  endfunction

  // 3b/4b sub-block at negative running disparity, D.x.P7 for y = 7
  function automatic logic [3:0] table_4b(input logic [2:0] y);
    logic [3:0] c4;
    case (y)
      3'd0:    c4 = 4'b1011;
      3'd1:    c4 = 4'b1001;
      3'd2:    c4 = 4'b0101;
      3'd3:    c4 = 4'b1100;
      3'd4:    c4 = 4'b1101;
      3'd5:    c4 = 4'b1010;
      3'd6:    c4 = 4'b0110;
      default: c4 = 4'b1110;
    endcase
    return c4;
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

  // The address is decoded in the cycle after reg_req and the answer given in
  // the next, so reg_ack rises two cycles after reg_req.
  logic        enable;
  logic [31:0] records_sent;
  logic [31:0] releases_sent;
  logic        access;
  logic        access_we;
  logic        access_wdata;
  logic [2:0]  access_select;
  logic        enable_next;

  assign enable_next = (access && access_we && access_select[0]) ? access_wdata : enable;

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b1;
      access        <= 1'b0;
      access_we     <= 1'b0;
      access_wdata  <= 1'b0;
      access_select <= '0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      // decode the address
      access        <= reg_req;
      access_we     <= reg_we;
      access_wdata  <= reg_wdata[0];
      access_select <= '0;
      if (reg_addr[11:4] == 8'd0) begin
        case (reg_addr[3:0])
          4'h0:    access_select <= 3'b001;
          4'h4:    access_select <= 3'b010;
          4'h8:    access_select <= 3'b100;
          default: ;
        endcase
      end

      // answer every clk_rpt address, since no other unit shares the port
      enable    <= enable_next;
      reg_ack   <= access;
      reg_rdata <= '0;
      if (access && !access_we)
        reg_rdata <= ({32{access_select[0]}} & {31'd0, enable})
                   | ({32{access_select[1]}} & records_sent)
                   | ({32{access_select[2]}} & releases_sent);
    end
  end

  // ------------------------------------------------------------------
  // Record collection
  // ------------------------------------------------------------------

  logic [31:0] record [4];
  logic [2:0]  record_count;
  logic        record_full;
  logic        record_room;
  logic        inbox_valid;
  logic [32:0] inbox;
  logic        step_load;

  // Take a word at most every second cycle into the inbox, and store it in
  // the record from there. fifo_ready is a flop that depends on flops only,
  // because it feeds the FIFO's read logic.
  assign record_room = !record_full && !(inbox_valid && !inbox[32] && record_count == 3'd3);

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready  <= 1'b0;
      inbox_valid <= 1'b0;
      inbox       <= '0;
    end else begin
      fifo_ready  <= !fifo_ready && enable_next && (record_room || step_load);
      inbox_valid <= fifo_valid && fifo_ready;
      if (fifo_ready)
        inbox <= fifo_data;
    end
  end

  // A word without a W0 before it is dropped, and a W0 restarts the record.
  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      record_full  <= 1'b0;
      for (int i = 0; i < 4; i++)
        record[i] <= '0;
    end else begin
      if (step_load) begin
        record_count <= '0;
        record_full  <= 1'b0;
      end else if (inbox_valid) begin
        if (inbox[32]) begin
          record[0]    <= inbox[31:0];
          record_count <= 3'd1;
        end else if (record_count != 0) begin
          record[record_count[1:0]] <= inbox[31:0];
          record_count              <= record_count + 3'd1;
          record_full               <= (record_count == 3'd3);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Frame sequencer
  // ------------------------------------------------------------------

  // One symbol takes five cycles, one-hot in phase. The step of the symbol is
  // decided in phase 0 and acts in phase 1. Each lane looks its symbol up in
  // phase 1, applies the running disparity in phases 2 and 3 and loads the
  // shifter in phase 4.
  logic [4:0]  phase;
  logic        in_frame;
  logic        idle_sent;
  logic [3:0]  symbol_index;
  logic        symbol_byte;
  logic        symbol_crc;
  logic        step_byte;
  logic        step_crc;
  logic        step_end;
  logic        step_idle;
  logic        kind_data;
  logic        kind_idle;
  logic        kind_start;
  logic        frame_is_slot;
  logic [8:0]  frame_ring_index;
  logic [1:0]  release_delay;
  logic        release_due;

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= 5'b00001;
      in_frame         <= 1'b0;
      idle_sent        <= 1'b0;
      symbol_index     <= '0;
      symbol_byte      <= 1'b0;
      symbol_crc       <= 1'b0;
      step_load        <= 1'b0;
      step_byte        <= 1'b0;
      step_crc         <= 1'b0;
      step_end         <= 1'b0;
      step_idle        <= 1'b0;
      kind_data        <= 1'b0;
      kind_idle        <= 1'b1;
      kind_start       <= 1'b0;
      frame_is_slot    <= 1'b0;
      frame_ring_index <= '0;
      release_delay    <= '0;
      release_due      <= 1'b0;
      records_sent     <= '0;
    end else begin
      phase <= {phase[3:0], phase[4]};

      // classify the symbol index while it is stable
      symbol_byte <= (symbol_index <= 4'd8);
      symbol_crc  <= (symbol_index == 4'd9 || symbol_index == 4'd10);

      // Decide the step in phase 0. A record that is full then is still full
      // in phase 1, because the collection takes no word while it is full.
      step_load   <= phase[0] && !in_frame && idle_sent && record_full && enable;
      step_byte   <= phase[0] && in_frame && symbol_byte;
      step_crc    <= phase[0] && in_frame && symbol_crc;
      step_end    <= phase[0] && in_frame && !symbol_byte && !symbol_crc;
      step_idle   <= phase[0] && !in_frame && !(idle_sent && record_full && enable);
      release_due <= phase[0] && release_delay[1];

      if (phase[1]) begin
        release_delay <= {release_delay[0], 1'b0};
        kind_data     <= step_byte || step_crc;
        kind_idle     <= step_idle;
        kind_start    <= step_load;
      end

      // start a frame
      if (step_load) begin
        frame_is_slot    <= (record[0][31:28] == prach_pkg::REC_SLOT);
        frame_ring_index <= record[1][24:16];
        in_frame         <= 1'b1;
        symbol_index     <= 4'd1;
      end

      if (step_byte || step_crc)
        symbol_index <= symbol_index + 4'd1;

      // close the frame
      if (step_end) begin
        in_frame     <= 1'b0;
        idle_sent    <= 1'b0;
        records_sent <= records_sent + 32'd1;
        if (frame_is_slot)
          release_delay[0] <= 1'b1;
      end

      if (step_idle)
        idle_sent <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [63:0] bytes;
    logic [15:0] crc;
    logic [7:0]  crc_mix;
    logic [7:0]  crc_low;
    logic [15:0] crc_stepped;
    logic [7:0]  upcoming;
    logic [5:0]  lookup6;
    logic [3:0]  lookup4;
    logic [5:0]  table6;
    logic [3:0]  table4;
    logic        unbalanced6;
    logic        unbalanced4;
    logic        invert6;
    logic        invert4;
    logic        alternate_neg;
    logic        alternate_pos;
    logic        y7;
    logic        disparity;
    logic        half_disparity;
    logic        alternate;
    logic [9:0]  code;
    logic [9:0]  shifter;
    logic        serial;
    logic        oddr_rst;

    // Keep the CRC after the next byte ready, and pick the next data symbol in
    // phase 0, since bytes and crc change only in phase 1. The CRC step is
    // split in two registered halves, the byte mixed into the upper CRC byte
    // first and the feedback of the mixed byte next.
    always_ff @(posedge clk_rpt or negedge rst_n) begin
      if (!rst_n) begin
        bytes       <= '0;
        crc         <= '0;
        crc_mix     <= '0;
        crc_low     <= '0;
        crc_stepped <= '0;
        upcoming    <= '0;
      end else begin
        crc_mix     <= crc[15:8] ^ bytes[63:56];
        crc_low     <= crc[7:0];
        crc_stepped <= {crc_low, 8'd0} ^ crc16_byte({crc_mix, 8'd0}, 8'd0);

        if (phase[0])
          upcoming <= symbol_byte ? bytes[63:56] : crc[15:8];

        if (step_load) begin
          bytes <= (l == 0) ? {record[0], record[1]} : {record[2], record[3]};
          crc   <= 16'hFFFF;
        end

        if (step_byte) begin
          bytes <= {bytes[55:0], 8'd0};
          crc   <= crc_stepped;
        end

        if (step_crc)
          crc <= {crc[7:0], 8'd0};
      end
    end

    // Look up both sub-blocks at negative disparity in phase 1. The flags are
    // listed by value rather than counted from the code, which would chain
    // them behind the table in the netlist.
    assign lookup6 = table_6b(upcoming[4:0]);
    assign lookup4 = table_4b(upcoming[7:5]);

    always_ff @(posedge clk_rpt or negedge rst_n) begin
      if (!rst_n) begin
        table6        <= '0;
        table4        <= '0;
        unbalanced6   <= 1'b0;
        unbalanced4   <= 1'b0;
        invert6       <= 1'b0;
        invert4       <= 1'b0;
        alternate_neg <= 1'b0;
        alternate_pos <= 1'b0;
        y7            <= 1'b0;
      end else if (phase[1]) begin
        table6        <= lookup6;
        table4        <= lookup4;
        unbalanced6   <= unbalanced_6b(upcoming[4:0]);
        unbalanced4   <= (upcoming[7:5] == 3'd0 || upcoming[7:5] == 3'd4 || upcoming[7:5] == 3'd7);
        invert6       <= unbalanced_6b(upcoming[4:0]) || upcoming[4:0] == 5'd7;
        invert4       <= (upcoming[7:5] == 3'd0 || upcoming[7:5] == 3'd3 || upcoming[7:5] == 3'd4
                          || upcoming[7:5] == 3'd7);
        alternate_neg <= (upcoming[4:0] == 5'd17 || upcoming[4:0] == 5'd18 || upcoming[4:0] == 5'd20);
        alternate_pos <= (upcoming[4:0] == 5'd11 || upcoming[4:0] == 5'd13 || upcoming[4:0] == 5'd14);
        y7            <= (upcoming[7:5] == 3'd7);
      end
    end

    // The K28.5 held in the shifter at reset leaves first, so the disparity
    // register starts positive for the symbol after it.
    always_ff @(posedge clk_rpt or negedge rst_n) begin
      if (!rst_n) begin
        disparity      <= 1'b1;
        half_disparity <= 1'b0;
        alternate      <= 1'b0;
        code           <= K28_5_NEG;
        shifter        <= K28_5_NEG;
      end else begin
        // apply the running disparity to the 6b sub-block, or choose a comma
        if (phase[2]) begin
          if (kind_data) begin
            code[9:4]      <= (disparity && invert6) ? ~table6 : table6;
            half_disparity <= disparity ^ unbalanced6;
            // use the alternate D.x.7 where the primary makes a run of five
            alternate      <= y7 && ((disparity ^ unbalanced6) ? alternate_pos : alternate_neg);
          end else if (kind_idle)
            code <= disparity ? K28_5_POS : K28_5_NEG;
          else if (kind_start)
            code <= disparity ? K27_7_POS : K27_7_NEG;
          else
            code <= disparity ? K29_7_POS : K29_7_NEG;
        end

        // apply it to the 4b sub-block
        if (phase[3]) begin
          if (kind_data) begin
            if (alternate)
              code[3:0] <= half_disparity ? 4'b1000 : 4'b0111;
            else
              code[3:0] <= (half_disparity && invert4) ? ~table4 : table4;
            disparity <= half_disparity ^ unbalanced4;
          end else if (kind_idle)
            disparity <= !disparity;
        end

        if (phase[4])
          shifter <= code;
        else
          shifter <= {shifter[7:0], 2'b00};
      end
    end

    // Give each output cell a reset flop of its own, so that the reset reaches
    // the pin from a flop placed beside it rather than across the die.
    always_ff @(posedge clk_rpt or negedge rst_n) begin
      if (!rst_n) oddr_rst <= 1'b1;
      else oddr_rst <= 1'b0;
    end

    lib_oddr_x1 u_oddr (
      .sclk (clk_rpt),
      .rst  (oddr_rst),
      .d0   (shifter[9]),
      .d1   (shifter[8]),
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

  // Keep the index out of the reset. The bridge may already carry a request
  // through its synchronizer when clk_rpt enters reset, and it reads the index
  // a few clk_sdram cycles later. Configuration loads the initial value.
  /* verilator lint_off PROCASSINIT */
  logic [8:0] release_index = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rpt) begin
    if (!rel_req && !rel_ack_sync && rel_pending && !release_due)
      release_index <= rel_pending_index;
  end

  assign rel_index = release_index;

  always_ff @(posedge clk_rpt or negedge rst_n) begin
    if (!rst_n) begin
      rel_req           <= 1'b0;
      rel_pending       <= 1'b0;
      rel_pending_index <= '0;
      releases_sent     <= '0;
    end else begin
      if (release_due) begin
        rel_pending       <= 1'b1;
        rel_pending_index <= frame_ring_index;
      end

      if (rel_req && rel_ack_sync) begin
        rel_req       <= 1'b0;
        releases_sent <= releases_sent + 32'd1;
      end else if (!rel_req && !rel_ack_sync && rel_pending && !release_due) begin
        rel_req     <= 1'b1;
        rel_pending <= 1'b0;
      end
    end
  end

endmodule
