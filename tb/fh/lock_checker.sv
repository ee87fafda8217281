// Block lock rule checker

`timescale 1ps/1ps

module lock_checker #(
  parameter string NAME = "lane"
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] block_phase,
  input  logic [3:0] next_header,
  input  logic       block_valid,
  input  logic       locked,
  input  logic [6:0] good_count,
  input  logic [6:0] window_count,
  input  logic [4:0] bad_count
);

  localparam int LOCK_GOOD = 64;
  localparam int WINDOW    = 64;

  int violations;
  int refused_hunting;
  int counted_bad;
  int locks;

  logic [3:0] taken_header;
  bit         pending;
  logic [3:0] pending_header;
  logic       pending_locked;
  logic [4:0] pending_bad;
  logic [6:0] pending_window;
  int         good_run;

  // Only 1001 and 0110 are good. A header with any X or Z bit is bad.
  function automatic bit valid_header(input logic [3:0] header);
    return header === 4'b1001 || header === 4'b0110;
  endfunction

  task automatic violation(input string what);
    violations++;
    if (violations <= 5) $display("FAIL lock rule %s at %0.3f us: %s", NAME, $realtime / 1.0e6, what);
  endtask

  initial begin
    violations = 0;
    refused_hunting = 0;
    counted_bad = 0;
    locks = 0;
  end

  // Judge the block of the previous cycle against the lock state it left.
  // The values read here are those before this edge's updates.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  = 1'b0;
      good_run = 0;
    end else begin
      if (pending && !pending_locked) begin
        good_run = valid_header(pending_header) ? good_run + 1 : 0;
        if (!valid_header(pending_header)) begin
          if (locked !== 1'b0 || good_count !== '0)
            violation($sformatf("header %b counted toward lock (good_count %0d, locked %b)",
                                pending_header, good_count, locked));
          else
            refused_hunting++;
        end
        if (locked === 1'b1) begin
          locks++;
          if (good_run < LOCK_GOOD)
            violation($sformatf("lock after %0d good headers in a row, %0d needed", good_run, LOCK_GOOD));
          good_run = 0;
        end
      end

      if (pending && pending_locked && !valid_header(pending_header)) begin
        if (locked === 1'b0 || bad_count === pending_bad + 1'b1 ||
            (pending_window == 7'(WINDOW - 1) && bad_count === '0))
          counted_bad++;
        else
          violation($sformatf("header %b taken as good while locked (bad_count %0d to %0d)",
                              pending_header, pending_bad, bad_count));
      end

      // The header is sorted at phase 8, and the lock acts on it with block_valid.
      pending = block_valid === 1'b1;
      if (pending) begin
        pending_header = taken_header;
        pending_locked = locked;
        pending_bad    = bad_count;
        pending_window = window_count;
      end
      if (block_phase == 4'd8) taken_header = next_header;
    end
  end

  function automatic string summary();
    return $sformatf("%s: %0d bad headers refused while hunting, %0d counted as bad while locked, %0d locks, %0d violations",
                     NAME, refused_hunting, counted_bad, locks, violations);
  endfunction

endmodule
