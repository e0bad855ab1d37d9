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
    int          stop_delay;
    int          gap;
    real         delay;
    real         carrier;
    real         next_delay;
    real         next_carrier;
    bit          upper_bins;
  } guard_case_t;

  function automatic guard_case_t guard_case(crx_config_t cfg, crx_config_t next_cfg, int stop_delay, int gap, real delay,
                                             real carrier, real next_delay, real next_carrier, bit upper_bins);
    guard_case_t item;
    item.cfg = cfg;
    item.next_cfg = next_cfg;
    item.stop_delay = stop_delay;
    item.gap = gap;
    item.delay = delay;
    item.carrier = carrier;
    item.next_delay = next_delay;
    item.next_carrier = next_carrier;
    item.upper_bins = upper_bins;
    return item;
  endfunction

  // Record of a stopped frame after the new run's start
  task automatic wait_late_record(int frame, longint start_cycle, string what);
    int first;
    first = tracker.late_records.size();
    while (tracker.late_records.size() == first) begin
      @(posedge clk_core);
      if (failed)
        return;
      if (core_cycle > start_cycle + 2000) begin
        fail($sformatf("the record of frame %0d of the stopped run never came; OVERFLOW and the drop count are not read (%s)",
                       frame, what));
        return;
      end
    end
    $display("bench: record of frame %0d rose %0d cycles after the start write ended and %0d after its last down-chirp word at adc_data: %s",
             frame, tracker.late_records[$].rise_cycle - start_cycle, tracker.late_latencies[$],
             record_text(tracker.late_records[$].data));
  endtask

  // Peak registers after that record. A frame cut short can match its
  // record at several cut points, and its peaks must match one of them.
  task automatic expect_late_peaks(int frame, string what);
    logic [31:0] up;
    logic [31:0] down;
    frame_result_t choices[$];
    choices = tracker.late_matches;
    read_register(ADDR_PEAK_UP, up);
    read_register(ADDR_PEAK_DOWN, down);
    foreach (choices[m])
      if (up == peak_register(choices[m], 1'b0) && down == peak_register(choices[m], 1'b1))
        return;
    if (up != peak_register(choices[0], 1'b0))
      fail($sformatf("PEAK_UP after the record of frame %0d: got %08h, expected %08h (%s)", frame, up,
                     peak_register(choices[0], 1'b0), what));
    else
      fail($sformatf("PEAK_DOWN after the record of frame %0d: got %08h, expected %08h%s (%s)", frame, down,
                     peak_register(choices[0], 1'b1),
                     choices.size() > 1 ? $sformatf(" or one of %0d more cut points", choices.size() - 1) : "", what));
  endtask

  // New run from frame 0, and no drop
  task automatic expect_new_run(crx_config_t cfg, string what);
    peak_poll = 1'b1;
    wait_checked(3, cfg);
    stop_polling();
    if (failed)
      return;
    $display("bench: frame 0 of the new run started %0d cycles after the stopped run's last symbol ended (%s)",
             tracker.last_wait, what);
    expect_status(32'hFFFF_0002, 32'h0000_0000, $sformatf("no record dropped across the restart (%s)", what));
  endtask

  // RUN is cleared stop_delay cycles into the guard of a frame and set
  // again gap cycles after that write ends, before the frame's record is
  // formed. The record must leave after the start, ahead of the new
  // run's, and the new run must start from the pending setting (0, 0).
  task automatic guard_restart(guard_case_t item);
    crx_config_t cfg;
    crx_config_t next_cfg;
    int frame;
    longint guard_cycle;
    longint written;
    longint stop_cycle;
    longint start_cycle;
    frame_result_t expected;
    string what;

    cfg = item.cfg;
    next_cfg = item.next_cfg;
    what = $sformatf("N = %0d then %0d, LOOP %0d, RUN cleared %0d cycles into a guard and set %0d cycles after that",
                     symbol_points(cfg), symbol_points(next_cfg), cfg.loop_enable, item.stop_delay, item.gap);
    begin_in_line(cfg, item.delay, item.carrier);

    // Stop in the guard of a frame whose symbols are complete
    frame = guard_frame(cfg, 30);
    guard_cycle = tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg);
    wait_until_cycle(guard_cycle + item.stop_delay);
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
    $display("bench: %s: the stop write ended %0d cycles into the guard of frame %0d, the start write %0d cycles",
             what, stop_cycle - guard_cycle, frame, start_cycle - guard_cycle);
    if (tracker.owed.size() != 1 || tracker.owed_frames[0] != frame) begin
      fail($sformatf("the record of frame %0d left before the new run started, so the case was not reached (%s)", frame, what));
      return;
    end

    wait_late_record(frame, start_cycle, what);
    if (failed)
      return;
    expect_late_peaks(frame, what);
    expect_new_run(next_cfg, what);
  endtask

  // RUN is cleared lead cycles before the end of a down-chirp, so that the
  // core takes it inside that symbol, and set again before the symbol's
  // timing ends. The cut frame's record must leave after the start with
  // the restart flag and hold, and the new run must start from (0, 0).
  task automatic cut_restart(crx_config_t cfg, int lead, real delay, real carrier, real next_delay, real next_carrier);
    int frame;
    longint down_end;
    longint written;
    longint stop_cycle;
    longint start_cycle;
    longint first_word;
    frame_result_t choices[$];
    frame_result_t value;
    logic [63:0] late;
    string what;

    what = $sformatf("N = %0d, LOOP %0d, RUN cleared %0d cycles before the end of a down-chirp and set again at once",
                     symbol_points(cfg), cfg.loop_enable, lead);
    begin_in_line(cfg, delay, carrier);

    frame = tracker.next_frame;
    while (tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg) - lead < core_cycle + 10)
      frame++;
    down_end = tracker.future_frame_cycle(frame) + 4 * symbol_points(cfg);
    void'(tracker.result(frame - 1, value));
    wait_until_cycle(down_end - lead);
    written = core_cycle;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, 1'b0, 1'b0, 1'b0));
    stop_cycle = core_cycle;
    tracker.epoch_stop(core_cycle, drain_cycles(cfg), written);

    // Every word from a few cycles before the write on may be the first lost
    first_word = stimulus.count() - 1;
    while (first_word > 0 && stimulus.drive_cycles[first_word - 1] >= written - FIFO_ESTIMATE - 4)
      first_word--;
    tracker.cut_results(frame, first_word, stimulus.count() - 1, choices);
    if (failed)
      return;
    tracker.expect_cut(frame, choices);

    transmit(cfg, tau_for(cfg, next_delay), next_carrier, AMPLITUDE, SIGMA);
    start_in_line(cfg);
    start_cycle = core_cycle;
    $display("bench: %s: the stop write ended %0d cycles before the end of the down-chirp of frame %0d, the start write %0d cycles (%0d cut points)",
             what, down_end - stop_cycle, frame, down_end - start_cycle, choices.size());
    if (start_cycle >= down_end) begin
      fail($sformatf("RUN was set again after the down-chirp of frame %0d ended, so the case was not reached (%s)", frame, what));
      return;
    end

    wait_late_record(frame, start_cycle, what);
    if (failed)
      return;
    late = tracker.late_records[$].data;
    if (!late[61] || !late[62])
      fail($sformatf("record of frame %0d, cut short in its down-chirp, has restart %0d and hold %0d (%s)", frame, late[61],
                     late[62], what));
    expect_late_peaks(frame, what);
    expect_new_run(cfg, what);
  endtask

  // RUN is cleared inside an up-chirp and set again 40 cycles after the
  // symbol's end, while group A still transforms the stopped up-chirp.
  // That result must pair with nothing, so frame 0 waits for the drain and
  // the new run matches the model from frame 0 on, its correction included.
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
    $display("bench: receiver stopped in the up-chirp of frame %0d and started again %0d cycles after it ended, LOOP %0d",
             frame, core_cycle - up_end, cfg.loop_enable);
    expect_new_run(cfg, "restart in an up-chirp");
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
      cases.push_back(guard_case(cfg, cfg, 20, 20, 3.0, 1.3, -2.0, 0.8, 1'b0));
      cases.push_back(guard_case(cfg, cfg, 20, 60, -2.5, 0.9, 1.5, -1.1, 1'b0));
      cfg.loop_enable = 1'b0;
      cases.push_back(guard_case(cfg, cfg, 20, 40, 2.0, -0.7, -1.0, 0.6, 1'b0));

      // N = 256, records about 357 cycles after the last sample
      cfg = make_config(1'b0, 200, 1'b1, 1, 1);
      cases.push_back(guard_case(cfg, cfg, 20, 20, 3.0, 1.3, -2.0, 0.8, 1'b0));
      cases.push_back(guard_case(cfg, cfg, 20, 280, -2.5, 0.9, 1.5, -1.1, 1'b0));
      cfg.loop_enable = 1'b0;
      cases.push_back(guard_case(cfg, cfg, 20, 150, 2.0, -0.7, -1.0, 0.6, 1'b0));
    end

    // Negative beats at N = 64, read as signed after SHORT is cleared
    if (size_cases) begin
      cfg = make_config(1'b1, 200, 1'b1, 3, 3);
      longer = cfg;
      longer.short_size = 1'b0;
      cases.push_back(guard_case(cfg, longer, 20, 20, 2.0, -12.3, -1.5, 0.7, 1'b1));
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

  // RUN cleared early in a guard and set again at once, with and without
  // a change of SHORT. At 256 points the stopped frame's down-chirp is
  // still being transformed when a 64-point run could capture and
  // transform its first up-chirp.
  task automatic run_restart_early();
    crx_config_t long_cfg;
    crx_config_t short_cfg;
    crx_config_t shortened;
    crx_config_t lengthened;
    guard_case_t cases[$];

    // Only CTRL is written between the runs, so RATE stays
    long_cfg = make_config(1'b0, 200, 1'b1, 1, 1);
    shortened = long_cfg;
    shortened.short_size = 1'b1;
    short_cfg = make_config(1'b1, 200, 1'b1, 1, 1);
    lengthened = short_cfg;
    lengthened.short_size = 1'b0;
    cases.push_back(guard_case(long_cfg, shortened, 1, 0, 3.0, 1.3, -2.0, 0.8, 1'b0));
    cases.push_back(guard_case(long_cfg, shortened, 40, 0, -2.5, 0.9, 1.5, -1.1, 1'b0));
    cases.push_back(guard_case(short_cfg, lengthened, 1, 0, 2.5, -0.6, -1.5, 0.7, 1'b0));
    cases.push_back(guard_case(long_cfg, long_cfg, 1, 0, -2.0, 1.1, 2.5, -0.9, 1'b0));
    cases.push_back(guard_case(short_cfg, short_cfg, 1, 0, 1.5, 0.8, -2.5, -0.4, 1'b0));
    foreach (cases[c]) begin
      if (case_wanted(c + 1))
        guard_restart(cases[c]);
      if (failed)
        return;
    end
  endtask

  // RUN cleared 50 to 80 cycles before the end of a down-chirp and set
  // again at once, at both sizes
  task automatic run_restart_cut();
    if (case_wanted(1))
      cut_restart(make_config(1'b0, 200, 1'b1, 1, 1), 65, 3.0, 1.3, -2.0, 0.8);
    if (!failed && case_wanted(2))
      cut_restart(make_config(1'b1, 200, 1'b1, 1, 1), 60, -2.5, 0.9, 1.5, -1.1);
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
    running = 1'b1;
    running_cfg = cfg;
    wait_checked(3, cfg);
    expect_status(32'hFFFF_0002, 32'h0000_0000, "no record dropped across the restarts");
  endtask
