// Dual-clock RAM netlist test

`timescale 1ns/1ps

module tb_ram_2clk;

  localparam int W  = 34;
  localparam int AW = 9;
  localparam int READS = 4000;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  always #3.333 wr_clk = ~wr_clk;
  always #3.5   rd_clk = ~rd_clk;

  logic          wr_en = 1'b0;
  logic          rd_en = 1'b0;
  logic [AW-1:0] wr_addr = '0;
  logic [AW-1:0] rd_addr = '0;
  logic [W-1:0]  wr_data = '0;
  logic [W-1:0]  model_data, netlist_data;
  logic          half = 1'b0;
  logic          writing = 1'b1;

  // the simulation model against the synthesized DP16KD netlist
  lib_ram_2clk #(.W(W), .AW(AW), .OUTPUT_REG(1'b1)) u_model (
    .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en, .rd_addr, .rd_data(model_data)
  );

  lib_ram_2clk_netlist u_netlist (
    .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en, .rd_addr, .rd_data(netlist_data)
  );

  int failures = 0;
  int compared = 0;
  int written = 0;
  logic [1:0] started = '0;

  int fill_row = 0;

  // Fill every row, then write one half of the rows while the other is read
  always @(negedge wr_clk) begin
    if (fill_row < (1 << AW)) begin
      wr_en   <= 1'b1;
      wr_addr <= AW'(fill_row);
      fill_row++;
    end else begin
      wr_en   <= writing && $urandom_range(0, 1) == 1;
      wr_addr <= {!half, AW'($urandom) % AW'(1 << (AW - 1))};
    end
    wr_data <= W'({$urandom, $urandom});
    if (wr_en) written++;
  end

  initial begin
    $display("tb_ram_2clk: writing %0d rows", 1 << AW);
    wait (fill_row == (1 << AW));
    repeat (2) @(negedge wr_clk);

    $display("tb_ram_2clk: %0d reads while the other half is written", READS);
    for (int read = 0; read < READS; read++) begin
      @(negedge rd_clk);
      // swap the halves with the writes stopped, so no read meets a write
      if (read % 500 == 499) begin
        writing = 1'b0;
        rd_en = 1'b0;
        repeat (4) @(negedge wr_clk);
        half = !half;
        writing = 1'b1;
        @(negedge rd_clk);
      end
      rd_en   = $urandom_range(0, 3) != 0;
      rd_addr = {half, AW'($urandom) % AW'(1 << (AW - 1))};
    end
    @(negedge rd_clk);
    rd_en = 1'b0;
    writing = 1'b0;
    repeat (3) @(negedge rd_clk);

    if (compared < READS / 2) begin
      $display("FAIL tb_ram_2clk: only %0d words compared", compared);
      $fatal(1);
    end
    if (failures != 0) begin
      $display("FAIL tb_ram_2clk: %0d of %0d words differ", failures, compared);
      $fatal(1);
    end
    $display("PASS tb_ram_2clk: %0d words equal, %0d writes", compared, written);
    $finish;
  end

  // compare on every read edge once two reads have gone through the output register
  always @(posedge rd_clk) begin
    if (rd_en && started != 2'b11) started <= {started[0], 1'b1};
    if (started == 2'b11) begin
      compared++;
      if (netlist_data !== model_data) begin
        failures++;
        if (failures <= 5)
          $display("tb_ram_2clk: ERROR at %0t the netlist gives %h, the model %h", $time, netlist_data, model_data);
      end
    end
  end

endmodule
