// Dual-clock pseudo dual-port RAM

module lib_ram_2clk #(
  parameter int W  = 36,
  parameter int AW = 9,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic          wr_clk,
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [W-1:0]  wr_data,
  input  logic          rd_clk,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [W-1:0]  rd_data
);

  if (OUTPUT_REG) begin : g_output_reg
    if (AW > 9) begin : g_unsupported
      $error("lib_ram_2clk: OUTPUT_REG needs AW <= 9");
    end

`ifdef SYNTHESIS
    // Yosys never maps a register into the DP16KD output, so the blocks are
    // instantiated here as in lib_ram_1clk, with port A on wr_clk and port B
    // on rd_clk. The 36-bit mode reads both halves through port B's register.
    localparam int BLOCKS = (W + 35) / 36;

    logic [36*BLOCKS-1:0] wide_in, wide_out;
    logic [8:0]           wr_row, rd_row;

    assign wide_in = (36*BLOCKS)'(wr_data);
    assign wr_row  = 9'(wr_addr);
    assign rd_row  = 9'(rd_addr);
    assign rd_data = wide_out[W-1:0];

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
      logic [35:0] di, dout;
      assign di = wide_in[36*b +: 36];
      assign wide_out[36*b +: 36] = dout;

      DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) u_ram (
        // write port: byte enables on ADA0 to ADA3, row on ADA5 to ADA13
        .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
        .ADA5(wr_row[0]), .ADA6(wr_row[1]), .ADA7(wr_row[2]), .ADA8(wr_row[3]), .ADA9(wr_row[4]),
        .ADA10(wr_row[5]), .ADA11(wr_row[6]), .ADA12(wr_row[7]), .ADA13(wr_row[8]),
        .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
        .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]), .DIA9(di[9]), .DIA10(di[10]), .DIA11(di[11]),
        .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]), .DIA17(di[17]),
        .DIB0(di[18]), .DIB1(di[19]), .DIB2(di[20]), .DIB3(di[21]), .DIB4(di[22]), .DIB5(di[23]),
        .DIB6(di[24]), .DIB7(di[25]), .DIB8(di[26]), .DIB9(di[27]), .DIB10(di[28]), .DIB11(di[29]),
        .DIB12(di[30]), .DIB13(di[31]), .DIB14(di[32]), .DIB15(di[33]), .DIB16(di[34]), .DIB17(di[35]),

        // read port
        .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
        .ADB5(rd_row[0]), .ADB6(rd_row[1]), .ADB7(rd_row[2]), .ADB8(rd_row[3]), .ADB9(rd_row[4]),
        .ADB10(rd_row[5]), .ADB11(rd_row[6]), .ADB12(rd_row[7]), .ADB13(rd_row[8]),
        .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]), .DOA5(dout[5]),
        .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]), .DOA10(dout[10]), .DOA11(dout[11]),
        .DOA12(dout[12]), .DOA13(dout[13]), .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
        .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]), .DOB5(dout[23]),
        .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]), .DOB10(dout[28]), .DOB11(dout[29]),
        .DOB12(dout[30]), .DOB13(dout[31]), .DOB14(dout[32]), .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35])
      );
    end
`else
    logic [W-1:0] mem [0:(1<<AW)-1];
    logic [W-1:0] word;

    always_ff @(posedge wr_clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_en) word <= mem[rd_addr];
    end

    // register the word once more in every cycle, as the output register does
    always_ff @(posedge rd_clk) rd_data <= word;
`endif
  end else begin : g_no_reg
    (* ram_style = "block" *) logic [W-1:0] mem [0:(1<<AW)-1];

    always_ff @(posedge wr_clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_en) rd_data <= mem[rd_addr];
    end
  end

endmodule
