// Speed bridge stand-in replaying the model's stream
`timescale 1ns/1ps
module bridge_top (
  input  logic clk_sdram, input logic clk_sdram_rd, input logic rst_n,
  input  logic [3:0] lane_valid, output logic [3:0] lane_ready, input logic [135:0] lane_data,
  output logic rp_valid, input logic rp_ready, output logic [32:0] rp_data, input logic [11:0] rp_count,
  input  logic [39:0] lane_count, input logic core_in_reset, input logic fh_clock_lost,
  input  logic rel_req, input logic [8:0] rel_index, output logic rel_ack,
  input  logic reg_req, input logic reg_we, input logic [15:0] reg_addr, input logic [31:0] reg_wdata,
  output logic reg_ack, output logic [31:0] reg_rdata,
  output logic sd_cke, output logic sd_cs_n, output logic sd_ras_n, output logic sd_cas_n, output logic sd_we_n,
  output logic [1:0] sd_ba, output logic [11:0] sd_a, inout wire [31:0] sd_dq, output logic [3:0] sd_dqm);
  // Every stored slot is replayed once, unflagged, as soon as the burst is armed
  // with replay enabled; releases are taken and counted.
  logic [32:0] entries [$];
  int slots = 0, released = 0, index = 0;
  logic [31:0] ctrl = 0, burst = 0;
  bit started = 0;
  string model;
  assign lane_ready = 4'hf;
  assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = 5'b01111;
  assign sd_ba = 0; assign sd_a = 0; assign sd_dqm = 0;
  initial begin
    int h, hdr; logic [31:0] w; string line;
    void'($value$plusargs("model=%s", model));
    h = $fopen({model, "/replay.hex"}, "r");
    if (h == 0)
      $fatal(1, "bridge stand-in: cannot open %s/replay.hex", model);
    void'($fgets(line, h));
    while ($fgets(line, h) != 0) begin
      void'($sscanf(line, "%h %h", hdr, w));
      entries.push_back({1'(hdr), w});
      slots += hdr;
    end
    slots /= 2;
    $display("bridge stand-in: %0d entries, %0d slots", entries.size(), slots);
  end
  always @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 0; rp_valid <= 0; rel_ack <= 0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        case (reg_addr[7:0])
          8'h00: reg_rdata <= ctrl & 32'hb;
          8'h04: reg_rdata <= burst;
          8'h08: reg_rdata <= {13'd0, 1'b1, 9'd0, 9'(started ? slots - released : 0)};
          8'h0c: reg_rdata <= started ? slots : 0;
          8'h14: reg_rdata <= released;
          default: reg_rdata <= 0;
        endcase
        if (reg_we && reg_addr[7:0] == 8'h00) begin ctrl <= reg_wdata; if (reg_wdata[2]) started = 1; end
        if (reg_we && reg_addr[7:0] == 8'h04) burst <= reg_wdata;
      end
      if (rp_valid && rp_ready) index++;
      rp_valid <= started && ctrl[3] && index < entries.size();
      if (index < entries.size()) rp_data <= entries[index];
      if (rel_req && !rel_ack) begin rel_ack <= 1; released = rel_index + 1; end
      else if (!rel_req) rel_ack <= 0;
    end
  end
endmodule
