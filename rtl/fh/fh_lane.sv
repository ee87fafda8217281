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
  logic [35:0] block;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      history     <= '0;
      bit_offset  <= '0;
      block_phase <= '0;
      block_valid <= 1'b0;
      block       <= '0;
    end else begin
      history     <= {history[35:0], q[0], q[1], q[2], q[3]};
      block_valid <= (block_phase == 4'd8);
      if (block_phase == 4'd8) block <= history[35 + int'(bit_offset) -: 36];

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

  logic [3:0]  header;
  logic [31:0] line;

  assign header      = block[35:32];
  assign line        = block[31:0];
  assign header_good = (header == SYNC_DATA) || (header == SYNC_CONTROL);

  // Block lock
  logic [6:0] good_count;
  logic [6:0] window_count;
  logic [4:0] bad_count;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      slip         <= 1'b0;
      good_count   <= '0;
      window_count <= '0;
      bad_count    <= '0;
    end else begin
      slip <= 1'b0;
      if (block_valid) begin
        if (!locked) begin
          if (!header_good) begin
            slip       <= 1'b1;
            good_count <= '0;
          end else if (good_count == 7'(LOCK_GOOD - 1)) begin
            locked       <= 1'b1;
            good_count   <= '0;
            window_count <= '0;
            bad_count    <= '0;
          end else begin
            good_count <= good_count + 1'b1;
          end
        end else begin
          if (!header_good && bad_count == 5'(UNLOCK_BAD - 1)) begin
            locked <= 1'b0;
          end else if (window_count == 7'(WINDOW - 1)) begin
            window_count <= '0;
            bad_count    <= '0;
          end else begin
            window_count <= window_count + 1'b1;
            bad_count    <= bad_count + 5'(!header_good);
          end
        end
      end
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
  logic        abort_pending;
  logic [2:0]  abort_reason;
  logic        emit;
  logic [1:0]  lane_kind_next;
  logic [31:0] lane_data_next;
  logic        emit_start;
  logic        decided;
  logic [1:0]  decided_kind;
  logic [31:0] decided_data;
  logic        crc_good;
  logic        length_good;
  logic        is_control;
  logic        is_data;
  logic        is_sof;
  logic        is_bad;
  logic [31:0] word;
  logic        crc_error_event;
  logic        header_error_event;

  // CRC-32, one byte per cycle, least significant byte first
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [2:0]  crc_bytes_left;
  logic        crc_start;
  logic        crc_restart;
  logic [31:0] crc_next;

  always_comb begin
    crc_next = (crc_restart ? 32'hFFFF_FFFF : crc) ^ {24'd0, crc_word[7:0]};
    for (int i = 0; i < 8; i++) crc_next = crc_next[0] ? (crc_next >> 1) ^ 32'hEDB8_8320 : crc_next >> 1;
  end

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      crc            <= '1;
      crc_word       <= '0;
      crc_bytes_left <= '0;
      crc_restart    <= 1'b0;
    end else if (crc_start) begin
      crc_word       <= decided_data;
      crc_bytes_left <= 3'd4;
      crc_restart    <= (decided_kind == KIND_SOF);
    end else if (crc_bytes_left != 0) begin
      crc            <= crc_next;
      crc_word       <= crc_word >> 8;
      crc_bytes_left <= crc_bytes_left - 1'b1;
      crc_restart    <= 1'b0;
    end
  end

  // Frame checks
  // Classify the block and compare its payload with the CRC a cycle later.
  // Blocks come nine cycles apart, so the CRC of the previous word is ready.
  logic        sorted_control;
  logic        sorted_data;
  logic        sorted_bad;
  logic [31:0] sorted_word;

  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      sorted_control <= 1'b0;
      sorted_data    <= 1'b0;
      sorted_bad     <= 1'b0;
      sorted_word    <= '0;
      is_control     <= 1'b0;
      is_data        <= 1'b0;
      is_sof         <= 1'b0;
      is_bad         <= 1'b0;
      word           <= '0;
      crc_good       <= 1'b0;
      length_good    <= 1'b0;
    end else begin
      sorted_control <= block_valid && (header == SYNC_CONTROL);
      sorted_data    <= block_valid && (header == SYNC_DATA);
      sorted_bad     <= block_valid && !header_good;
      if (block_valid) sorted_word <= payload;

      is_control  <= sorted_control;
      is_data     <= sorted_data;
      is_sof      <= sorted_control && (sorted_word[31:24] == 8'hA0) && (sorted_word[11:8] == 4'h0);
      is_bad      <= sorted_bad;
      word        <= sorted_word;
      crc_good    <= (sorted_word == ~crc);
      length_good <= (data_blocks == expected_blocks) && !long_frame;
    end
  end

  // Choose the word that this block produces
  always_comb begin
    emit           = 1'b0;
    lane_kind_next = KIND_DATA;
    lane_data_next = word;
    emit_start     = 1'b0;
    if (trained && locked && !abort_pending) begin
      if (!in_frame) begin
        if (is_sof) begin
          emit           = 1'b1;
          lane_kind_next = KIND_SOF;
          emit_start     = 1'b1;
        end
      end else if (is_bad) begin
        emit           = 1'b1;
        lane_kind_next = KIND_ABORT;
        lane_data_next = 32'(1) << ABORT_HEADER;
      end else if (is_control) begin
        emit           = 1'b1;
        lane_kind_next = KIND_EOF;
        lane_data_next = {30'd0, length_good, crc_good};
      end else if (is_data && data_blocks != expected_blocks) begin
        emit           = 1'b1;
        emit_start     = 1'b1;
      end
    end else if (trained && !locked && in_frame && !abort_pending && (is_control || is_data || is_bad)) begin
      emit           = 1'b1;
      lane_kind_next = KIND_ABORT;
      lane_data_next = 32'(1) << ABORT_LOCK;
    end
  end

  // Register the decision, and act on it in the next cycle
  always_ff @(posedge clk_fh or negedge rst_n) begin
    if (!rst_n) begin
      decided      <= 1'b0;
      decided_kind <= KIND_DATA;
      decided_data <= '0;
      crc_start    <= 1'b0;
    end else begin
      decided      <= emit;
      decided_kind <= lane_kind_next;
      decided_data <= lane_data_next;
      crc_start    <= emit_start;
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
      lane_valid         <= 1'b0;
      crc_error_event    <= 1'b0;
      header_error_event <= trained && locked && block_valid && !header_good;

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
      end else if (in_frame && is_data && !emit) begin
        long_frame <= 1'b1;
      end

      // Write the word, or turn a refused word into an abort
      if (decided && lane_ready) begin
        lane_valid <= 1'b1;
        lane_kind  <= decided_kind;
        lane_data  <= decided_data;
      end else if (decided) begin
        in_frame      <= 1'b0;
        abort_pending <= 1'b1;
        abort_reason  <= 3'(1 << ABORT_OVERFLOW);
      end else if (abort_pending && lane_ready) begin
        lane_valid    <= 1'b1;
        lane_kind     <= KIND_ABORT;
        lane_data     <= 32'(abort_reason);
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
