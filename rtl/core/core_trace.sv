// Core event trace

module core_trace (
  input  logic        clk,
  input  logic        rst_n,

  // events, one-cycle pulses in their own domains
  input  logic [15:0] core_events,
  input  logic        clk_sdram,
  input  logic        rst_sdram_n,
  input  logic [5:0]  sdram_events,
  input  logic        clk_rpt,
  input  logic        rst_rpt_n,
  input  logic [1:0]  rpt_events,

  // trace register window 0x8000 to 0xFFFF
  input  logic        trc_req,
  input  logic        trc_we,
  input  logic [15:0] trc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] trc_wdata,    // the widest register has 24 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        trc_ack,
  output logic [31:0] trc_rdata
);

  localparam int          AW        = 13;
  localparam int          EVENTS    = 24;
  localparam logic [31:0] FAIL_WORD = 32'hDEAD_DEAD;

  // ------------------------------------------------------------------
  // Events from other domains
  // ------------------------------------------------------------------

  logic [5:0] sdram_sync;
  logic [1:0] rpt_sync;

  trace_event_sender #(.W(6)) u_sdram_events (
    .src_clk   (clk_sdram),
    .src_rst_n (rst_sdram_n),
    .events    (sdram_events),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .pulses    (sdram_sync)
  );

  trace_event_sender #(.W(2)) u_rpt_events (
    .src_clk   (clk_rpt),
    .src_rst_n (rst_rpt_n),
    .events    (rpt_events),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .pulses    (rpt_sync)
  );

  logic [EVENTS-1:0] events;
  assign events = {rpt_sync, sdram_sync, core_events};

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  logic              running;
  logic              triggered;
  logic              wrapped;
  logic [EVENTS-1:0] record_mask;
  logic [EVENTS-1:0] trigger_mask;
  logic [AW-1:0]     post_count;
  logic [AW-1:0]     post_left;
  logic [AW-1:0]     write_index;
  logic [AW-1:0]     trigger_index;
  logic              page;
  logic [7:0]        delta;
  logic              arm, force_trigger, stop;
  logic [EVENTS-1:0] record_hits, trigger_hits;
  logic              force_hit;
  logic              hit_record, hit_trigger;
  logic              write_entry;
  logic [EVENTS-1:0] entry_events;

  logic              ctrl_access;
  logic              mem_access;

  assign ctrl_access   = trc_req && trc_addr[15:14] == 2'b10;
  assign mem_access    = trc_req && trc_addr[15:14] == 2'b11;
  assign arm           = ctrl_access && trc_we && trc_addr[13:0] == 14'h0000 && trc_wdata[0];
  assign force_trigger = ctrl_access && trc_we && trc_addr[13:0] == 14'h0000 && trc_wdata[1];
  assign stop          = ctrl_access && trc_we && trc_addr[13:0] == 14'h0000 && trc_wdata[2];

  // ------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------

  // Register the masked events so the memory write enable starts from flops.
  // Every entry is written one cycle after its events, and the cycle count
  // moves with it. Events of the arm cycle are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_hits  <= '0;
      trigger_hits <= '0;
      force_hit    <= 1'b0;
    end else if (arm) begin
      record_hits  <= '0;
      trigger_hits <= '0;
      force_hit    <= 1'b0;
    end else begin
      record_hits  <= events & record_mask;
      trigger_hits <= events & trigger_mask;
      force_hit    <= force_trigger;
    end
  end

  assign hit_record  = |record_hits;
  assign hit_trigger = |trigger_hits || force_hit;
  assign write_entry = running && (hit_record || !triggered && hit_trigger);

  // An entry holds the recorded events, and the trigger entry the trigger
  // events as well. Before the trigger any trigger event makes the trigger
  // entry, so the mux needs only the triggered flag.
  assign entry_events = triggered ? record_hits : record_hits | trigger_hits;

  // Before the trigger the buffer wraps freely, so it keeps the newest
  // entries. After the trigger entry, post_count more entries are written.
  // A write in the cycle of a stop still counts, because its events came
  // before the stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      triggered     <= 1'b0;
      wrapped       <= 1'b0;
      post_left     <= '0;
      write_index   <= '0;
      trigger_index <= '0;
      delta         <= '0;
    end else begin
      // time since the last entry, saturating
      if (write_entry)
        delta <= 8'd1;
      else if (delta != 8'hFF)
        delta <= delta + 8'd1;

      if (arm) begin
        running     <= 1'b1;
        triggered   <= 1'b0;
        wrapped     <= 1'b0;
        write_index <= '0;
        delta       <= '0;
      end else if (running) begin
        if (write_entry) begin
          write_index <= write_index + 1'b1;
          if (&write_index)
            wrapped <= 1'b1;
        end

        if (!triggered && hit_trigger) begin
          triggered     <= 1'b1;
          trigger_index <= write_index;
          post_left     <= post_count;
          if (post_count == 0)
            running <= 1'b0;
        end else if (triggered && write_entry) begin
          post_left <= post_left - 1'b1;
          if (post_left == 1)
            running <= 1'b0;
        end

        if (stop)
          running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Trace memory
  // ------------------------------------------------------------------

  logic [31:0] mem_rd_data;

  lib_ram_1clk #(.W(32), .AW(AW)) u_memory (
    .clk     (clk),
    .wr_en   (write_entry),
    .wr_addr (write_index),
    .wr_data ({delta, entry_events}),
    .rd_en   (mem_access && !running),
    .rd_addr ({page, trc_addr[13:2]}),
    .rd_data (mem_rd_data)
  );

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  logic        mem_pending;
  logic        mem_blocked;
  logic [31:0] ctrl_rdata;

  always_comb begin
    ctrl_rdata = '0;
    case (trc_addr[13:0])
      14'h0000: ctrl_rdata = {31'd0, running};
      14'h0004: ctrl_rdata = {13'd0, wrapped, triggered, running, 3'd0, write_index};
      14'h0008: ctrl_rdata = {8'd0, record_mask};
      14'h000C: ctrl_rdata = {8'd0, trigger_mask};
      14'h0010: ctrl_rdata = {19'd0, post_count};
      14'h0014: ctrl_rdata = {19'd0, wrapped ? write_index : {AW{1'b0}}};
      14'h0018: ctrl_rdata = {19'd0, trigger_index};
      14'h001C: ctrl_rdata = {31'd0, page};
      default:  ctrl_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_mask  <= '0;
      trigger_mask <= '0;
      post_count   <= '0;
      page         <= 1'b0;
      trc_ack      <= 1'b0;
      trc_rdata    <= '0;
      mem_pending  <= 1'b0;
      mem_blocked  <= 1'b0;
    end else begin
      trc_ack     <= 1'b0;
      mem_pending <= 1'b0;

      // write the control registers
      if (ctrl_access && trc_we) begin
        case (trc_addr[13:0])
          14'h0008: record_mask  <= trc_wdata[EVENTS-1:0];
          14'h000C: trigger_mask <= trc_wdata[EVENTS-1:0];
          14'h0010: post_count   <= trc_wdata[AW-1:0];
          14'h001C: page         <= trc_wdata[0];
          default: ;
        endcase
      end

      // answer at once, or a cycle later for a memory read
      if (ctrl_access || mem_access && trc_we) begin
        trc_ack   <= 1'b1;
        trc_rdata <= trc_we ? 32'd0 : ctrl_rdata;
      end else if (mem_access) begin
        mem_pending <= 1'b1;
        mem_blocked <= running;
      end

      if (mem_pending) begin
        trc_ack   <= 1'b1;
        trc_rdata <= mem_blocked ? FAIL_WORD : mem_rd_data;
      end
    end
  end

endmodule
