// Host port stand-in for model tests

`timescale 1ns/1ps

module host_port_stub #(
  parameter int FAULT = 0
) (
  input  logic        usb_clk,
  input  logic        rst_n,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  // fault numbers
  localparam int FAULT_DRIVE_WHILE_OE = 1;
  localparam int FAULT_EARLY_RD       = 2;
  localparam int FAULT_WRONG_TAG      = 3;

  typedef enum logic [2:0] {IDLE, ENABLE, READ, EXECUTE, ANSWER} state_t;

  state_t      state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  words_left;
  logic [7:0]  word_index;
  logic [31:0] registers [256];
  logic [31:0] answer [257];
  logic [8:0]  answer_count;
  logic [8:0]  answer_index;
  logic        have_command;
  logic [7:0]  errors;
  logic [31:0] out_word;
  logic        drive;

  assign drive    = (FAULT == FAULT_DRIVE_WHILE_OE) ? (state == ANSWER || state == READ) : usb_oe_n;
  assign usb_data = drive ? out_word : 32'hzzzz_zzzz;
  assign usb_be   = drive ? 4'hf : 4'hz;
  assign out_word = answer[answer_index];

  // Registers at word addresses 0 to 255; addresses with the top nibble F never answer.
  always_ff @(posedge usb_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      have_command <= 1'b0;
      words_left <= 8'd0;
      word_index <= 8'd0;
      answer_count <= 9'd0;
      answer_index <= 9'd0;
      command <= 32'd0;
      errors <= 8'd0;
    end else begin
      case (state)
        IDLE: if (!usb_rxf_n) begin
          usb_oe_n <= 1'b0;
          if (FAULT == FAULT_EARLY_RD) begin
            usb_rd_n <= 1'b0;
            state <= READ;
          end else
            state <= ENABLE;
        end
        ENABLE: begin
          usb_rd_n <= 1'b0;
          state <= READ;
        end
        READ: if (!usb_rxf_n) begin
          if (!have_command) begin
            command <= usb_data;
            have_command <= 1'b1;
            word_index <= 8'd0;
            if (usb_data[31:28] == 4'h1)
              words_left <= usb_data[23:16] + 8'd1;
            else begin
              usb_rd_n <= 1'b1;
              usb_oe_n <= 1'b1;
              state <= EXECUTE;
            end
          end else begin
            if (command[15:12] != 4'hf)
              registers[command[9:2] + word_index] <= usb_data;
            word_index <= word_index + 8'd1;
            words_left <= words_left - 8'd1;
            if (words_left == 8'd1) begin
              usb_rd_n <= 1'b1;
              usb_oe_n <= 1'b1;
              state <= EXECUTE;
            end
          end
        end
        EXECUTE: begin
          errors = 8'd0;
          if (command[31:28] != 4'h1 && command[31:28] != 4'h2)
            errors[3] = 1'b1;
          else if (command[15:12] == 4'hf)
            errors[0] = 1'b1;
          answer[0] <= {command[31:28],
                        (FAULT == FAULT_WRONG_TAG) ? ~command[27:24] : command[27:24],
                        command[23:16], 8'h00, errors};
          answer_count <= 9'd1;
          if (command[31:28] == 4'h2) begin
            for (int i = 0; i < 256; i++)
              answer[i + 1] <= errors[0] ? 32'hdeaddead : registers[8'(command[9:2] + i)];
            answer_count <= 9'd2 + command[23:16];
          end
          answer_index <= 9'd0;
          have_command <= 1'b0;
          usb_wr_n <= 1'b0;
          state <= ANSWER;
        end
        ANSWER: if (!usb_txe_n) begin
          if (answer_index + 9'd1 == answer_count) begin
            usb_wr_n <= 1'b1;
            state <= IDLE;
          end
          answer_index <= answer_index + 9'd1;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
