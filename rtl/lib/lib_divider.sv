// Restoring unsigned divider

module lib_divider #(
  parameter int NW = 16,
  parameter int DW = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [NW-1:0] dividend,
  input  logic [DW-1:0] divisor,
  output logic          busy,
  output logic          done,
  output logic [NW-1:0] quotient,
  output logic [DW-1:0] remainder
);

  localparam int CW = $clog2(NW + 1);

  logic [DW-1:0] divisor_hold;
  logic [DW-1:0] partial;
  logic [NW-1:0] shifter;
  logic [CW-1:0] steps_left;
  logic          by_zero;

  logic [DW:0]   trial;
  logic [DW:0]   difference;
  logic          fits;

  // Shift in the next dividend bit and try the subtraction
  assign trial      = {partial, shifter[NW-1]};
  assign difference = trial - {1'b0, divisor_hold};
  assign fits       = !difference[DW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_hold <= '0;
      partial      <= '0;
      shifter      <= '0;
      steps_left   <= '0;
      by_zero      <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      quotient     <= '0;
      remainder    <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        divisor_hold <= divisor;
        by_zero      <= (divisor == '0);
        partial      <= '0;
        shifter      <= dividend;
        steps_left   <= CW'(NW);
        busy         <= 1'b1;
      end else if (busy) begin
        partial    <= fits ? difference[DW-1:0] : trial[DW-1:0];
        shifter    <= {shifter[NW-2:0], fits};
        steps_left <= steps_left - 1'b1;
        if (steps_left == CW'(1)) begin
          busy      <= 1'b0;
          done      <= 1'b1;
          quotient  <= by_zero ? '1 : {shifter[NW-2:0], fits};
          remainder <= by_zero ? '1 : (fits ? difference[DW-1:0] : trial[DW-1:0]);
        end
      end
    end
  end

endmodule
