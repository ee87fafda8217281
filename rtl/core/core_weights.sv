// Weight store and loader

module core_weights (
  input  logic         clk,
  input  logic         rst_n,

  // host side
  input  logic         host_we,
  input  logic [10:0]  host_index,
  input  logic [31:0]  host_data,
  input  logic         ctrl_we,
  // only the commit bit and the index are defined
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ctrl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  ctrl_rdata,
  output logic [3:0]   active_index,
  output logic         switched,

  // sequencing
  input  logic         restart,
  input  logic         occ_claim,
  output logic [1:0]   loader_ready,

  // antenna boundaries at the broadcast root
  input  logic         root_valid,
  input  logic         root_first,
  input  logic         root_occ,
  input  logic [5:0]   root_antenna,

  // chains, four groups of {wr, wd, ws}
  output logic         chain_load,
  output logic [199:0] chain_feed
);

  // commit control
  logic       pending;
  logic [3:0] shadow_index;
  logic       read_copy;

  assign ctrl_rdata = {20'd0, shadow_index, 7'd0, pending};

  // preload sequencing
  logic       boot;
  logic       run;
  logic [2:0] count;
  logic [5:0] load_antenna;
  logic       load_first;
  logic       load_occ;
  logic [2:0] finish;
  logic       hold;
  logic       hold_occ;
  logic       boundary;
  logic       reload;
  logic       start;
  logic [5:0] start_antenna;
  logic       start_occ;
  logic       start_switch;

  assign boundary = root_valid && root_first;
  assign reload   = hold && !hold_occ && pending && !run && !boot;

  // pick what the next preload holds
  always_comb begin
    start         = 1'b0;
    start_antenna = 6'd0;
    start_occ     = 1'b0;
    start_switch  = 1'b0;
    if (boot || restart || reload) begin
      start        = 1'b1;
      start_switch = 1'b1;
    end else if (boundary) begin
      start         = 1'b1;
      start_antenna = root_antenna + 6'd1;
      start_occ     = root_antenna == 6'd63 ? !root_occ : root_occ;
      start_switch  = root_antenna == 6'd63 && root_occ;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      shadow_index <= '0;
      active_index <= '0;
      switched     <= 1'b0;
      read_copy    <= 1'b0;
      boot         <= 1'b1;
      run          <= 1'b0;
      count        <= '0;
      load_antenna <= '0;
      load_first   <= 1'b0;
      load_occ     <= 1'b0;
      finish       <= '0;
      hold         <= 1'b0;
      hold_occ     <= 1'b0;
    end else begin
      boot     <= 1'b0;
      switched <= 1'b0;
      finish   <= {finish[1:0], run && count == 3'd7};

      if (ctrl_we) begin
        shadow_index <= ctrl_wdata[11:8];
        if (ctrl_wdata[0])
          pending <= 1'b1;
      end

      if (start) begin
        run          <= 1'b1;
        count        <= '0;
        load_antenna <= start_antenna;
        load_first   <= start_antenna == 6'd0;
        load_occ     <= start_occ;
        hold         <= 1'b0;
        finish       <= '0;
        // switch copies as antenna 0 of occasion 0 starts to load
        if (start_switch && (pending || (ctrl_we && ctrl_wdata[0]))) begin
          read_copy    <= !read_copy;
          active_index <= ctrl_we ? ctrl_wdata[11:8] : shadow_index;
          switched     <= 1'b1;
          pending      <= 1'b0;
        end
      end else if (run) begin
        count <= count + 3'd1;
        if (count == 3'd7)
          run <= 1'b0;
      end

      if (finish[2] && load_first) begin
        hold     <= 1'b1;
        hold_occ <= load_occ;
      end

      if (occ_claim)
        hold <= 1'b0;
    end
  end

  assign loader_ready[0] = hold && !hold_occ && !pending;
  assign loader_ready[1] = hold && hold_occ;

  // two copies of four group memories, beam-major inside a group
  logic [31:0] group_data [2][4];
  logic [8:0]  read_addr;

  assign read_addr = {~count, load_antenna};

  // The host writes one copy while the loader reads the other, so no memory
  // sees a read and a write in one cycle.
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar g = 0; g < 4; g++) begin : g_group
      lib_ram_1clk #(.W(32), .AW(9), .READ_OLD(1'b0)) u_ram (
        .clk     (clk),
        .wr_en   (host_we && host_index[10:9] == 2'(g) && read_copy != 1'(c)),
        .wr_addr (host_index[8:0]),
        .wr_data (host_data),
        .rd_en   (run && read_copy == 1'(c)),
        .rd_addr (read_addr),
        .rd_data (group_data[c][g])
      );
    end
  end

  // form wd and ws on the way to the chains
  logic read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= run;
  end

  // the lanes register this alongside the feed
  assign chain_load = read_valid;

  for (genvar g = 0; g < 4; g++) begin : g_feed
    logic signed [15:0] wr;
    logic signed [15:0] wi;

    assign wr = group_data[read_copy][g][15:0];
    assign wi = group_data[read_copy][g][31:16];

    always_ff @(posedge clk) begin
      if (read_valid)
        chain_feed[g*50 +: 50] <= {wr, 17'(wi) - 17'(wr), 17'(wr) + 17'(wi)};
    end
  end

endmodule
