// Fronthaul radio model

`timescale 1ps/1ps

module radio_model #(
  parameter string  DIR            = ".",
  parameter real    BIT_PS         = 1666.6667,
  parameter real    PPM            = 0.0,
  parameter real    SKEW0_UI       = 0.0,
  parameter real    SKEW1_UI       = 0.0,
  parameter real    SKEW2_UI       = 0.0,
  parameter real    SKEW3_UI       = 0.0,
  parameter real    CLOCK_PHASE_UI = 0.0,
  parameter real    JITTER_PS      = 50.0,
  parameter longint START_PS       = 0,
  parameter longint CLOCK_OFF_PS   = -1,
  parameter longint CLOCK_ON_PS    = -1,
  parameter bit     REPEAT         = 1'b0,
  parameter int     SEED           = 1
) (
  output logic       fh_clk_p,
  output logic       fh_clk_n,
  output logic [3:0] fh_data_p,
  output logic [3:0] fh_data_n
);

  localparam longint BLOCK_BITS = 36;

  // settings, from the parameters or the plusargs
  string  folder;
  real    ppm;
  real    skew_ui [4];
  real    clock_phase_ui;
  real    jitter_ps;
  bit     repeat_stream;
  real    bit_ps;
  longint start_ps;

  // clock gaps, [off, on)
  longint gap_off [$];
  longint gap_on [$];

  // lane streams
  logic [35:0] stream0 [$];
  logic [35:0] stream1 [$];
  logic [35:0] stream2 [$];
  logic [35:0] stream3 [$];
  int          stream_blocks [4];
  bit          stream_ended [4];
  bit          loaded;
  int          random_state;

  // add a period without radio clock and data
  task automatic clock_gap(input longint off_ps, input longint on_ps);
    gap_off.push_back(off_ps);
    gap_on.push_back(on_ps);
    $display("radio_model: clock removed from %0d ns to %0d ns", off_ps / 1000, on_ps / 1000);
  endtask

  function automatic bit clock_removed(input real t);
    for (int i = 0; i < gap_off.size(); i++)
      if (t >= real'(gap_off[i]) && t < real'(gap_on[i])) return 1'b1;
    return 1'b0;
  endfunction

  // bit n of the radio's time line, edges at start + (n + offset) * bit_ps
  function automatic real edge_time(input longint n, input real offset_ui);
    return real'(start_ps) + (real'(n) + offset_ui) * bit_ps;
  endfunction

  // block index being sent at a time, for testbench bookkeeping
  function automatic longint block_at(input real t);
    if (t < real'(start_ps)) return 0;
    return longint'($floor((t - real'(start_ps)) / bit_ps)) / BLOCK_BITS;
  endfunction

  function automatic logic [35:0] block_of(input int lane, input longint index);
    case (lane)
      0: return stream0[index];
      1: return stream1[index];
      2: return stream2[index];
      default: return stream3[index];
    endcase
  endfunction

  function automatic logic stream_bit(input int lane, input longint n);
    longint block;
    logic [35:0] word;
    block = n / BLOCK_BITS;
    if (stream_blocks[lane] == 0) return 1'b0;
    if (block >= longint'(stream_blocks[lane])) begin
      if (!repeat_stream) begin
        if (!stream_ended[lane]) $display("radio_model: lane %0d stream ended at %0t", lane, $time);
        stream_ended[lane] = 1'b1;
        return 1'b0;
      end
      block = block % longint'(stream_blocks[lane]);
    end
    word = block_of(lane, block);
    // The size cast keeps the sign of the longint, so bits 35 to 32 would index
    // -29 to -32 (an X in Icarus) without the unsigned conversion.
    return word[$unsigned(6'(BLOCK_BITS - 1 - n % BLOCK_BITS))];
  endfunction

  task automatic load_lane(input int lane);
    int          fd;
    int          count;
    string       line;
    logic [35:0] block;
    string       path;
    path = $sformatf("%s/lane%0d.blk", folder, lane);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "radio_model: cannot open %s", path);
    count = $fgets(line, fd);
    if (count == 0 || line.substr(0, 0) != "#") $fatal(1, "radio_model: %s has no header line", path);
    count = 0;
    while ($fscanf(fd, "%h", block) == 1) begin
      case (lane)
        0: stream0.push_back(block);
        1: stream1.push_back(block);
        2: stream2.push_back(block);
        default: stream3.push_back(block);
      endcase
      count++;
    end
    $fclose(fd);
    if (count == 0) $fatal(1, "radio_model: %s holds no blocks", path);
    stream_blocks[lane] = count;
    $display("radio_model: lane %0d, %0d blocks from %s", lane, count, path);
  endtask

  // uniform jitter from a linear congruential generator, the same in every simulator
  function automatic real jitter();
    if (jitter_ps <= 0.0) return 0.0;
    random_state = random_state * 1103515245 + 12345;
    return (real'((random_state >>> 8) & 32'hFFFF) / 32767.5 - 1.0) * jitter_ps;
  endfunction

  real skew_value;

  initial begin
    fh_clk_p = 1'b0;
    fh_data_p = '0;
    loaded = 1'b0;
    folder = DIR;
    ppm = PPM;
    skew_ui[0] = SKEW0_UI;
    skew_ui[1] = SKEW1_UI;
    skew_ui[2] = SKEW2_UI;
    skew_ui[3] = SKEW3_UI;
    clock_phase_ui = CLOCK_PHASE_UI;
    jitter_ps = JITTER_PS;
    repeat_stream = REPEAT;
    start_ps = START_PS;
    random_state = SEED;
    if ($value$plusargs("radio_dir=%s", folder)) ;
    if ($value$plusargs("radio_ppm=%f", ppm)) ;
    if ($value$plusargs("radio_skew0=%f", skew_value)) skew_ui[0] = skew_value;
    if ($value$plusargs("radio_skew1=%f", skew_value)) skew_ui[1] = skew_value;
    if ($value$plusargs("radio_skew2=%f", skew_value)) skew_ui[2] = skew_value;
    if ($value$plusargs("radio_skew3=%f", skew_value)) skew_ui[3] = skew_value;
    if ($test$plusargs("radio_repeat")) repeat_stream = 1'b1;
    if (CLOCK_OFF_PS >= 0) clock_gap(CLOCK_OFF_PS, CLOCK_ON_PS);
    for (int lane = 0; lane < 4; lane++) begin
      stream_blocks[lane] = 0;
      stream_ended[lane] = 1'b0;
      if (skew_ui[lane] < 0.0 || skew_ui[lane] > 4.0)
        $fatal(1, "radio_model: lane %0d skew %0.2f bit times is outside 0 to 4", lane, skew_ui[lane]);
    end
    if (ppm < -100.0 || ppm > 100.0) $display("radio_model: note, %0.1f ppm is beyond the specification's 100 ppm", ppm);
    if (jitter_ps >= BIT_PS / 4.0) $fatal(1, "radio_model: jitter %0.1f ps too large", jitter_ps);
    bit_ps = BIT_PS / (1.0 + ppm * 1.0e-6);
    for (int lane = 0; lane < 4; lane++) load_lane(lane);
    loaded = 1'b1;
    $display("radio_model: bit %0.4f ps (%0.1f ppm), skew %0.2f %0.2f %0.2f %0.2f bit times, clock phase %0.2f",
             bit_ps, ppm, skew_ui[0], skew_ui[1], skew_ui[2], skew_ui[3], clock_phase_ui);
  end

  assign fh_clk_n = ~fh_clk_p;
  assign fh_data_n = ~fh_data_p;

  // Wait for an absolute time, so rounding to 1 ps never accumulates.
  task automatic wait_until(input real t);
    real delay;
    delay = t - $realtime;
    // verilator lint_off ZERODLY
    if (delay > 0.0) #(delay);
    // verilator lint_on ZERODLY
  endtask

  // forwarded clock, one edge per bit, rising on even bits
  initial begin : clock_source
    longint n;
    real    t;
    wait (loaded);
    n = 0;
    forever begin
      t = edge_time(n, clock_phase_ui);
      wait_until(t);
      fh_clk_p = clock_removed(t) ? 1'b0 : (n % 2 == 0);
      n++;
    end
  end

  // lane data, skewed and jittered per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin : data_source
      longint n;
      real    t;
      wait (loaded);
      n = 0;
      forever begin
        t = edge_time(n, skew_ui[lane]) + jitter();
        wait_until(t);
        fh_data_p[lane] = clock_removed(t) ? 1'b0 : stream_bit(lane, n);
        n++;
      end
    end
  end

endmodule
