// SDRAM model self-test

`timescale 1ps/1ps

module sdram_model_tb;

  localparam longint PERIOD = 7000;

  logic        sd_clk;
  logic        sd_cke = 1'b1;
  logic        sd_cs_n = 1'b1;
  logic        sd_ras_n = 1'b1;
  logic        sd_cas_n = 1'b1;
  logic        sd_we_n = 1'b1;
  logic [1:0]  sd_ba = '0;
  logic [11:0] sd_a = '0;
  logic [3:0]  sd_dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq_main;
  wire  [31:0] dq_refresh;
  wire  [31:0] dq_throttle;

  assign dq_main     = dq_drive ? dq_out : 'z;
  assign dq_refresh  = dq_drive ? dq_out : 'z;
  assign dq_throttle = dq_drive ? dq_out : 'z;

  initial begin
    sd_clk = 1'b0;
    forever #(PERIOD / 2) sd_clk = ~sd_clk;
  end

  // reference part, a short refresh window with a long tRC, and a throttled part
  sdram_model #(.T_REF_WINDOW_PS(64'd1_000_000_000_000)) u_main (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a,
    .sd_dq(dq_main), .sd_dqm);
  sdram_model #(.T_REF_WINDOW_PS(32_000_000), .REFRESH_ROWS(16), .T_RC_PS(100_000)) u_refresh (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a,
    .sd_dq(dq_refresh), .sd_dqm);
  sdram_model #(.T_REF_WINDOW_PS(64'd1_000_000_000_000), .THROTTLE_CK(9)) u_throttle (
    .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a,
    .sd_dq(dq_throttle), .sd_dqm);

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

  // command driver, inputs change on the falling edge
  task automatic issue(input logic [2:0] command, input logic [1:0] bank, input logic [11:0] address);
    @(negedge sd_clk);
    {sd_ras_n, sd_cas_n, sd_we_n} = command;
    sd_cs_n = 1'b0;
    sd_ba = bank;
    sd_a = address;
  endtask

  task automatic nop(input int count);
    repeat (count) begin
      @(negedge sd_clk);
      sd_cs_n = 1'b1;
      {sd_ras_n, sd_cas_n, sd_we_n} = 3'b111;
      dq_drive = 1'b0;
      sd_dqm = 4'h0;
    end
  endtask

  localparam logic [2:0] ACT = 3'b011, RD = 3'b101, WR = 3'b100, BST = 3'b110, PRE = 3'b010,
                         REF = 3'b001, MRS = 3'b000;

  function automatic logic [31:0] pattern(input int seed, input int index);
    return 32'(seed) * 32'h9E3779B1 ^ 32'(index) * 32'h01000193;
  endfunction

  function automatic logic [22:0] address(input logic [1:0] bank, input logic [11:0] row,
                                          input logic [8:0] column);
    return {row, bank, column};
  endfunction

  // violations of one instance since a mark, and whether one contains a text
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  int mark_main, mark_refresh, mark_throttle;
  task automatic mark();
    mark_main = u_main.violations;
    mark_refresh = u_refresh.violations;
    mark_throttle = u_throttle.violations;
  endtask

  function automatic bit seen_main(input string part);
    for (int i = mark_main; i < u_main.violations && i < mark_main + 16; i++)
      if (contains(u_main.recent[i % 16], part)) return 1'b1;
    return 1'b0;
  endfunction
  function automatic bit seen_refresh(input string part);
    for (int i = mark_refresh; i < u_refresh.violations && i < mark_refresh + 16; i++)
      if (contains(u_refresh.recent[i % 16], part)) return 1'b1;
    return 1'b0;
  endfunction
  function automatic bit seen_throttle(input string part);
    for (int i = mark_throttle; i < u_throttle.violations && i < mark_throttle + 16; i++)
      if (contains(u_throttle.recent[i % 16], part)) return 1'b1;
    return 1'b0;
  endfunction

  // keep the short-window part refreshed between steps
  longint refreshes_sent = 0;
  longint t_start_refresh = 0;
  bit     keep_refreshing = 1'b0;
  task automatic catch_up_refresh();
    if (!keep_refreshing) return;
    while (refreshes_sent < ($time - t_start_refresh) / 1_900_000 + 1) begin
      issue(PRE, 2'd0, 12'h400);
      nop(3);
      issue(REF, 2'd0, 12'h000);
      nop(20);
      refreshes_sent++;
    end
  endtask

  // full-page write of a pattern, ended by BURST TERMINATE
  task automatic write_burst(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column, input int length,
                             input int seed);
    issue(ACT, bank, row);
    nop(2);
    for (int i = 0; i < length; i++) begin
      if (i == 0) issue(WR, bank, {3'b000, column});
      else nop(1);
      dq_drive = 1'b1;
      dq_out = pattern(seed, i);
    end
    issue(BST, bank, 12'h000);
    dq_drive = 1'b0;
    nop(1);
    issue(PRE, bank, 12'h000);
    nop(2);
  endtask

  // full-page read ended by PRECHARGE, data taken on the rising edge
  logic [31:0] read_data [$];
  task automatic read_burst(input logic [1:0] bank, input logic [11:0] row, input logic [8:0] column, input int length);
    read_data.delete();
    issue(ACT, bank, row);
    nop(2);
    issue(RD, bank, {3'b000, column});
    fork
      begin
        repeat (3) @(posedge sd_clk);
        repeat (length) begin
          @(posedge sd_clk);
          read_data.push_back(dq_main);
        end
      end
      begin
        nop(length - 1);
        issue(PRE, bank, 12'h000);
        nop(4);
      end
    join
  endtask

  task automatic initialise();
    nop(4);
    #(100_000_000);
    issue(PRE, 2'd0, 12'h400);
    nop(3);
    issue(REF, 2'd0, 12'h000);
    nop(9);
    issue(REF, 2'd0, 12'h000);
    nop(9);
    // CL3, full page, sequential
    issue(MRS, 2'd0, 12'h037);
    nop(2);
  endtask

  int errors;
  int beats;
  // only the middle bytes of the masked read are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    $display("sdram_model_tb: start");

    // access during the power-up wait
    mark();
    nop(2);
    issue(RD, 2'd0, 12'h000);
    nop(2);
    check(seen_main("power-up wait") && seen_main("closed bank") && seen_main("not loaded"),
          "access before initialisation is flagged");

    // initialise
    mark();
    initialise();
    check(u_main.violations == mark_main && u_main.init_done, "initialisation sequence accepted");
    keep_refreshing = 1'b1;
    t_start_refresh = $time;

    // write and read back a 64-word burst
    mark();
    write_burst(1, 5, 448, 64, 1);
    read_burst(1, 5, 448, 64);
    errors = 0;
    for (int i = 0; i < 64; i++) if (read_data[i] !== pattern(1, i)) errors++;
    check(errors == 0 && u_main.violations == mark_main && u_main.row_wraps == 0,
          $sformatf("64-word burst at column 448 reads back (%0d errors)", errors));
    catch_up_refresh();

    // byte masks on write
    mark();
    u_main.poke(address(0, 9, 3), 32'h11223344);
    issue(ACT, 2'd0, 12'd9);
    nop(2);
    issue(WR, 2'd0, 12'd3);
    dq_drive = 1'b1;
    dq_out = 32'hAABBCCDD;
    sd_dqm = 4'b0101;
    issue(BST, 2'd0, 12'h000);
    dq_drive = 1'b0;
    sd_dqm = 4'h0;
    nop(2);
    issue(PRE, 2'd0, 12'h000);
    nop(3);
    check(u_main.peek(address(0, 9, 3)) == 32'hAA22CC44 && u_main.violations == mark_main,
          $sformatf("DQM masks write bytes (%h)", u_main.peek(address(0, 9, 3))));
    catch_up_refresh();

    // byte masks on read, two clocks of latency
    mark();
    issue(ACT, 2'd1, 12'd5);
    nop(2);
    issue(RD, 2'd1, 12'd450);
    nop(1);
    sd_dqm = 4'b1001;
    nop(1);
    sd_dqm = 4'h0;
    @(posedge sd_clk);
    @(posedge sd_clk);
    #1;
    expected = pattern(1, 2);
    check(u_main.dq_enable == 4'b0110 && dq_main[15:8] === expected[15:8] &&
          (dq_main[31:24] === 8'hzz || dq_main[31:24] === 8'h00),
          "DQM masks read bytes two clocks later");
    nop(2);
    issue(PRE, 2'd1, 12'h000);
    nop(4);
    catch_up_refresh();

    // a burst over column 511 wraps to column 0 of the same row
    mark();
    for (int i = 0; i < 8; i++) begin
      u_main.poke(address(2, 7, 9'(i)), pattern(7, 100 + i));
    end
    write_burst(2, 7, 504, 16, 3);
    errors = 0;
    for (int i = 0; i < 8; i++) begin
      if (u_main.peek(address(2, 7, 9'(504 + i))) !== pattern(3, i)) errors++;
      if (u_main.peek(address(2, 7, 9'(i))) !== pattern(3, 8 + i)) errors++;
    end
    check(errors == 0 && u_main.row_wraps == 1 && seen_main("wrapped from column 511"),
          $sformatf("burst over column 511 wraps inside the row and is flagged (%0d errors)", errors));
    catch_up_refresh();

    // a READ interrupts a read burst
    mark();
    read_data.delete();
    issue(ACT, 2'd1, 12'd5);
    nop(2);
    issue(RD, 2'd1, 12'd448);
    fork
      begin
        repeat (3) @(posedge sd_clk);
        repeat (8) begin
          @(posedge sd_clk);
          read_data.push_back(dq_main);
        end
      end
      begin
        nop(3);
        issue(RD, 2'd1, 12'd480);
        nop(3);
        issue(PRE, 2'd1, 12'h000);
        nop(4);
      end
    join
    errors = 0;
    for (int i = 0; i < 8; i++)
      if (read_data[i] !== pattern(1, i < 4 ? i : 32 + i - 4)) errors++;
    check(errors == 0 && u_main.violations == mark_main,
          $sformatf("READ interrupts a read burst (%0d errors)", errors));
    catch_up_refresh();

    // a READ interrupts a write burst, the beat at the READ is not written
    mark();
    u_main.poke(address(3, 2, 3), 32'h5A5A5A5A);
    issue(ACT, 2'd3, 12'd2);
    nop(2);
    issue(WR, 2'd3, 12'd0);
    dq_drive = 1'b1;
    dq_out = 32'h0;
    nop(1);
    dq_drive = 1'b1;
    dq_out = 32'h1;
    nop(1);
    dq_drive = 1'b1;
    dq_out = 32'h2;
    issue(RD, 2'd3, 12'd0);
    dq_drive = 1'b1;
    dq_out = 32'h3;
    nop(4);
    issue(PRE, 2'd3, 12'h000);
    nop(3);
    check(u_main.peek(address(3, 2, 2)) == 32'h2 && u_main.peek(address(3, 2, 3)) == 32'h5A5A5A5A,
          "READ ends a write burst");
    catch_up_refresh();

    // PRECHARGE ends a read burst after CL-1 more beats
    mark();
    beats = int'(u_main.read_beats);
    issue(ACT, 2'd1, 12'd5);
    nop(2);
    issue(RD, 2'd1, 12'd448);
    nop(4);
    issue(PRE, 2'd1, 12'h000);
    nop(6);
    check(int'(u_main.read_beats) - beats == 5, $sformatf("PRECHARGE ends a read burst (%0d beats)",
          int'(u_main.read_beats) - beats));
    catch_up_refresh();

    // timing violations
    mark();
    issue(ACT, 2'd0, 12'd1);
    issue(RD, 2'd0, 12'd0);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("tRCD"), "tRCD violation is flagged");
    catch_up_refresh();

    mark();
    issue(ACT, 2'd0, 12'd1);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    issue(ACT, 2'd0, 12'd1);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("tRP"), "tRP violation is flagged");
    catch_up_refresh();

    mark();
    issue(ACT, 2'd0, 12'd1);
    nop(2);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("tRAS"), "tRAS violation is flagged");
    catch_up_refresh();

    nop(10);
    mark();
    issue(ACT, 2'd0, 12'd1);
    nop(5);
    issue(PRE, 2'd0, 12'h000);
    nop(2);
    issue(ACT, 2'd0, 12'd1);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(u_main.violations == mark_main && seen_refresh("tRC"), "tRC violation is flagged");
    catch_up_refresh();

    mark();
    issue(PRE, 2'd0, 12'h400);
    nop(3);
    issue(REF, 2'd0, 12'h000);
    nop(2);
    issue(ACT, 2'd0, 12'd1);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("tRFC"), "tRFC violation is flagged");
    catch_up_refresh();

    mark();
    issue(ACT, 2'd0, 12'd1);
    nop(5);
    issue(WR, 2'd0, 12'd0);
    dq_drive = 1'b1;
    issue(PRE, 2'd0, 12'h000);
    dq_drive = 1'b0;
    nop(4);
    check(seen_main("tWR"), "tWR violation is flagged");
    catch_up_refresh();

    mark();
    issue(MRS, 2'd0, 12'h037);
    issue(ACT, 2'd0, 12'd1);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("tMRD"), "tMRD violation is flagged");
    catch_up_refresh();

    mark();
    issue(ACT, 2'd0, 12'd1);
    nop(10);
    issue(ACT, 2'd0, 12'd2);
    nop(6);
    issue(PRE, 2'd0, 12'h000);
    nop(4);
    check(seen_main("ACTIVE with bank 0 open"), "activate to an open bank is flagged");
    catch_up_refresh();

    mark();
    issue(WR, 2'd2, 12'd0);
    nop(4);
    check(seen_main("WRITE to closed bank"), "write to a closed bank is flagged");
    catch_up_refresh();

    // read data still driven when write data arrives
    mark();
    issue(ACT, 2'd1, 12'd5);
    nop(2);
    issue(RD, 2'd1, 12'd448);
    nop(3);
    issue(WR, 2'd1, 12'd0);
    dq_drive = 1'b1;
    nop(1);
    issue(PRE, 2'd1, 12'h000);
    nop(4);
    check(seen_main("bus contention"), "write over driven read data is flagged");
    catch_up_refresh();

    // the same turnaround with DQM masking the last read beats is legal
    mark();
    issue(ACT, 2'd1, 12'd5);
    nop(2);
    issue(RD, 2'd1, 12'd448);
    nop(1);
    sd_dqm = 4'hF;
    nop(1);
    sd_dqm = 4'hF;
    nop(1);
    issue(WR, 2'd1, 12'd448);
    dq_drive = 1'b1;
    dq_out = pattern(1, 0);
    issue(BST, 2'd1, 12'h000);
    nop(2);
    issue(PRE, 2'd1, 12'h000);
    nop(4);
    check(u_main.violations == mark_main, "read-to-write turnaround with DQM is accepted");
    catch_up_refresh();

    // input changing on the clock edge
    mark();
    @(posedge sd_clk);
    sd_ba = 2'd3;
    nop(2);
    check(seen_main("hold") || seen_main("setup"), "input change at the clock edge is flagged");
    catch_up_refresh();

    // throttled part needs the stretched tRCD
    mark();
    read_burst(1, 5, 448, 8);
    check(u_main.violations == mark_main && seen_throttle("tRCD"), "throttled part flags a 3-clock tRCD");
    catch_up_refresh();

    nop(14);
    mark();
    issue(ACT, 2'd1, 12'd5);
    nop(12);
    issue(RD, 2'd1, 12'd448);
    nop(8);
    issue(PRE, 2'd1, 12'h000);
    nop(13);
    check(u_main.violations == mark_main && u_throttle.violations == mark_throttle,
          "throttled part accepts a 12-clock tRCD and tRP");
    catch_up_refresh();

    // refresh on time, then refresh withheld
    mark();
    repeat (20) begin
      nop(250);
      catch_up_refresh();
    end
    check(u_refresh.violations == mark_refresh, "refresh every 1.9 us meets a 2 us average");

    mark();
    keep_refreshing = 1'b0;
    #(36_000_000);
    check(seen_refresh("refreshes owed") && seen_refresh("not refreshed within"),
          "withheld refresh is flagged");

    // reads of unwritten words are counted
    beats = u_main.unwritten_reads;
    read_burst(0, 4000, 0, 4);
    check(u_main.unwritten_reads - beats == 4, "reads of unwritten words are counted");

    $display("sdram_model_tb: main %s", u_main.summary());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_model_tb failed");
    $finish;
  end

endmodule
