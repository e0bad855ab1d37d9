// Runs of crx_tb, one task for each +test value

  localparam real AMPLITUDE = 90.0;
  localparam real SIGMA = 2.0;

  bit          running;
  crx_config_t running_cfg;

  task automatic begin_run(crx_config_t cfg, bit irq_record, bit irq_overflow);
    configure(cfg, irq_record, irq_overflow);
    start_receiver(cfg, irq_record, irq_overflow);
    running = 1'b1;
    running_cfg = cfg;
  endtask

  task automatic end_run(bit irq_record, bit irq_overflow);
    if (running)
      stop_receiver(running_cfg, irq_record, irq_overflow);
    running = 1'b0;
  endtask

  function automatic int record_of(int frame);
    for (int t = taken.size() - 1; t >= 0; t--)
      if (taken[t].frame == frame && taken[t].epoch == tracker.epoch)
        return t;
    return -1;
  endfunction

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    read_status(value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STATUS %08h, expected %08h under mask %08h: %s", value, expected, mask, what));
  endtask

  // Sustained throughput and the activity for power
  task automatic run_workload();
    crx_config_t cfg;
    logic [31:0] status;
    real from_ns;
    real pair_cycles;

    cfg = make_config(1'b0, 0, 1'b1, 1, 1);
    transmit(cfg, 9.0, 2.3, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b1, 1'b0);
    wait_checked(2, cfg);
    from_ns = $realtime / 1ns;
    wait_checked(12, cfg);
    stop_polling();

    read_status(status);
    if (!status[0] || status[1] || !status[3] || status[31:16] != 16'h0000)
      fail($sformatf("STATUS %08h while running without drops", status));
    if (status[7:4] != 4'(tracker.next_frame - 1) && status[7:4] != 4'(tracker.next_frame))
      fail($sformatf("STATUS sequence %0d, last record of frame %0d", status[7:4], tracker.next_frame - 1));
    if (!irq)
      fail("irq is low with RECORD and IRQ_RECORD set");
    if (tracker.interval_count < 10)
      fail($sformatf("only %0d record intervals measured", tracker.interval_count));

    pair_cycles = real'(tracker.interval_sum) / real'(tracker.interval_count);
    $display("FIGURE pair_cycles %0.2f", pair_cycles);
    $display("FIGURE symbol_points %0d", symbol_points(cfg));
    $display("FIGURE correction_latency_cycles %0d", tracker.latency_max);
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", $realtime / 1ns);
  endtask

  // G = 480 and a step of the delay: each pair with one setting, corrections used by the next frame
  task automatic run_step();
    crx_config_t cfg;
    int step;
    int index;
    logic [63:0] word;

    cfg = make_config(1'b0, 480, 1'b1, 0, 0);
    transmit(cfg, 6.0, 1.5, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(2, cfg);

    step = next_free_frame(64);
    align_transmitter(cfg, step, 26.0, 1.5, AMPLITUDE, SIGMA);
    $display("bench: delay step from frame %0d", step);
    wait_frame(step + 4, cfg);
    stop_polling();

    for (int frame = 1; frame <= step + 4; frame++) begin
      index = record_of(frame);
      if (index < 0) begin
        fail($sformatf("no record of frame %0d", frame));
        return;
      end
      word = taken[index].data;
      if (!near(word[39:20], 1.5, 0.15))
        fail($sformatf("frame %0d: carrier %0.3f bins, sent 1.5 (a setting changed inside the pair?): %s",
                       frame, real'($signed(word[39:20])) / 256.0, record_text(word)));
      if (frame >= step && !near(word[19:0], 13.0, 0.15))
        fail($sformatf("frame %0d: delay %0.3f bins after the step to 13 bins: %s", frame, real'($signed(word[19:0])) / 256.0,
                       record_text(word)));
      if (frame > step && !(word[47:40] inside {8'd0, 8'd1, 8'd255} && word[55:48] inside {8'd0, 8'd1, 8'd255}))
        fail($sformatf("frame %0d: peaks away from bin 0 although frame %0d's correction should be applied: %s",
                       frame, frame - 1, record_text(word)));
    end
  endtask

  // Records held back: two kept, later ones dropped, loop goes on
  task automatic ready_pulse(longint push_cycle);
    if (core_cycle >= push_cycle - 1)
      fail($sformatf("rec_ready pulse for cycle %0d requested at cycle %0d", push_cycle, core_cycle));
    wait_until_cycle(push_cycle - 1);
    #(1ns);
    rec_ready = 1'b1;
    @(posedge clk_core);
    #(1ns);
    rec_ready = 1'b0;
  endtask

  task automatic set_ready_at(longint cycle, bit value);
    wait_until_cycle(cycle);
    #(1ns);
    rec_ready = value;
  endtask

  task automatic run_backpressure();
    crx_config_t cfg;
    logic [31:0] status;
    int reference;
    longint reference_rise;
    longint length;
    int first;
    int index;
    bit exact;

    cfg = make_config(1'b0, 0, 1'b1, 1, 2);
    transmit(cfg, 7.0, -1.9, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b1);
    wait_checked(4, cfg);
    stop_polling();

    // Push cycle of a later frame, from the constant latency
    reference = tracker.next_frame - 1;
    reference_rise = taken[record_of(reference)].rise_cycle;
    length = longint'(frame_words(cfg));
    exact = tracker.latency_count >= 3 && tracker.latency_max == tracker.latency_min;
    if (!exact)
      $display("bench: latency varies from %0d to %0d, so the same-cycle cases are left out", tracker.latency_min, tracker.latency_max);

    first = reference + 2;
    if (exact) begin
      // Full queue with a pop in the push cycle, then a queue of one with a pop in the push cycle
      tracker.expected_drops = '{first + 2, first + 5};
      set_ready_at(reference_rise + longint'(first - reference) * length - 500, 1'b0);
      ready_pulse(reference_rise - 1 + longint'(first + 2 - reference) * length);
      ready_pulse(reference_rise - 1 + longint'(first + 3 - reference) * length);
      set_ready_at(reference_rise - 1 + longint'(first + 5 - reference) * length + 300, 1'b1);
      wait_frame(first + 7, cfg);

      index = record_of(first);
      if (index < 0 || taken[index].taken_cycle != reference_rise - 1 + longint'(first + 2 - reference) * length)
        fail($sformatf("record of frame %0d was not taken in the cycle in which frame %0d's record was pushed", first, first + 2));
      index = record_of(first + 1);
      if (index < 0 || taken[index].taken_cycle != reference_rise - 1 + longint'(first + 3 - reference) * length)
        fail($sformatf("record of frame %0d was not taken in the cycle in which frame %0d's record was pushed", first + 1, first + 3));
      if (record_of(first + 2) >= 0 || record_of(first + 5) >= 0)
        fail($sformatf("a record pushed into a full queue was delivered (frames %0d, %0d)", first + 2, first + 5));
      if (record_of(first + 3) < 0 || record_of(first + 4) < 0)
        fail($sformatf("records of frames %0d and %0d were lost", first + 3, first + 4));
      expect_status(32'hFFFF_0002, 32'h0002_0002, "two records dropped");
      wait_pclk(10);
      if (!irq)
        fail("irq is low with OVERFLOW and IRQ_OVERFLOW set");
      write_register(ADDR_CLEAR, 32'h0000_0012);
      expect_status(32'hFFFF_0002, 32'h0000_0000, "after clearing OVERFLOW and the count");
      wait_pclk(8);
      if (irq)
        fail("irq is still high 8 pclk cycles after OVERFLOW was cleared");
      first = tracker.next_frame + 1;
    end

    // Three frames with rec_ready low
    reference = tracker.next_frame - 1;
    index = record_of(reference);
    reference_rise = taken[index].rise_cycle >= 0 ? taken[index].rise_cycle : taken[index].taken_cycle;
    first = reference + 2;
    tracker.expected_drops = '{first + 2};
    set_ready_at(reference_rise + longint'(first - reference) * length - 500, 1'b0);
    set_ready_at(reference_rise + longint'(first + 3 - reference) * length - 500, 1'b1);
    wait_frame(first + 4, cfg);
    if (record_of(first) < 0 || record_of(first + 1) < 0 || record_of(first + 2) >= 0 || record_of(first + 3) < 0)
      fail($sformatf("with rec_ready low for three frames, records of frames %0d and %0d should be kept and %0d dropped",
                     first, first + 1, first + 2));
    expect_status(32'hFFFF_0002, 32'h0001_0002, "one record dropped");

    // Corrections went on through the drops
    peak_poll = 1'b1;
    wait_checked(3, cfg);
  endtask

  // Core reset alone: during a spectrum read, then with a full record queue
  task automatic run_reset_core();
    crx_config_t cfg;
    crx_config_t changed;
    apb_result_t pending;
    apb_result_t first_access;
    logic [31:0] value;
    longint release_words;
    longint available;
    int frame;

    cfg = make_config(1'b0, 0, 1'b1, 1, 1);
    transmit(cfg, 8.0, 0.7, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(2, cfg);
    stop_polling();

    // Reset while a spectrum read waits on a transform
    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + 2 * symbol_points(cfg) + 40);
    fork
      u_apb.transfer(1'b0, ADDR_SPECTRUM_UP + 12'(4 * 17), '0, pending);
      begin
        @(u_apb.setup_driven);
        wait_pclk(2);
        #($urandom_range(period_ps - 1, 1) * 1ps);
        rst_core_n = 1'b0;
        tracker.epoch_abort();
      end
    join
    if (pending.error && pending.data != '0)
      fail($sformatf("spectrum read ended with pslverr and data %08h", pending.data));
    if (!pending.error)
      tracker.spectrum_read(1'b0, 17, pending.data, frame - 2, frame, -1);
    $display("bench: the spectrum read met by rst_core_n ended after %0d pclk cycles with pslverr %0d data %08h",
             pending.cycles, pending.error, pending.data);
    wait_pclk(4);

    // Core accesses fail, configuration writes go on
    u_apb.transfer(1'b0, ADDR_STATUS, '0, first_access);
    if (!first_access.error || first_access.data != '0)
      fail($sformatf("STATUS read during the core reset: pslverr %0d data %08h", first_access.error, first_access.data));
    u_apb.transfer(1'b0, ADDR_PEAK_DOWN, '0, first_access);
    if (!first_access.error || first_access.data != '0)
      fail($sformatf("PEAK_DOWN read during the core reset: pslverr %0d data %08h", first_access.error, first_access.data));
    u_apb.transfer(1'b1, ADDR_CLEAR, 32'h0000_001E, first_access);
    if (!first_access.error)
      fail("CLEAR write during the core reset ended without pslverr");
    changed = cfg;
    changed.delay_shift = 3'd0;
    changed.carrier_shift = 3'd2;
    write_register(ADDR_CTRL, ctrl_value(changed, 1'b1, 1'b0, 1'b0, 1'b0));
    expect_register(ADDR_CTRL, 32'h0003_077F, ctrl_value(changed, 1'b1, 1'b0, 1'b0, 1'b0));
    expect_register(ADDR_GUARD, 32'h0000_0FFF, 32'(cfg.guard));
    running_cfg = changed;

    // Access in the first pclk cycle after the reset ends
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_core_n = 1'b1;
    release_words = stimulus.count();
    u_apb.transfer(1'b0, ADDR_STATUS, '0, first_access, 1'b1);
    place_transmitter(60);
    if (!first_access.error || first_access.data != '0)
      fail($sformatf("STATUS read in the first cycle after the core reset: pslverr %0d data %08h (the copy cannot be done yet)",
                     first_access.error, first_access.data));
    tracker.epoch_start(changed, release_words - 2, stimulus.count() + 400);
    wait_core_available(available);
    tracker.window_high = stimulus.count() + 60;
    expect_status(32'hFFFF_000E, 32'h0000_0000, "sticky bits and count after the core reset");
    expect_register(ADDR_PEAK_UP, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_PEAK_DOWN, 32'hFFFF_FFFF, 32'h0000_0000);
    $display("bench: core available %0d cycles after its reset ended", available - tracker.stimulus.drive_cycles[release_words]);
    peak_poll = 1'b1;
    wait_checked(3, changed);
    stop_polling();

    // Reset with two records waiting in the queue
    frame = tracker.next_frame - 1;
    set_ready_at(taken[record_of(frame)].taken_cycle + 300, 1'b0);
    wait_until_cycle(taken[record_of(frame)].taken_cycle + 2 * frame_words(changed) + 100);
    if (!rec_valid)
      fail("no record waits in the queue with rec_ready low");
    pulse_core_reset(12);
    u_apb.transfer(1'b0, ADDR_GUARD, '0, first_access, 1'b1);
    if (first_access.error || first_access.aborted || first_access.data[11:0] != 12'(cfg.guard))
      fail($sformatf("GUARD read in the first cycle after the core reset: pslverr %0d data %08h", first_access.error, first_access.data));
    release_words = stimulus.count();
    place_transmitter(60);
    #(1ns);
    rec_ready = 1'b1;
    tracker.epoch_start(changed, release_words - 40, stimulus.count() + 400);
    wait_core_available(available);
    tracker.window_high = stimulus.count() + 60;
    peak_poll = 1'b1;
    wait_checked(2, changed);
  endtask

  // ADC reset alone in mid-frame, then a stop and restart through RUN
  task automatic run_reset_adc();
    crx_config_t cfg;
    logic [63:0] word;
    int frame;

    cfg = make_config(1'b0, 0, 1'b1, 1, 1);
    transmit(cfg, 5.0, -0.8, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(3, cfg);

    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + symbol_points(cfg));
    tracker.restart_allowed = 1'b1;
    tracker.adc_reset(core_cycle);
    pulse_adc_reset(10);
    wait_frame(frame, cfg);
    if (record_of(frame) < 0 || !taken[record_of(frame)].data[61])
      fail($sformatf("frame %0d saw the FIFO gap but its record has no restart flag", frame));
    else if (!taken[record_of(frame)].data[62])
      fail($sformatf("the loop did not hold for frame %0d with the restart flag", frame));
    if (record_of(frame - 1) < 0 || taken[record_of(frame - 1)].data[61])
      fail($sformatf("frame %0d, before the ADC reset, carries the restart flag", frame - 1));
    wait_checked(3, cfg);
    tracker.restart_allowed = 1'b0;
    stop_polling();

    expect_status(32'h0000_0005, 32'h0000_0005, "RESTART after the ADC reset");
    write_register(ADDR_CLEAR, 32'h0000_0004);
    expect_status(32'h0000_0004, 32'h0000_0000, "RESTART cleared");

    // Receiver stop and restart
    end_run(1'b0, 1'b0);
    expect_status(32'h0000_0001, 32'h0000_0000, "RUNNING after RUN was cleared");
    transmit(cfg, 12.0, 0.4, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    start_receiver(cfg, 1'b0, 1'b0);
    running = 1'b1;
    wait_checked(3, cfg);
    expect_status(32'h0000_0005, 32'h0000_0001, "RUNNING, no RESTART after a clean start");

    // Receiver stopped late in an up-chirp and started again at once
    quick_restart(make_config(1'b0, 0, 1'b0, 1, 1));

    // Stopped run's last record due after the start
    run_restarts(1'b1, 1'b1);
    run_restart_early();
    run_restart_cut();
    run_restart_twice();
    if (!failed)
      $display("bench: longest wait for a stopped run to drain, from its last symbol to frame 0: %0d cycles at N = 256, %0d at N = 64",
               tracker.wait_max[0], tracker.wait_max[1]);
  endtask

  // The new run is started while group A still transforms the up-chirp of
  // the stopped frame, so frame 0 waits for that transform to end. Every
  // frame from frame 0 on must match the model.
  task automatic quick_restart(crx_config_t cfg);
    int frame;
    longint up_end;

    stop_polling();
    frame = tracker.next_frame + 1;
    wait_frame(frame - 1, running_cfg);
    up_end = tracker.future_frame_cycle(frame) + 2 * symbol_points(running_cfg);
    if (core_cycle > up_end - 100) begin
      fail($sformatf("record of frame %0d came too late to stop the receiver inside the up-chirp of frame %0d", frame - 1, frame));
      return;
    end
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    tracker.epoch_stop(core_cycle, 0);
    wait_until_cycle(up_end + 40);

    transmit(cfg, 7.0, 0.6, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    start_receiver(cfg, 1'b0, 1'b0);
    $display("bench: receiver started again %0d cycles after the up-chirp of frame %0d ended", core_cycle - up_end, frame);
    running_cfg = cfg;
    wait_checked(3, cfg);
    if (!failed)
      $display("bench: frame 0 of the new run started %0d cycles after the stopped up-chirp ended", tracker.last_wait);
  endtask

  // APB reset alone while a spectrum read waits on a transform
  task automatic run_reset_apb();
    crx_config_t cfg;
    apb_result_t pending;
    apb_result_t first_access;
    int frame;

    cfg = make_config(1'b0, 0, 1'b1, 2, 1);
    transmit(cfg, 10.0, 1.2, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b1, 1'b0);
    wait_checked(2, cfg);
    stop_polling();
    if (!irq)
      fail("irq is low with RECORD and IRQ_RECORD set");

    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + 2 * symbol_points(cfg) + 40);
    fork
      u_apb.transfer(1'b0, ADDR_SPECTRUM_UP + 12'(4 * 9), '0, pending);
      begin
        @(u_apb.setup_driven);
        wait_pclk(2);
        #($urandom_range(2 * PCLK_HALF_PS - 1, 1) * 1ps);
        presetn = 1'b0;
      end
    join
    $display("bench: the spectrum read met by presetn ended after %0d pclk cycles, aborted %0d", pending.cycles, pending.aborted);
    if (!pending.aborted) begin
      if (pending.error)
        fail($sformatf("spectrum read completed before the APB reset with pslverr, data %08h", pending.data));
      tracker.spectrum_read(1'b0, 9, pending.data, frame - 2, frame, -1);
    end
    #(5 * 2 * PCLK_HALF_PS * 1ps);

    // First access after the reset: a different bin of the other spectrum
    presetn = 1'b1;
    tracker.epoch_stop(core_cycle, drain_cycles(cfg));
    running = 1'b0;
    u_apb.transfer(1'b0, ADDR_SPECTRUM_DOWN + 12'(4 * 77), '0, first_access, 1'b1);
    if (first_access.error || first_access.aborted)
      fail($sformatf("SPECTRUM_DOWN read in the first cycle after the APB reset: pslverr %0d aborted %0d",
                     first_access.error, first_access.aborted));
    tracker.spectrum_read(1'b1, 77, first_access.data, tracker.next_frame - 2, tracker.next_frame + 1, -1);

    // Registers at their reset values
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_GUARD, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_RATE, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_START_UP, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_START_DOWN, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_WEAK, 32'hFFFF_FFFF, WEAK_RESET);
    write_register(12'h018, 32'hFFFF_FFFF);
    write_register(12'h7FC, 32'hFFFF_FFFF);
    expect_register(12'h018, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(12'h034, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(12'h7FC, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_CLEAR, 32'hFFFF_FFFF, 32'h0000_0000);
    wait_pclk(8);
    if (irq)
      fail("irq is high after the APB reset cleared IRQ_RECORD");

    // The reset configuration stopped the receiver
    wait_cycles(drain_cycles(cfg));
    tracker.epoch_idle();
    expect_status(32'h0000_0001, 32'h0000_0000, "RUNNING after the APB reset");
    wait_cycles(2 * frame_words(cfg));

    transmit(cfg, 3.0, -2.2, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b1, 1'b0);
    wait_checked(3, cfg);
  endtask

  // Readout during transforms and of a frozen pair
  task automatic run_readout();
    crx_config_t cfg;
    int frozen;
    int bin_list[$];
    frame_result_t expected;

    cfg = make_config(1'b0, 0, 1'b1, 2, 2);
    transmit(cfg, 5.0, -1.2, AMPLITUDE, 3.0);
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(1, cfg);

    // Window of the last completed spectra
    while (tracker.next_frame < 4) begin
      read_spectrum(1'($urandom_range(1)), $urandom_range(255), -1);
      if (failed)
        return;
    end

    // Frozen pair
    @(record_taken);
    frozen = tracker.next_frame - 1;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b1, 1'b0, 1'b0));
    void'(tracker.result(frozen, expected));
    bin_list = '{0, 1, 2, 127, 128, 129, 254, 255};
    for (int offset = -3; offset <= 3; offset++) begin
      bin_list.push_back((expected.up.bin + offset + 256) % 256);
      bin_list.push_back((expected.down.bin + offset + 256) % 256);
    end
    repeat (20)
      bin_list.push_back($urandom_range(255));
    foreach (bin_list[b]) begin
      read_frozen(1'b0, bin_list[b], frozen, cfg);
      read_frozen(1'b1, bin_list[b], frozen, cfg);
    end
    wait_frame(frozen + 3, cfg);
    repeat (8) begin
      read_frozen(1'b0, $urandom_range(255), frozen, cfg);
      read_frozen(1'b1, $urandom_range(255), frozen, cfg);
    end
    $display("bench: frame %0d stayed frozen through frame %0d", frozen, tracker.next_frame - 1);

    // Window again after the freeze
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    repeat (12)
      read_spectrum(1'($urandom_range(1)), $urandom_range(255), frozen + 1);

    // Second freeze
    @(record_taken);
    frozen = tracker.next_frame - 1;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b1, 1'b0, 1'b0));
    wait_cycles(2 * frame_words(cfg));
    repeat (12) begin
      read_frozen(1'b0, $urandom_range(255), frozen, cfg);
      read_frozen(1'b1, $urandom_range(255), frozen, cfg);
    end
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    peak_poll = 1'b1;
    wait_checked(2, cfg);

    // Readout across changes of SHORT
    run_spectrum_size();
  endtask

  // Beats of a fraction of a bin on both sides of bin 0, then weak frames
  task automatic run_bins();
    crx_config_t cfg;
    crx_config_t looped;
    real up_beat[7];
    real down_beat[7];
    int up_bin[7];
    int down_bin[7];
    int first;
    int index;
    logic [63:0] word;
    real delay;
    real carrier;
    longint word_index;

    cfg = make_config(1'b0, 0, 1'b0, 0, 0);
    transmit(cfg, 4.0, 0.5, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(1, cfg);

    up_beat = '{0.3, -0.3, -0.7, 0.7, 0.3, -0.3, 0.4};
    down_beat = '{-0.3, 0.3, 0.7, -0.7, 0.3, -0.3, 0.8};
    up_bin = '{0, 0, 255, 1, 0, 0, 0};
    down_bin = '{0, 0, 1, 255, 0, 0, 1};
    first = next_free_frame(64);
    for (int f = 0; f < 7; f++) begin
      delay = (down_beat[f] - up_beat[f]) / 2.0;
      carrier = (down_beat[f] + up_beat[f]) / 2.0;
      align_transmitter(cfg, first + f, tau_for(cfg, delay), carrier, AMPLITUDE, SIGMA);
    end

    // Tone, loop on, then no signal, noise only and the tone again
    align_transmitter(cfg, first + 7, tau_for(cfg, 0.1), 0.2, AMPLITUDE, SIGMA);
    word_index = tracker.future_frame_word(first + 10);
    stimulus.add_segment(make_segment(cfg, word_index, word_index, 0.0, 0.0, 0.0, 0.0));
    word_index = tracker.future_frame_word(first + 11);
    stimulus.add_segment(make_segment(cfg, word_index, word_index, 0.0, 0.0, 0.0, SIGMA));
    align_transmitter(cfg, first + 12, tau_for(cfg, 0.1), 0.2, AMPLITUDE, SIGMA);

    wait_frame(first + 6, cfg);
    looped = cfg;
    looped.loop_enable = 1'b1;
    write_register(ADDR_CTRL, ctrl_value(looped, 1'b1, 1'b0, 1'b0, 1'b0));
    tracker.config_change(core_cycle, looped);
    wait_frame(first + 13, cfg);
    stop_polling();

    for (int f = 0; f < 7; f++) begin
      index = record_of(first + f);
      if (index < 0) begin
        fail($sformatf("no record of frame %0d", first + f));
        return;
      end
      word = taken[index].data;
      delay = (down_beat[f] - up_beat[f]) / 2.0;
      carrier = (down_beat[f] + up_beat[f]) / 2.0;
      if (word[47:40] != 8'(up_bin[f]) || word[55:48] != 8'(down_bin[f]) || !near(word[19:0], delay, 0.1)
          || !near(word[39:20], carrier, 0.1) || word[60] || !word[62])
        fail($sformatf("frame %0d with beats %0.1f and %0.1f bin_list: %s, expected bin_list %0d and %0d, delay %0.2f carrier %0.2f",
                       first + f, up_beat[f], down_beat[f], record_text(word), up_bin[f], down_bin[f], delay, carrier));
    end
    for (int f = 10; f <= 11; f++) begin
      word = taken[record_of(first + f)].data;
      if (!word[60] || !word[62])
        fail($sformatf("frame %0d without a tone is not weak or does not hold: %s", first + f, record_text(word)));
    end
    for (int f = 12; f <= 13; f++) begin
      word = taken[record_of(first + f)].data;
      if (word[60] || word[62] || !near(word[19:0], 0.1, 0.1) || !near(word[39:20], 0.2, 0.1)
          || !(word[47:40] inside {8'd0, 8'd255}) || !(word[55:48] inside {8'd0, 8'd255}))
        fail($sformatf("frame %0d after the weak frames moved the setting: %s", first + f, record_text(word)));
    end
  endtask

  // N = 64
  task automatic run_short();
    crx_config_t cfg;
    crx_config_t longer;
    int bin;
    int frame;
    logic [31:0] wrapped;
    logic [31:0] direct;
    longint word_index;
    longint start;

    cfg = make_config(1'b1, 0, 1'b1, 1, 1);
    transmit(cfg, 5.0, 1.1, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b1, 1'b0);
    wait_checked(6, cfg);
    stop_polling();

    // Bin addresses wrap modulo N
    repeat (6) begin
      bin = $urandom_range(63);
      @(record_taken);
      read_register(ADDR_SPECTRUM_UP + 12'(4 * (bin + 64 * $urandom_range(3, 1))), wrapped);
      read_register(ADDR_SPECTRUM_UP + 12'(4 * bin), direct);
      if (wrapped != direct)
        fail($sformatf("SPECTRUM_UP bin %0d reads %08h, and %08h at an address N higher", bin, direct, wrapped));
      read_spectrum(1'b1, bin + 128, -1);
    end

    // irq follows RECORD
    @(record_taken);
    if (!irq)
      fail("irq is low with RECORD and IRQ_RECORD set");
    write_register(ADDR_CLEAR, 32'h0000_0008);
    wait_pclk(8);
    if (irq)
      fail("irq is still high 8 pclk cycles after RECORD was cleared");
    @(record_taken);
    wait_pclk(9);
    if (!irq)
      fail("irq stayed low after the next record");

    // Guard of 500 cycles from a frame on
    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + 40);
    longer = cfg;
    longer.guard = 500;
    start = core_cycle;
    write_register(ADDR_GUARD, 32'd500);
    if (tracker.future_frame_cycle(frame + 1) < core_cycle + 20)
      fail("the GUARD write took too long to place it inside one frame");
    word_index = tracker.future_frame_word(frame + 1);
    tracker.config_change(core_cycle, longer);
    stimulus.add_segment(make_segment(longer, word_index, word_index, tau_for(longer, 2.0), 1.1, AMPLITUDE, SIGMA));
    $display("bench: GUARD written in cycles %0d to %0d, first frame with the longer guard %0d", start, core_cycle, frame + 1);
    peak_poll = 1'b1;
    wait_frame(frame + 6, longer);
    wait_checked(1, longer);
  endtask

  // Phases of clk_adc, near both edges of clk_core, with stops and restarts
  task automatic run_phase();
    crx_config_t cfg;
    int phases[$];
    int latency_low[2];
    int latency_high[2];
    int previous_count;
    int size;

    phases = '{40, period_ps - 70, core_high_ps + 60, core_high_ps - 90, 20 + $urandom_range(period_ps - 40)};
    latency_low = '{1 << 30, 1 << 30};
    latency_high = '{0, 0};
    foreach (phases[p]) begin
      size = p % 2;
      cfg = make_config(1'(size), 0, p != 2, 1, 1);
      end_run(1'b0, 1'b0);
      adc_shift_ps = ((phases[p] - adc_phase_ps) % period_ps + period_ps) % period_ps;
      wait (adc_shift_ps == 0);
      wait_cycles(20);
      $display("bench: clk_adc rises %0d ps after clk_core", adc_phase_ps);
      transmit(cfg, 4.0 + 2.0 * p, -1.0 + 0.5 * p, AMPLITUDE, SIGMA);
      tracker.latency_max = 0;
      tracker.latency_min = 1 << 30;
      tracker.latency_count = 0;
      peak_poll = 1'b1;
      begin_run(cfg, 1'b0, 1'b0);
      wait_checked(3, cfg);
      stop_polling();
      if (tracker.latency_count == 0)
        fail("no latency measured");
      $display("bench: latency %0d to %0d cycles at phase %0d ps", tracker.latency_min, tracker.latency_max, adc_phase_ps);
      if (tracker.latency_min < latency_low[size])
        latency_low[size] = tracker.latency_min;
      if (tracker.latency_max > latency_high[size])
        latency_high[size] = tracker.latency_max;
    end
    for (int s = 0; s < 2; s++)
      if (latency_high[s] - latency_low[s] > 1)
        fail($sformatf("latency at N = %0d spans %0d to %0d cycles over the clk_adc phases", s ? 64 : 256,
                       latency_low[s], latency_high[s]));

    // clk_adc stops for five cycles, then runs eight cycles at twice the rate
    adc_disturbance(1'b0);
    adc_disturbance(1'b1);

    // FIFO starts near the rising edges, measured by the FIFO register
    run_fifo_start();
  endtask

  // The FIFO fill leaves its range, the receiver restarts it and flags the frame
  task automatic adc_disturbance(bit burst);
    int frame;
    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + symbol_points(running_cfg) / 2);
    tracker.restart_allowed = 1'b1;
    tracker.adc_reset(core_cycle);
    $display("bench: clk_adc %s in frame %0d", burst ? "runs eight cycles at twice the rate" : "stops for five cycles", frame);
    if (burst)
      adc_burst_cycles = 8;
    else
      adc_shift_ps = 5 * period_ps;
    wait_frame(frame, running_cfg);
    if (record_of(frame) < 0 || !taken[record_of(frame)].data[61])
      fail($sformatf("frame %0d saw the FIFO fill leave its range, but its record has no restart flag", frame));
    peak_poll = 1'b1;
    wait_checked(2, running_cfg);
    stop_polling();
    tracker.restart_allowed = 1'b0;
  endtask

  // FIFO register after a start, read until FILL_SUM is complete for it
  task automatic read_fifo_sum(int starts, string what, output logic [31:0] value);
    for (int tries = 0; tries < 40; tries++) begin
      read_register(ADDR_FIFO, value);
      if (value[14:9] != 6'd0 || value[31:24] != 8'd0)
        fail($sformatf("FIFO reads %08h %s, with bits set outside its fields", value, what));
      if (value[23:16] == 8'(starts) && value[15])
        return;
      if (value[23:16] != 8'(starts) && value[23:16] != 8'(starts - 1))
        fail($sformatf("FIFO reads %08h %s: STARTS %0d, expected %0d", value, what, value[23:16], 8'(starts)));
      if (failed)
        return;
    end
    fail($sformatf("FIFO reads %08h after 40 accesses %s: STARTS %0d and MEASURED %0d, expected STARTS %0d with MEASURED set",
                   value, what, value[23:16], value[15], 8'(starts)));
  endtask

  function automatic void clear_latency();
    tracker.latency_max = 0;
    tracker.latency_min = 1 << 30;
    tracker.latency_count = 0;
  endfunction

  function automatic int round_sixty_fourths(int value);
    return value >= 0 ? (value + 32) / 64 : -((32 - value) / 64);
  endfunction

  // Latency of one start, the same for all its records, against the change
  // that the fill sums give
  function automatic bit check_fifo_start(string what, logic [31:0] value, ref int latency[$], ref int fill_sum[$]);
    int change;
    int predicted;
    if (tracker.latency_count == 0) begin
      fail($sformatf("no latency measured %s", what));
      return 0;
    end
    if (tracker.latency_max != tracker.latency_min)
      fail($sformatf("latency varies from %0d to %0d cycles %s", tracker.latency_min, tracker.latency_max, what));
    latency.push_back(tracker.latency_max);
    fill_sum.push_back(int'(value[8:0]));
    change = latency[$] - latency[0];
    predicted = round_sixty_fourths(fill_sum[$] - fill_sum[0]);
    $display("bench: FIFO %08h %s: latency %0d cycles, FILL_SUM %0d, change %0d cycles, FILL_SUM gives %0d",
             value, what, latency[$], fill_sum[$], change, predicted);
    if (change != predicted)
      fail($sformatf("latency changed by %0d cycles since the first start, but FILL_SUM %0d against %0d gives %0d, %s",
                     change, fill_sum[$], fill_sum[0], predicted, what));
    return change != 0;
  endfunction

  // Receiver starts with clk_adc within 100 ps of the rising edges of
  // clk_core, on both sides, then a start after an ADC reset. The FIFO
  // register must give each start's latency change from the first.
  task automatic run_fifo_start();
    crx_config_t cfg;
    apb_result_t result;
    int offsets[$];
    int latency[$];
    int fill_sum[$];
    int starts;
    int frame;
    bit moved;
    logic [31:0] value;
    logic [31:0] again;
    string what;

    offsets = '{40, -60, 20, -30, 70};
    cfg = make_config(1'b1, 0, 1'b1, 1, 1);
    moved = 1'b0;
    end_run(1'b0, 1'b0);
    read_register(ADDR_FIFO, value);
    starts = int'(value[23:16]);

    // Starts through RUN
    foreach (offsets[p]) begin
      end_run(1'b0, 1'b0);
      adc_shift_ps = ((offsets[p] - adc_phase_ps) % period_ps + period_ps) % period_ps;
      wait (adc_shift_ps == 0);
      wait_cycles(20);
      what = $sformatf("at start %0d, clk_adc %0d ps from clk_core (rises %0d ps after it)", p + 1, offsets[p], adc_phase_ps);
      transmit(cfg, 4.0 + 1.5 * p, 0.8 - 0.4 * p, AMPLITUDE, SIGMA);
      clear_latency();
      peak_poll = 1'b1;
      begin_run(cfg, 1'b0, 1'b0);
      starts++;
      read_fifo_sum(starts, what, value);
      wait_checked(3, cfg);
      stop_polling();
      read_register(ADDR_FIFO, again);
      if (again != value)
        fail($sformatf("FIFO changed from %08h to %08h while the receiver ran %s", value, again, what));
      if (failed)
        return;
      moved |= check_fifo_start(what, value, latency, fill_sum);
      if (failed)
        return;
    end

    // Start after an ADC reset in mid-frame
    frame = tracker.next_frame + 1;
    wait_until_cycle(tracker.future_frame_cycle(frame) + symbol_points(cfg));
    what = $sformatf("at start %0d, after rst_adc_n, clk_adc %0d ps from clk_core", offsets.size() + 1, offsets[$]);
    peak_poll = 1'b1;
    tracker.restart_allowed = 1'b1;
    tracker.adc_reset(core_cycle);
    pulse_adc_reset(10);
    wait_frame(frame, cfg);
    clear_latency();
    starts++;
    read_fifo_sum(starts, what, value);
    wait_checked(3, cfg);
    tracker.restart_allowed = 1'b0;
    stop_polling();
    read_register(ADDR_FIFO, again);
    if (again != value)
      fail($sformatf("FIFO changed from %08h to %08h while the receiver ran %s", value, again, what));
    if (failed)
      return;
    moved |= check_fifo_start(what, value, latency, fill_sum);
    if (!moved)
      fail($sformatf("the latency was %0d cycles at every FIFO start, so no start reached the case that FILL_SUM measures",
                     latency[0]));

    // Writes are ignored
    u_apb.transfer(1'b1, ADDR_FIFO, 32'hFFFF_FFFF, result);
    read_register(ADDR_FIFO, again);
    if (again != value)
      fail($sformatf("FIFO reads %08h after a write of FFFFFFFF, %08h before", again, value));
  endtask

  `include "crx_tb_resets.svh"
