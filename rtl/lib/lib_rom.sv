// Block ROM from a hex file

module lib_rom #(
  parameter int    W    = 24,
  parameter int    AW   = 10,
  parameter string FILE = "rom.hex"
) (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [W-1:0]  rd_data
);

  (* ram_style = "block" *) logic [W-1:0] mem [0:(1<<AW)-1];

  initial $readmemh(FILE, mem);

  always_ff @(posedge clk) begin
    if (rd_en) rd_data <= mem[rd_addr];
  end

endmodule
