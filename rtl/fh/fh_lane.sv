// Fronthaul lane receiver

module fh_lane (
  input  logic        clk_fh,
  input  logic        rst_n,

  // Four line bits per cycle from the DDR gearing, q[0] earliest
  input  logic [3:0]  q,

  // Eye training
  input  logic        trained,
  output logic        block_valid,
  output logic        header_good,
  output logic        locked,

  // Lane FIFO write side
  output logic        lane_valid,
  output logic [1:0]  lane_kind,
  output logic [31:0] lane_data,
  input  logic        lane_ready,

  // Status, Gray-coded counters for the receiver control
  output logic [15:0] crc_errors_gray,
  output logic [15:0] header_errors_gray
);

  localparam logic [3:0] SYNC_DATA    = 4'b1001;
  localparam logic [3:0] SYNC_CONTROL = 4'b0110;
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_SOF     = 2'd1;
  localparam logic [1:0] KIND_EOF     = 2'd2;
  localparam logic [1:0] KIND_ABORT   = 2'd3;

  // Lock after 64 good headers in a row, lose it at 16 bad in a window of 64
  localparam int LOCK_GOOD   = 64;
  localparam int UNLOCK_BAD  = 16;
  localparam int WINDOW      = 64;

  // Abort reasons in the data of a kind 3 word
  localparam int ABORT_OVERFLOW = 0;
  localparam int ABORT_HEADER   = 1;
  localparam int ABORT_LOCK     = 2;

  // Gearbox
  logic [39:0] history;
  logic [1:0]  bit_offset;
  logic [3:0]  block_phase;
  logic        slip;
  logic [35:0] next_block;
  logic [31:0] line;
  logic        header_data;
  logic        header_control;

  assign next_block = history[35 + int'(bit_offset) -: 36];

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      history        <= '0;
      bit_offset     <= '0;
      block_phase    <= '0;
      block_valid    <= 1'b0;
      line           <= '0;
      header_data    <= 1'b0;
      header_control <= 1'b0;
      header_good    <= 1'b0;
    end else begin
      history     <= {history[35:0], q[0], q[1], q[2], q[3]};
      block_valid <= (block_phase == 4'd8);

      // Sort the header as the block is taken, so it reaches the lock from flops
      if (block_phase == 4'd8) begin
        line           <= next_block[31:0];
        header_data    <= (next_block[35:32] == SYNC_DATA);
        header_control <= (next_block[35:32] == SYNC_CONTROL);
        header_good    <= (next_block[35:32] == SYNC_DATA) || (next_block[35:32] == SYNC_CONTROL);
      end

      // Move the block boundary one bit earlier per slip. Wrapping the bit
      // offset from 3 to 0 moves it three bits later, so the phase also
      // advances one extra cycle.
      if (slip) begin
        bit_offset <= bit_offset + 1'b1;
        if (bit_offset == 2'd3) block_phase <= (block_phase >= 4'd7) ? block_phase - 4'd7 : block_phase + 4'd2;
        else block_phase <= (block_phase == 4'd8) ? 4'd0 : block_phase + 4'd1;
      end else begin
        block_phase <= (block_phase == 4'd8) ? 4'd0 : block_phase + 4'd1;
      end
    end
  end

  // Block lock
  logic [6:0] good_count;
  logic [6:0] window_count;
  logic [4:0] bad_count;
  logic       good_last;
  logic       window_last;
  logic       bad_last;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      slip         <= 1'b0;
      good_count   <= '0;
      window_count <= '0;
      bad_count    <= '0;
      good_last    <= 1'b0;
      window_last  <= 1'b0;
      bad_last     <= 1'b0;
    end else begin
      // Compare the counts ahead of the next block. They change only in the
      // cycle after a block, and blocks come at least eight cycles apart.
      good_last   <= (good_count == 7'(LOCK_GOOD - 1));
      window_last <= (window_count == 7'(WINDOW - 1));
      bad_last    <= (bad_count == 5'(UNLOCK_BAD - 1));

      // Take the good branch only on a header known to be good. An unknown
      // header_good then counts as bad in a four-state simulator, which would
      // otherwise take the else branch of a negated test and count it as good.
      slip <= 1'b0;
      if (block_valid) begin
        if (!locked) begin
          if (header_good) begin
            if (good_last) begin
              locked       <= 1'b1;
              good_count   <= '0;
              window_count <= '0;
              bad_count    <= '0;
            end else begin
              good_count <= good_count + 1'b1;
            end
          end else begin
            slip       <= 1'b1;
            good_count <= '0;
          end
        end else begin
          if (header_good) begin
            if (window_last) begin
              window_count <= '0;
              bad_count    <= '0;
            end else begin
              window_count <= window_count + 1'b1;
            end
          end else if (bad_last) begin
            locked <= 1'b0;
          end else if (window_last) begin
            window_count <= '0;
            bad_count    <= '0;
          end else begin
            window_count <= window_count + 1'b1;
            bad_count    <= bad_count + 1'b1;
          end
        end
      end
    end
  end

  // Count header errors only once the lock holds at the placed tap. The lock
  // can date from before the trainer's last move of the sampling point, so
  // the lane must first show PROVEN_GOOD good headers in a row while trained.
  // A relock while trained needs more than that, so it proves the lane at once.
  localparam int PROVEN_GOOD = 32;

  logic [5:0] trained_good;
  logic       proven;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      trained_good <= '0;
      proven       <= 1'b0;
    end else begin
      if (!trained)
        trained_good <= '0;
      else if (block_valid) begin
        if (header_good)
          trained_good <= (trained_good == 6'(PROVEN_GOOD)) ? trained_good : trained_good + 1'b1;
        else
          trained_good <= '0;
      end

      proven <= trained && locked && (proven || trained_good == 6'(PROVEN_GOOD));
    end
  end

  // Descrambler, 1 + x^39 + x^58 over the payload bits in the order sent.
  // history bit 0 is the last bit received, so both taps reach back into
  // earlier blocks and a whole payload is descrambled at once.
  logic [57:0] scrambled;
  logic [31:0] payload;

  assign payload = line ^ scrambled[38:7] ^ scrambled[57:26];

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) scrambled <= '0;
    else if (block_valid) scrambled <= {scrambled[25:0], line};
  end

  // Frame state
  logic        in_frame;
  logic        long_frame;
  logic [12:0] data_blocks;
  logic [12:0] expected_blocks;
  logic        room;
  logic        room_low;
  logic        room_high;
  logic        abort_pending;
  logic [2:0]  abort_reason;
  logic        crc_error_event;
  logic        header_error_event;

  // CRC-32, one byte per cycle, least significant byte first
  logic        crc_start;
  logic        decided;
  logic [1:0]  decided_kind;
  logic [31:0] decided_data;
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [2:0]  crc_bytes_left;
  logic [31:0] crc_next;

  always_comb begin
    crc_next = crc ^ {24'd0, crc_word[7:0]};
    for (int i = 0; i < 8; i++) crc_next = crc_next[0] ? (crc_next >> 1) ^ 32'hEDB8_8320 : crc_next >> 1;
  end

  // Preset the CRC as the SOF word is taken, so the byte steps need no restart
  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      crc            <= '1;
      crc_word       <= '0;
      crc_bytes_left <= '0;
    end else if (crc_start) begin
      if (decided_kind == KIND_SOF) crc <= '1;
      crc_word       <= decided_data;
      crc_bytes_left <= 3'd4;
    end else if (crc_bytes_left != 0) begin
      crc            <= crc_next;
      crc_word       <= crc_word >> 8;
      crc_bytes_left <= crc_bytes_left - 1'b1;
    end
  end

  // Frame checks
  // Classify the block, then weigh it against the frame state and compare its
  // payload with the CRC a cycle later. The frame state and the lock change at
  // least five cycles before the next block is weighed, so weighing it a cycle
  // ahead of the decision gives the same word.
  logic        sorted_control;
  logic        sorted_data;
  logic        sorted_bad;
  logic [31:0] sorted_word;
  logic [31:0] word;
  logic        sof_candidate;
  logic        sof_fields;
  logic        take_data;
  logic        take_eof;
  logic        take_bad;
  logic        take_frame;
  logic        take_lost;
  logic        frame_data;
  logic [3:0]  crc_byte_good;
  logic        length_good;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      sorted_control <= 1'b0;
      sorted_data    <= 1'b0;
      sorted_bad     <= 1'b0;
      sorted_word    <= '0;
      room_low       <= 1'b0;
      room_high      <= 1'b0;
      word           <= '0;
      sof_candidate  <= 1'b0;
      sof_fields     <= 1'b0;
      take_data      <= 1'b0;
      take_eof       <= 1'b0;
      take_bad       <= 1'b0;
      take_frame     <= 1'b0;
      take_lost      <= 1'b0;
      frame_data     <= 1'b0;
      crc_byte_good  <= '0;
      length_good    <= 1'b0;
    end else begin
      sorted_control <= block_valid && header_control;
      sorted_data    <= block_valid && header_data;
      sorted_bad     <= block_valid && !header_good;
      if (block_valid) sorted_word <= payload;
      room_low       <= (data_blocks[6:0] != expected_blocks[6:0]);
      room_high      <= (data_blocks[12:7] != expected_blocks[12:7]);

      // Sort the block by what it does to the frame
      word          <= sorted_word;
      sof_candidate <= sorted_control && !in_frame && locked;
      sof_fields    <= (sorted_word[31:24] == 8'hA0) && (sorted_word[11:8] == 4'h0);
      take_data     <= sorted_data && in_frame && locked && room;
      take_eof      <= sorted_control && in_frame && locked;
      take_bad      <= sorted_bad && in_frame && locked;
      take_frame    <= (sorted_control || sorted_bad || (sorted_data && room)) && in_frame && locked;
      take_lost     <= (sorted_control || sorted_bad || sorted_data) && in_frame && !locked;
      frame_data    <= sorted_data && in_frame;
      for (int i = 0; i < 4; i++) crc_byte_good[i] <= (sorted_word[8 * i +: 8] == ~crc[8 * i +: 8]);
      length_good   <= !room && !long_frame;
    end
  end

  assign room = room_low || room_high;

  // Choose the word that this block produces
  logic        take_sof;
  logic        take_word;
  logic        emit;
  logic        emit_start;
  logic [1:0]  lane_kind_next;
  logic [31:0] lane_data_next;

  assign take_sof   = sof_candidate && sof_fields;
  assign take_word  = take_sof || take_data;
  assign emit       = trained && !abort_pending && (take_sof || take_frame || take_lost);
  assign emit_start = trained && !abort_pending && take_word;

  always_comb begin
    lane_kind_next    = emit ? {take_bad || take_eof || take_lost, take_sof || take_bad || take_lost} : KIND_ABORT;
    lane_data_next    = word & {32{take_word}};
    lane_data_next[0] = (word[0] && take_word) || (take_eof && (crc_byte_good == 4'hF));
    lane_data_next[ABORT_HEADER] = (word[1] && take_word) || (take_eof && length_good) || take_bad;
    lane_data_next[ABORT_LOCK]   = (word[2] && take_word) || take_lost;
  end

  // Register the decision, and act on it in the next cycle
  logic dropped;
  logic write;

  assign write = lane_ready && (decided || abort_pending);

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      decided      <= 1'b0;
      decided_kind <= KIND_DATA;
      decided_data <= '0;
      crc_start    <= 1'b0;
      dropped      <= 1'b0;
    end else begin
      decided      <= emit;
      decided_kind <= lane_kind_next;
      decided_data <= lane_data_next;
      crc_start    <= emit_start;
      dropped      <= frame_data && !emit;
    end
  end

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      in_frame           <= 1'b0;
      long_frame         <= 1'b0;
      data_blocks        <= '0;
      expected_blocks    <= '0;
      abort_pending      <= 1'b0;
      abort_reason       <= '0;
      lane_valid         <= 1'b0;
      lane_kind          <= KIND_DATA;
      lane_data          <= '0;
      crc_error_event    <= 1'b0;
      header_error_event <= 1'b0;
    end else begin
      crc_error_event    <= 1'b0;
      header_error_event <= proven && locked && block_valid && !header_good;

      // Track the frame
      if (decided) begin
        case (decided_kind)
          KIND_SOF: begin
            in_frame        <= 1'b1;
            long_frame      <= 1'b0;
            data_blocks     <= '0;
            expected_blocks <= {1'b0, decided_data[7:0], 4'd0} + {2'b0, decided_data[7:0], 3'd0};
          end
          KIND_DATA: data_blocks <= data_blocks + 1'b1;
          default: begin
            in_frame        <= 1'b0;
            crc_error_event <= (decided_kind == KIND_EOF) && !decided_data[0];
          end
        endcase
      end else if (dropped) begin
        long_frame <= 1'b1;
      end

      // Write the word, or the abort that a refused word left pending.
      // Without a decided word the decided kind is already KIND_ABORT.
      lane_valid <= write;
      if (write) begin
        lane_kind <= decided_kind;
        lane_data <= decided ? decided_data : 32'(abort_reason);
      end

      // Turn a refused word into an abort
      if (decided && !lane_ready) begin
        in_frame      <= 1'b0;
        abort_pending <= 1'b1;
        abort_reason  <= 3'(1 << ABORT_OVERFLOW);
      end else if (abort_pending && lane_ready) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // Error counters in Gray code
  logic [15:0] crc_errors;
  logic [15:0] header_errors;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      crc_errors         <= '0;
      header_errors      <= '0;
      crc_errors_gray    <= '0;
      header_errors_gray <= '0;
    end else begin
      crc_errors         <= crc_errors + crc_error_event;
      header_errors      <= header_errors + header_error_event;
      crc_errors_gray    <= crc_errors ^ (crc_errors >> 1);
      header_errors_gray <= header_errors ^ (header_errors >> 1);
    end
  end

endmodule
