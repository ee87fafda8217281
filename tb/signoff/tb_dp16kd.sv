// Block RAM model test

`timescale 1ns/1ps

module tb_dp16kd;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int failures = 0;
  bit plant = 1'b0;

  // 36-bit mode with contents: slot 0 = 12345, slot 1 = 3ffff, slot 3 = 00abc
  logic [35:0] wide_in;
  logic [13:0] wide_write_address, wide_read_address;
  logic        wide_write;
  wire  [17:0] wide_low, wide_high;

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .INITVAL_00({260'd0, 20'h00abc, 20'h0, 20'h3ffff, 20'h12345})
  ) u_wide (
    .DIA0(wide_in[0]), .DIA1(wide_in[1]), .DIA2(wide_in[2]), .DIA3(wide_in[3]), .DIA4(wide_in[4]), .DIA5(wide_in[5]), .DIA6(wide_in[6]), .DIA7(wide_in[7]), .DIA8(wide_in[8]), .DIA9(wide_in[9]), .DIA10(wide_in[10]), .DIA11(wide_in[11]), .DIA12(wide_in[12]), .DIA13(wide_in[13]), .DIA14(wide_in[14]), .DIA15(wide_in[15]), .DIA16(wide_in[16]), .DIA17(wide_in[17]),
    .DIB0(wide_in[18]), .DIB1(wide_in[19]), .DIB2(wide_in[20]), .DIB3(wide_in[21]), .DIB4(wide_in[22]), .DIB5(wide_in[23]), .DIB6(wide_in[24]), .DIB7(wide_in[25]), .DIB8(wide_in[26]), .DIB9(wide_in[27]), .DIB10(wide_in[28]), .DIB11(wide_in[29]), .DIB12(wide_in[30]), .DIB13(wide_in[31]), .DIB14(wide_in[32]), .DIB15(wide_in[33]), .DIB16(wide_in[34]), .DIB17(wide_in[35]),
    .ADA0(wide_write_address[0]), .ADA1(wide_write_address[1]), .ADA2(wide_write_address[2]), .ADA3(wide_write_address[3]), .ADA4(wide_write_address[4]), .ADA5(wide_write_address[5]), .ADA6(wide_write_address[6]), .ADA7(wide_write_address[7]), .ADA8(wide_write_address[8]), .ADA9(wide_write_address[9]), .ADA10(wide_write_address[10]), .ADA11(wide_write_address[11]), .ADA12(wide_write_address[12]), .ADA13(wide_write_address[13]), .ADB0(wide_read_address[0]), .ADB1(wide_read_address[1]), .ADB2(wide_read_address[2]), .ADB3(wide_read_address[3]), .ADB4(wide_read_address[4]), .ADB5(wide_read_address[5]), .ADB6(wide_read_address[6]), .ADB7(wide_read_address[7]), .ADB8(wide_read_address[8]), .ADB9(wide_read_address[9]), .ADB10(wide_read_address[10]), .ADB11(wide_read_address[11]), .ADB12(wide_read_address[12]), .ADB13(wide_read_address[13]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(wide_write), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA0(wide_low[0]), .DOA1(wide_low[1]), .DOA2(wide_low[2]), .DOA3(wide_low[3]), .DOA4(wide_low[4]), .DOA5(wide_low[5]), .DOA6(wide_low[6]), .DOA7(wide_low[7]), .DOA8(wide_low[8]), .DOA9(wide_low[9]), .DOA10(wide_low[10]), .DOA11(wide_low[11]), .DOA12(wide_low[12]), .DOA13(wide_low[13]), .DOA14(wide_low[14]), .DOA15(wide_low[15]), .DOA16(wide_low[16]), .DOA17(wide_low[17]),
    .DOB0(wide_high[0]), .DOB1(wide_high[1]), .DOB2(wide_high[2]), .DOB3(wide_high[3]), .DOB4(wide_high[4]), .DOB5(wide_high[5]), .DOB6(wide_high[6]), .DOB7(wide_high[7]), .DOB8(wide_high[8]), .DOB9(wide_high[9]), .DOB10(wide_high[10]), .DOB11(wide_high[11]), .DOB12(wide_high[12]), .DOB13(wide_high[13]), .DOB14(wide_high[14]), .DOB15(wide_high[15]), .DOB16(wide_high[16]), .DOB17(wide_high[17])
  );

  // 9-bit true dual port, read before write on both ports
  logic [17:0] byte_in_a, byte_in_b;
  logic [13:0] byte_address_a, byte_address_b;
  logic        byte_write_a, byte_write_b;
  wire  [17:0] byte_out_a, byte_out_b;

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")
  ) u_byte (
    .DIA0(byte_in_a[0]), .DIA1(byte_in_a[1]), .DIA2(byte_in_a[2]), .DIA3(byte_in_a[3]), .DIA4(byte_in_a[4]), .DIA5(byte_in_a[5]), .DIA6(byte_in_a[6]), .DIA7(byte_in_a[7]), .DIA8(byte_in_a[8]), .DIA9(byte_in_a[9]), .DIA10(byte_in_a[10]), .DIA11(byte_in_a[11]), .DIA12(byte_in_a[12]), .DIA13(byte_in_a[13]), .DIA14(byte_in_a[14]), .DIA15(byte_in_a[15]), .DIA16(byte_in_a[16]), .DIA17(byte_in_a[17]),
    .DIB0(byte_in_b[0]), .DIB1(byte_in_b[1]), .DIB2(byte_in_b[2]), .DIB3(byte_in_b[3]), .DIB4(byte_in_b[4]), .DIB5(byte_in_b[5]), .DIB6(byte_in_b[6]), .DIB7(byte_in_b[7]), .DIB8(byte_in_b[8]), .DIB9(byte_in_b[9]), .DIB10(byte_in_b[10]), .DIB11(byte_in_b[11]), .DIB12(byte_in_b[12]), .DIB13(byte_in_b[13]), .DIB14(byte_in_b[14]), .DIB15(byte_in_b[15]), .DIB16(byte_in_b[16]), .DIB17(byte_in_b[17]),
    .ADA0(byte_address_a[0]), .ADA1(byte_address_a[1]), .ADA2(byte_address_a[2]), .ADA3(byte_address_a[3]), .ADA4(byte_address_a[4]), .ADA5(byte_address_a[5]), .ADA6(byte_address_a[6]), .ADA7(byte_address_a[7]), .ADA8(byte_address_a[8]), .ADA9(byte_address_a[9]), .ADA10(byte_address_a[10]), .ADA11(byte_address_a[11]), .ADA12(byte_address_a[12]), .ADA13(byte_address_a[13]), .ADB0(byte_address_b[0]), .ADB1(byte_address_b[1]), .ADB2(byte_address_b[2]), .ADB3(byte_address_b[3]), .ADB4(byte_address_b[4]), .ADB5(byte_address_b[5]), .ADB6(byte_address_b[6]), .ADB7(byte_address_b[7]), .ADB8(byte_address_b[8]), .ADB9(byte_address_b[9]), .ADB10(byte_address_b[10]), .ADB11(byte_address_b[11]), .ADB12(byte_address_b[12]), .ADB13(byte_address_b[13]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(byte_write_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(byte_write_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOA0(byte_out_a[0]), .DOA1(byte_out_a[1]), .DOA2(byte_out_a[2]), .DOA3(byte_out_a[3]), .DOA4(byte_out_a[4]), .DOA5(byte_out_a[5]), .DOA6(byte_out_a[6]), .DOA7(byte_out_a[7]), .DOA8(byte_out_a[8]), .DOA9(byte_out_a[9]), .DOA10(byte_out_a[10]), .DOA11(byte_out_a[11]), .DOA12(byte_out_a[12]), .DOA13(byte_out_a[13]), .DOA14(byte_out_a[14]), .DOA15(byte_out_a[15]), .DOA16(byte_out_a[16]), .DOA17(byte_out_a[17]),
    .DOB0(byte_out_b[0]), .DOB1(byte_out_b[1]), .DOB2(byte_out_b[2]), .DOB3(byte_out_b[3]), .DOB4(byte_out_b[4]), .DOB5(byte_out_b[5]), .DOB6(byte_out_b[6]), .DOB7(byte_out_b[7]), .DOB8(byte_out_b[8]), .DOB9(byte_out_b[9]), .DOB10(byte_out_b[10]), .DOB11(byte_out_b[11]), .DOB12(byte_out_b[12]), .DOB13(byte_out_b[13]), .DOB14(byte_out_b[14]), .DOB15(byte_out_b[15]), .DOB16(byte_out_b[16]), .DOB17(byte_out_b[17])
  );

  task automatic expect_value(input logic [35:0] got, input logic [35:0] want, input string what);
    if (plant && what == "wide word 1")
      want = want ^ 36'd1;
    if (got !== want) begin
      failures++;
      $display("tb_dp16kd: ERROR %s reads %h, expected %h", what, got, want);
    end else
      $display("tb_dp16kd: %s %h", what, got);
  endtask

  initial begin
    plant = $test$plusargs("plant");
    wide_write = 1'b0;
    byte_write_a = 1'b0;
    byte_write_b = 1'b0;
    wide_in = '0;
    wide_write_address = '0;
    byte_in_a = '0;
    byte_in_b = '0;

    // read the contents of the 36-bit RAM
    wide_read_address = 14'd0 << 5;
    @(negedge clk);
    @(negedge clk);
    expect_value({wide_high, wide_low}, {18'h3ffff, 18'h12345}, "wide word 0");
    wide_read_address = 14'd1 << 5;
    @(negedge clk);
    expect_value({wide_high, wide_low}, {18'h00abc, 18'h0}, "wide word 1");

    // write word 5 whole, then byte 2 alone
    wide_write_address = (14'd5 << 5) | 14'hf;
    wide_in = 36'h9_8765_4321;
    wide_write = 1'b1;
    @(negedge clk);
    wide_write_address = (14'd5 << 5) | 14'h4;
    wide_in = 36'hf_ffff_ffff;
    @(negedge clk);
    wide_write = 1'b0;
    wide_read_address = 14'd5 << 5;
    @(negedge clk);
    expect_value({wide_high, wide_low}, 36'h9_87fd_4321, "wide word 5 after a byte write");

    // 9-bit words: port A writes, port B reads back, read before write on A
    byte_address_a = 14'd7 << 3;
    byte_address_b = 14'd7 << 3;
    byte_in_a = 18'h1a5;
    byte_write_a = 1'b1;
    @(negedge clk);
    expect_value(36'(byte_out_a[8:0]), 36'h0, "byte port A during its write");
    byte_in_a = 18'h05a;
    @(negedge clk);
    byte_write_a = 1'b0;
    expect_value(36'(byte_out_a[8:0]), 36'h1a5, "byte port A, old word during the second write");
    @(negedge clk);
    expect_value(36'(byte_out_b[8:0]), 36'h05a, "byte port B");
    byte_address_b = 14'd6 << 3;
    @(negedge clk);
    expect_value(36'(byte_out_b[8:0]), 36'h0, "byte word 6 untouched");

    if (failures != 0)
      $fatal(1, "FAIL tb_dp16kd: %0d errors", failures);
    $display("PASS tb_dp16kd");
    $finish;
  end

endmodule
