// Edge clock synchronizer model

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // Sample STOP on falling edges so the gate only changes while the clock is low
  logic stop_meta;
  logic stop_sync;

  initial begin
    stop_meta = 1'b0;
    stop_sync = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI && !stop_sync;

endmodule
