// Single-clock pseudo dual-port RAM

module lib_ram_1clk #(
  parameter int W  = 36,
  parameter int AW = 9,
  parameter bit READ_OLD = 1'b1
) (
  input  logic          clk,
  input  logic          wr_en,
  input  logic [AW-1:0] wr_addr,
  input  logic [W-1:0]  wr_data,
  input  logic          rd_en,
  input  logic [AW-1:0] rd_addr,
  output logic [W-1:0]  rd_data
);

  if (READ_OLD) begin : g_read_old
    (* ram_style = "block" *) logic [W-1:0] mem [0:(1<<AW)-1];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en) rd_data <= mem[rd_addr];
    end
  end else begin : g_no_collision
    // The block RAM's own ports leave a same-address read undefined, so
    // without READ_OLD the model returns X for it and synthesis adds no bypass.
    (* ram_style = "block", no_rw_check *) logic [W-1:0] mem [0:(1<<AW)-1];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (rd_en) rd_data <= (wr_en && wr_addr == rd_addr) ? 'x : mem[rd_addr];
    end
  end

endmodule
