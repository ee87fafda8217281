// Metadata RAM latency test

`timescale 1ns/1ps

module tb_meta_ram;

  localparam int W  = 46;
  localparam int AW = 9;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  always #3.5 clk = ~clk;

  logic          wr_en, rd_en;
  logic [AW-1:0] wr_addr, rd_addr;
  logic [W-1:0]  wr_data;
  logic [W-1:0]  model_data, netlist_data;

  // the simulation model against the synthesized DP16KD netlist
  lib_ram_1clk #(.W(W), .AW(AW), .READ_OLD(1'b0), .OUTPUT_REG(1'b1)) u_model (
    .clk, .wr_en, .wr_addr, .wr_data, .rd_en, .rd_addr, .rd_data(model_data)
  );

  lib_ram_1clk_netlist u_netlist (
    .clk, .wr_en, .wr_addr, .wr_data, .rd_en, .rd_addr, .rd_data(netlist_data)
  );

  int failures = 0;
  int compared = 0;
  int written = 0;
  logic [1:0] started = '0;

  initial begin
    wr_en = 1'b0;
    rd_en = 1'b0;
    wr_addr = '0;
    rd_addr = '0;
    wr_data = '0;

    // fill every row, then mix writes and reads at other rows
    $display("tb_meta_ram: writing %0d rows", 1 << AW);
    for (int row = 0; row < (1 << AW); row++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = AW'(row);
      wr_data = {$urandom, $urandom};
    end
    @(negedge clk);
    wr_en = 1'b0;

    $display("tb_meta_ram: %0d cycles of random traffic", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      wr_en = $urandom_range(0, 1) == 1;
      rd_en = $urandom_range(0, 3) != 0;
      wr_addr = AW'($urandom);
      rd_addr = AW'($urandom);
      // a read of the row being written is undefined on both sides
      if (wr_en && wr_addr == rd_addr) wr_addr = wr_addr + AW'(1);
      wr_data = {$urandom, $urandom};
      if (wr_en) written++;
    end
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (3) @(negedge clk);

    if (compared < CYCLES / 2) begin
      $display("FAIL tb_meta_ram: only %0d words compared", compared);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("FAIL tb_meta_ram: %0d of %0d words differ", failures, compared);
      $fatal(1);
    end
    $display("PASS tb_meta_ram: %0d words equal, %0d writes", compared, written);
    $finish;
  end

  // compare on every edge once two reads have gone through the output register
  always @(posedge clk) begin
    if (rd_en && started != 2'b11) started <= {started[0], 1'b1};
    if (started == 2'b11) begin
      compared++;
      if (netlist_data !== model_data) begin
        failures++;
        if (failures <= 5)
          $display("tb_meta_ram: ERROR at %0t the netlist gives %h, the model %h", $time, netlist_data, model_data);
      end
    end
  end

endmodule
