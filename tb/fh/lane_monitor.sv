// Receiver lane output checker

`timescale 1ps/1ps

module lane_monitor #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [1:0]  lane_kind,
  input  logic [31:0] lane_data
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_SOF   = 2'd1;
  localparam logic [1:0] KIND_EOF   = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  logic [1:0]  entry_kind [$];
  logic [31:0] entry_data [$];

  bit     in_frame;
  int     position;
  int     frame_errors;
  int     frames_good;
  int     frames_crc_bad;
  int     frames_length_bad;
  int     frames_wrong;
  int     frames_cut;
  int     aborts;
  int     stray;
  int     unknown_sof;
  real    last_good_time;
  real    first_good_after;
  real    reference_time;
  real    last_abort_time;

  task automatic load(input string folder);
    int          fd;
    string       line;
    logic [31:0] index;
    logic [1:0]  kind;
    logic [31:0] data;
    string       path;
    path = $sformatf("%s/lane%0d.ent", folder, LANE);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "lane_monitor: cannot open %s", path);
    if ($fgets(line, fd) == 0 || line.substr(0, 0) != "#") $fatal(1, "lane_monitor: %s has no header", path);
    while ($fscanf(fd, "%h %h %h", index, kind, data) == 3) begin
      entry_kind.push_back(kind);
      entry_data.push_back(data);
    end
    $fclose(fd);
    if (entry_kind.size() == 0) $fatal(1, "lane_monitor: %s holds no entries", path);
  endtask

  // time after which the first good frame is recorded, for relock measurement
  task automatic watch_from(input real t);
    reference_time = t;
    first_good_after = -1.0;
  endtask

  // the expected SOF with this payload, at or after the last frame, the stream loops
  function automatic int find_sof(input logic [31:0] payload, input int from);
    for (int step = 0; step < entry_kind.size(); step++) begin
      int i;
      i = (from + step) % entry_kind.size();
      if (entry_kind[i] == KIND_SOF && entry_data[i] == payload) return i;
    end
    return -1;
  endfunction

  initial begin
    in_frame = 1'b0;
    position = 0;
    frame_errors = 0;
    frames_good = 0;
    frames_crc_bad = 0;
    frames_length_bad = 0;
    frames_wrong = 0;
    frames_cut = 0;
    aborts = 0;
    stray = 0;
    unknown_sof = 0;
    last_good_time = -1.0;
    first_good_after = -1.0;
    reference_time = 0.0;
    last_abort_time = -1.0;
  end

  // The checker updates its scoreboard in place, so it assigns with '='.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin : check
    int start;
    if (rst_n && lane_valid) begin
      case (lane_kind)
        KIND_SOF: begin
          if (in_frame) begin
            frames_cut++;
            $display("lane_monitor %0d: SOF %h inside a frame at %0t", LANE, lane_data, $time);
          end
          start = find_sof(lane_data, position);
          if (start < 0) begin
            unknown_sof++;
            in_frame = 1'b0;
            $display("lane_monitor %0d: SOF %h is not in the stream at %0t", LANE, lane_data, $time);
          end else begin
            in_frame = 1'b1;
            frame_errors = 0;
            position = start + 1;
          end
        end
        KIND_DATA, KIND_EOF: begin
          if (!in_frame) begin
            stray++;
          end else begin
            if (entry_kind[position] != lane_kind || entry_data[position] != lane_data) begin
              if (frame_errors < 3)
                $display("lane_monitor %0d: entry %0d is %0d %h, expected %0d %h at %0t", LANE, position,
                         lane_kind, lane_data, entry_kind[position], entry_data[position], $time);
              frame_errors++;
            end
            if (lane_kind == KIND_EOF || entry_kind[position] == KIND_EOF) begin
              in_frame = 1'b0;
              if (frame_errors != 0) frames_wrong++;
              else if (lane_data[1:0] == 2'b11) begin
                frames_good++;
                last_good_time = $realtime;
                if (first_good_after < 0.0 && $realtime > reference_time) first_good_after = $realtime;
              end
              else if (!lane_data[0]) frames_crc_bad++;
              else frames_length_bad++;
            end
            position = (position + 1) % entry_kind.size();
          end
        end
        KIND_ABORT: begin
          aborts++;
          in_frame = 1'b0;
          last_abort_time = $realtime;
        end
      endcase
    end
  end
  /* verilator lint_on BLKSEQ */

  // a receiver reset ends the frame in progress
  always @(negedge rst_n) begin
    if (in_frame) frames_cut++;
    in_frame = 1'b0;
  end

  function automatic string summary();
    return $sformatf("lane %0d: %0d good, %0d CRC bad, %0d length bad, %0d wrong, %0d cut, %0d aborted, %0d stray, %0d unknown SOF",
                     LANE, frames_good, frames_crc_bad, frames_length_bad, frames_wrong, frames_cut, aborts, stray,
                     unknown_sof);
  endfunction

endmodule
