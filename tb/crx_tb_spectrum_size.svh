// Spectrum readout across a change of CTRL.SHORT

  localparam int SIZE_GUARD = 200;

  // RUN cleared in the guard of a frame, so that this frame is the last
  // completed pair of the run. The receiver is left to finish its records.
  task automatic stop_in_guard(bit freeze, output int last);
    crx_config_t cfg;
    longint guard_start;
    int length;

    cfg = running_cfg;
    length = 4 * symbol_points(cfg);
    stop_polling();
    last = tracker.next_frame;
    while (tracker.future_frame_cycle(last) + length + 60 < core_cycle + 10)
      last++;
    guard_start = tracker.future_frame_cycle(last) + length;
    wait_until_cycle(guard_start + 60);
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, freeze, 1'b0, 1'b0));
    if (core_cycle > guard_start + cfg.guard - 20)
      fail($sformatf("the RUN write ended in cycle %0d, past the guard of frame %0d (cycles %0d to %0d)",
                     core_cycle, last, guard_start, guard_start + cfg.guard));
    tracker.epoch_stop(core_cycle, length + 400);
    running = 1'b0;
    wait_cycles(length + 400);
    tracker.epoch_idle();
    if (tracker.next_frame != last + 1)
      fail($sformatf("the receiver stopped in the guard of frame %0d, but the last record is of frame %0d",
                     last, tracker.next_frame - 1));
  endtask

  // SHORT written with RUN clear, then the receiver started with it
  task automatic start_resized(crx_config_t cfg, bit freeze, output longint write_start);
    longint low;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b0, freeze, 1'b0, 1'b0));
    write_register(ADDR_RATE, 32'(cfg.rate));
    place_transmitter(30);
    low = stimulus.count();
    write_start = core_cycle;
    write_register(ADDR_CTRL, ctrl_value(cfg, 1'b1, freeze, 1'b0, 1'b0));
    tracker.epoch_start(cfg, low - 2, stimulus.count() + 40);
    running = 1'b1;
    running_cfg = cfg;
    $display("bench: SHORT %0d, FREEZE %0d, RUN written in cycles %0d to %0d", cfg.short_size, freeze, write_start, core_cycle);
  endtask

  // Read of a spectrum of an earlier run, bin modulo that spectrum's size
  task automatic read_shown(crx_candidate source, int frame, bit down, int bin, string what);
    logic [11:0] address;
    logic [31:0] value;
    point_t spectrum[];
    string name;
    string match;

    if (down)
      name = "SPECTRUM_DOWN";
    else
      name = "SPECTRUM_UP";
    address = (down ? ADDR_SPECTRUM_DOWN : ADDR_SPECTRUM_UP) + 12'(4 * bin);
    read_register(address, value);
    if (!source.feed(frame + 1, stimulus)) begin
      fail($sformatf("frame %0d of the earlier run cannot be reproduced", frame));
      return;
    end
    spectrum = down ? source.model.results[frame].down_spectrum : source.model.results[frame].up_spectrum;
    if (value == spectrum[bin % spectrum.size()])
      return;

    match = "no bin";
    foreach (spectrum[k])
      if (spectrum[k] == value) begin
        match = $sformatf("bin %0d", k);
        break;
      end
    fail($sformatf("%s: %s at 0x%03h reads %08h, expected %08h (bin %0d of the %0d-point spectrum of frame %0d); %s holds %08h",
                   what, name, address, value, spectrum[bin % spectrum.size()], bin % spectrum.size(),
                   spectrum.size(), frame, match, value));
  endtask

  // The new run's first transform of a group cannot end before its symbol
  // has been captured, 2N (up) or 4N (down) cycles after RUN rose
  task automatic check_before_transform(longint write_start, int symbols, string what);
    longint limit;
    limit = write_start + longint'(2 * symbols * symbol_points(running_cfg));
    if (core_cycle >= limit)
      fail($sformatf("%s ended in cycle %0d, when the new run's transform could have ended (from cycle %0d)",
                     what, core_cycle, limit));
    else
      $display("bench: %s ended in cycle %0d, %0d cycles before the new run's transform could end", what, core_cycle,
               limit - core_cycle);
  endtask

  // Reads of a frozen pair at k, k + 64, k + 128 and k + 192
  task automatic read_frozen_pair(crx_candidate source, int frame, string what);
    int bin_list[$];
    bin_list = '{0, 9, 63, source.model.results[frame].up.bin % 64, source.model.results[frame].down.bin % 64};
    foreach (bin_list[b])
      for (int offset = 0; offset < 256; offset += 64) begin
        read_shown(source, frame, 1'b0, bin_list[b] + offset, what);
        read_shown(source, frame, 1'b1, bin_list[b] + offset, what);
        if (failed)
          return;
      end
  endtask

  task automatic run_spectrum_size();
    crx_config_t long_cfg;
    crx_config_t short_cfg;
    crx_candidate source;
    longint write_start;
    int last;
    int frozen;

    long_cfg = make_config(1'b0, SIZE_GUARD, 1'b0, 1, 1);
    short_cfg = make_config(1'b1, SIZE_GUARD, 1'b0, 1, 1);
    stop_polling();
    end_run(1'b0, 1'b0);

    // 256 points
    transmit(long_cfg, 6.0, 1.3, AMPLITUDE, SIGMA);
    peak_poll = 1'b1;
    begin_run(long_cfg, 1'b0, 1'b0);
    wait_checked(2, long_cfg);
    stop_in_guard(1'b0, last);
    source = tracker.best();

    // 64 points, window still on the last 256-point pair
    transmit(short_cfg, 3.0, -0.6, AMPLITUDE, SIGMA);
    start_resized(short_cfg, 1'b0, write_start);
    read_shown(source, last, 1'b0, 138, "256 to 64 points");
    check_before_transform(write_start, 1, "SPECTRUM_UP read after the change to 64 points");
    read_shown(source, last, 1'b1, 10, "256 to 64 points");
    check_before_transform(write_start, 2, "SPECTRUM_DOWN read after the change to 64 points");
    if (failed)
      return;
    peak_poll = 1'b1;
    wait_checked(2, short_cfg);
    stop_in_guard(1'b0, last);
    source = tracker.best();

    // 256 points, window still on the last 64-point pair
    transmit(long_cfg, 5.0, 2.1, AMPLITUDE, SIGMA);
    start_resized(long_cfg, 1'b0, write_start);
    read_shown(source, last, 1'b0, 74, "64 to 256 points");
    check_before_transform(write_start, 1, "SPECTRUM_UP read after the change to 256 points");
    read_shown(source, last, 1'b1, 202, "64 to 256 points");
    check_before_transform(write_start, 2, "SPECTRUM_DOWN read after the change to 256 points");
    if (failed)
      return;
    peak_poll = 1'b1;
    wait_checked(2, long_cfg);

    // Pair frozen at 256 points, held through a 64-point run
    stop_polling();
    @(record_taken);
    frozen = tracker.next_frame - 1;
    write_register(ADDR_CTRL, ctrl_value(long_cfg, 1'b1, 1'b1, 1'b0, 1'b0));
    stop_in_guard(1'b1, last);
    source = tracker.best();
    transmit(short_cfg, 7.0, 0.9, AMPLITUDE, SIGMA);
    start_resized(short_cfg, 1'b1, write_start);
    read_shown(source, frozen, 1'b0, 200, "frozen 256-point pair, new run at 64 points");
    peak_poll = 1'b1;
    wait_checked(2, short_cfg);
    stop_polling();
    read_frozen_pair(source, frozen, "frozen 256-point pair after 64-point transforms");
    if (failed)
      return;
    $display("bench: frame %0d of the 256-point run stayed frozen through frame %0d of the 64-point run", frozen,
             tracker.next_frame - 1);

    // Pair frozen at 64 points, held through a 256-point run
    write_register(ADDR_CTRL, ctrl_value(short_cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    @(record_taken);
    frozen = tracker.next_frame - 1;
    write_register(ADDR_CTRL, ctrl_value(short_cfg, 1'b1, 1'b1, 1'b0, 1'b0));
    stop_in_guard(1'b1, last);
    source = tracker.best();
    transmit(long_cfg, 4.0, -1.7, AMPLITUDE, SIGMA);
    start_resized(long_cfg, 1'b1, write_start);
    read_shown(source, frozen, 1'b1, 100, "frozen 64-point pair, new run at 256 points");
    peak_poll = 1'b1;
    wait_checked(2, long_cfg);
    stop_polling();
    read_frozen_pair(source, frozen, "frozen 64-point pair after 256-point transforms");
    if (failed)
      return;
    $display("bench: frame %0d of the 64-point run stayed frozen through frame %0d of the 256-point run", frozen,
             tracker.next_frame - 1);

    write_register(ADDR_CTRL, ctrl_value(long_cfg, 1'b1, 1'b0, 1'b0, 1'b0));
    peak_poll = 1'b1;
    wait_checked(1, long_cfg);
  endtask
