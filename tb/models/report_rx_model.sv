// Report link receiver model

`timescale 1ns/1ps

module report_rx_model #(
  parameter real BIT_NS = 10.0 / 3.0,
  parameter int  MAX_RUN = 64
) (
  input wire [1:0] rpt_p
);

  // 10-bit codes, bit a in bit 9
  localparam logic [9:0] K28_5_MINUS = 10'b001111_1010;
  localparam logic [9:0] K28_5_PLUS  = 10'b110000_0101;
  localparam logic [8:0] K27_7 = {1'b1, 8'hfb};
  localparam logic [8:0] K28_5 = {1'b1, 8'hbc};
  localparam logic [8:0] K29_7 = {1'b1, 8'hfd};

  // options and counters
  bit     ignore_errors = 1'b0;
  bit     verbose = 1'b0;
  int     records = 0;
  int     code_errors = 0;
  int     disparity_errors = 0;
  int     align_errors = 0;
  int     frame_errors = 0;
  int     crc_errors = 0;
  int     skew_errors = 0;
  int     pairing_errors = 0;
  int     ignored_errors = 0;
  int     file = 0;
  logic [127:0] record_queue [$];
  realtime      record_time [$];

  // decode table: {valid, k, rd_out, byte} indexed by {rd_in, code}
  logic [10:0] decode_table [2048];
  logic [5:0]  code6 [32];
  logic [3:0]  code4_data [8];
  logic [3:0]  code4_k [8];

  function automatic int ones(input logic [9:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      count += value[i];
    return count;
  endfunction

  // Encode one symbol as the standard 8b/10b code; returns {rd_out, code}.
  function automatic logic [10:0] encode(input logic k, input logic [7:0] data, input logic rd);
    logic [5:0] abcdei;
    logic [3:0] fghj;
    logic [4:0] x;
    logic [2:0] y;
    logic       alternate;

    x = data[4:0];
    y = data[7:5];
    abcdei = (k && x == 5'd28) ? 6'b001111 : code6[x];
    if (rd && (ones({4'b0, abcdei}, 6) != 3 || x == 5'd7))
      abcdei = ~abcdei;
    if (ones({4'b0, abcdei}, 6) > 3)
      rd = 1'b1;
    else if (ones({4'b0, abcdei}, 6) < 3)
      rd = 1'b0;

    if (k)
      fghj = rd ? ~code4_k[y] : code4_k[y];
    else begin
      alternate = (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                  ( rd && (x == 5'd11 || x == 5'd13 || x == 5'd14));
      fghj = (y == 3'd7 && alternate) ? 4'b0111 : code4_data[y];
      if (rd && (ones({6'b0, fghj}, 4) != 2 || y == 3'd3))
        fghj = ~fghj;
    end
    if (ones({6'b0, fghj}, 4) > 2)
      rd = 1'b1;
    else if (ones({6'b0, fghj}, 4) < 2)
      rd = 1'b0;
    return {rd, abcdei, fghj};
  endfunction

  function automatic bit is_control(input logic [7:0] data);
    return data[4:0] == 5'd28 || data == 8'hf7 || data == 8'hfb || data == 8'hfd || data == 8'hfe;
  endfunction

  // build the decode table
  initial begin
    logic [10:0] coded;
    code6 = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
              6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
              6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
              6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    code4_data = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    code4_k    = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    for (int i = 0; i < 2048; i++)
      decode_table[i] = 11'd0;
    for (int rd = 0; rd < 2; rd++)
      for (int k = 0; k < 2; k++)
        for (int data = 0; data < 256; data++)
          if (k == 0 || is_control(8'(data))) begin
            coded = encode(1'(k), 8'(data), 1'(rd));
            decode_table[{1'(rd), coded[9:0]}] = {1'b1, 1'(k), coded[10], 8'(data)};
          end
  end

  task automatic report_error(input int lane, input string what, inout int counter);
    if (ignore_errors) begin
      ignored_errors++;
      return;
    end
    counter++;
    $display("%0t report_rx_model: ERROR lane %0d %s", $realtime, lane, what);
  endtask

  function automatic logic [15:0] crc16(input logic [63:0] bytes);
    logic [15:0] crc;
    crc = 16'hffff;
    for (int i = 63; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bytes[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // frames waiting for the other lane
  logic [63:0] lane0_bytes [$];
  logic [63:0] lane1_bytes [$];
  realtime     lane0_time [$];
  realtime     lane1_time [$];
  bit          lane0_good [$];
  bit          lane1_good [$];

  task automatic pair_frames();
    logic [63:0]  bytes0, bytes1;
    realtime      time0, time1;
    bit           good0, good1;
    logic [127:0] record;

    while (lane0_bytes.size() > 0 && lane1_bytes.size() > 0) begin
      // Drop a frame whose partner was lost, judged by a gap of more than four symbols.
      if (lane1_time[0] - lane0_time[0] > 40.0 * BIT_NS) begin
        report_error(0, "frame without a partner on lane 1", pairing_errors);
        void'(lane0_bytes.pop_front());
        void'(lane0_time.pop_front());
        void'(lane0_good.pop_front());
        continue;
      end
      if (lane0_time[0] - lane1_time[0] > 40.0 * BIT_NS) begin
        report_error(1, "frame without a partner on lane 0", pairing_errors);
        void'(lane1_bytes.pop_front());
        void'(lane1_time.pop_front());
        void'(lane1_good.pop_front());
        continue;
      end
      bytes0 = lane0_bytes.pop_front();
      bytes1 = lane1_bytes.pop_front();
      time0 = lane0_time.pop_front();
      time1 = lane1_time.pop_front();
      good0 = lane0_good.pop_front();
      good1 = lane1_good.pop_front();
      if (time0 - time1 > 5.0 * BIT_NS || time1 - time0 > 5.0 * BIT_NS)
        report_error(1, $sformatf("frame starts %0.2f ns from lane 0's", time1 - time0), skew_errors);
      if (good0 && good1) begin
        record = {bytes0, bytes1};
        record_queue.push_back(record);
        record_time.push_back($realtime);
        records++;
        if (file != 0) begin
          $fdisplay(file, "%08h %08h %08h %08h", record[127:96], record[95:64],
                    record[63:32], record[31:0]);
          $fflush(file);
        end
        if (verbose)
          $display("%0t report_rx_model: record %h", $realtime, record);
      end
    end
  endtask

  task automatic push_frame(input int lane, input logic [63:0] bytes, input realtime start,
                            input bit good);
    if (lane == 0) begin
      lane0_bytes.push_back(bytes);
      lane0_time.push_back(start);
      lane0_good.push_back(good);
    end else begin
      lane1_bytes.push_back(bytes);
      lane1_time.push_back(start);
      lane1_good.push_back(good);
    end
    pair_frames();
  endtask

  // Drop frames still waiting for a partner, for example after a report link reset.
  task automatic drop_unpaired();
    if (lane0_bytes.size() + lane1_bytes.size() > 0)
      report_error(0, $sformatf("%0d and %0d frames without a partner",
                                lane0_bytes.size(), lane1_bytes.size()), pairing_errors);
    lane0_bytes.delete();
    lane1_bytes.delete();
    lane0_time.delete();
    lane1_time.delete();
    lane0_good.delete();
    lane1_good.delete();
  endtask

  task automatic open_file(input string path);
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "report_rx_model: cannot open %s", path);
    $fdisplay(file, "# w0(32) w1(32) w2(32) w3(32)");
    $fflush(file);
  endtask

  task automatic close_file();
    if (file != 0)
      $fclose(file);
    file = 0;
  endtask

  function automatic int error_count();
    return code_errors + disparity_errors + align_errors + frame_errors + crc_errors +
           skew_errors + pairing_errors;
  endfunction

  // one receiver per lane
  genvar lane;
  generate
    for (lane = 0; lane < 2; lane++) begin : g_lane
      realtime      last_edge = 0.0;
      bit           seen_edge = 1'b0;
      logic         level = 1'b0;
      logic [9:0]   shift = 10'd0;
      int           phase = 0;
      bit           aligned = 1'b0;
      logic         rd = 1'b0;
      int           state = 0;
      int           byte_count = 0;
      logic [79:0]  payload = 80'd0;
      realtime      start_time = 0.0;
      int           symbols = 0;

      // Take one symbol and run the frame parser.
      task automatic take_symbol(input logic [9:0] code);
        logic [10:0] entry;
        logic        k;
        logic [7:0]  data;
        bit          bad;

        symbols++;
        entry = decode_table[{rd, code}];
        bad = 1'b0;
        if (entry[10]) begin
          rd = entry[8];
        end else if (decode_table[{~rd, code}][10]) begin
          entry = decode_table[{~rd, code}];
          rd = entry[8];
          report_error(lane, $sformatf("running disparity error on %b", code), disparity_errors);
        end else begin
          bad = 1'b1;
          report_error(lane, $sformatf("code violation %b", code), code_errors);
        end
        k = entry[9];
        data = entry[7:0];

        // frame parser: 0 idle, 1 bytes, 2 end
        if (bad) begin
          if (state != 0)
            report_error(lane, "frame cut by a code violation", frame_errors);
          state = 0;
        end else if (state == 0) begin
          if ({k, data} == K27_7) begin
            state = 1;
            byte_count = 0;
            start_time = $realtime;
          end else if ({k, data} != K28_5)
            report_error(lane, $sformatf("symbol %s%h between frames", k ? "K" : "D", data),
                         frame_errors);
        end else if (state == 1) begin
          if (k) begin
            report_error(lane, $sformatf("control %h inside a frame", data), frame_errors);
            state = ({k, data} == K27_7) ? 1 : 0;
            byte_count = 0;
            start_time = $realtime;
          end else begin
            payload = {payload[71:0], data};
            byte_count++;
            if (byte_count == 10)
              state = 2;
          end
        end else begin
          state = 0;
          if ({k, data} != K29_7)
            report_error(lane, $sformatf("frame ends with %s%h", k ? "K" : "D", data), frame_errors);
          else begin
            if (crc16(payload[79:16]) != payload[15:0])
              report_error(lane, $sformatf("CRC %h, expected %h", payload[15:0], crc16(payload[79:16])),
                           crc_errors);
            push_frame(lane, payload[79:16], start_time, crc16(payload[79:16]) == payload[15:0]);
          end
        end
      endtask

      // Take one bit, find commas and cut symbols.
      task automatic take_bit(input logic value);
        shift = {shift[8:0], value};
        phase++;
        if (shift == K28_5_MINUS || shift == K28_5_PLUS) begin
          if (!aligned || phase != 10) begin
            if (aligned)
              report_error(lane, $sformatf("comma moved by %0d bits", phase % 10), align_errors);
            if (state != 0)
              report_error(lane, "frame cut by realignment", frame_errors);
            aligned = 1'b1;
            state = 0;
            // Start from the disparity that the comma implies.
            rd = (shift == K28_5_PLUS);
          end
          phase = 10;
        end
        if (aligned && phase == 10)
          take_symbol(shift);
        if (phase == 10)
          phase = 0;
      endtask

      // Recover bits from the time between line transitions.
      always @(rpt_p[lane]) begin
        realtime now;
        int      run;
        now = $realtime;
        // A second change within half a bit is a glitch of zero width (an output
        // multiplexer model switching at the clock edge), so it adds no bits.
        if (seen_edge && now - last_edge < 0.5 * BIT_NS) begin
          level = (rpt_p[lane] === 1'b1);
        end else if (seen_edge) begin
          run = int'((now - last_edge) / BIT_NS);
          if (run < 1)
            run = 1;
          if (run > MAX_RUN) begin
            run = MAX_RUN;
            aligned = 1'b0;
          end
          for (int i = 0; i < run; i++)
            take_bit(level);
          last_edge = now;
          level = (rpt_p[lane] === 1'b1);
        end else begin
          seen_edge = 1'b1;
          last_edge = now;
          level = (rpt_p[lane] === 1'b1);
        end
      end
    end
  endgenerate

endmodule
