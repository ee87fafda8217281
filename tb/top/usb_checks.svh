// USB FIFO port around resets

  // Faults planted into the checks of this file and trace_checks.svh come in
  // +plant, read into the plant string of long_checks.svh.
  function automatic bit has_plant(input string name);
    for (int i = 0; i + name.len() <= plant.len(); i++)
      if (plant.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // Words that moved at an edge while the host port was in reset
  int usb_words_in_reset = 0;

  always @(posedge usb_clk)
    if (usb_oe_n === 1'b0 && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0 && `HOST_RESET !== 1'b1) begin
      usb_words_in_reset++;
      fail($sformatf("USB word %h taken while the host port is in reset", usb_data));
    end

  // Expect exactly one answer, a status word and the ID, to the read with this
  // tag, and nothing after it.
  task automatic expect_single_id_answer(input logic [3:0] tag, input string when);
    logic [31:0] status;
    logic [31:0] word;
    bit          ok;

    // wait 20 us at most, a lost word leaves the port idle
    for (int waited = 0; waited < 2000 && u_usb.from_fpga.size() < 2; waited++)
      @(posedge usb_clk);
    if (u_usb.from_fpga.size() == 0) begin
      fail($sformatf("%s: the read of ID offered then is never answered", when));
      return;
    end
    u_usb.pop_response(status, ok);
    u_usb.pop_response(word, ok);
    if (has_plant("usb_answer"))
      word = ~word;
    if (!ok || status != {4'h2, tag, 8'd0, 16'd0} || word != ID_VALUE) begin
      fail($sformatf("%s: read of ID answered with status %h word %h", when, status, word));
      return;
    end

    // A word fetched twice would be answered twice.
    repeat (400) @(posedge usb_clk);
    if (has_plant("usb_twice"))
      u_usb.from_fpga.push_back(status);
    if (u_usb.from_fpga.size() != 0) begin
      fail($sformatf("%s: %0d more words after the answer, first %h", when, u_usb.from_fpga.size(),
                     u_usb.from_fpga[0]));
      u_usb.from_fpga.delete();
      return;
    end
    $display("%0t tb_top: %s: read of ID answered once", $realtime, when);
  endtask

  // Offer a read of ID before the first usb_clk edge and keep it offered
  // through the board and host resets.
  initial begin
    string      name;
    logic [3:0] tag;
    int         words_before;

    void'($value$plusargs("plant=%s", plant));
    if ($value$plusargs("test=%s", name) && name == "usb_power_up") begin
      #1ns;
      u_usb.acquire();
      tag = u_usb.next_tag;
      u_usb.next_tag = u_usb.next_tag + 4'd1;
      u_usb.send_word({4'h2, tag, 8'd0, ID});
      u_usb.present();
      $display("%0t tb_top: read of ID offered before the first usb_clk edge", $realtime);
      @(posedge `HOST_RESET);
      $display("%0t tb_top: host port out of reset, %0d words taken before", $realtime,
               u_usb.words_to_fpga);
      words_before = u_usb.words_to_fpga;
      if (has_plant("usb_reset_probe"))
        usb_words_in_reset++;
      if (words_before != 0 || usb_words_in_reset != 0)
        fail($sformatf("%0d words taken before the host port left reset", words_before));
      expect_single_id_answer(tag, "power-up");
      if (u_usb.words_to_fpga != 1)
        fail($sformatf("%0d words taken for one offered", u_usb.words_to_fpga));
      u_usb.release_host();
    end
  end

  // Pulse the clk_host reset and offer a read of ID so that it is first seen at
  // the edge that is `offset` edges after the one that releases the reset (0 the
  // releasing edge, negative inside the reset). `reset_edges` is the reset
  // length in usb_clk edges, measured by the first call.
  int      reset_edges = 0;
  realtime host_released_at = 0.0;

  always @(posedge `HOST_RESET)
    host_released_at = $realtime;

  task automatic host_reset_offer(input int offset);
    logic [31:0] status;
    logic [3:0]  tag;
    bit          ok;
    int          edges;
    realtime     released_at;
    realtime     offered_at;

    u_usb.acquire();
    tag = u_usb.next_tag;
    u_usb.next_tag = u_usb.next_tag + 4'd2;
    u_usb.send_word({4'h1, tag, 8'd0, RESET_CTRL});
    u_usb.send_word(32'h100);

    // The status of the write that pulses the reset may come or not.
    @(negedge `HOST_RESET);
    u_usb.from_fpga.delete();

    // Count the reset's edges once, then offer the read at the chosen edge.
    offered_at = -1.0;
    edges = 0;
    if (reset_edges == 0) begin
      while (`HOST_RESET !== 1'b1) begin
        @(posedge usb_clk);
        #1ns;
        edges++;
      end
      reset_edges = edges;
      $display("%0t tb_top: clk_host reset lasts %0d usb_clk edges", $realtime, reset_edges);
    end else begin
      while (edges < reset_edges + offset - 1) begin
        @(posedge usb_clk);
        edges++;
      end
      #2ns;
      offered_at = $realtime;
      u_usb.send_word({4'h2, tag + 4'd1, 8'd0, ID});
      u_usb.present();
      if (`HOST_RESET !== 1'b1)
        @(posedge `HOST_RESET);
    end
    released_at = host_released_at;
    if (offered_at < 0.0) begin
      u_usb.send_word({4'h2, tag + 4'd1, 8'd0, ID});
      offered_at = $realtime;
    end
    $display("%0t tb_top: read of ID offered %0.0f ns %s the clk_host reset ends (offset %0d)",
             $realtime, (offered_at > released_at) ? offered_at - released_at : released_at - offered_at,
             (offered_at > released_at) ? "after" : "before", offset);
    expect_single_id_answer(tag + 4'd1, $sformatf("clk_host reset, offset %0d", offset));
    u_usb.release_host();
  endtask

  // Host resets in mid-traffic, the read offered at edges around the release.
  task automatic usb_host_resets();
    wait_occasions(3);
    host_reset_offer(1);
    for (int offset = -2; offset <= 1; offset++) begin
      #3us;
      host_reset_offer(offset);
    end
    expect_reg(SCRATCH, 32'hffff_ffff, 32'h0, "SCRATCH after the clk_host resets");
    if (usb_words_in_reset != 0)
      fail($sformatf("%0d USB words taken while the host port was in reset", usb_words_in_reset));
  endtask
