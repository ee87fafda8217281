// Radio model self-test

`timescale 1ps/1ps

module radio_model_tb;

  localparam real    BIT_PS   = 1666.6667;
  localparam real    PPM      = 100.0;
  localparam real    SKEW0    = 0.0;
  localparam real    SKEW1    = 1.25;
  localparam real    SKEW2    = 2.5;
  localparam real    SKEW3    = 3.75;
  localparam longint START    = 1_000_000;
  localparam longint GAP_OFF  = 30_000_000;
  localparam longint GAP_ON   = 41_000_000;
  localparam longint RUN_TIME = 130_000_000;

  logic       fh_clk_p;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       fh_clk_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] fh_data_p, fh_data_n;

  radio_model #(
    .PPM(PPM), .SKEW0_UI(SKEW0), .SKEW1_UI(SKEW1), .SKEW2_UI(SKEW2), .SKEW3_UI(SKEW3),
    .START_PS(START), .CLOCK_OFF_PS(GAP_OFF), .CLOCK_ON_PS(GAP_ON), .REPEAT(1'b1)
  ) u_radio (.fh_clk_p, .fh_clk_n, .fh_data_p, .fh_data_n);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // expected streams, read here independently of the model
  logic [35:0] expected0 [$];
  logic [35:0] expected1 [$];
  logic [35:0] expected2 [$];
  logic [35:0] expected3 [$];
  int          blocks;

  task automatic load(input string folder);
    int          fd;
    int          count;
    string       line;
    logic [35:0] block;
    for (int lane = 0; lane < 4; lane++) begin
      fd = $fopen($sformatf("%s/lane%0d.blk", folder, lane), "r");
      if (fd == 0) $fatal(1, "radio_model_tb: no lane files in %s", folder);
      if ($fgets(line, fd) == 0 || line.substr(0, 0) != "#") $fatal(1, "radio_model_tb: no header line");
      count = 0;
      while ($fscanf(fd, "%h", block) == 1) begin
        case (lane)
          0: expected0.push_back(block);
          1: expected1.push_back(block);
          2: expected2.push_back(block);
          default: expected3.push_back(block);
        endcase
        count++;
      end
      $fclose(fd);
      if (lane == 0) blocks = count;
      else if (count != blocks) $fatal(1, "radio_model_tb: lanes differ in length");
    end
  endtask

  function automatic logic expected_bit(input logic [1:0] lane, input longint n);
    logic [35:0] word;
    int          index;
    index = int'((n / 36) % longint'(blocks));
    case (lane)
      2'd0: word = expected0[index];
      2'd1: word = expected1[index];
      2'd2: word = expected2[index];
      default: word = expected3[index];
    endcase
    // Convert to unsigned, because the signed 6-bit cast turns bits 35 to 32
    // into negative indices.
    return word[$unsigned(6'(35 - n % 36))];
  endfunction

  real bit_ps;
  real skews [4];
  int  compared [4];
  int  errors [4];
  int  beyond_end;
  int  after_gap;
  int  complement_errors;
  int  edges_in_gap;
  longint edge_count;
  real first_rise;
  real last_rise;
  longint rises;

  // count clock edges
  always @(fh_clk_p) begin : edges
    real now;
    now = $realtime;
    if (now > real'(GAP_OFF) && now < real'(GAP_ON)) edges_in_gap++;
    edge_count++;
    if (fh_clk_p && now < real'(GAP_OFF)) begin
      if (rises == 0) first_rise = now;
      last_rise = now;
      rises++;
    end
  end

  // sample each lane in the middle of its bit, one bit per clock edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    longint pending_index [$];
    real    pending_time [$];
    event   pushed;

    always @(fh_clk_p) if ($realtime >= real'(START)) begin
      pending_index.push_back(longint'(($realtime - real'(START)) / bit_ps));
      pending_time.push_back($realtime + (skews[lane] + 0.5) * bit_ps);
      -> pushed;
    end

    initial begin : sample
      longint index;
      real    delay;
      forever begin
        while (pending_index.size() == 0) @(pushed);
        index = pending_index.pop_front();
        delay = pending_time.pop_front() - $realtime;
        // verilator lint_off ZERODLY
        if (delay > 0.0) #(delay);
        // verilator lint_on ZERODLY
        if (fh_data_n[lane] !== ~fh_data_p[lane]) complement_errors++;
        // bits whose sample point falls in the gap were never sent
        if ($realtime < real'(GAP_OFF) || $realtime >= real'(GAP_ON)) begin
          compared[lane]++;
          if (fh_data_p[lane] !== expected_bit(2'(lane), index)) begin
            if (errors[lane] < 4)
              $display("radio_model_tb: lane %0d bit %0d is %b, expected %b", lane, index, fh_data_p[lane],
                       expected_bit(2'(lane), index));
            errors[lane]++;
          end
        end
        if (index >= 36 * longint'(blocks)) beyond_end++;
        if ($realtime > real'(GAP_ON) && $realtime < real'(GAP_ON) + 1.0e6) after_gap++;
      end
    end
  end

  string folder;
  real   period;

  initial begin
    bit_ps = BIT_PS / (1.0 + PPM * 1.0e-6);
    skews[0] = SKEW0;
    skews[1] = SKEW1;
    skews[2] = SKEW2;
    skews[3] = SKEW3;
    for (int lane = 0; lane < 4; lane++) begin
      compared[lane] = 0;
      errors[lane] = 0;
    end
    beyond_end = 0;
    after_gap = 0;
    complement_errors = 0;
    edges_in_gap = 0;
    edge_count = 0;
    rises = 0;
    if (!$value$plusargs("radio_dir=%s", folder)) $fatal(1, "radio_model_tb: +radio_dir is required");
    load(folder);
    $display("radio_model_tb: %0d blocks per lane from %s", blocks, folder);

    #(RUN_TIME);

    for (int lane = 0; lane < 4; lane++)
      check(errors[lane] == 0 && compared[lane] > 36 * blocks,
            $sformatf("lane %0d at %0.2f bit times of skew, %0d bits, %0d errors", lane, skews[lane],
                      compared[lane], errors[lane]));
    period = (last_rise - first_rise) / real'(rises - 1);
    check(period > 2.0 * bit_ps - 0.01 && period < 2.0 * bit_ps + 0.01,
          $sformatf("clock period %0.4f ps at %0.0f ppm", period, PPM));
    check(edges_in_gap == 0 && after_gap > 0,
          $sformatf("no clock edges while removed, %0d bits right after return", after_gap));
    check(beyond_end > 0, $sformatf("stream repeats, %0d bits past its end", beyond_end));
    check(complement_errors == 0, "n side is the complement of p");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "radio_model_tb failed");
    $finish;
  end

endmodule
