// Bridge command and replay monitor

`timescale 1ps/1ps

module bridge_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [12:0] sd_a,
  input  logic        rp_valid,
  input  logic        rp_ready,
  input  logic [32:0] rp_data,
  input  logic [8:0]  release_step,
  input  logic        rel_ack,
  input  logic [3:0]  lane_valid,
  input  logic [135:0] lane_data
);

  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;

  // clk_sdram edges since time 0; every record below carries the edge that
  // loaded what it saw
  longint cycle;

  // read bursts at the pins: ACTIVE edge, ring entry, READ edge or -1 when the
  // row was closed with no column command
  longint burst_active [$];
  int     burst_entry [$];
  longint burst_read [$];

  // headers pushed into the replay FIFO, and the words that followed each
  longint header_cycle [$];
  logic [31:0] header_h0 [$];
  logic [31:0] header_h1 [$];
  int     header_words [$];
  longint word_cycle_last;
  bit     first_header_seen;
  bit     expect_h1;

  // release steps seen on the SLOTS_RELEASED event, and rises of rel_ack
  longint step_cycle [$];
  longint ack_cycle [$];
  logic   ack_last;

  // first cycle in which each lane head showed each SOF
  int     sof_lane [$];
  int     sof_slot [$];
  longint sof_cycle [$];
  logic [3:0] sof_last;

  // open row per bank, with the index of its burst record
  bit     bank_open [4];
  int     bank_burst [4];
  bit     bank_column [4];

  initial begin
    cycle = 0;
    word_cycle_last = 0;
    first_header_seen = 1'b0;
    ack_last = 1'b0;
    sof_last = '0;
    expect_h1 = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_burst[b] = -1;
      bank_column[b] = 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  // ring entry of a row: 48 rows of 512 words per entry, row address {row, bank}
  function automatic int row_entry(input logic [11:0] row, input logic [1:0] bank);
    return int'({row, bank}) / 48;
  endfunction

  // decode the command pins loaded at the last rising edge
  always @(negedge clk) begin : commands
    logic [2:0] command;
    int         bank;
    command = sd_cs_n ? 3'b111 : {sd_ras_n, sd_cas_n, sd_we_n};
    bank = int'(sd_ba);
    case (command)
      CMD_ACTIVE: begin
        bank_open[bank] = 1'b1;
        bank_column[bank] = 1'b0;
        bank_burst[bank] = -1;
        burst_active.push_back(cycle);
        burst_entry.push_back(row_entry(sd_a[11:0], sd_ba));
        burst_read.push_back(-1);
        bank_burst[bank] = burst_active.size() - 1;
      end
      CMD_READ: begin
        if (bank_open[bank] && bank_burst[bank] >= 0) burst_read[bank_burst[bank]] = cycle;
        bank_column[bank] = 1'b1;
      end
      CMD_WRITE: begin
        // a write burst is not a replay read, so drop its record
        if (bank_open[bank] && bank_burst[bank] == burst_active.size() - 1) begin
          void'(burst_active.pop_back());
          void'(burst_entry.pop_back());
          void'(burst_read.pop_back());
        end
        bank_burst[bank] = -1;
        bank_column[bank] = 1'b1;
      end
      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++)
          if (sd_a[10] || b == bank) begin
            bank_open[b] = 1'b0;
            bank_burst[b] = -1;
          end
      end
      default: ;
    endcase
    if (release_step != 9'd0) step_cycle.push_back(cycle);
    if (rel_ack && !ack_last) ack_cycle.push_back(cycle);
    ack_last = rel_ack;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_data[34 * lane + 32 +: 2] == 2'd1 && !sof_last[lane]) begin
        sof_lane.push_back(lane);
        sof_slot.push_back(int'(lane_data[34 * lane + 12 +: 12]));
        sof_cycle.push_back(cycle);
      end
      sof_last[lane] = lane_valid[lane] && lane_data[34 * lane + 32 +: 2] == 2'd1;
    end
  end

  function automatic longint sof_seen(input int lane, input int slot);
    foreach (sof_lane[i])
      if (sof_lane[i] == lane && sof_slot[i] == slot) return sof_cycle[i];
    return -1;
  endfunction

  // headers and words pushed into the replay FIFO, each at the edge after cycle
  always @(negedge clk) begin : pushes
    if (rst_n && rp_valid && rp_ready) begin
      if (rp_data[32] && !expect_h1) begin
        header_cycle.push_back(cycle);
        header_h0.push_back(rp_data[31:0]);
        header_h1.push_back('0);
        header_words.push_back(0);
        first_header_seen = 1'b1;
        expect_h1 = 1'b1;
      end else if (rp_data[32]) begin
        header_h1[header_h1.size() - 1] = rp_data[31:0];
        expect_h1 = 1'b0;
      end else begin
        expect_h1 = 1'b0;
        word_cycle_last = cycle;
        if (first_header_seen) header_words[header_words.size() - 1]++;
      end
    end
  end

  // read bursts of one entry at the pins, and how many of them had no READ
  function automatic int reads_of(input int entry, input bit dropped);
    int count;
    count = 0;
    foreach (burst_entry[i])
      if (burst_entry[i] == entry && ((burst_read[i] < 0) == dropped)) count++;
    return count;
  endfunction

  // index of the last header naming a ring entry, -1 if none
  function automatic int last_header_of(input int entry);
    logic [31:0] h0;
    for (int i = header_h0.size() - 1; i >= 0; i--) begin
      h0 = header_h0[i];
      if (int'(h0[31:23]) == entry) return i;
    end
    return -1;
  endfunction

endmodule
