// Receiver stopped and started again within a frame

  // After a RUN write the core's frame 0 starts about nine words past the
  // base that place_transmitter counts from. Placing the transmitted frame
  // 0 there keeps the delay within a word of the one asked for, so every
  // beat stays in band.
  localparam int FRAME_LEAD = 9;

  // Case selected with +case=K, all cases when it is absent or 0
  function automatic bit case_wanted(int index);
    int chosen;
    if (!$value$plusargs("case=%d", chosen))
      chosen = 0;
    return chosen == 0 || chosen == index;
  endfunction

  task automatic start_in_line(crx_config_t cfg);
    longint low;
    place_transmitter(FRAME_LEAD);
    low = stimulus.count();
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    tracker.epoch_start(cfg, low - 2, stimulus.count() + 40);
    running = 1'b1;
    running_cfg = cfg;
  endtask

  task automatic begin_in_line(crx_config_t cfg, real delay, real carrier);
    stop_polling();
    end_run(1'b0, 1'b0);
    transmit(cfg, tau_for(cfg, delay), carrier, AMPLITUDE, SIGMA);
    configure(cfg, 1'b0, 1'b0);
    peak_poll = 1'b1;
    start_in_line(cfg);
    wait_checked(2, cfg);
    stop_polling();
  endtask

  // First frame whose guard is still at least lead cycles ahead
  function automatic int guard_frame(crx_config_t cfg, int lead);
    int frame;
    frame = tracker.next_frame;
    while (tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg) < core_cycle + lead)
      frame++;
    return frame;
  endfunction

  // A stop in a guard and the start that follows
  typedef struct {
    crx_config_t cfg;
    crx_config_t next_cfg;
    int          gap;
    real         delay;
    real         carrier;
    real         next_delay;
    real         next_carrier;
    bit          upper_bins;
  } guard_case_t;

  function automatic guard_case_t guard_case(crx_config_t cfg, crx_config_t next_cfg, int gap, real delay, real carrier,
                                             real next_delay, real next_carrier, bit upper_bins);
    guard_case_t item;
    item.cfg = cfg;
    item.next_cfg = next_cfg;
    item.gap = gap;
    item.delay = delay;
    item.carrier = carrier;
    item.next_delay = next_delay;
    item.next_carrier = next_carrier;
    item.upper_bins = upper_bins;
    return item;
  endfunction

  // RUN is cleared 20 cycles into the guard of a frame and set again gap
  // cycles after that write ends, before the frame's record is formed.
  // The record must leave after the start, ahead of the new run's, and
  // the new run must start from the pending setting (0, 0).
  task automatic guard_restart(guard_case_t item);
    crx_config_t cfg;
    crx_config_t next_cfg;
    int frame;
    int first;
    longint guard_cycle;
    longint written;
    longint stop_cycle;
    longint start_cycle;
    frame_result_t expected;
    port_record_t late;
    logic [31:0] value;
    string what;

    cfg = item.cfg;
    next_cfg = item.next_cfg;
    what = $sformatf("N = %0d then %0d, LOOP %0d, RUN set %0d cycles after it was cleared", symbol_points(cfg),
                     symbol_points(next_cfg), cfg.loop_enable, item.gap);
    begin_in_line(cfg, item.delay, item.carrier);

    // Stop in the guard of a frame whose symbols are complete
    frame = guard_frame(cfg, 30);
    guard_cycle = tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg);
    wait_until_cycle(guard_cycle + 20);
    if (!tracker.result(frame, expected)) begin
      fail($sformatf("frame %0d cannot be reproduced before the stop (%s)", frame, what));
      return;
    end
    if (item.upper_bins && (expected.up.bin < symbol_points(cfg) / 2 || expected.down.bin < symbol_points(cfg) / 2)) begin
      fail($sformatf("frame %0d has its peaks in bins %0d and %0d, not at negative beats (%s)", frame,
                     expected.up.bin, expected.down.bin, what));
      return;
    end
    written = core_cycle;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    stop_cycle = core_cycle;
    tracker.epoch_stop(core_cycle, drain_cycles(cfg), written);
    wait_cycles(item.gap);

    // New run
    transmit(next_cfg, tau_for(next_cfg, item.next_delay), item.next_carrier, AMPLITUDE, SIGMA);
    start_in_line(next_cfg);
    start_cycle = core_cycle;
    tracker.skip_until = 0;
    $display("bench: %s: the stop write ended %0d cycles into the guard of frame %0d, the start write %0d cycles",
             what, stop_cycle - guard_cycle, frame, start_cycle - guard_cycle);
    if (tracker.owed.size() != 1 || tracker.owed_frames[0] != frame) begin
      fail($sformatf("the record of frame %0d left before the new run started, so the case was not reached (%s)", frame, what));
      return;
    end

    // Record of the stopped frame, then the peak registers
    first = tracker.late_records.size();
    while (tracker.late_records.size() == first) begin
      @(posedge clk_core);
      if (failed)
        return;
      if (core_cycle > start_cycle + 2000) begin
        fail($sformatf("the record of frame %0d, stopped in its guard, never came; OVERFLOW and the drop count are not read (%s)",
                       frame, what));
        return;
      end
    end
    late = tracker.late_records[$];
    $display("bench: record of frame %0d rose %0d cycles after the start write ended: %s", frame,
             late.rise_cycle - start_cycle, record_text(late.data));
    read_register(ADDR_PEAK_UP, value);
    if (value != peak_register(expected, 1'b0))
      fail($sformatf("PEAK_UP after the record of frame %0d: got %08h, expected %08h (%s)", frame, value,
                     peak_register(expected, 1'b0), what));
    read_register(ADDR_PEAK_DOWN, value);
    if (value != peak_register(expected, 1'b1))
      fail($sformatf("PEAK_DOWN after the record of frame %0d: got %08h, expected %08h (%s)", frame, value,
                     peak_register(expected, 1'b1), what));

    // New run from frame 1, and no drop
    peak_poll = 1'b1;
    wait_checked(3, next_cfg);
    stop_polling();
    expect_status(32'hFFFF_0002, 32'h0000_0000, $sformatf("no record dropped across the restart (%s)", what));
  endtask

  // RUN is cleared inside an up-chirp and set again 40 cycles after the
  // symbol's end. Group A still transforms the stopped up-chirp when the
  // new frame 0 begins, so frame 0 pairs that result with its own
  // down-chirp. Its record is not compared, and it must move no setting,
  // so the model runs frame 0 with the loop held.
  task automatic up_chirp_restart(crx_config_t cfg);
    int frame;
    longint up_end;

    begin_in_line(cfg, 2.5, -1.4);
    frame = tracker.next_frame + 1;
    wait_frame(frame - 1, cfg);
    up_end = tracker.future_frame_cycle(frame) + 2 * symbol_points(cfg);
    if (core_cycle > up_end - 100) begin
      fail($sformatf("record of frame %0d came too late to stop the receiver inside the up-chirp of frame %0d", frame - 1, frame));
      return;
    end
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    tracker.epoch_stop(core_cycle, 0);
    wait_until_cycle(up_end + 40);

    transmit(cfg, tau_for(cfg, -3.0), 1.7, AMPLITUDE, SIGMA);
    start_in_line(cfg);
    tracker.base.held_frames = 1;
    tracker.skip_until = 0;
    $display("bench: receiver stopped in the up-chirp of frame %0d and started again %0d cycles after it ended, LOOP %0d",
             frame, core_cycle - up_end, cfg.loop_enable);
    peak_poll = 1'b1;
    wait_checked(3, cfg);
    stop_polling();
    expect_status(32'hFFFF_0002, 32'h0000_0000, "no record dropped across the restart in an up-chirp");
  endtask

  // Cases of restart_record, then those of restart_size, numbered from 1
  // for +case
  task automatic run_restarts(bit record_cases, bit size_cases);
    crx_config_t cfg;
    crx_config_t longer;
    guard_case_t cases[$];

    if (record_cases) begin
      // N = 64, records about 140 cycles after the last sample
      cfg = make_config(1'b1, 200, 1'b1, 1, 1);
      cases.push_back(guard_case(cfg, cfg, 20, 3.0, 1.3, -2.0, 0.8, 1'b0));
      cases.push_back(guard_case(cfg, cfg, 60, -2.5, 0.9, 1.5, -1.1, 1'b0));
      cfg.loop_enable = 1'b0;
      cases.push_back(guard_case(cfg, cfg, 40, 2.0, -0.7, -1.0, 0.6, 1'b0));

      // N = 256, records about 357 cycles after the last sample
      cfg = make_config(1'b0, 200, 1'b1, 1, 1);
      cases.push_back(guard_case(cfg, cfg, 20, 3.0, 1.3, -2.0, 0.8, 1'b0));
      cases.push_back(guard_case(cfg, cfg, 280, -2.5, 0.9, 1.5, -1.1, 1'b0));
      cfg.loop_enable = 1'b0;
      cases.push_back(guard_case(cfg, cfg, 150, 2.0, -0.7, -1.0, 0.6, 1'b0));
    end

    // Negative beats at N = 64, read as signed after SHORT is cleared
    if (size_cases) begin
      cfg = make_config(1'b1, 200, 1'b1, 3, 3);
      longer = cfg;
      longer.short_size = 1'b0;
      cases.push_back(guard_case(cfg, longer, 20, 2.0, -12.3, -1.5, 0.7, 1'b1));
    end

    foreach (cases[c]) begin
      if (case_wanted(c + 1))
        guard_restart(cases[c]);
      if (failed)
        return;
    end
    if (size_cases && case_wanted(cases.size() + 1))
      up_chirp_restart(make_config(1'b0, 0, 1'b1, 1, 1));
  endtask

  // RUN is cleared in a guard, then set, cleared and set again while the
  // ADC side is held in reset, so that no frame starts in between. The
  // stopped frame's record comes after the second start, and the last run
  // must still start from (0, 0).
  task automatic run_restart_twice();
    crx_config_t cfg;
    int frame;
    longint guard_cycle;
    longint written;
    longint low;

    cfg = make_config(1'b0, 200, 1'b1, 1, 1);
    begin_in_line(cfg, 3.0, 1.3);
    frame = guard_frame(cfg, 30);
    guard_cycle = tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg);
    wait_until_cycle(guard_cycle + 20);
    written = core_cycle;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    tracker.epoch_stop(core_cycle, drain_cycles(cfg), written);
    #(1ns);
    rst_adc_n = 1'b0;
    wait_cycles(12);

    low = stimulus.count();
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    tracker.epoch_start(cfg, low - 2, stimulus.count() + 40);
    written = core_cycle;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    tracker.epoch_stop(core_cycle, drain_cycles(cfg), written);
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    $display("bench: RUN set, cleared and set again by %0d cycles into the guard of frame %0d, the ADC side in reset",
             core_cycle - guard_cycle, frame);
    wait_until_cycle(guard_cycle + 500);
    if (tracker.owed.size() != 0) begin
      fail($sformatf("the record of frame %0d did not come while the ADC side was in reset", frame));
      return;
    end
    $display("bench: record of frame %0d: %s", frame, record_text(tracker.late_records[$].data));

    #(1ns);
    rst_adc_n = 1'b1;
    transmit(cfg, tau_for(cfg, -2.0), 0.8, AMPLITUDE, SIGMA);
    place_transmitter(12);
    tracker.epoch_start(cfg, stimulus.count() - 2, stimulus.count() + 80);
    tracker.skip_until = 0;
    running = 1'b1;
    running_cfg = cfg;
    wait_checked(3, cfg);
    expect_status(32'hFFFF_0002, 32'h0000_0000, "no record dropped across the restarts");
  endtask
