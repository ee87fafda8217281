// Register bus target

module rb_target (
  input  logic        clk,
  input  logic        rst_n,

  // four-phase bus from clk_host
  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // local register port
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {IDLE, BUSY, DONE} state_t;

  state_t state;
  logic   req_sync;

  lib_sync2 #(.W(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The master holds we, addr and wdata from before req rises until ack has
  // been seen, so they are sampled without synchronizers once req_sync is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ack       <= 1'b0;
      rdata     <= '0;
      reg_req   <= 1'b0;
      reg_we    <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            reg_req   <= 1'b1;
            reg_we    <= we;
            reg_addr  <= addr;
            reg_wdata <= wdata;
            state     <= BUSY;
          end
        end

        // capture the answer a cycle before ack rises
        BUSY: begin
          if (reg_ack) begin
            rdata <= reg_we ? 32'd0 : reg_rdata;
            state <= DONE;
          end
        end

        // hold ack until the master drops req
        DONE: begin
          ack <= 1'b1;
          if (ack && !req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
