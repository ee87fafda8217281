// Dual-clock FIFO with two-sided reset

module lib_async_fifo #(
  parameter int W  = 34,
  parameter int AW = 9,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit MARKS = 1'b0
) (
  input  logic          wr_clk,
  input  logic          wr_rst_n,
  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [W-1:0]  wr_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          wr_mark,     // used with MARKS only
  // verilator lint_on UNUSEDSIGNAL
  output logic [AW:0]   wr_count,

  input  logic          rd_clk,
  input  logic          rd_rst_n,
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [W-1:0]  rd_data,
  output logic [AW:0]   rd_count,
  output logic          rd_marked
);

  // Write side states
  localparam logic [1:0] W_HOLD = 2'd0;
  localparam logic [1:0] W_WAIT = 2'd1;
  localparam logic [1:0] W_RUN  = 2'd2;

  // Read side states, encoded as {request, hold}
  localparam logic [1:0] R_RUN  = 2'b00;
  localparam logic [1:0] R_ACK  = 2'b01;
  localparam logic [1:0] R_REQ  = 2'b11;

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // A crossed Gray pointer is decoded in two registered steps, the upper bits
  // first, so that no XOR chain spans the whole pointer.
  localparam int SPLIT = (AW + 1) / 2;

  function automatic logic [AW:SPLIT] upper_from_gray(input logic [AW:0] gray);
    logic [AW:SPLIT] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= SPLIT; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [SPLIT-1:0] lower_from_gray(input logic upper, input logic [SPLIT-1:0] gray);
    logic [SPLIT:0] value;
    value[SPLIT] = upper;
    for (int i = SPLIT - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value[SPLIT-1:0];
  endfunction

  logic [1:0]  wr_state;
  logic        wr_hold;
  logic [AW:0] wr_ptr;
  logic [AW:0] wr_ptr_gray;
  logic [AW:0] rd_ptr_gray_w;
  logic [1:0]  rd_flags_w;
  logic        wr_push;

  logic [1:0]  rd_state;
  logic [AW:0] rd_ptr;
  logic [AW-1:0] rd_addr_next;
  logic          rd_read;
  logic [AW:0] rd_ptr_gray;
  logic [AW:0] wr_ptr_gray_r;
  logic        wr_hold_r;
  logic        rd_empty;
  logic        rd_pop;

  // Cross the pointers and the handshake levels
  lib_sync2 #(.W(AW + 3)) u_to_wr (
    .clk(wr_clk), .rst_n(wr_rst_n),
    .d({rd_state, rd_ptr_gray}), .q({rd_flags_w, rd_ptr_gray_w})
  );

  // The mark count of MARKS shares the pointer's synchronizer, so one skew
  // bound covers both.
  localparam int TO_RD_W = MARKS ? 2 * AW + 3 : AW + 2;

  logic [TO_RD_W-1:0] to_rd, from_wr;

  assign to_rd[AW+1:0]             = {wr_hold, wr_ptr_gray};
  assign {wr_hold_r, wr_ptr_gray_r} = from_wr[AW+1:0];

  lib_sync2 #(.W(TO_RD_W)) u_to_rd (
    .clk(rd_clk), .rst_n(rd_rst_n),
    .d(to_rd), .q(from_wr)
  );

  // Write side handshake
  //
  // A read-side reset shows up as rd_flags_w[1]. The write side then holds
  // until the read side is holding with its pointer at zero, releases its
  // hold, and starts writing only after the read side has released too. It
  // never leaves W_HOLD on a request that is still pending, so a short read
  // reset is never mistaken for the acknowledge of an earlier one.
  logic [1:0] wr_state_next;

  always_comb begin
    wr_state_next = wr_state;
    case (wr_state)
      W_HOLD:
        if (rd_flags_w == R_ACK && rd_ptr_gray_w == '0) wr_state_next = W_WAIT;
      W_WAIT:
        if (rd_flags_w[1]) wr_state_next = W_HOLD;
        else if (rd_flags_w == R_RUN) wr_state_next = W_RUN;
      default:
        if (rd_flags_w != R_RUN) wr_state_next = W_HOLD;
    endcase
  end

  // The hold level crosses to the read side, so it comes from a flop of its
  // own rather than a decode of the state, which could glitch between states.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_state <= W_HOLD;
      wr_hold  <= 1'b1;
    end else begin
      wr_state <= wr_state_next;
      wr_hold  <= (wr_state_next == W_HOLD);
    end
  end

  // Decode the read pointer and test for room a cycle ahead, with and without
  // a push in this cycle, so that wr_ready depends on flops only. The read
  // pointer used is a few cycles older, which errs on the safe side. The
  // decode is held at zero in W_HOLD, because the read pointer is zero when
  // the write side leaves it and stays zero until words have been written.
  logic [AW:SPLIT]  rd_upper_w;
  logic [SPLIT-1:0] rd_lower_gray_w;
  logic [AW:0]      rd_ptr_w;
  logic             room_if_push;
  logic             room_if_idle;
  logic             pushed;
  logic             wr_room;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_upper_w      <= '0;
      rd_lower_gray_w <= '0;
      rd_ptr_w        <= '0;
      room_if_push    <= 1'b0;
      room_if_idle    <= 1'b0;
      pushed          <= 1'b0;
    end else begin
      if (wr_state == W_HOLD) begin
        rd_upper_w      <= '0;
        rd_lower_gray_w <= '0;
        rd_ptr_w        <= '0;
      end else begin
        rd_upper_w      <= upper_from_gray(rd_ptr_gray_w);
        rd_lower_gray_w <= rd_ptr_gray_w[SPLIT-1:0];
        rd_ptr_w        <= {rd_upper_w, lower_from_gray(rd_upper_w[SPLIT], rd_lower_gray_w)};
      end
      room_if_push <= (wr_ptr - rd_ptr_w) < (AW + 1)'((1 << AW) - 1);
      room_if_idle <= (wr_ptr - rd_ptr_w) < (AW + 1)'(1 << AW);
      pushed       <= wr_push;
    end
  end

  assign wr_room  = pushed ? room_if_push : room_if_idle;
  assign wr_ready = (wr_state == W_RUN) && !rd_flags_w[0] && wr_room;
  assign wr_push  = wr_valid && wr_ready;

  // The pointer seen by the read side has no reset. It is cleared only once
  // the read side holds, because a jump to zero while the read side still
  // runs would cross as several changing bits and look like new words.
  // The next pointer and its Gray code are kept in flops, so a push only
  // enables the pointer flops and no carry chain follows it.
  logic [AW:0] wr_ptr_inc;
  logic [AW:0] wr_count_idle;
  logic [AW:0] wr_count_push;

  always_ff @(posedge wr_clk) begin
    if (wr_state == W_HOLD) begin
      if (rd_flags_w[0]) begin
        wr_ptr      <= '0;
        wr_ptr_inc  <= (AW + 1)'(1);
        wr_ptr_gray <= '0;
      end
    end else if (wr_push) begin
      wr_ptr      <= wr_ptr_inc;
      wr_ptr_inc  <= wr_ptr_inc + 1'b1;
      wr_ptr_gray <= to_gray(wr_ptr_inc);
    end
  end

  assign wr_count_idle = wr_ptr - rd_ptr_w;
  assign wr_count_push = wr_ptr_inc - rd_ptr_w;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_count <= '0;
    else if (wr_state == W_HOLD) wr_count <= '0;
    else wr_count <= wr_push ? wr_count_push : wr_count_idle;
  end

  // Read side handshake. rd_run is a copy of rd_state == R_RUN in a flop of
  // its own, so that the pop and the pointers see one input for it.
  logic rd_run;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_state <= R_REQ;
      rd_run   <= 1'b0;
    end else begin
      case (rd_state)
        R_REQ:
          if (wr_hold_r) rd_state <= R_ACK;
        R_ACK:
          if (!wr_hold_r && wr_ptr_gray_r == '0) rd_state <= R_RUN;
        default:
          if (wr_hold_r) rd_state <= R_ACK;
      endcase
      rd_run <= !wr_hold_r && (rd_state == R_RUN || (rd_state == R_ACK && wr_ptr_gray_r == '0));
    end
  end

  // The RAM is read ahead at the next pointer, and the output stage takes
  // each word as it appears, one cycle after its pop with OUTPUT_REG and in
  // the pop's own cycle without. The stage asks for a word only while it
  // holds, with the word in flight, fewer than STAGE words, so the RAM address
  // never waits for rd_ready and the RAM output goes straight into a flop.
  localparam int STAGE = OUTPUT_REG ? 3 : 2;

  // A mark is kept as one more bit beside the word
  localparam int RW = MARKS ? W + 1 : W;

  logic [1:0]    out_count;
  logic [1:0]    staged;
  logic [RW-1:0] out_word [STAGE];
  logic [RW-1:0] ram_word;
  logic [RW-1:0] ram_in;
  logic         landing;
  logic         out_pop;
  logic         out_filled;
  logic         stage_room;

  // A pop that meets the hold is not a transfer, but the stage is emptied in
  // that cycle anyway, so out_pop leaves the hold out.
  assign rd_pop   = rd_run && !wr_hold_r && !rd_empty && stage_room;
  assign rd_valid = out_filled && !wr_hold_r;
  assign rd_data  = out_word[0][W-1:0];
  assign out_pop  = out_filled && rd_ready;

  // Likewise the read pointer is cleared only while the write side holds. The
  // next pointer and its Gray code are kept in flops, so a pop only selects.
  logic [AW:0] rd_ptr_inc;
  logic [AW:0] rd_gray_inc;

  // The RAM holds the word at rd_ptr whenever rd_empty is low. It reads the
  // next pointer on a pop and rereads rd_ptr while empty, so the address
  // follows the empty flop alone and the pop reaches only the read enable.
  assign rd_addr_next = rd_empty ? rd_ptr[AW-1:0] : rd_ptr_inc[AW-1:0];
  assign rd_read      = rd_empty || rd_pop;

  always_ff @(posedge rd_clk) begin
    if (rd_run) begin
      if (rd_pop) begin
        rd_ptr      <= rd_ptr_inc;
        rd_ptr_inc  <= rd_ptr_inc + 1'b1;
        rd_ptr_gray <= rd_gray_inc;
        rd_gray_inc <= to_gray(rd_ptr_inc + 1'b1);
      end
    end else if (wr_hold_r) begin
      rd_ptr      <= '0;
      rd_ptr_inc  <= (AW + 1)'(1);
      rd_ptr_gray <= '0;
      rd_gray_inc <= to_gray((AW + 1)'(1));
    end
  end

  // Count the stage, emptied whenever the read side leaves R_RUN. staged
  // also counts the word in flight. Each count is formed for a cycle with a
  // pop and one without from flops, and rd_ready only selects, so the pop
  // stays at the end of every cone that it enters.
  logic       stage_flush;
  logic [1:0] count_idle, count_pop;
  logic [1:0] staged_idle, staged_pop;

  assign stage_flush = rd_state != R_RUN || wr_hold_r;
  assign count_idle  = stage_flush ? 2'd0 : out_count + 2'(landing);
  assign count_pop   = stage_flush ? 2'd0 : out_count + 2'(landing) - 2'd1;
  assign staged_idle = stage_flush ? 2'd0 : staged + 2'(rd_pop);
  assign staged_pop  = stage_flush ? 2'd0 : staged + 2'(rd_pop) - 2'd1;

  // Keep out_count != 0 in R_RUN as a flop, so that rd_valid is one LUT from
  // flops. A run that continues without the hold gives R_RUN next.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_count  <= '0;
      staged     <= '0;
      out_filled <= 1'b0;
    end else begin
      out_count  <= out_pop ? count_pop : count_idle;
      staged     <= out_pop ? staged_pop : staged_idle;
      out_filled <= rd_run && !wr_hold_r && (out_pop ? count_pop != 2'd0 : count_idle != 2'd0);
    end
  end

  // Track the word in flight and the room for one more
  if (OUTPUT_REG) begin : g_in_flight
    logic room;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        landing <= 1'b0;
        room    <= 1'b1;
      end else begin
        landing <= rd_pop;
        room    <= out_pop ? staged_pop != 2'd3 : staged_idle != 2'd3;
      end
    end

    assign stage_room = room;
  end else begin : g_no_flight
    assign landing    = rd_pop;
    assign stage_room = !staged[1];
  end

  // Shift the stage on a pop and put the landing word behind the last one.
  // In R_RUN out_filled is out_count != 0, and outside it the stage is
  // emptied, so the stage tests rd_ready against out_count alone and each
  // enable is one LUT of rd_ready, out_count and landing.
  for (genvar i = 0; i < STAGE; i++) begin : g_stage
    logic shift;
    logic take;

    if (i + 1 < STAGE) begin : g_shift
      assign shift = rd_ready && out_count > 2'(i + 1);
    end else begin : g_last
      assign shift = 1'b0;
    end
    assign take = landing && (rd_ready && out_count != 2'd0 ? out_count == 2'(i + 1) : out_count == 2'(i));

    always_ff @(posedge rd_clk) begin
      if (shift) out_word[i] <= out_word[(i + 1) % STAGE];
      else if (take) out_word[i] <= ram_word;
    end
  end

  // Decode the write pointer into a flop and keep the empty flag for the next
  // cycle, so that the pop depends on flops only. The write pointer compared
  // is a cycle older, which errs on the safe side. rd_count counts the words
  // in the FIFO and the output stage after this cycle's pop, with the write
  // pointer two cycles older. The pointer difference is kept in a flop,
  // taken against the read pointer of the next cycle, so that the counts with
  // and without a pop come from one carry chain each and the pop only selects.
  logic [AW:SPLIT]  wr_upper_r;
  logic [SPLIT-1:0] wr_lower_gray_r;
  logic [AW:0]      wr_ptr_r;
  logic [AW:0]      stored;
  logic [AW:0]      rd_count_idle;
  logic [AW:0]      rd_count_pop;

  // Compare both pointers ahead of the pop. The keep stops synthesis from
  // folding the pop into the comparators.
  (* keep *) logic empty_if_pop;
  (* keep *) logic empty_if_idle;

  assign empty_if_pop  = rd_ptr_inc == wr_ptr_r;
  assign empty_if_idle = rd_ptr == wr_ptr_r;

  assign rd_count_idle = stored + (AW + 1)'(staged);
  assign rd_count_pop  = stored + (AW + 1)'(staged - 2'd1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_upper_r      <= '0;
      wr_lower_gray_r <= '0;
      wr_ptr_r        <= '0;
      rd_empty        <= 1'b1;
      stored          <= '0;
      rd_count        <= '0;
    end else begin
      // held at zero outside R_RUN, as the write pointer is zero on entry
      if (!rd_run) begin
        wr_upper_r      <= '0;
        wr_lower_gray_r <= '0;
        wr_ptr_r        <= '0;
      end else begin
        wr_upper_r      <= upper_from_gray(wr_ptr_gray_r);
        wr_lower_gray_r <= wr_ptr_gray_r[SPLIT-1:0];
        wr_ptr_r        <= {wr_upper_r, lower_from_gray(wr_upper_r[SPLIT], wr_lower_gray_r)};
      end
      rd_empty <= !rd_run || (rd_pop ? empty_if_pop : empty_if_idle);
      stored <= rd_pop ? wr_ptr_r - rd_ptr_inc : wr_ptr_r - rd_ptr;
      if (!rd_run || wr_hold_r) rd_count <= '0;
      else rd_count <= out_pop ? rd_count_pop : rd_count_idle;
    end
  end

  // Storage, read ahead at the next pointer for first-word fall-through
  if (MARKS) begin : g_marked_word
    assign ram_in = {wr_mark, wr_data};
  end else begin : g_plain_word
    assign ram_in = wr_data;
  end

  lib_ram_2clk #(.W(RW), .AW(AW), .OUTPUT_REG(OUTPUT_REG)) u_ram (
    .wr_clk (wr_clk),
    .wr_en  (wr_push),
    .wr_addr(wr_ptr[AW-1:0]),
    .wr_data(ram_in),
    .rd_clk (rd_clk),
    .rd_en  (rd_read),
    .rd_addr(rd_addr_next),
    .rd_data(ram_word)
  );

  // Marked words
  //
  // The write side counts the marked words pushed and sends the count in
  // Gray code beside the write pointer. The count moves a cycle after the
  // push, and the read side decodes it in one stage more than the pointer,
  // so a crossed mark never shows before the words written ahead of it are
  // in stored. rd_marked is set while a marked word is in the RAM or the
  // output stage. It is registered twice after the count of pops, so it still
  // shows a marked word for the two cycles after the word's pop.
  if (MARKS) begin : g_marks
    logic             mark_pushed;
    logic             marks_clear;
    logic [AW:0]      wr_marks;
    logic [AW:0]      wr_marks_gray;
    logic [AW:0]      wr_marks_gray_r;
    logic [AW:SPLIT]  marks_upper;
    logic [SPLIT-1:0] marks_lower_gray;
    logic [AW:0]      marks_decoded;
    logic [AW:0]      marks_in;
    logic [AW:0]      marks_out;
    logic [AW:0]      marks_held;
    logic             mark_pop;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        mark_pushed <= 1'b0;
        marks_clear <= 1'b0;
      end else begin
        mark_pushed <= wr_push && wr_mark;
        marks_clear <= wr_state == W_HOLD && rd_flags_w[0];
      end
    end

    // Clear a cycle after the write pointer, and likewise without a reset.
    // The hold lasts far longer than that, and no word is pushed in it.
    always_ff @(posedge wr_clk) begin
      if (marks_clear) begin
        wr_marks      <= '0;
        wr_marks_gray <= '0;
      end else if (mark_pushed) begin
        wr_marks      <= wr_marks + 1'b1;
        wr_marks_gray <= to_gray(wr_marks + 1'b1);
      end
    end

    assign to_rd[TO_RD_W-1:AW+2] = wr_marks_gray;
    assign wr_marks_gray_r       = from_wr[TO_RD_W-1:AW+2];

    // decode as the write pointer, then one stage more
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        marks_upper      <= '0;
        marks_lower_gray <= '0;
        marks_decoded    <= '0;
        marks_in         <= '0;
      end else if (!rd_run) begin
        marks_upper      <= '0;
        marks_lower_gray <= '0;
        marks_decoded    <= '0;
        marks_in         <= '0;
      end else begin
        marks_upper      <= upper_from_gray(wr_marks_gray_r);
        marks_lower_gray <= wr_marks_gray_r[SPLIT-1:0];
        marks_decoded    <= {marks_upper, lower_from_gray(marks_upper[SPLIT], marks_lower_gray)};
        marks_in         <= marks_decoded;
      end
    end

    // count the marked words leaving the stage, cleared with the read pointer
    assign mark_pop = out_pop && out_word[0][W];

    always_ff @(posedge rd_clk) begin
      if (rd_run) begin
        if (mark_pop) marks_out <= marks_out + 1'b1;
      end else if (wr_hold_r) begin
        marks_out <= '0;
      end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        marks_held <= '0;
        rd_marked  <= 1'b0;
      end else begin
        marks_held <= marks_in - marks_out;
        rd_marked  <= rd_run && !wr_hold_r && marks_held != '0;
      end
    end

`ifndef SYNTHESIS
    // A marked word must never leave before its count has crossed
    always @(posedge rd_clk) begin
      if (rd_rst_n && rd_run && mark_pop && marks_in == marks_out)
        $error("lib_async_fifo: marked word popped before its mark count crossed");
    end
`endif
  end else begin : g_no_marks
    assign rd_marked = 1'b0;
  end

endmodule
