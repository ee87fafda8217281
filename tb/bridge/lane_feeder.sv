// Lane receiver stand-in

`timescale 1ps/1ps

module lane_feeder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        lane_valid,
  output logic [1:0]  lane_kind,
  output logic [31:0] lane_data
);

  // entries with the index of their block, one block per nine clk_fh cycles
  logic [31:0] entry_block [$];
  logic [1:0]  entry_kind [$];
  logic [31:0] entry_data [$];

  int     next;
  longint block;
  int     phase;
  bit     running;
  longint block_offset;
  int     sent;
  int     frames;

  // load the entries of one scenario and start at its block 0
  task automatic load(input string folder);
    int          fd;
    string       line;
    logic [31:0] index;
    logic [1:0]  kind;
    logic [31:0] data;
    string       path;
    path = $sformatf("%s/lane%0d.ent", folder, LANE);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "lane_feeder: cannot open %s", path);
    if ($fgets(line, fd) == 0 || line.substr(0, 0) != "#") $fatal(1, "lane_feeder: %s has no header", path);
    entry_block.delete();
    entry_kind.delete();
    entry_data.delete();
    while ($fscanf(fd, "%h %h %h", index, kind, data) == 3) begin
      entry_block.push_back(index);
      entry_kind.push_back(kind);
      entry_data.push_back(data);
    end
    $fclose(fd);
    if (entry_block.size() == 0) $fatal(1, "lane_feeder: %s holds no entries", path);
  endtask

  // play the loaded entries from the current block on
  task automatic start();
    next = 0;
    block_offset = block;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  // leave the frame in progress and go on with the next SOF in the file
  task automatic skip_to_next_sof();
    while (next < entry_block.size() && entry_kind[next] != 2'd1) next++;
  endtask

  // leave the frames before a slot and go on with that slot's SOF
  task automatic skip_to_slot(input logic [11:0] slot);
    int index;
    index = sof_of(slot);
    if (index < next) $fatal(1, "lane_feeder: lane %0d has no SOF of slot %0d ahead", LANE, slot);
    next = index;
  endtask

  // entry index of the SOF of a slot number, -1 if the lane does not send it
  function automatic int sof_of(input logic [11:0] slot);
    logic [31:0] data;
    foreach (entry_kind[i]) begin
      data = entry_data[i];
      if (entry_kind[i] == 2'd1 && data[23:12] == slot) return i;
    end
    return -1;
  endfunction

  function automatic bit done();
    return next >= entry_block.size();
  endfunction

  initial begin
    next = 0;
    block = 0;
    phase = 0;
    running = 1'b0;
    block_offset = 0;
    sent = 0;
    frames = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_kind <= '0;
      lane_data <= '0;
      phase <= 0;
    end else begin
      lane_valid <= 1'b0;
      if (phase == 8) begin
        phase <= 0;
        block <= block + 1;
      end else begin
        phase <= phase + 1;
      end
      if (phase == 8 && running && next < entry_block.size() &&
          longint'(entry_block[next]) + block_offset <= block) begin
        lane_valid <= 1'b1;
        lane_kind <= entry_kind[next];
        lane_data <= entry_data[next];
        if (entry_kind[next] == 2'd2) frames <= frames + 1;
        sent <= sent + 1;
        next <= next + 1;
      end
    end
  end

endmodule
