// Core stage probes

// Included inside a testbench module that defines CORE, BACK and PROBE_CLK,
// out_dir and a fail task.

  // probe files
  int corr_file, lanes_file, ifft_file, profile_file, floor_file, cand_file;
  bit probes_on = 1'b0;

  task automatic open_dump(output int handle, input string name, input string header);
    handle = $fopen({out_dir, "/", name}, "w");
    if (handle == 0)
      $fatal(1, "FAIL: cannot write %s/%s", out_dir, name);
    $fdisplay(handle, "# %s", header);
  endtask

  // Slot numbers come from the descriptors: per occasion at the unpacker, per
  // lane bank at bank_full and per profile bank when the back end starts an occasion.
  logic [63:0] occasion_desc [2];
  logic [63:0] lane_bank_desc [2];
  logic [63:0] profile_bank_desc [2];

  always @(posedge `PROBE_CLK) begin
    if (`CORE.occ_start)
      occasion_desc[`CORE.occ_desc[51]] = `CORE.occ_desc;
    if (`CORE.bank_full)
      lane_bank_desc[`CORE.bank_full_id] = `CORE.bank_full_desc;
    if (`BACK.start_occasion)
      profile_bank_desc[`BACK.next_bank] = `BACK.event_desc;
  end

  // correlator output
  always @(posedge `PROBE_CLK)
    if (probes_on && `CORE.u_corr.y_valid)
      $fdisplay(corr_file, "%03h %01h %02h %02h %04h %04h",
                occasion_desc[`CORE.u_corr.y_occ][63:52], `CORE.u_corr.y_occ,
                `CORE.u_corr.y_antenna, `CORE.u_corr.y_bin, `CORE.u_corr.y_re, `CORE.u_corr.y_im);

  // lane drain, matched to its requests
  logic [13:0] drain_requests [$];

  always @(posedge `PROBE_CLK) begin
    logic [13:0] request;
    logic [63:0] desc;
    if (probes_on && `CORE.drain_out_valid) begin
      if (drain_requests.size() == 0)
        fail("drain data without a request");
      else begin
        request = drain_requests.pop_front();
        desc = lane_bank_desc[request[13]];
        $fdisplay(lanes_file, "%03h %01h %02h %02h %05h %05h", desc[63:52], desc[51],
                  request[12:8], request[7:0], `CORE.drain_re, `CORE.drain_im);
      end
    end
    if (probes_on && `CORE.drain_valid)
      drain_requests.push_back({`CORE.drain_bank, `CORE.drain_beam, `CORE.drain_bin});
  end

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse8[i] = value[7 - i];
  endfunction

  // IFFT output, put back in natural order per beam
  logic [35:0] ifft_cells [256];
  int          ifft_count = 0;

  always @(posedge `PROBE_CLK) begin
    logic [63:0] desc;
    if (probes_on && `BACK.u_ifft.out_valid) begin
      ifft_cells[reverse8(`BACK.u_ifft.out_pos)] = {`BACK.u_ifft.out_re, `BACK.u_ifft.out_im};
      ifft_count++;
      if (ifft_count == 256) begin
        desc = profile_bank_desc[`BACK.u_ifft.out_bank];
        for (int n = 0; n < 256; n++)
          $fdisplay(ifft_file, "%03h %01h %02h %02h %05h %05h", desc[63:52], desc[51],
                    `BACK.u_ifft.out_beam, n[7:0], ifft_cells[n][35:18], ifft_cells[n][17:0]);
        ifft_count = 0;
      end
    end
  end

  // power writes into the profile store
  logic [23:0] power_cells [256];
  bit          power_seen [256];
  int          power_count = 0;

  always @(posedge `PROBE_CLK) begin
    logic [63:0] desc;
    if (probes_on && `BACK.u_power.out_valid) begin
      if (power_seen[`BACK.u_power.out_cell])
        fail($sformatf("power cell %0d written twice", `BACK.u_power.out_cell));
      power_cells[`BACK.u_power.out_cell] = `BACK.u_power.out_power;
      power_seen[`BACK.u_power.out_cell] = 1'b1;
      power_count++;
      if (power_count == 256) begin
        desc = profile_bank_desc[`BACK.u_power.out_bank];
        for (int n = 0; n < 256; n++) begin
          $fdisplay(profile_file, "%03h %01h %02h %02h %06h", desc[63:52], desc[51],
                    `BACK.u_power.out_beam, n[7:0], power_cells[n]);
          power_seen[n] = 1'b0;
        end
        power_count = 0;
      end
    end
  end

  // floors and candidates
  always @(posedge `PROBE_CLK) begin
    logic [63:0] desc;
    if (probes_on && `BACK.u_profile.floor_valid) begin
      desc = profile_bank_desc[`BACK.u_profile.floor_bank];
      $fdisplay(floor_file, "%03h %01h %02h %07h %07h %07h", desc[63:52], desc[51],
                `BACK.u_profile.floor_beam, `BACK.u_profile.floor_own,
                `BACK.u_profile.floor_used, `BACK.u_profile.floor_threshold);
    end
    if (probes_on && `BACK.u_profile.cand_valid) begin
      desc = profile_bank_desc[`BACK.u_profile.cand_bank];
      $fdisplay(cand_file, "%03h %01h %02h %01h %01h %02h %06h %06h %06h %06h", desc[63:52], desc[51],
                `BACK.u_profile.cand_beam, `BACK.u_profile.cand_rank, `BACK.u_profile.cand_report,
                `BACK.u_profile.cand_cell, `BACK.u_profile.cand_pm, `BACK.u_profile.cand_p0,
                `BACK.u_profile.cand_pp, `BACK.u_profile.cand_floor);
    end
  end

  // Drop partial beams when the core is reset.
  always @(negedge `CORE.rst_n) begin
    drain_requests.delete();
    ifft_count = 0;
    power_count = 0;
    for (int n = 0; n < 256; n++)
      power_seen[n] = 1'b0;
  end

  task automatic open_probes();
    open_dump(corr_file, "corr.hex", "slot occ antenna bin y_re y_im");
    open_dump(lanes_file, "lanes.hex", "slot occ beam bin re im");
    open_dump(ifft_file, "ifft.hex", "slot occ beam cell re im");
    open_dump(profile_file, "profile.hex", "slot occ beam cell p");
    open_dump(floor_file, "floor.hex", "slot occ beam floor used threshold");
    open_dump(cand_file, "cand.hex", "slot occ beam rank report cell pm p0 pp floor");
    probes_on = 1'b1;
  endtask

  task automatic close_probes();
    probes_on = 1'b0;
    $fclose(corr_file);
    $fclose(lanes_file);
    $fclose(ifft_file);
    $fclose(profile_file);
    $fclose(floor_file);
    $fclose(cand_file);
  endtask
