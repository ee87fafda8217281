// ECP5 block RAM model

// The Yosys cell library gives DP16KD no behaviour, so every block RAM of a
// netlist would read 0. This model covers the modes that synth_ecp5 maps to:
// data widths 1 to 18 on both ports and the 36-bit mode (write on A, read on B),
// with or without the output register, no chip select decode, synchronous
// output reset.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 1,024 slots of 18 bits, as the INITVAL parameters lay them out
  localparam [20479:0] INIT_ALL = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
  logic [17:0] mem [1024];

  initial
    for (int slot = 0; slot < 1024; slot++)
      mem[slot] = INIT_ALL[20 * slot +: 18];

  // checks on the modes that are modelled
  initial begin
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "FAIL DP16KD: register mode not modelled");
    if (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B)
      $fatal(1, "FAIL DP16KD: 36-bit mode with one half registered");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "FAIL DP16KD: chip select decode not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "FAIL DP16KD: inverted clocks not modelled");
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "FAIL DP16KD: 36-bit mode on one port only");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire  [17:0] doa;
  wire  [17:0] dob;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // one port: write with byte enables, return the word as it was
  task automatic access(input int width, input logic [13:0] address, input logic [35:0] data,
                        input logic write, output logic [35:0] read);
    int word, position, slot, offset;
    read = '0;
    case (width)
      36: begin
        word = int'(address[13:5]);
        read = {mem[2 * word + 1], mem[2 * word]};
        if (write)
          for (int part = 0; part < 4; part++)
            if (address[part])
              mem[2 * word + part / 2][9 * (part % 2) +: 9] = data[9 * part +: 9];
      end
      18: begin
        word = int'(address[13:4]);
        read[17:0] = mem[word];
        if (write) begin
          if (address[0])
            mem[word][8:0] = data[8:0];
          if (address[1])
            mem[word][17:9] = data[17:9];
        end
      end
      9: begin
        word = int'(address[13:3]);
        read[8:0] = mem[word / 2][9 * (word % 2) +: 9];
        if (write)
          mem[word / 2][9 * (word % 2) +: 9] = data[8:0];
      end
      default: begin
        // widths without parity use the eight data bits of each byte
        word = int'(address) >> (width == 4 ? 2 : width == 2 ? 1 : 0);
        position = word * width;
        slot = position / 16;
        offset = 9 * ((position / 8) % 2) + position % 8;
        for (int b = 0; b < width; b++) begin
          read[b] = mem[slot][offset + b];
          if (write)
            mem[slot][offset + b] = data[b];
        end
      end
    endcase
  endtask

  logic [35:0] read_a, read_b;
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;
  logic [17:0] out_b_low = '0;

  // The output register takes the read word one clock edge later, enabled by
  // OCE. In the 36-bit mode both halves leave through port B's register.
  logic [17:0] reg_a = '0;
  logic [17:0] reg_b = '0;
  logic [17:0] reg_b_low = '0;

  always @(posedge CLKA)
    if (RSTA)
      reg_a <= '0;
    else if (OCEA)
      reg_a <= out_a;

  always @(posedge CLKB)
    if (RSTB) begin
      reg_b <= '0;
      reg_b_low <= '0;
    end else if (OCEB) begin
      reg_b <= out_b;
      reg_b_low <= out_b_low;
    end

  assign doa = DATA_WIDTH_A == 36 ? (REGMODE_B == "OUTREG" ? reg_b_low : out_b_low)
                                  : (REGMODE_A == "OUTREG" ? reg_a : out_a);
  assign dob = REGMODE_B == "OUTREG" ? reg_b : out_b;

  always @(posedge CLKA)
    if (RSTA)
      out_a <= '0;
    else if (CEA) begin
      access(DATA_WIDTH_A, ada, {dib, dia}, WEA, read_a);
      if (WEA && WRITEMODE_A != "READBEFOREWRITE")
        access(DATA_WIDTH_A, ada, 36'd0, 1'b0, read_a);
      out_a <= read_a[17:0];
    end

  always @(posedge CLKB)
    if (RSTB) begin
      out_b <= '0;
      out_b_low <= '0;
    end else if (CEB) begin
      if (DATA_WIDTH_B == 36) begin
        access(36, adb, 36'd0, 1'b0, read_b);
        out_b_low <= read_b[17:0];
        out_b <= read_b[35:18];
      end else begin
        access(DATA_WIDTH_B, adb, {18'd0, dib}, WEB, read_b);
        if (WEB && WRITEMODE_B != "READBEFOREWRITE")
          access(DATA_WIDTH_B, adb, 36'd0, 1'b0, read_b);
        out_b <= read_b[17:0];
      end
    end

  // Only the synchronous output reset is modelled.
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC")
      $fatal(1, "FAIL DP16KD: asynchronous output reset not modelled");

endmodule
