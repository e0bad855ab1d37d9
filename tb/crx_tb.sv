// Self-checking top-level testbench of crx
module crx_tb;
  import crx_model_pkg::*;
  import crx_tb_pkg::*;

  // Ports of the design
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_adc;
  logic        rst_adc_n;
  logic [63:0] adc_data;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  crx dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  crx_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr),
    .irq     (irq)
  );

  localparam int PCLK_HALF_PS = 20000;
  localparam int WATCHDOG_US = 2500;

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          period_ps;
  int          core_high_ps;
  int          core_low_ps;
  int          adc_phase_ps;
  int          adc_shift_ps;
  int          adc_burst_cycles;

  // Bench state
  longint       core_cycle;
  crx_stimulus  stimulus;
  crx_tracker   tracker;
  bit           peak_poll;
  bit           poll_busy;
  event         record_taken;
  port_record_t taken[$];

  // Default receiver settings
  function automatic crx_config_t make_config(bit short_size, int guard, bit loop_enable, int delay_shift, int carrier_shift);
    crx_config_t cfg;
    cfg.short_size = short_size;

    // A symbol sweeps half the band, so one sample of delay is half a bin
    cfg.rate = short_size ? 24'h40_0000 : 24'h10_0000;
    cfg.start_up = 32'hC000_0000;
    cfg.start_down = 32'h4000_0000;
    cfg.guard = guard;
    cfg.weak_threshold = 17'h00040;
    cfg.loop_enable = loop_enable;
    cfg.delay_shift = 3'(delay_shift);
    cfg.carrier_shift = 3'(carrier_shift);
    return cfg;
  endfunction

  function automatic segment_t make_segment(crx_config_t cfg, longint start, longint origin, real tau, real carrier,
                                            real amplitude, real sigma);
    segment_t segment;
    segment.start_word = start;
    segment.origin_word = origin;
    segment.cfg = cfg;
    segment.tau = tau;
    segment.carrier = carrier;
    segment.amplitude = amplitude;
    segment.sigma = sigma;
    return segment;
  endfunction

  // Delay in samples for a beat in bins
  function automatic real tau_for(crx_config_t cfg, real delay_in_bins);
    return delay_in_bins / delay_bins(cfg, 1.0);
  endfunction

  // Clocks
  task automatic core_clock();
    clk_core = 1'b0;
    forever begin
      #(core_low_ps * 1ps);
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
    end
  endtask

  // A phase change stretches one low phase of clk_adc. A burst runs a
  // few cycles at twice the rate and then waits, which keeps the phase.
  task automatic adc_clock();
    int shift;
    clk_adc = 1'b0;
    #((core_low_ps + adc_phase_ps) * 1ps);
    forever begin
      if (adc_burst_cycles > 0) begin
        for (int burst = 0; burst < adc_burst_cycles; burst++) begin
          clk_adc = 1'b1;
          #((core_high_ps / 2) * 1ps);
          clk_adc = 1'b0;
          #((core_low_ps / 2) * 1ps);
        end
        #((adc_burst_cycles * period_ps - adc_burst_cycles * (core_high_ps / 2 + core_low_ps / 2)) * 1ps);
        adc_burst_cycles = 0;
      end
      clk_adc = 1'b1;
      #(core_high_ps * 1ps);
      clk_adc = 1'b0;
      shift = adc_shift_ps;
      adc_shift_ps = 0;
      #((core_low_ps + shift) * 1ps);
      adc_phase_ps = (adc_phase_ps + shift) % period_ps;
    end
  endtask

  task automatic apb_clock();
    pclk = 1'b0;
    #(5ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS * 1ps);
      pclk = 1'b0;
      #(PCLK_HALF_PS * 1ps);
    end
  endtask

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ADC words, 3 ns after each clk_adc edge
  initial begin
    adc_data = '0;
    forever begin
      @(posedge clk_adc);
      #(3ns);
      adc_data = stimulus.next_word(core_cycle);
    end
  end

  // Record port
  logic        valid_before = 1'b0;
  logic        ready_before = 1'b0;
  logic [63:0] data_before = '0;
  longint      head_rise = -1;

  always @(posedge clk_core) begin
    port_record_t record;
    if (!rst_core_n) begin
      if (rec_valid)
        fail("rec_valid is high while rst_core_n is low");
      valid_before = 1'b0;
      ready_before = 1'b0;
      head_rise = -1;
    end else begin
      if (rec_valid && !valid_before)
        head_rise = core_cycle;
      if (valid_before && !ready_before && (!rec_valid || rec_data != data_before))
        fail($sformatf("the head record changed while rec_ready was low: %s, then valid %0d %s",
                       record_text(data_before), rec_valid, record_text(rec_data)));
      if (rec_valid && rec_ready) begin
        record.data = rec_data;
        record.taken_cycle = core_cycle;
        record.rise_cycle = head_rise;
        record.epoch = tracker.epoch;
        head_rise = -1;
        record.frame = tracker.on_record(record, core_cycle);
        taken.push_back(record);
        -> record_taken;
      end
      valid_before = rec_valid;
      ready_before = rec_ready;
      data_before = rec_data;
    end
  end

  // rec_valid falls as soon as the core reset is asserted
  always @(negedge rst_core_n) begin
    #(100ps);
    if (rec_valid)
      fail("rec_valid is still high 100 ps after rst_core_n fell");
  end

  // Peak registers after each record
  initial begin
    peak_poll = 1'b0;
    poll_busy = 1'b0;
    forever begin
      apb_result_t result;
      @(record_taken);
      if (!peak_poll || !tracker.aligned())
        continue;
      poll_busy = 1'b1;
      u_apb.transfer(1'b0, ADDR_PEAK_UP, '0, result);
      if (peak_poll && (result.error || result.aborted))
        fail($sformatf("PEAK_UP read ended with pslverr %0d aborted %0d", result.error, result.aborted));
      if (peak_poll && !result.error && !result.aborted)
        tracker.check_peak(1'b0, result.data);
      u_apb.transfer(1'b0, ADDR_PEAK_DOWN, '0, result);
      if (peak_poll && (result.error || result.aborted))
        fail($sformatf("PEAK_DOWN read ended with pslverr %0d aborted %0d", result.error, result.aborted));
      if (peak_poll && !result.error && !result.aborted)
        tracker.check_peak(1'b1, result.data);
      poll_busy = 1'b0;
    end
  end

  task automatic stop_polling();
    peak_poll = 1'b0;
    wait (!poll_busy);
  endtask

  // Register access
  task automatic write_register(logic [11:0] address, logic [31:0] value);
    apb_result_t result;
    u_apb.transfer(1'b1, address, value, result);
    if (result.error || result.aborted)
      fail($sformatf("APB write of %08h to %03h ended with pslverr %0d aborted %0d", value, address, result.error, result.aborted));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    apb_result_t result;
    u_apb.transfer(1'b0, address, '0, result);
    if (result.error || result.aborted)
      fail($sformatf("APB read of %03h ended with pslverr %0d aborted %0d", address, result.error, result.aborted));
    value = result.data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic configure(crx_config_t cfg, bit irq_record, bit irq_overflow);
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, irq_record, irq_overflow));
    write_register(ADDR_GUARD, 32'(cfg.guard));
    write_register(ADDR_RATE, 32'(cfg.rate));
    write_register(ADDR_START_UP, cfg.start_up);
    write_register(ADDR_START_DOWN, cfg.start_down);
    write_register(ADDR_WEAK, 32'(cfg.weak_threshold));
    expect_register(ADDR_CTRL, 32'h0003_077F, ctrl_value(cfg, 1'b0, 1'b0, irq_record, irq_overflow));
    expect_register(ADDR_GUARD, 32'h0000_0FFF, 32'(cfg.guard));
    expect_register(ADDR_RATE, 32'h00FF_FFFF, 32'(cfg.rate));
    expect_register(ADDR_START_UP, 32'hFFFF_FFFF, cfg.start_up);
    expect_register(ADDR_START_DOWN, 32'hFFFF_FFFF, cfg.start_down);
    expect_register(ADDR_WEAK, 32'h0001_FFFF, 32'(cfg.weak_threshold));
  endtask

  // Transmitted chirp train, placed when the receiver starts
  crx_config_t tx_cfg;
  real         tx_tau;
  real         tx_carrier;
  real         tx_amplitude;
  real         tx_sigma;

  task automatic transmit(crx_config_t cfg, real tau, real carrier, real amplitude, real sigma);
    tx_cfg = cfg;
    tx_tau = tau;
    tx_carrier = carrier;
    tx_amplitude = amplitude;
    tx_sigma = sigma;
  endtask

  // Transmitted frame 0 about where the core's frame 0 will start, later
  // when the start has to wait for a stopped run to drain
  task automatic place_transmitter(longint lead);
    longint start;
    longint origin;
    start = stimulus.count() + 2;
    origin = start + lead;
    if (tracker.drain_word() > origin)
      origin = tracker.drain_word();
    stimulus.add_segment(make_segment(tx_cfg, start, origin, tx_tau, tx_carrier, tx_amplitude, tx_sigma));
  endtask

  task automatic start_receiver(crx_config_t cfg, bit irq_record, bit irq_overflow);
    longint low;
    place_transmitter(30);
    low = stimulus.count();
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, irq_record, irq_overflow));
    tracker.epoch_start(cfg, low - 2, stimulus.count() + 40);
  endtask

  task automatic stop_receiver(crx_config_t cfg, bit irq_record, bit irq_overflow);
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, irq_record, irq_overflow));
    tracker.epoch_stop(core_cycle, drain_cycles(cfg));
    wait_cycles(drain_cycles(cfg));
    tracker.epoch_idle();
  endtask

  function automatic int drain_cycles(crx_config_t cfg);
    return cfg.short_size ? 500 : 1400;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Records compared with the model
  task automatic wait_checked(int count, crx_config_t cfg);
    int target;
    longint limit;
    target = tracker.records_checked + count;
    limit = core_cycle + longint'(count + 3) * longint'(frame_words(cfg)) + 1500;
    while (tracker.records_checked < target) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("%0d of %0d records checked by cycle %0d (epoch %0d, %0d records taken)",
                       tracker.records_checked - target + count, count, core_cycle, tracker.epoch, tracker.records_seen));
        return;
      end
    end
  endtask

  // Waits until the record of a frame has been taken, checked or not
  task automatic wait_frame(int frame, crx_config_t cfg);
    longint limit;
    limit = core_cycle + longint'(frame - tracker.next_frame + 3) * longint'(frame_words(cfg)) + 1500;
    while (tracker.next_frame <= frame) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("the record of frame %0d did not come by cycle %0d", frame, core_cycle));
        return;
      end
    end
  endtask

  // First frame that starts far enough ahead to change its stimulus
  function automatic int next_free_frame(int margin);
    int frame;
    frame = tracker.next_frame;
    while (tracker.future_frame_word(frame) < stimulus.count() + margin)
      frame++;
    return frame;
  endfunction

  // Transmitted frames aligned with the core's from a frame on
  task automatic align_transmitter(crx_config_t cfg, int frame, real tau, real carrier, real amplitude, real sigma);
    longint word;
    word = tracker.future_frame_word(frame);
    stimulus.add_segment(make_segment(cfg, word, word, tau, carrier, amplitude, sigma));
  endtask

  // Resets asserted at a random point of a cycle, for whole periods
  task automatic pulse_core_reset(int cycles);
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_core_n = 1'b0;
    tracker.epoch_abort();
    #(cycles * period_ps * 1ps);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_adc_reset(int cycles);
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_adc_n = 1'b0;
    #(cycles * period_ps * 1ps);
    rst_adc_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    #($urandom_range(2 * PCLK_HALF_PS - 1, 1) * 1ps);
    presetn = 1'b0;
    #(cycles * 2 * PCLK_HALF_PS * 1ps);
    presetn = 1'b1;
  endtask

  // Status
  task automatic read_status(output logic [31:0] value);
    read_register(ADDR_STATUS, value);
    if (value[15:8] != 8'h00)
      fail($sformatf("STATUS bits 15:8 are set: %08h", value));
  endtask

  // Polls a core register until the core answers without pslverr
  task automatic wait_core_available(output longint cycle);
    apb_result_t result;
    int tries;
    tries = 0;
    forever begin
      u_apb.transfer(1'b0, ADDR_STATUS, '0, result);
      if (result.aborted)
        fail("STATUS read aborted while waiting for the core");
      if (!result.error)
        break;
      if (result.data != '0)
        fail($sformatf("STATUS read with pslverr returned %08h, not zero", result.data));
      tries++;
      if (tries > 60) begin
        fail("the core stayed unavailable for 60 accesses after its reset");
        break;
      end
    end
    cycle = core_cycle;
  endtask

  // Spectrum readout, checked against the window of frames that it may show
  task automatic read_spectrum(bit down, int bin, int floor);
    logic [31:0] value;
    int low;
    low = tracker.next_frame - 1;
    read_register((down ? ADDR_SPECTRUM_DOWN : ADDR_SPECTRUM_UP) + 12'(4 * bin), value);
    tracker.spectrum_read(down, bin, value, low, tracker.next_frame + 1, floor);
  endtask

  // Waits until every spectrum read has been checked
  task automatic settle_spectra();
    longint limit;
    limit = core_cycle + 3000;
    while (!tracker.resolve_spectra()) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        fail($sformatf("%0d spectrum reads could not be checked", tracker.spectrum_reads.size()));
        return;
      end
    end
  endtask

  task automatic read_frozen(bit down, int bin, int frame, crx_config_t cfg);
    logic [31:0] value;
    frame_result_t expected;
    point_t point;
    read_register((down ? ADDR_SPECTRUM_DOWN : ADDR_SPECTRUM_UP) + 12'(4 * bin), value);
    if (!tracker.result(frame, expected)) begin
      fail($sformatf("the frozen frame %0d cannot be reproduced", frame));
      return;
    end
    point = down ? expected.down_spectrum[bin % symbol_points(cfg)] : expected.up_spectrum[bin % symbol_points(cfg)];
    if (point != value)
      fail($sformatf("frozen SPECTRUM_%s bin %0d reads %08h, expected %08h of frame %0d",
                     down ? "DOWN" : "UP", bin, value, point, frame));
  endtask

  function automatic bit near(logic [19:0] field, real target, real tolerance);
    real value;
    value = real'($signed(field)) / 256.0;
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // Runs
  `include "crx_tb_runs.svh"
  `include "crx_tb_spectrum_size.svh"
  `include "crx_tb_restart_record.svh"

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1us);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, WATCHDOG_US));
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    if (!$value$plusargs("adc_phase_ps=%d", adc_phase_ps))
      adc_phase_ps = 4100;
    void'($urandom(seed));

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    adc_phase_ps = ((adc_phase_ps % period_ps) + period_ps) % period_ps;
    adc_shift_ps = 0;
    adc_burst_cycles = 0;
    core_cycle = 0;
    stimulus = new(seed);
    tracker = new(stimulus);

    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    presetn = 1'b0;
    rec_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("bench: test %s seed %0d clk_core %0d ps clk_adc phase %0d ps", test_name, seed, period_ps, adc_phase_ps);
    fork
      core_clock();
      adc_clock();
      apb_clock();
    join_none

    if (test_name != "reset_lengths") begin
      #(300ns);
      rst_adc_n = 1'b1;
      #(40ns);
      rst_core_n = 1'b1;
      #(30ns);
      presetn = 1'b1;
      wait_pclk(4);
    end

    case (test_name)
      "workload": run_workload();
      "step": run_step();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_adc": run_reset_adc();
      "reset_apb": run_reset_apb();
      "reset_lengths": run_reset_lengths();
      "readout": run_readout();
      "bins": run_bins();
      "short": run_short();
      "phase": run_phase();
      "fifo_start": run_fifo_start();
      "spectrum_size": run_spectrum_size();
      "restart_record", "restart_size": run_restarts(test_name == "restart_record", test_name == "restart_size");
      "restart_early": run_restart_early();
      "restart_cut": run_restart_cut();
      "restart_twice": run_restart_twice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed)
      settle_spectra();
    if (!failed) begin
      quiet = 1'b1;
      $display("bench: %0d records taken, %0d compared with the model, latency %0d to %0d cycles from the cycle that drives the last down-chirp word, longest core access %0d pclk cycles",
               tracker.records_seen, tracker.records_checked, tracker.latency_min, tracker.latency_max, u_apb.longest_core_access);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
