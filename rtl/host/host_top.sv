// Host port and register bus master

module host_top (
  input  logic        clk_host,
  input  logic        rst_n,
  input  logic        por_rst_n,

  // USB FIFO bridge
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // register bus, clk_sdram target
  output logic        rb_sdram_req,
  output logic        rb_sdram_we,
  output logic [15:0] rb_sdram_addr,
  output logic [31:0] rb_sdram_wdata,
  input  logic        rb_sdram_ack,
  input  logic [31:0] rb_sdram_rdata,

  // register bus, clk_core target
  output logic        rb_core_req,
  output logic        rb_core_we,
  output logic [15:0] rb_core_addr,
  output logic [31:0] rb_core_wdata,
  input  logic        rb_core_ack,
  input  logic [31:0] rb_core_rdata,

  // register bus, clk_rpt target
  output logic        rb_rpt_req,
  output logic        rb_rpt_we,
  output logic [15:0] rb_rpt_addr,
  output logic [31:0] rb_rpt_wdata,
  input  logic        rb_rpt_ack,
  input  logic [31:0] rb_rpt_rdata,

  // reset control
  output logic        hold_fh,
  output logic        hold_sdram,
  output logic        hold_core,
  output logic        hold_rpt,
  output logic        host_rst_req,
  input  logic        in_reset_fh,
  input  logic        in_reset_sdram,
  input  logic        in_reset_core,
  input  logic        in_reset_rpt,
  input  logic        pll_a_lock,
  input  logic        pll_b_lock
);

  localparam logic [31:0] ID_VALUE  = 32'h5052_4143;
  localparam logic [31:0] FAIL_WORD = 32'hDEAD_DEAD;
  localparam int          TIMEOUT   = 1024;
  localparam int          TARGETS   = 3;
  localparam int          RX_DEPTH  = 8;

  // ------------------------------------------------------------------
  // USB pins
  // ------------------------------------------------------------------

  logic        rd_next, wr_next, oe_next, drive_next;
  logic        rd_pin, wr_pin, oe_pin, drive_pin;
  logic        rd_seen, oe_seen, wr_seen;
  logic [31:0] dout_next;
  logic [31:0] din_q;
  logic        rxf_q, txe_q;

  lib_io_bidir_reg #(.W(32)) u_io_data (
    .clk (clk_host),
    .d   (dout_next),
    .oe  ({32{drive_next}}),
    .q   (din_q),
    .pin (usb_data)
  );

  // Byte enables are driven high on writes and never read.
  /* verilator lint_off PINCONNECTEMPTY */
  lib_io_bidir_reg #(.W(4)) u_io_be (
    .clk (clk_host),
    .d   (4'hF),
    .oe  ({4{drive_next}}),
    .q   (),
    .pin (usb_be)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The strobes start high from configuration and stay high while rst_n is
  // low, because every next value is inactive in reset.
  lib_io_out_reg #(.W(3), .INIT(3'b111)) u_io_ctrl (
    .clk (clk_host),
    .d   ({rd_next, wr_next, oe_next}),
    .pin ({usb_rd_n, usb_wr_n, usb_oe_n})
  );

  lib_io_in_reg #(.W(2)) u_io_flag (
    .clk (clk_host),
    .pin ({usb_rxf_n, usb_txe_n}),
    .q   ({rxf_q, txe_q})
  );

  // Keep fabric copies of the output registers, and their values one edge
  // later, which are the levels the bridge chip saw when rxf_q and txe_q were
  // sampled.
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      rd_pin    <= 1'b1;
      wr_pin    <= 1'b1;
      oe_pin    <= 1'b1;
      drive_pin <= 1'b0;
      rd_seen   <= 1'b1;
      oe_seen   <= 1'b1;
      wr_seen   <= 1'b1;
    end else begin
      rd_pin    <= rd_next;
      wr_pin    <= wr_next;
      oe_pin    <= oe_next;
      drive_pin <= drive_next;
      rd_seen   <= rd_pin;
      oe_seen   <= oe_pin;
      wr_seen   <= wr_pin;
    end
  end

  // ------------------------------------------------------------------
  // Receive FIFO
  // ------------------------------------------------------------------

  logic [31:0] rx_mem [RX_DEPTH];
  logic [2:0]  rx_wr_ptr, rx_rd_ptr;
  logic [3:0]  rx_count;
  logic        rx_push, rx_load, rx_pop, rx_valid;
  logic [31:0] rx_word;

  assign rx_push = !rxf_q && !rd_seen && !oe_seen;

  always_ff @(posedge clk_host) begin
    if (rx_push)
      rx_mem[rx_wr_ptr] <= din_q;
  end

  // The oldest word waits in rx_word for the command parser. The refill is
  // decided a cycle ahead into rx_load, which keeps the count's cone small:
  // the FIFO cannot empty in that cycle, because only rx_load pops it.
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      rx_wr_ptr <= '0;
      rx_rd_ptr <= '0;
      rx_count  <= '0;
      rx_load   <= 1'b0;
      rx_valid  <= 1'b0;
      rx_word   <= '0;
    end else begin
      rx_load <= !rx_load && (!rx_valid || rx_pop) && rx_count != 0;

      if (rx_push)
        rx_wr_ptr <= rx_wr_ptr + 3'd1;
      if (rx_load) begin
        rx_rd_ptr <= rx_rd_ptr + 3'd1;
        rx_word   <= rx_mem[rx_rd_ptr];
        rx_valid  <= 1'b1;
      end else if (rx_pop)
        rx_valid <= 1'b0;
      rx_count <= rx_count + 4'(rx_push) - 4'(rx_load);
    end
  end

  // ------------------------------------------------------------------
  // Bus direction
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {DIR_IDLE, DIR_READ, DIR_WRITE} dir_t;

  dir_t        dir;
  logic        reset_pending;
  logic        tx_valid, tx_pop, tx_busy;
  logic [31:0] tx_word;
  logic        rx_room;

  // Up to three words can be on their way from the pins when rd_n is raised.
  assign rx_room = (rx_count <= 4'(RX_DEPTH - 4));

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n)
      dir <= DIR_IDLE;
    else begin
      case (dir)
        // Take no word once a clk_host reset is pending, so that no word is
        // moving on the bus when the reset starts.
        DIR_IDLE:
          if (tx_busy)
            dir <= DIR_WRITE;
          else if (!rxf_q && rx_room && !reset_pending)
            dir <= DIR_READ;
        DIR_READ:
          if (tx_busy)
            dir <= DIR_IDLE;
        DIR_WRITE:
          if (!tx_busy && wr_pin && wr_seen)
            dir <= DIR_IDLE;
        default:
          dir <= DIR_IDLE;
      endcase
    end
  end

  // Let one idle cycle pass between oe_n high and driving the bus, and
  // between releasing the bus and oe_n low, to avoid contention.
  always_comb begin
    oe_next    = 1'b1;
    rd_next    = 1'b1;
    drive_next = 1'b0;
    wr_next    = 1'b1;
    dout_next  = tx_word;
    tx_pop     = 1'b0;

    case (dir)
      DIR_READ: begin
        oe_next = tx_busy;
        rd_next = tx_busy || oe_pin || !rx_room;
      end

      DIR_WRITE: begin
        drive_next = tx_busy || !wr_pin || !wr_seen;
        if (drive_pin && wr_pin && wr_seen && tx_valid)
          wr_next = 1'b0;
        if (!wr_seen && !txe_q)
          tx_pop = 1'b1;
      end

      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Register bus ports
  // ------------------------------------------------------------------

  logic                 acc_start;
  logic                 acc_we;
  logic [15:0]          acc_addr;
  logic [31:0]          acc_wdata;
  logic                 acc_done;
  logic [31:0]          acc_rdata;
  logic [4:0]           acc_err;

  logic [TARGETS-1:0]   port_req, port_we;
  logic [15:0]          port_addr  [TARGETS];
  logic [31:0]          port_wdata [TARGETS];
  logic [31:0]          port_rdata [TARGETS];
  logic [TARGETS-1:0]   port_ack_raw, port_ack;
  logic [TARGETS-1:0]   port_hold;

  assign rb_sdram_req   = port_req[0];
  assign rb_sdram_we    = port_we[0];
  assign rb_sdram_addr  = port_addr[0];
  assign rb_sdram_wdata = port_wdata[0];
  assign rb_core_req    = port_req[1];
  assign rb_core_we     = port_we[1];
  assign rb_core_addr   = port_addr[1];
  assign rb_core_wdata  = port_wdata[1];
  assign rb_rpt_req     = port_req[2];
  assign rb_rpt_we      = port_we[2];
  assign rb_rpt_addr    = port_addr[2];
  assign rb_rpt_wdata   = port_wdata[2];

  assign port_ack_raw  = {rb_rpt_ack, rb_core_ack, rb_sdram_ack};
  assign port_rdata[0] = rb_sdram_rdata;
  assign port_rdata[1] = rb_core_rdata;
  assign port_rdata[2] = rb_rpt_rdata;

  lib_sync2 #(.W(TARGETS)) u_ack_sync (
    .clk   (clk_host),
    .rst_n (rst_n),
    .d     (port_ack_raw),
    .q     (port_ack)
  );

  // Decode the address of an access in the two cycles after acc_start, and
  // start it as acc_go. The address stays put until acc_done.
  typedef enum logic [1:0] {DOM_HOST, DOM_TARGET, DOM_NONE} dom_t;

  dom_t               acc_dom;
  logic [TARGETS-1:0] target_sel;
  logic               trace_memory;
  logic               acc_decode;
  logic               acc_go;
  logic               host_page;
  logic [2:0]         host_index;
  logic               target_ack;
  logic [31:0]        target_rdata;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      acc_dom      <= DOM_HOST;
      target_sel   <= '0;
      trace_memory <= 1'b0;
      acc_decode   <= 1'b0;
      acc_go       <= 1'b0;
      host_page    <= 1'b0;
      host_index   <= '0;
    end else begin
      acc_decode   <= acc_start;
      acc_go       <= acc_decode;
      host_page    <= (acc_addr[11:5] == 7'd0 && acc_addr[1:0] == 2'd0);
      host_index   <= acc_addr[4:2];
      trace_memory <= (acc_addr[15:14] == 2'b11);
      acc_dom      <= DOM_TARGET;
      target_sel   <= 3'b010;
      case (acc_addr[15:12])
        4'h0:       acc_dom    <= DOM_HOST;
        4'h1:       target_sel <= 3'b001;
        4'h3:       target_sel <= 3'b100;
        4'h6, 4'h7: acc_dom    <= DOM_NONE;
        default:    ;
      endcase

      // Refuse an unaligned address here, so that no target sees it.
      if (acc_addr[1:0] != 2'd0)
        acc_dom <= DOM_NONE;
    end
  end

  // Sample the addressed target's ack and read data in every cycle. The read
  // data is used only once the ack is high, and the target holds it from
  // before ack rises until req falls.
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n)
      target_ack <= 1'b0;
    else
      target_ack <= |(port_ack & target_sel);
  end

  always_ff @(posedge clk_host) begin
    target_rdata <= '0;
    for (int t = 0; t < TARGETS; t++)
      if (target_sel[t])
        target_rdata <= port_rdata[t];
  end

  // ------------------------------------------------------------------
  // Access engine
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    CMD_WAIT, CMD_WDATA, CMD_ACCESS, CMD_STATUS, CMD_FETCH, CMD_LOAD, CMD_DATA, CMD_DONE
  } cmd_state_t;

  cmd_state_t  cmd_state;

  typedef enum logic [1:0] {ACC_IDLE, ACC_ARM, ACC_REQ, ACC_HOST} acc_state_t;

  localparam logic [15:0] TRACE_CTRL_ADDR = 16'h8000;

  acc_state_t  acc_state;
  logic        acc_again;
  logic        acc_check;
  logic        trace_checked;
  logic        trace_running;
  logic [9:0]  acc_timer;
  logic        acc_expired;
  logic [31:0] host_rdata;
  logic        host_write;
  logic        timeout_now;
  logic [15:0] timeout_count;
  logic        timeout_saturated;
  logic [15:0] last_timeout_addr;

  logic [31:0] scratch;
  logic [3:0]  hold;
  logic [5:0]  status_sync;

  assign timeout_now = acc_expired && (acc_state == ACC_ARM && target_ack
                                    || acc_state == ACC_REQ && !target_ack);

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      acc_state         <= ACC_IDLE;
      acc_again         <= 1'b0;
      acc_check         <= 1'b0;
      trace_checked     <= 1'b0;
      trace_running     <= 1'b0;
      acc_timer         <= '0;
      acc_expired       <= 1'b0;
      acc_done          <= 1'b0;
      acc_rdata         <= '0;
      acc_err           <= '0;
      port_req          <= '0;
      port_we           <= '0;
      port_hold         <= '0;
      timeout_count     <= '0;
      timeout_saturated <= 1'b0;
      last_timeout_addr <= '0;
      for (int t = 0; t < TARGETS; t++) begin
        port_addr[t]  <= '0;
        port_wdata[t] <= '0;
      end
    end else begin
      acc_done  <= 1'b0;
      acc_again <= 1'b0;

      // check the trace capture again for every command
      if (cmd_state == CMD_WAIT)
        trace_checked <= 1'b0;

      // release a held request once its late acknowledge arrives
      for (int t = 0; t < TARGETS; t++) begin
        if (port_hold[t] && port_ack[t]) begin
          port_req[t]  <= 1'b0;
          port_hold[t] <= 1'b0;
        end
      end

      case (acc_state)
        ACC_IDLE: begin
          acc_timer   <= '0;
          acc_expired <= 1'b0;
          if (acc_go || acc_again) begin
            acc_err   <= '0;
            acc_rdata <= FAIL_WORD;
            case (acc_dom)
              DOM_HOST:
                acc_state <= ACC_HOST;
              DOM_NONE: begin
                acc_err[1] <= 1'b1;
                acc_done   <= 1'b1;
              end
              default: begin
                // Read TRACE_CTRL before the first trace memory read of a
                // command. Only the host can arm the capture, so the answer
                // holds for the rest of the command.
                if ((port_hold & target_sel) != 0) begin
                  acc_err[2] <= 1'b1;
                  acc_done   <= 1'b1;
                end else if (trace_memory && !acc_we && !trace_checked) begin
                  acc_check <= 1'b1;
                  acc_state <= ACC_ARM;
                end else if (trace_memory && !acc_we && trace_running) begin
                  acc_err[4] <= 1'b1;
                  acc_done   <= 1'b1;
                end else
                  acc_state <= ACC_ARM;
              end
            endcase
          end
        end

        // answer from the registered copy of the selected host register
        ACC_HOST: begin
          acc_rdata <= acc_we ? 32'd0 : host_rdata;
          acc_done  <= 1'b1;
          acc_state <= ACC_IDLE;
        end

        // wait for the acknowledge of an earlier access to fall
        ACC_ARM: begin
          acc_timer   <= acc_timer + 10'd1;
          acc_expired <= (acc_timer == 10'(TIMEOUT - 2));
          if (!target_ack) begin
            for (int t = 0; t < TARGETS; t++) begin
              if (target_sel[t]) begin
                port_req[t]   <= 1'b1;
                port_we[t]    <= acc_we && !acc_check;
                port_addr[t]  <= acc_check ? TRACE_CTRL_ADDR : acc_addr;
                port_wdata[t] <= acc_wdata;
              end
            end
            acc_state <= ACC_REQ;
          end else if (acc_expired) begin
            acc_check  <= 1'b0;
            acc_err[0] <= 1'b1;
            acc_done   <= 1'b1;
            acc_state  <= ACC_IDLE;
          end
        end

        // rdata has been stable since before ack rose at the target
        ACC_REQ: begin
          acc_timer   <= acc_timer + 10'd1;
          acc_expired <= (acc_timer == 10'(TIMEOUT - 2));
          if (target_ack && acc_check) begin
            port_req      <= port_req & ~target_sel;
            acc_check     <= 1'b0;
            trace_checked <= 1'b1;
            trace_running <= target_rdata[0];
            acc_again     <= 1'b1;
            acc_state     <= ACC_IDLE;
          end else if (target_ack) begin
            port_req  <= port_req & ~target_sel;
            acc_rdata <= acc_we ? 32'd0 : target_rdata;
            acc_done  <= 1'b1;
            acc_state <= ACC_IDLE;
          end else if (acc_expired) begin
            port_hold  <= port_hold | target_sel;
            acc_check  <= 1'b0;
            acc_err[0] <= 1'b1;
            acc_done   <= 1'b1;
            acc_state  <= ACC_IDLE;
          end
        end

        default: acc_state <= ACC_IDLE;
      endcase

      // count timeouts
      if (timeout_now) begin
        if (!timeout_saturated)
          timeout_count <= timeout_count + 16'd1;
        timeout_saturated <= (timeout_count >= 16'hFFFE);
        last_timeout_addr <= acc_addr;
      end
    end
  end

  // ------------------------------------------------------------------
  // Host registers
  // ------------------------------------------------------------------

  lib_sync2 #(.W(6)) u_status_sync (
    .clk   (clk_host),
    .rst_n (rst_n),
    .d     ({pll_b_lock, pll_a_lock, in_reset_rpt, in_reset_core, in_reset_sdram, in_reset_fh}),
    .q     (status_sync)
  );

  // select a host register in the second decode cycle
  logic [5:0] host_select;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n)
      host_select <= '0;
    else begin
      host_select <= '0;
      if (host_page && host_index <= 3'd5)
        host_select[host_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk_host)
    host_rdata <= ({32{host_select[0]}} & ID_VALUE)
                | ({32{host_select[1]}} & scratch)
                | ({32{host_select[2]}} & {28'd0, hold})
                | ({32{host_select[3]}} & {26'd0, status_sync})
                | ({32{host_select[4]}} & {12'd0, port_hold, 1'b0, timeout_count})
                | ({32{host_select[5]}} & {16'd0, last_timeout_addr});

  assign host_write = acc_go && acc_state == ACC_IDLE && acc_dom == DOM_HOST && acc_we;

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      scratch       <= '0;
      hold          <= '0;
      reset_pending <= 1'b0;
    end else if (host_write) begin
      if (host_select[1])
        scratch <= acc_wdata;
      if (host_select[2]) begin
        hold <= acc_wdata[3:0];
        if (acc_wdata[8])
          reset_pending <= 1'b1;
      end
    end
  end

  assign hold_fh    = hold[0];
  assign hold_sdram = hold[1];
  assign hold_core  = hold[2];
  assign hold_rpt   = hold[3];

  // ------------------------------------------------------------------
  // Command parser
  // ------------------------------------------------------------------

  logic [3:0]  cmd_opcode, cmd_tag;
  logic [7:0]  cmd_count;
  logic [7:0]  cmd_index;
  logic [7:0]  send_index;
  logic        cmd_last;
  logic        send_last;
  logic        fetch_wait;
  logic [4:0]  cmd_err;
  logic        ram_wr_en, ram_rd_en;
  logic [31:0] ram_rd_data;

  // The buffer is never read where it is being written, so it needs no
  // read-old bypass, and its output register keeps the block RAM's clock to
  // output off the path into tx_word.
  lib_ram_1clk #(.W(32), .AW(8), .READ_OLD(1'b0), .OUTPUT_REG(1'b1)) u_read_buffer (
    .clk     (clk_host),
    .wr_en   (ram_wr_en),
    .wr_addr (cmd_index),
    .wr_data (acc_rdata),
    .rd_en   (ram_rd_en),
    .rd_addr (send_index),
    .rd_data (ram_rd_data)
  );

  assign ram_wr_en = acc_done && !acc_we;
  assign ram_rd_en = (cmd_state == CMD_FETCH);
  assign rx_pop    = rx_valid && (cmd_state == CMD_WAIT || cmd_state == CMD_WDATA);
  assign tx_busy   = (cmd_state == CMD_STATUS || cmd_state == CMD_FETCH
                      || cmd_state == CMD_LOAD || cmd_state == CMD_DATA);

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      cmd_state  <= CMD_WAIT;
      cmd_opcode <= '0;
      cmd_tag    <= '0;
      cmd_count  <= '0;
      cmd_index  <= '0;
      send_index <= '0;
      cmd_err    <= '0;
      cmd_last   <= 1'b0;
      send_last  <= 1'b0;
      fetch_wait <= 1'b0;
      acc_start  <= 1'b0;
      acc_we     <= 1'b0;
      acc_addr   <= '0;
      acc_wdata  <= '0;
      tx_valid   <= 1'b0;
      tx_word    <= '0;
    end else begin
      acc_start <= 1'b0;

      // Compare the indices a cycle ahead. Each moves at least two cycles
      // before the acc_done or tx_pop that reads the result.
      cmd_last  <= (cmd_index == cmd_count);
      send_last <= (send_index == cmd_count);

      case (cmd_state)
        // decode a command word
        CMD_WAIT: begin
          if (rx_valid) begin
            cmd_opcode <= rx_word[31:28];
            cmd_tag    <= rx_word[27:24];
            cmd_count  <= rx_word[23:16];
            acc_addr   <= rx_word[15:0];
            cmd_index  <= '0;
            cmd_err    <= '0;
            if (rx_word[31:28] == 4'd1) begin
              acc_we    <= 1'b1;
              cmd_state <= CMD_WDATA;
            end else if (rx_word[31:28] == 4'd2) begin
              acc_we    <= 1'b0;
              acc_start <= 1'b1;
              cmd_state <= CMD_ACCESS;
            end else begin
              cmd_err[3] <= 1'b1;
              cmd_state  <= CMD_STATUS;
            end
          end
        end

        // take the next write data word
        CMD_WDATA: begin
          if (rx_valid) begin
            acc_wdata <= rx_word;
            acc_start <= 1'b1;
            cmd_state <= CMD_ACCESS;
          end
        end

        // run one register access
        CMD_ACCESS: begin
          if (acc_done) begin
            cmd_err <= cmd_err | acc_err;
            if (cmd_last)
              cmd_state <= CMD_STATUS;
            else begin
              cmd_index <= cmd_index + 8'd1;
              acc_addr  <= acc_addr + 16'd4;
              if (acc_we)
                cmd_state <= CMD_WDATA;
              else
                acc_start <= 1'b1;
            end
          end
        end

        // send the status word
        CMD_STATUS: begin
          tx_word    <= {cmd_opcode, cmd_tag, cmd_count, 11'd0, cmd_err};
          tx_valid   <= 1'b1;
          send_index <= '0;
          if (tx_pop) begin
            tx_valid  <= 1'b0;
            if (cmd_opcode == 4'd2)
              cmd_state <= CMD_FETCH;
            else
              cmd_state <= CMD_DONE;
          end
        end

        // send the read words from the buffer
        CMD_FETCH: begin
          fetch_wait <= !fetch_wait;
          if (fetch_wait)
            cmd_state <= CMD_LOAD;
        end

        CMD_LOAD: begin
          tx_word   <= ram_rd_data;
          tx_valid  <= 1'b1;
          cmd_state <= CMD_DATA;
        end

        CMD_DATA: begin
          if (tx_pop) begin
            tx_valid   <= 1'b0;
            send_index <= send_index + 8'd1;
            if (send_last)
              cmd_state <= CMD_DONE;
            else
              cmd_state <= CMD_FETCH;
          end
        end

        // let the last word leave before a requested host reset
        CMD_DONE: begin
          if (dir != DIR_WRITE)
            cmd_state <= CMD_WAIT;
        end

        default: cmd_state <= CMD_WAIT;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Host reset pulse
  // ------------------------------------------------------------------

  // The pulse counter runs on the board reset alone, because the clk_host
  // reset that it requests clears every other register of this block.
  logic [3:0] reset_count;

  always_ff @(posedge clk_host or negedge por_rst_n) begin
    if (!por_rst_n) begin
      reset_count  <= '0;
      host_rst_req <= 1'b0;
    end else begin
      if (cmd_state == CMD_DONE && dir != DIR_WRITE && reset_pending)
        reset_count <= 4'd15;
      else if (reset_count != 0)
        reset_count <= reset_count - 4'd1;
      host_rst_req <= (reset_count != 0);
    end
  end

endmodule
