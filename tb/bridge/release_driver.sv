// Slot release driver

`timescale 1ps/1ps

module release_driver (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rel_req,
  output logic [8:0] rel_index,
  input  logic       rel_ack
);

  logic [8:0] pending [$];
  int         sent;
  bit         busy;

  // queue a release of every ring entry up to index
  task automatic release_slot(input logic [8:0] index);
    pending.push_back(index);
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !busy;
  endfunction

  initial begin
    rel_req = 1'b0;
    rel_index = '0;
    sent = 0;
    busy = 1'b0;
  end

  // four-phase handshake, index held from request to the drop of ack
  // Outputs change with '<=' after the edge, so the bridge never sees a race.
  /* verilator lint_off INITIALDLY */
  initial begin : handshake
    forever begin
      @(posedge clk);
      if (rst_n && pending.size() > 0) begin
        busy = 1'b1;
        rel_index <= pending.pop_front();
        @(posedge clk);
        rel_req <= 1'b1;
        do @(posedge clk); while (!rel_ack);
        rel_req <= 1'b0;
        do @(posedge clk); while (rel_ack);
        sent++;
        busy = 1'b0;
      end
    end
  end
  /* verilator lint_on INITIALDLY */

endmodule
