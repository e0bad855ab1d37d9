// Resets at their minimum lengths, alone, together and across handshakes

  localparam int CORE_RESET_CYCLES = 12;
  localparam int ADC_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  // All three from the start state, each released after its minimum number of edges
  task automatic first_resets();
    apb_result_t first;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #($urandom_range(period_ps - 1, 1) * 1ps);
        rst_core_n = 1'b1;
      end
      begin
        repeat (ADC_RESET_CYCLES) @(posedge clk_adc);
        #($urandom_range(period_ps - 1, 1) * 1ps);
        rst_adc_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #($urandom_range(2 * PCLK_HALF_PS - 1, 1) * 1ps);
        presetn = 1'b1;
        u_apb.transfer(1'b0, ADDR_CTRL, '0, first, 1'b1);
        if (first.error || first.aborted || first.data != '0)
          fail($sformatf("CTRL read in the first cycle after presetn: pslverr %0d aborted %0d data %08h",
                         first.error, first.aborted, first.data));
      end
    join
  endtask

  function automatic logic [11:0] random_core_address();
    case ($urandom_range(3))
      0: return ADDR_STATUS;
      1: return ADDR_PEAK_UP;
      2: return ADDR_SPECTRUM_UP + 12'(4 * $urandom_range(255));
      default: return ADDR_SPECTRUM_DOWN + 12'(4 * $urandom_range(255));
    endcase
  endfunction

  task automatic expect_reset_configuration();
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_GUARD, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_RATE, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_START_UP, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_START_DOWN, 32'hFFFF_FFFF, 32'h0000_0000);
    expect_register(ADDR_WEAK, 32'hFFFF_FFFF, WEAK_RESET);
  endtask

  // One kind of reset (0 core, 1 ADC, 2 APB, 3 all) from a random running state
  task automatic reset_from_random_state(int kind);
    crx_config_t cfg;
    apb_result_t inflight;
    apb_result_t first;
    logic [11:0] address;
    bit core;
    bit adc;
    bit apb;
    bit irq_record;
    longint release_words;
    longint released;
    longint available;
    string name;

    core = kind == 0 || kind == 3;
    adc = kind == 1 || kind == 3;
    apb = kind == 2 || kind == 3;
    name = kind == 0 ? "rst_core_n" : kind == 1 ? "rst_adc_n" : kind == 2 ? "presetn" : "all resets";

    cfg = make_config($urandom_range(3) != 0, $urandom_range(1) ? 480 : 0, 1'($urandom_range(1)),
                      $urandom_range(3), $urandom_range(3));
    irq_record = 1'($urandom_range(1));
    end_run(1'b0, 1'b0);
    transmit(cfg, 2.0 + real'($urandom_range(160)) / 10.0, real'($urandom_range(60)) / 10.0 - 3.0, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, irq_record, 1'b0);
    wait_checked(1, cfg);
    stop_polling();
    wait_cycles($urandom_range(frame_words(cfg)));
    if ($urandom_range(1)) begin
      @(posedge clk_core);
      #(1ns);
      rec_ready = 1'b0;
      wait_cycles($urandom_range(frame_words(cfg)));
    end
    $display("bench: %s at minimum length, N = %0d, G = %0d, rec_ready %0d, cycle %0d", name, symbol_points(cfg), cfg.guard,
             rec_ready, core_cycle);

    address = random_core_address();
    fork
      if (!adc || core || apb)
        u_apb.transfer(1'b0, address, '0, inflight);
      begin
        if (!adc || core || apb) begin
          @(u_apb.setup_driven);
          wait_pclk($urandom_range(6));
        end
        #($urandom_range(period_ps - 1, 1) * 1ps);
        if (core) begin
          rst_core_n = 1'b0;
          tracker.epoch_abort();
        end
        if (adc && !core) begin
          tracker.restart_allowed = 1'b1;
          tracker.adc_reset(core_cycle);
        end
        if (adc)
          rst_adc_n = 1'b0;
        if (apb)
          presetn = 1'b0;
        fork
          if (core) begin
            #(CORE_RESET_CYCLES * period_ps * 1ps);
            rst_core_n = 1'b1;
          end
          if (adc) begin
            #(ADC_RESET_CYCLES * period_ps * 1ps);
            rst_adc_n = 1'b1;
          end
          if (apb) begin
            #(APB_RESET_CYCLES * 2 * PCLK_HALF_PS * 1ps);
            presetn = 1'b1;
          end
        join
        released = core_cycle;
        release_words = stimulus.count();
        if (apb)
          tracker.epoch_stop(core_cycle, drain_cycles(cfg));
        if (apb || core)
          running = 1'b0;
        u_apb.transfer(1'b0, apb ? ADDR_CTRL : ADDR_STATUS, '0, first, 1'b1);
      end
    join

    // The transfer that the reset met
    if (!adc || core || apb) begin
      if (inflight.aborted && !apb)
        fail($sformatf("a read of %03h was aborted by %s", address, name));
      if (inflight.error && (!core || inflight.data != '0))
        fail($sformatf("a read of %03h met by %s ended with pslverr and data %08h", address, name, inflight.data));
    end

    // The access in the first cycle after the reset
    if (apb) begin
      if (first.error || first.aborted || first.data != '0)
        fail($sformatf("CTRL read after %s: pslverr %0d aborted %0d data %08h", name, first.error, first.aborted, first.data));
    end else if (core) begin
      if (!first.error || first.data != '0)
        fail($sformatf("STATUS read after %s: pslverr %0d data %08h, while the core cannot be available", name,
                       first.error, first.data));
    end else if (first.error || first.aborted || first.data[15:8] != 8'h00) begin
      fail($sformatf("STATUS read after %s: pslverr %0d aborted %0d data %08h", name, first.error, first.aborted, first.data));
    end
    #(1ns);
    rec_ready = 1'b1;

    // The block works afterwards
    if (kind == 0) begin
      place_transmitter(60);
      tracker.epoch_start(cfg, release_words - 2, stimulus.count() + 400);
      wait_core_available(available);
      tracker.window_high = stimulus.count() + 60;
      running = 1'b1;
    end else if (kind == 1) begin
      peak_poll = 1'b1;
      wait_checked(1, cfg);
    end else begin
      if (core)
        wait_core_available(available);
      wait_cycles(drain_cycles(cfg));
      tracker.epoch_idle();
      expect_reset_configuration();
      expect_status(32'h0000_0001, 32'h0000_0000, $sformatf("RUNNING after %s", name));
      begin_run(cfg, irq_record, 1'b0);
    end
    peak_poll = 1'b1;
    wait_checked(2, cfg);
    tracker.restart_allowed = 1'b0;
    stop_polling();
  endtask

  // Two spectrum bins that read differently while the receiver is stopped
  task automatic distinct_bins(output logic [11:0] first_address, output logic [31:0] first_value,
                               output logic [11:0] second_address, output logic [31:0] second_value);
    for (int tries = 0; tries < 20; tries++) begin
      first_address = ADDR_SPECTRUM_UP + 12'(4 * $urandom_range(63));
      second_address = ADDR_SPECTRUM_DOWN + 12'(4 * $urandom_range(63));
      read_register(first_address, first_value);
      read_register(second_address, second_value);
      if (first_value != second_value)
        return;
    end
    fail("no two spectrum bins with different values");
  endtask

  // The reset asserted in each cycle of a transfer between pclk and clk_core
  task automatic sweep_handshake(bit core_reset);
    apb_result_t inflight;
    apb_result_t first;
    apb_result_t measure;
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] again;
    logic [31:0] value;
    longint available;
    int span;
    int steps;
    int late;
    int outcomes[3];

    end_run(1'b0, 1'b0);
    distinct_bins(address_a, value_a, address_b, value_b);
    u_apb.transfer(1'b0, address_a, '0, measure);
    span = measure.cycles + 8;
    steps = core_reset ? 3 * span : span;
    late = 0;
    outcomes = '{0, 0, 0};
    $display("bench: %s across a %0d-cycle readout handshake, %0d steps", core_reset ? "rst_core_n" : "presetn",
             measure.cycles, steps + 1);

    for (int step = 0; step <= steps; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit write;
        write = kind != 0;
        fork
          u_apb.transfer(write, kind == 2 ? ADDR_CLEAR : kind == 1 ? ADDR_GUARD : address_a,
                         kind == 2 ? 32'h0000_001E : 32'(step + 1), inflight);
          begin
            @(u_apb.setup_driven);
            if (core_reset) begin
              repeat (step) @(posedge clk_core);
              #($urandom_range(period_ps - 1, 1) * 1ps);
              rst_core_n = 1'b0;
              tracker.epoch_abort();
              #(CORE_RESET_CYCLES * period_ps * 1ps);
              rst_core_n = 1'b1;
            end else begin
              repeat (step) @(posedge pclk);
              #($urandom_range(2 * PCLK_HALF_PS - 1, 1) * 1ps);
              presetn = 1'b0;
              #(APB_RESET_CYCLES * 2 * PCLK_HALF_PS * 1ps);
              presetn = 1'b1;
            end
            if (!u_apb.bus.try_get(1))
              late++;
            else
              u_apb.bus.put(1);
            u_apb.transfer(1'b0, core_reset ? ADDR_STATUS : address_b, '0, first, 1'b1);
          end
        join

        outcomes[inflight.aborted ? 2 : inflight.error ? 1 : 0]++;
        if (core_reset) begin
          if (inflight.aborted)
            fail($sformatf("step %0d: transfer aborted by the core reset", step));
          if (kind == 1 && inflight.error)
            fail($sformatf("step %0d: configuration write ended with pslverr during the core reset", step));
          if (!write && inflight.error && inflight.data != '0)
            fail($sformatf("step %0d: read ended with pslverr and data %08h", step, inflight.data));
          if (!write && !inflight.error && inflight.data != value_a)
            fail($sformatf("step %0d: read met by the core reset returned %08h, the bin holds %08h", step, inflight.data, value_a));
          if (!first.error || first.data != '0)
            fail($sformatf("step %0d: STATUS read after the core reset: pslverr %0d data %08h", step, first.error, first.data));
          wait_core_available(available);
          read_register(address_b, value);
          read_register(address_b, again);
          if (value != again)
            fail($sformatf("step %0d: first read of %03h after the core reset %08h, then %08h", step, address_b, value, again));

          // A core reset may move the readout window, so bin A is read anew
          read_register(address_a, value_a);
          read_register(address_a, again);
          if (value_a != again)
            fail($sformatf("step %0d: bin %03h read %08h, then %08h", step, address_a, value_a, again));
          if (kind == 1)
            expect_register(ADDR_GUARD, 32'hFFFF_FFFF, 32'(step + 1));
        end else begin
          if (!inflight.aborted && inflight.error)
            fail($sformatf("step %0d: transfer %0d met by presetn ended with pslverr", step, kind));
          if (!write && !inflight.aborted && inflight.data != value_a)
            fail($sformatf("step %0d: read met by presetn returned %08h, the bin holds %08h", step, inflight.data, value_a));
          if (first.error || first.aborted || first.data != value_b)
            fail($sformatf("step %0d: read of %03h after presetn: pslverr %0d aborted %0d data %08h, the bin holds %08h (%08h is the other bin)",
                           step, address_b, first.error, first.aborted, first.data, value_b, value_a));
          expect_register(ADDR_GUARD, 32'hFFFF_FFFF, 32'h0000_0000);
        end
        if (failed)
          return;
      end
    end
    $display("bench: transfers met by the reset: %0d completed, %0d with pslverr, %0d aborted", outcomes[0], outcomes[1], outcomes[2]);
    if (late > 0)
      $display("bench: in %0d steps the access after the reset waited for the transfer that the reset met", late);
  endtask

  // A second core reset in each pclk cycle of the copy that follows the first
  task automatic sweep_second_core_reset();
    apb_result_t first;
    longint available;
    end_run(1'b0, 1'b0);
    for (int gap = 0; gap <= 16; gap++) begin
      pulse_core_reset(CORE_RESET_CYCLES);
      repeat (gap) @(posedge pclk);
      pulse_core_reset(CORE_RESET_CYCLES);
      u_apb.transfer(1'b0, ADDR_STATUS, '0, first, 1'b1);
      if (!first.error || first.data != '0)
        fail($sformatf("STATUS read after two core resets %0d pclk cycles apart: pslverr %0d data %08h", gap, first.error, first.data));
      wait_core_available(available);
      expect_status(32'hFFFF_000F, 32'h0000_0000, "after two core resets");
      expect_register(ADDR_FIFO, 32'hFFFF_FFFF, 32'h0000_0000);
      if (failed)
        return;
    end
  endtask

  // rst_adc_n asserted in each cycle of the FIFO start after RUN
  task automatic sweep_fifo_start();
    crx_config_t cfg;
    longint setup_cycle;
    longint frame_start;
    int relative;
    apb_result_t first;

    cfg = make_config(1'b1, 0, 1'b1, 1, 1);
    end_run(1'b0, 1'b0);
    configure(cfg, 1'b0, 1'b0);

    // Where frame 0 starts after the RUN write's setup phase
    transmit(cfg, 6.0, 0.9, AMPLITUDE, SIGMA);
    fork
      start_receiver(cfg, 1'b0, 1'b0);
      begin
        @(u_apb.setup_driven);
        setup_cycle = core_cycle;
      end
    join
    running = 1'b1;
    running_cfg = cfg;
    wait_checked(1, cfg);
    frame_start = stimulus.drive_cycles[tracker.frame_word(0, 1'b0)] + FIFO_ESTIMATE;
    relative = int'(frame_start - setup_cycle);
    $display("bench: frame 0 starts about %0d cycles after the RUN write's setup phase", relative);

    for (int step = relative - 22; step <= relative + 2; step++) begin
      end_run(1'b0, 1'b0);
      transmit(cfg, 4.0 + real'(step % 7), 0.9, AMPLITUDE, SIGMA);
      tracker.restart_allowed = 1'b1;
      fork
        start_receiver(cfg, 1'b0, 1'b0);
        begin
          @(u_apb.setup_driven);
          wait_until_cycle(core_cycle + longint'(step));
          pulse_adc_reset(ADC_RESET_CYCLES);
          tracker.window_high = stimulus.count() + 60;
        end
      join
      running = 1'b1;
      u_apb.transfer(1'b0, ADDR_STATUS, '0, first, 1'b1);
      if (first.error || first.aborted)
        fail($sformatf("step %0d: STATUS read after rst_adc_n ended with pslverr %0d aborted %0d", step, first.error, first.aborted));
      wait_checked(1, cfg);
      tracker.restart_allowed = 1'b0;
      if (failed)
        return;
    end
  endtask

  task automatic run_reset_lengths();
    crx_config_t cfg;
    int kinds[$];
    int pick;
    int kind;
    longint available;

    // Together from the start state
    first_resets();
    wait_core_available(available);
    cfg = make_config(1'b1, 0, 1'b1, 1, 1);
    transmit(cfg, 6.0, -0.6, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(2, cfg);
    stop_polling();

    // Each alone and all together, in a random order
    kinds = '{0, 1, 2, 3};
    while (kinds.size() > 0) begin
      pick = $urandom_range(kinds.size() - 1);
      kind = kinds[pick];
      kinds.delete(pick);
      reset_from_random_state(kind);
      if (failed)
        return;
    end

    // Across handshakes
    sweep_handshake(1'b0);
    sweep_handshake(1'b1);
    sweep_second_core_reset();
    sweep_fifo_start();

    // The block works afterwards
    end_run(1'b0, 1'b0);
    cfg = make_config(1'b0, 0, 1'b1, 1, 1);
    transmit(cfg, 9.0, 1.4, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(cfg, 1'b0, 1'b0);
    wait_checked(3, cfg);
  endtask
