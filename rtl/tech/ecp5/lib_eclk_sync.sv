// Edge clock stop

module lib_eclk_sync (
  input  logic eclki,
  input  logic stop,
  output logic eclko
);

  ECLKSYNCB u_eclksync (.ECLKI(eclki), .STOP(stop), .ECLKO(eclko));

endmodule
