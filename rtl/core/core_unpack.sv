// Replay stream unpacker

module core_unpack
  import prach_pkg::*;
#(
  parameter int FLUSH_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // replay FIFO
  input  logic        rp_valid,
  output logic        rp_ready,
  input  logic [32:0] rp_data,

  // control and status
  input  logic        enable,
  input  logic [3:0]  wset_index,
  input  logic [1:0]  loader_ready,
  input  logic        cfg_busy,
  input  logic        bank_free,
  input  logic        bank_free_id,
  output logic        synced,
  output logic        lock_found,
  output logic        abort_pulse,
  output logic        loader_restart,
  output logic        occ_claim,

  // occasion start
  output logic        occ_start,
  output logic [63:0] occ_desc,

  // skipped slot
  output logic        skip_valid,
  output logic [63:0] skip_desc,
  input  logic        skip_ready,

  // samples
  output logic        x_valid,
  output logic        x_occ,
  output logic [5:0]  x_antenna,
  output logic [7:0]  x_bin,
  output logic        x_first,
  output logic        x_last,
  output logic [11:0] x_re,
  output logic [11:0] x_im
);

  typedef enum logic [2:0] {
    S_H0, S_H1, S_WAIT, S_DATA, S_SKIP, S_SKIP_DONE, S_ABORT
  } state_t;

  state_t      state;
  logic [31:0] h0;
  logic        occ;
  logic [1:0]  phase;
  logic [23:0] carry;
  logic [7:0]  bin_count;
  logic [7:0]  bin;
  logic [5:0]  antenna;
  logic [14:0] skip_left;
  logic [5:0]  flush_left;
  logic [1:0]  bank_busy;
  logic        occ_open;
  logic        locked;

  // header fields
  logic [7:0]  head_bins;
  logic        bins_ok;
  logic [7:0]  bins_clamped;
  logic [14:0] skip_words;

  assign head_bins    = h0[H0_BINS +: 8];
  assign bins_ok      = head_bins >= 8'(MIN_BINS) && head_bins <= 8'(MAX_BINS);
  assign bins_clamped = head_bins < 8'(MIN_BINS) ? 8'(MIN_BINS) : head_bins > 8'(MAX_BINS) ? 8'(MAX_BINS) : head_bins;
  // 8 regions of 12 N words
  assign skip_words   = 15'(bins_clamped) * 15'd96;

  // stream handshake
  logic header_in;
  logic need_word;
  logic abort_now;
  logic take;
  logic last_sample;
  logic can_start;

  assign header_in   = rp_valid && rp_data[32];
  assign need_word   = phase != 2'd3;
  assign abort_now   = header_in && (state == S_WAIT || state == S_SKIP || (state == S_DATA && need_word));
  assign take        = state == S_DATA && !abort_now && (!need_word || rp_valid);
  assign last_sample = antenna == 6'd63 && bin == bin_count - 8'd1;
  assign can_start   = !bank_busy[occ] && loader_ready[occ] && !cfg_busy;

  // The loader sees the claim in the cycle of the decision, so a commit that
  // arrives now cannot reload antenna 0 under an occasion that has started.
  assign occ_claim   = state == S_WAIT && can_start && !header_in;

  // hold ready low until the first cycle after reset
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  // While disabled, leave the next slot's header in the FIFO, so the slot
  // keeps its ring entry until the core takes it.
  logic header_held;

  assign header_held = header_in && !enable;

  always_comb begin
    rp_ready = 1'b0;
    case (state)
      S_H0:       rp_ready = live && !header_held;
      S_H1:       rp_ready = live;
      S_DATA:     rp_ready = need_word && !abort_now;
      S_SKIP:     rp_ready = !abort_now;
      default:    rp_ready = 1'b0;
    endcase
  end

  // sequence the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_H0;
      h0             <= '0;
      occ            <= 1'b0;
      phase          <= '0;
      carry          <= '0;
      bin_count           <= '0;
      bin            <= '0;
      antenna        <= '0;
      skip_left      <= '0;
      flush_left     <= '0;
      bank_busy      <= '0;
      occ_open       <= 1'b0;
      occ_start      <= 1'b0;
      occ_desc       <= '0;
      skip_valid     <= 1'b0;
      skip_desc      <= '0;
      abort_pulse    <= 1'b0;
      loader_restart <= 1'b0;
      locked         <= 1'b0;
      lock_found     <= 1'b0;
    end else begin
      occ_start      <= 1'b0;
      skip_valid     <= 1'b0;
      abort_pulse    <= 1'b0;
      loader_restart <= 1'b0;
      lock_found     <= 1'b0;

      if (bank_free)
        bank_busy[bank_free_id] <= 1'b0;

      if (abort_now) begin
        state       <= S_ABORT;
        abort_pulse <= 1'b1;
        locked      <= 1'b0;
        flush_left  <= 6'(FLUSH_CYCLES - 1);
      end else begin
        case (state)
          // a word dropped here means the stream is no longer followed
          S_H0: begin
            if (live && rp_valid && !header_held) begin
              if (rp_data[32]) begin
                h0    <= rp_data[31:0];
                state <= S_H1;
              end else begin
                locked <= 1'b0;
              end
            end
          end

          // a data word after H0 loses the slot
          S_H1: begin
            if (rp_valid) begin
              if (rp_data[32]) begin
                occ_desc <= '0;
                occ_desc[D_SLOT +: 12]      <= h0[H0_SLOT +: 12];
                occ_desc[D_FLAGS + FLAG_DAMAGED]  <= h0[H0_DAMAGED];
                occ_desc[D_FLAGS + FLAG_REPLAYED] <= h0[H0_REPLAYED];
                occ_desc[D_FLAGS + FLAG_GAP]      <= h0[H0_GAP];
                occ_desc[D_RING +: 9]       <= h0[H0_RING +: 9];
                occ_desc[D_BINS +: 8]       <= head_bins;
                occ_desc[D_GAP_FIRST +: 12] <= rp_data[31:20];
                occ_desc[D_GAP_COUNT +: 12] <= rp_data[19:8];
                bin_count  <= head_bins;
                occ        <= 1'b0;
                skip_left  <= skip_words;
                locked     <= 1'b1;
                lock_found <= !locked;
                if (bins_ok)
                  state <= S_WAIT;
                else
                  state <= S_SKIP;
              end else begin
                locked <= 1'b0;
                state  <= S_H0;
              end
            end
          end

          S_WAIT: begin
            if (can_start) begin
              bank_busy[occ]             <= 1'b1;
              occ_open                   <= 1'b1;
              occ_start                  <= 1'b1;
              occ_desc[D_OCC]            <= occ;
              occ_desc[D_WSET +: 4]      <= wset_index;
              phase                      <= '0;
              bin                        <= '0;
              antenna                    <= '0;
              state                      <= S_DATA;
            end
          end

          S_DATA: begin
            if (take) begin
              phase <= phase + 2'd1;
              if (need_word)
                carry <= rp_data[31:8];
              if (last_sample) begin
                occ_open <= 1'b0;
                occ      <= 1'b1;
                if (occ)
                  state <= S_H0;
                else
                  state <= S_WAIT;
              end else if (bin == bin_count - 8'd1) begin
                bin     <= '0;
                antenna <= antenna + 6'd1;
              end else begin
                bin <= bin + 8'd1;
              end
            end
          end

          S_SKIP: begin
            if (rp_valid) begin
              skip_left <= skip_left - 15'd1;
              if (skip_left == 15'd1)
                state <= S_SKIP_DONE;
            end
          end

          // keep the SLOT record behind every occasion already in the lanes,
          // and wait, holding the replay stream, until the back end has room
          S_SKIP_DONE: begin
            if (bank_busy == 2'b00 && skip_ready) begin
              skip_valid <= 1'b1;
              skip_desc  <= occ_desc;
              skip_desc[D_OCC]               <= 1'b1;
              skip_desc[D_FLAGS + FLAG_DAMAGED] <= 1'b1;
              skip_desc[D_WSET +: 4]         <= wset_index;
              state      <= S_H0;
            end
          end

          // Let the aborted samples leave the lanes' input before the weight
          // loader restarts, then release the bank they were filling.
          S_ABORT: begin
            flush_left <= flush_left - 6'd1;
            if (flush_left == '0) begin
              if (occ_open)
                bank_busy[occ] <= 1'b0;
              occ_open       <= 1'b0;
              loader_restart <= 1'b1;
              state          <= S_H0;
            end
          end

          default: state <= S_H0;
        endcase
      end
    end
  end

  // unpack three words into four samples
  logic [23:0] sample;

  assign sample = phase == 2'd0 ? rp_data[23:0]
                : phase == 2'd1 ? {rp_data[15:0], carry[23:16]}
                : phase == 2'd2 ? {rp_data[7:0], carry[23:8]}
                : carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid   <= 1'b0;
      x_occ     <= 1'b0;
      x_antenna <= '0;
      x_bin     <= '0;
      x_first   <= 1'b0;
      x_last    <= 1'b0;
      x_re      <= '0;
      x_im      <= '0;
    end else begin
      x_valid <= take;
      if (take) begin
        x_occ     <= occ;
        x_antenna <= antenna;
        x_bin     <= bin;
        x_first   <= bin == '0;
        x_last    <= last_sample;
        x_re      <= sample[11:0];
        x_im      <= sample[23:12];
      end
    end
  end

  assign synced = state != S_H0 && state != S_H1;

endmodule
