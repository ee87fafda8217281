// Report receiver model test

`timescale 1ns/1ps

module tb_report_rx;

  logic [1:0] rpt_p = 2'b00;
  string      symbols_path;
  string      out_path;
  int         ppm = 0;
  int         skew_ps = 0;
  int         lines = 0;

  report_rx_model u_rx (.rpt_p(rpt_p));

  // Send the two lanes bit a first, lane 1 delayed by the skew.
  task automatic send_symbol(input logic [9:0] code0, input logic [9:0] code1, input real bit_ns);
    for (int i = 9; i >= 0; i--) begin
      rpt_p[0] = code0[i];
      if (skew_ps == 0)
        rpt_p[1] = code1[i];
      else
        fork
          begin
            automatic logic value = code1[i];
            #(skew_ps / 1000.0);
            rpt_p[1] = value;
          end
        join_none
      #(bit_ns);
    end
  endtask

  initial begin
    int   handle;
    int   fields;
    logic [9:0] code0, code1;
    real  bit_ns;

    if (!$value$plusargs("symbols=%s", symbols_path))
      $fatal(1, "FAIL tb_report_rx: no +symbols");
    if (!$value$plusargs("out=%s", out_path))
      $fatal(1, "FAIL tb_report_rx: no +out");
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    bit_ns = (10.0 / 3.0) * (1.0 + ppm * 1.0e-6);
    $display("tb_report_rx: %s, %0d ppm, lane 1 %0d ps late", symbols_path, ppm, skew_ps);

    u_rx.open_file(out_path);
    handle = $fopen(symbols_path, "r");
    if (handle == 0)
      $fatal(1, "FAIL tb_report_rx: cannot open %s", symbols_path);

    // unaligned start
    for (int i = 0; i < 7; i++) begin
      rpt_p = 2'(i & 1);
      #(bit_ns);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h\n", code0, code1);
      if (fields != 2)
        break;
      send_symbol(code0, code1, bit_ns);
      lines++;
    end
    $fclose(handle);
    u_rx.close_file();

    $display("tb_report_rx: %0d symbols sent, %0d records, errors: code %0d disparity %0d align %0d frame %0d crc %0d skew %0d",
             lines, u_rx.records, u_rx.code_errors, u_rx.disparity_errors, u_rx.align_errors,
             u_rx.frame_errors, u_rx.crc_errors, u_rx.skew_errors);
    if (lines == 0 || u_rx.records == 0 || u_rx.error_count() != 0)
      $fatal(1, "FAIL tb_report_rx");
    $display("PASS tb_report_rx");
    $finish;
  end

endmodule
