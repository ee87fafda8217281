  // LED bit 3 at the pin: the core is inside a slot, active low (interface
  // document, led_n). The level is taken 1 ps after each change, so that a
  // zero-width glitch of a netlist simulation counts as no change.
  int led_slot_level = -1;     // 1 high, 0 low, -1 neither or not yet sampled
  int led_slot_starts = 0;
  int led_slot_ends = 0;

  // The plant reads the pin as stuck low, as if the core were inside a slot
  // from its reset on.
  function automatic int led_core_slot_n();
    logic pin;
    pin = has_plant("led_stuck_low") ? 1'b0 : led_n[3];
    return pin === 1'b1 ? 1 : pin === 1'b0 ? 0 : -1;
  endfunction

  // The count starts from the level at the release of the board reset.
  initial begin
    wait (rst_n_pin === 1'b1);
    #0.001;
    led_slot_level = led_core_slot_n();
    forever begin
      @(led_n[3]);
      #0.001;
      if (led_core_slot_n() == 0 && led_slot_level == 1)
        led_slot_starts++;
      if (led_core_slot_n() == 1 && led_slot_level == 0)
        led_slot_ends++;
      led_slot_level = led_core_slot_n();
    end
  end

  // Every domain is out of reset and CORE_CTRL still holds its reset value 0,
  // so the core has taken no header and is in no slot.
  task automatic led_check_before_enable();
    $display("%0t tb_top: LED bit 3 %0d before CORE_CTRL bit 0 is set, %0d low periods so far", $realtime,
             led_core_slot_n(), led_slot_starts);
    if (led_core_slot_n() != 1 || led_slot_starts != 0)
      fail($sformatf("LED bit 3 shows the core inside a slot before the core was enabled: pin %0d, %0d low periods",
                     led_core_slot_n(), led_slot_starts));
  endtask

  // In a run where every slot passes the core once, without a reset or an
  // abort, the pin goes low once per slot and is high once every slot is
  // through: one low period for each SLOT record received.
  function automatic bit led_counts_slots();
    return test == TEST_NORMAL || test == TEST_STALLS || test == TEST_DRIFT || test == TEST_WEIGHT_SWAP ||
           test == TEST_TRACE_EVENTS || test == TEST_USB_POWER_UP || test == TEST_REQUESTS ||
           test == TEST_RESET_HOST || test == TEST_BUS_TIMEOUT;
  endfunction

  task led_check_after_drain();
    logic [127:0] record;
    int           slot_records;
    slot_records = 0;
    for (int i = 0; i < u_rpt.record_queue.size(); i++) begin
      record = u_rpt.record_queue[i];
      if (record[127:124] == 4'h2)
        slot_records++;
    end
    $display("%0t tb_top: LED bit 3 %0d after the ring drained, %0d low periods, %0d ended, %0d SLOT records received",
             $realtime, led_core_slot_n(), led_slot_starts, led_slot_ends, slot_records);
    if (led_core_slot_n() != 1)
      fail("LED bit 3 shows the core inside a slot after every slot was reported");
    if (slot_records == 0 || led_slot_starts != slot_records || led_slot_ends != slot_records)
      fail($sformatf("LED bit 3 had %0d low periods (%0d ended) for %0d SLOT records: expected one per slot",
                     led_slot_starts, led_slot_ends, slot_records));
  endtask
