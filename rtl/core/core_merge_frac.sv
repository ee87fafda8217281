// Parabolic offset of the merge

module core_merge_frac (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              force_zero,
  input  logic [23:0]       pm,
  input  logic [23:0]       p0,
  input  logic [23:0]       pp,
  output logic              done,
  output logic signed [8:0] frac
);

  logic signed [24:0] num;
  logic signed [26:0] den;
  logic               zero;
  logic               negative;
  logic               flat;
  logic [25:0]        divisor;
  logic [25:0]        partial;
  logic [6:0]         quotient;
  logic [3:0]         step;
  logic               busy;

  logic [26:0]        trial;
  logic [26:0]        difference;
  logic               fits;
  logic [7:0]         result;

  // Shift the remainder and try the subtraction
  assign trial      = {partial, 1'b0};
  assign difference = trial - {1'b0, divisor};
  assign fits       = !difference[26];
  assign result     = {quotient, fits};

  // The quotient starts at bit 7 from the remainder |num|, so bit 7 alone
  // decides saturation (2 |num| >= den) and only eight steps are needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      num      <= '0;
      den      <= '0;
      zero     <= 1'b0;
      negative <= 1'b0;
      flat     <= 1'b0;
      divisor  <= '0;
      partial  <= '0;
      quotient <= '0;
      step     <= '0;
      busy     <= 1'b0;
      done     <= 1'b0;
      frac     <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        num  <= 25'(pp) - 25'(pm);
        den  <= signed'(27'({p0, 2'b00})) - signed'(27'({pm, 1'b0})) - signed'(27'({pp, 1'b0}));
        zero <= force_zero;
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 4'd1;

        // Take the magnitude and the divisor
        if (step == 4'd0) begin
          negative <= num[24];
          flat     <= zero || den <= 27'sd0;
          partial  <= num[24] ? 26'(-num) : 26'(num);
          divisor  <= den[25:0];
          quotient <= '0;
        end else begin
          partial  <= fits ? difference[25:0] : trial[25:0];
          quotient <= result[6:0];
        end

        // Saturate at 128 and apply the sign
        if (step == 4'd8) begin
          busy <= 1'b0;
          done <= 1'b1;
          if (flat)
            frac <= '0;
          else if (result[7])
            frac <= negative ? -9'sd128 : 9'sd128;
          else
            frac <= negative ? -9'(result[6:0]) : 9'(result[6:0]);
        end
      end
    end
  end

endmodule
