// Stimulus, expected records and checks of the crx testbench
package crx_tb_pkg;
  import crx_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_GUARD = 12'h004;
  localparam logic [11:0] ADDR_RATE = 12'h008;
  localparam logic [11:0] ADDR_START_UP = 12'h00C;
  localparam logic [11:0] ADDR_START_DOWN = 12'h010;
  localparam logic [11:0] ADDR_WEAK = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_CLEAR = 12'h024;
  localparam logic [11:0] ADDR_PEAK_UP = 12'h028;
  localparam logic [11:0] ADDR_PEAK_DOWN = 12'h02C;
  localparam logic [11:0] ADDR_FIFO = 12'h030;
  localparam logic [11:0] ADDR_SPECTRUM_UP = 12'h800;
  localparam logic [11:0] ADDR_SPECTRUM_DOWN = 12'hC00;

  localparam logic [31:0] WEAK_RESET = 32'h0000_0040;

  // Core cycles from a word at adc_data to its delivery by the FIFO, as
  // an estimate. It only places configuration changes in the model, which
  // the runs make far from the cycles where they are taken.
  localparam int FIFO_ESTIMATE = 8;

  // Correction latency given to the model. With G = 0 or G >= 480, the
  // only guards used, any value up to 480 at N = 256 and up to 256 at
  // N = 64 gives the frames that the schedule requires (f + 2 and f + 1).
  localparam int MODEL_LATENCY = 354;
  localparam int MODEL_LATENCY_SHORT = 200;

  // Record latency of the frame schedule, which also bounds the wait of a
  // start for the stopped run to drain
  localparam int RECORD_LATENCY = 356;
  localparam int RECORD_LATENCY_SHORT = 139;

  // Words between a RUN write and the earliest frame 0 that the search allows
  localparam int START_MARGIN = 40;

  bit failed;
  bit quiet;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    if (!quiet && !failed)
      $display("%s", text);
  endfunction

  // APB transfer outcome
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          cycles;
  } apb_result_t;

  // Record as taken at the port
  typedef struct {
    logic [63:0] data;
    longint      taken_cycle;
    longint      rise_cycle;
    int          frame;
    int          epoch;
  } port_record_t;

  // Transmitted signal from start_word on, its frame 0 starting at origin_word
  typedef struct {
    longint      start_word;
    longint      origin_word;
    crx_config_t cfg;
    real         tau;
    real         carrier;
    real         amplitude;
    real         sigma;
  } segment_t;

  // Model cycle to ADC word, from from_cycle on
  typedef struct {
    longint from_cycle;
    bit     gap;
    longint offset;
  } mapping_t;

  // Live configuration change, by the core cycle of its APB write
  typedef struct {
    longint      core_cycle;
    crx_config_t cfg;
  } update_t;

  function automatic logic [31:0] ctrl_value(crx_config_t cfg, bit run, bit freeze, bit irq_record, bit irq_overflow);
    logic [31:0] value;
    value = '0;
    value[0] = run;
    value[1] = cfg.loop_enable;
    value[2] = freeze;
    value[3] = cfg.short_size;
    value[6:4] = cfg.delay_shift;
    value[10:8] = cfg.carrier_shift;
    value[16] = irq_record;
    value[17] = irq_overflow;
    return value;
  endfunction

  function automatic int frame_words(crx_config_t cfg);
    return 4 * symbol_points(cfg) + cfg.guard;
  endfunction

  function automatic string record_text(logic [63:0] word);
    return $sformatf("delay %0d carrier %0d up_bin %0d down_bin %0d seq %0d weak %0d restart %0d hold %0d top %0d",
                     $signed(word[19:0]), $signed(word[39:20]), word[47:40], word[55:48], word[59:56],
                     word[60], word[61], word[62], word[63]);
  endfunction

  function automatic string peak_text(interp_t peak);
    return $sformatf("bin %0d M0 %0d Mm %0d Mp %0d den %0d frac %0d peak %0d weak %0d",
                     peak.bin, peak.M0, peak.Mm, peak.Mp, peak.den, peak.frac, peak.peak, peak.weak_flag);
  endfunction

  function automatic logic [31:0] peak_register(frame_result_t result, bit down);
    interp_t peak;
    logic [31:0] value;
    peak = down ? result.down : result.up;
    value = '0;
    value[7:0] = 8'(peak.bin);
    value[11:8] = 4'(result.sequence_number);
    value[12] = peak.weak_flag;
    value[31:16] = peak.M0;
    return value;
  endfunction

  // ADC word stream and its log
  class crx_stimulus;
    segment_t    segments[$];
    logic [63:0] words[$];
    longint      drive_cycles[$];
    int unsigned noise_seed;

    function new(int unsigned seed);
      noise_seed = seed | 32'h1;
    endfunction

    function longint count();
      return longint'(words.size());
    endfunction

    // A segment takes effect from its start word on and replaces any later one.
    function void add_segment(segment_t segment);
      if (segment.start_word < count())
        fail($sformatf("stimulus segment at word %0d, but %0d words were already driven", segment.start_word, count()));
      while (segments.size() > 0 && segments[$].start_word >= segment.start_word)
        void'(segments.pop_back());
      segments.push_back(segment);
    endfunction

    function logic [63:0] next_word(longint core_cycle);
      longint index;
      longint length;
      longint position;
      logic [63:0] value;
      int chosen;

      index = count();
      chosen = -1;
      for (int s = segments.size() - 1; s >= 0; s--) begin
        if (segments[s].start_word <= index) begin
          chosen = s;
          break;
        end
      end

      value = '0;
      if (chosen >= 0) begin
        length = longint'(frame_words(segments[chosen].cfg));
        position = (index - segments[chosen].origin_word) % length;
        if (position < 0)
          position += length;
        if (segments[chosen].amplitude != 0.0)
          value = tx_word(segments[chosen].cfg, int'(4 * position), segments[chosen].tau,
                          segments[chosen].carrier, segments[chosen].amplitude);
        if (segments[chosen].sigma != 0.0)
          value = add_noise(value, segments[chosen].sigma, noise_seed);
      end

      words.push_back(value);
      drive_cycles.push_back(core_cycle);
      return value;
    endfunction
  endclass

  // One alignment hypothesis: a model and the words that it is fed
  class crx_candidate;
    crx_stream_model model;
    mapping_t        mapping[$];
    update_t         updates[$];
    longint          core_estimate;
    crx_candidate    checkpoints[$];
    int              checkpoint_frames[$];
    bit              loop_wanted;

    function new(crx_config_t cfg);
      model = new(cfg, cfg.short_size ? MODEL_LATENCY_SHORT : MODEL_LATENCY);
      core_estimate = 0;
      loop_wanted = cfg.loop_enable;
    endfunction

    function crx_candidate copy();
      crx_candidate twin;
      twin = new this;
      twin.model = new model;
      return twin;
    endfunction

    // State right after the last down-chirp word of a frame
    function crx_candidate checkpoint_after(int frame);
      foreach (checkpoint_frames[c]) begin
        if (checkpoint_frames[c] == frame)
          return checkpoints[c].copy();
      end
      return null;
    endfunction

    function longint offset();
      if (mapping.size() == 0)
        return 0;
      return mapping[$].offset;
    endfunction

    // ADC word of a model cycle, or -1 in a gap
    function longint word_index(longint cycle);
      for (int m = mapping.size() - 1; m >= 0; m--) begin
        if (mapping[m].from_cycle <= cycle)
          return mapping[m].gap ? -1 : cycle + mapping[m].offset;
      end
      return -1;
    endfunction

    // Feeds the model until it has finished the given number of frames.
    // Returns 0 when a word that it needs has not been driven yet.
    function bit feed(int frames, crx_stimulus stimulus);
      longint cycle;
      longint index;
      int finished;
      crx_candidate mark;
      while (model.results.size() < frames) begin
        cycle = model.cycles();
        index = word_index(cycle);
        if (index >= stimulus.count())
          return 0;
        if (index >= 0)
          core_estimate = stimulus.drive_cycles[index] + FIFO_ESTIMATE;
        else
          core_estimate++;
        while (updates.size() > 0 && updates[0].core_cycle <= core_estimate) begin
          model.set_config(updates[0].cfg);
          loop_wanted = updates[0].cfg.loop_enable;
          void'(updates.pop_front());
        end
        model.cfg.loop_enable = loop_wanted;
        finished = model.results.size();
        if (index >= 0)
          model.word(stimulus.words[index], 1'b1);
        else
          model.word('0, 1'b0);
        if (model.results.size() > finished) begin
          mark = copy();
          mark.checkpoints.delete();
          mark.checkpoint_frames.delete();
          checkpoints.push_back(mark);
          checkpoint_frames.push_back(finished);
          if (checkpoints.size() > 4) begin
            void'(checkpoints.pop_front());
            void'(checkpoint_frames.pop_front());
          end
        end
      end
      return 1;
    endfunction
  endclass

  // Spectrum read, checked once the model has the frames that it may show
  class crx_spectrum_read;
    crx_candidate source;
    int           first_frame;
    int           points;
    bit           down;
    int           bin;
    logic [31:0]  value;
    int           low;
    int           high;
    int           floor;
  endclass

  typedef enum {TRACK_IDLE, TRACK_SEARCH, TRACK_ALIGNED, TRACK_STOPPING} track_state_t;

  // Expected records of the running receiver, with their alignment
  class crx_tracker;
    crx_stimulus    stimulus;
    track_state_t   state;
    crx_config_t    cfg;
    crx_candidate   candidates[$];
    crx_candidate   base;
    update_t        updates[$];

    // Search
    longint window_low;
    longint window_high;
    bit     base_gap;
    longint gap_from;
    longint base_frame_start;
    int     base_frame;
    int     skip_until;
    int     last_flagged;
    bit     restart_allowed;

    // Frames
    int     next_frame;
    int     aligned_from;
    int     expected_drops[$];
    longint stop_cycle;
    longint stop_written;
    longint stop_end_word;
    int     stop_points;
    longint drain_from;
    int     drain_points;
    longint tolerate_until;
    int     epoch;
    longint pending_adc_reset;

    // Stopped run's records still due after the next start, with the
    // results that a frame cut short in its down-chirp may give
    frame_result_t owed[$];
    int            owed_frames[$];
    int            owed_epochs[$];
    longint        owed_words[$];
    bit            owed_cut[$];
    frame_result_t cut_choices[$];
    int            cut_frame;
    longint        cut_word;
    port_record_t  late_records[$];
    frame_result_t late_matches[$];
    int            late_latencies[$];

    // Figures
    int     records_checked;
    int     records_seen;
    int     latency_max;
    int     latency_min;
    int     latency_count;
    longint last_rise;
    longint interval_sum;
    int     interval_count;
    int     latency_limit;
    longint last_offset;
    int     last_wait;
    int     wait_max[2];

    // Deferred peak register and spectrum reads
    logic [31:0]      pending_values[$];
    bit               pending_down[$];
    crx_spectrum_read spectrum_reads[$];
    crx_candidate     spectrum_source;
    int               newest_spectrum[2];
    crx_candidate     retired;
    int               retired_first;
    int               retired_points;

    function new(crx_stimulus source);
      stimulus = source;
      state = TRACK_IDLE;
      latency_max = 0;
      latency_min = 1 << 30;
      latency_count = 0;
      latency_limit = 480;
      records_checked = 0;
      records_seen = 0;
      last_rise = -1;
      interval_sum = 0;
      interval_count = 0;
      restart_allowed = 0;
      tolerate_until = -1;
      newest_spectrum = '{-1, -1};
      epoch = 0;
      last_offset = 0;
      pending_adc_reset = -1;
      stop_end_word = -1;
      drain_from = -1;
      cut_frame = -1;
      last_wait = -1;
      wait_max = '{-1, -1};
    endfunction

    function bit aligned();
      return state == TRACK_ALIGNED || (state == TRACK_STOPPING && candidates.size() > 0);
    endfunction

    // New run of the receiver: frame 0 starts at one of the words low to high
    function void epoch_start(crx_config_t setup, longint low, longint high);
      owe_stopped_records();

      // A start before the stopped run has drained waits for it
      drain_from = -1;
      last_wait = -1;
      if (drain_word() >= 0) begin
        drain_from = stop_end_word;
        drain_points = stop_points;
        if (high < drain_word() + START_MARGIN)
          high = drain_word() + START_MARGIN;
      end
      retire();
      cfg = setup;
      state = TRACK_SEARCH;
      candidates.delete();
      updates.delete();
      pending_values.delete();
      pending_down.delete();
      expected_drops.delete();
      base = new(cfg);
      base_gap = 0;
      gap_from = 0;
      base_frame_start = 0;
      base_frame = 0;
      skip_until = -1;
      last_flagged = -1;
      next_frame = 0;
      aligned_from = 0;
      window_low = low < 0 ? 0 : low;
      window_high = high;
      last_rise = -1;
      pending_adc_reset = -1;
      newest_spectrum = '{-1, -1};
      epoch++;
      note($sformatf("bench: epoch %0d starts, frame 0 expected at words %0d to %0d", epoch, window_low, window_high));
    endfunction

    // A start soon after a stop: the frames of the stopped run that ended
    // before the stop write began and have no record yet still owe one,
    // ahead of the new run's records
    local function void owe_stopped_records();
      frame_result_t value;
      longint last_word;
      if (state != TRACK_STOPPING || !aligned())
        return;
      for (int frame = next_frame; ; frame++) begin
        last_word = frame_word(frame, 1);
        if (last_word < 0 || last_word >= stimulus.count())
          break;
        if (stimulus.drive_cycles[last_word] + FIFO_ESTIMATE >= stop_written)
          break;
        void'(result(frame, value));
        owed.push_back(value);
        owed_frames.push_back(frame);
        owed_epochs.push_back(epoch);
        owed_words.push_back(last_word);
        owed_cut.push_back(1'b0);
        note($sformatf("bench: frame %0d of epoch %0d ended before the stop, its record is still due", frame, epoch));
      end
      if (cut_frame >= 0) begin
        owed.push_back(cut_choices[0]);
        owed_frames.push_back(cut_frame);
        owed_epochs.push_back(epoch);
        owed_words.push_back(cut_word);
        owed_cut.push_back(1'b1);
        note($sformatf("bench: frame %0d of epoch %0d was cut short in its down-chirp, its record is still due", cut_frame, epoch));
        cut_frame = -1;
      end
    endfunction

    // Results of a frame whose down-chirp lost its words from one of the
    // words first to last on, as when the core takes RUN clear in it
    function void cut_results(int frame, longint first, longint last, ref frame_result_t choices[$]);
      crx_candidate start;
      crx_candidate trial;
      mapping_t gap;
      choices.delete();
      start = best() == null ? null : best().checkpoint_after(frame - 1);
      if (start == null) begin
        fail($sformatf("no model state after frame %0d to cut frame %0d from", frame - 1, frame));
        return;
      end
      for (longint word = first; word <= last; word++) begin
        trial = start.copy();
        gap.from_cycle = word - trial.offset();
        gap.gap = 1;
        gap.offset = 0;
        trial.mapping.push_back(gap);
        if (!trial.feed(frame + 1, stimulus))
          continue;
        if (choices.size() == 0 || choices[$].record != trial.model.results[frame].record
            || peak_register(choices[$], 1'b1) != peak_register(trial.model.results[frame], 1'b1))
          choices.push_back(trial.model.results[frame]);
      end
    endfunction

    // The record of a frame cut short is due after the next start, ahead
    // of the new run's. Its last down-chirp word is the nominal one.
    function void expect_cut(int frame, frame_result_t choices[$]);
      cut_frame = frame;
      cut_choices = choices;
      cut_word = future_frame_word(frame) + longint'(4 * symbol_points(cfg)) - 1;
    endfunction

    // The receiver was stopped by a RUN write or a reset of the APB side,
    // the write having begun in cycle written when that is known
    function void epoch_stop(longint core_cycle, longint tolerance, longint written = -1);
      if (state == TRACK_IDLE)
        return;
      state = TRACK_STOPPING;
      stop_cycle = core_cycle;
      stop_written = written < 0 ? core_cycle - 40 : written;
      tolerate_until = core_cycle + tolerance;
      stop_end_word = symbol_end_word(core_cycle);
      stop_points = symbol_points(cfg);
    endfunction

    // Latest word at which a start made now can wait for the stopped run
    // to drain, one record latency after its last symbol, or -1 when it
    // has drained
    function longint drain_word();
      if (state != TRACK_STOPPING || stop_end_word < 0)
        return -1;
      return stop_end_word + (stop_points == 64 ? RECORD_LATENCY_SHORT : RECORD_LATENCY);
    endfunction

    // First word after the symbol timed in a core cycle, or after the
    // down-chirp before it when the cycle falls in a guard
    local function longint symbol_end_word(longint core_cycle);
      int frame;
      int points;
      if (!aligned())
        return -1;
      points = symbol_points(cfg);
      frame = next_frame > 0 ? next_frame - 1 : 0;
      if (future_frame_cycle(frame) < 0 || core_cycle < future_frame_cycle(frame))
        return -1;
      while (future_frame_cycle(frame + 1) <= core_cycle)
        frame++;
      if (core_cycle < future_frame_cycle(frame) + 2 * points)
        return future_frame_word(frame) + longint'(2 * points);
      return future_frame_word(frame) + longint'(4 * points);
    endfunction

    // A reset of the core ends the run at once
    function void epoch_abort();
      owed.delete();
      owed_frames.delete();
      owed_epochs.delete();
      owed_words.delete();
      owed_cut.delete();
      cut_frame = -1;
      retire();
      state = TRACK_IDLE;
      tolerate_until = -1;
      candidates.delete();
    endfunction

    // The last alignment stays available for reads made before it ended
    local function void retire();
      if (best() == null)
        return;
      retired = best();
      retired_first = aligned_from > skip_until + 1 ? aligned_from : skip_until + 1;
      retired_points = symbol_points(cfg);
    endfunction

    function void epoch_idle();
      state = TRACK_IDLE;
    endfunction

    // A reset of the ADC side alone restarts the FIFO with a new offset.
    // The first frame that it touches is flagged, or starts after a gap
    // that fell in a guard, and the search starts again from there.
    function void adc_reset(longint core_cycle);
      if (state == TRACK_ALIGNED)
        pending_adc_reset = core_cycle;
    endfunction

    local function void realign_at(int frame);
      base = candidates[0].checkpoint_after(frame - 1);
      if (base == null) begin
        fail($sformatf("no model state after frame %0d to realign from", frame - 1));
        return;
      end
      window_low = base.offset();
      window_high = window_low;
      base_frame = frame;
      gap_from = base.model.cycles();
      base_frame_start = gap_from + longint'(base.model.results[frame - 1].guard);
      base_gap = 1;
      last_flagged = frame - 1;
      skip_until = frame - 1;
      state = TRACK_SEARCH;
      candidates.delete();
    endfunction

    function void config_change(longint core_cycle, crx_config_t update);
      update_t change;
      change.core_cycle = core_cycle;
      change.cfg = update;
      cfg.guard = update.guard;
      cfg.weak_threshold = update.weak_threshold;
      cfg.loop_enable = update.loop_enable;
      cfg.delay_shift = update.delay_shift;
      cfg.carrier_shift = update.carrier_shift;
      updates.push_back(change);
      foreach (candidates[c])
        candidates[c].updates.push_back(change);
    endfunction

    function crx_candidate best();
      if (candidates.size() == 0)
        return null;
      return candidates[0];
    endfunction

    // Result of an aligned frame, fed as far as the driven words allow
    function bit result(int frame, output frame_result_t value);
      crx_candidate chosen;
      chosen = best();
      if (chosen == null || frame < aligned_from || frame <= skip_until)
        return 0;
      if (!chosen.feed(frame + 1, stimulus))
        return 0;
      value = chosen.model.results[frame];
      return 1;
    endfunction

    // First and last word of an aligned frame at adc_data
    function longint frame_word(int frame, bit last);
      frame_result_t value;
      crx_candidate chosen;
      chosen = best();
      if (!result(frame, value))
        return -1;
      return chosen.word_index(last ? value.last_down_cycle : value.first_cycle);
    endfunction

    // Word at which a future frame starts, from the newest aligned frame
    function longint future_frame_word(int frame);
      frame_result_t value;
      crx_candidate chosen;
      int known;
      chosen = best();
      if (chosen == null || chosen.model.results.size() == 0)
        return -1;
      known = chosen.model.results.size() - 1;
      value = chosen.model.results[known];
      return chosen.word_index(value.first_cycle) + longint'(frame - known) * longint'(frame_words(cfg));
    endfunction

    function longint future_frame_cycle(int frame);
      longint word;
      word = future_frame_word(frame);
      if (word < 0)
        return -1;
      if (word < stimulus.count())
        return stimulus.drive_cycles[word] + FIFO_ESTIMATE;
      return stimulus.drive_cycles[stimulus.count() - 1] + (word - stimulus.count() + 1) + FIFO_ESTIMATE;
    endfunction

    local function string mismatch(crx_candidate chosen, int frame, logic [63:0] data);
      frame_result_t expected;
      expected = chosen.model.results[frame];
      return $sformatf("record of frame %0d (epoch %0d): got %s, expected %s; setting Du %0d Cu %0d; up %s; down %s",
                       frame, epoch, record_text(data), record_text(expected.record),
                       $signed(expected.Du), $signed(expected.Cu), peak_text(expected.up), peak_text(expected.down));
    endfunction

    // Candidates from the base, one per ADC word offset
    local function void search(int frame, logic [63:0] data);
      crx_candidate trial;
      crx_candidate closest;
      longint low;
      longint high;
      longint gap_to;
      longint first_word;
      int tried;
      int unavailable;
      bit short_run;

      if (base_gap) begin
        low = window_low - 20;
        high = window_high + 20;
        if (last_flagged >= base_frame)
          gap_to = base_frame_start + longint'(last_flagged - base_frame) * longint'(frame_words(cfg))
                   + longint'(4 * symbol_points(cfg)) - 16;
        else
          gap_to = base_frame_start;
      end else begin
        low = window_low;
        high = window_high;
        gap_to = 0;
      end
      if (low < 0)
        low = 0;

      candidates.delete();
      closest = null;
      tried = 0;
      unavailable = 0;
      for (longint offset = low; offset <= high; offset++) begin
        mapping_t gap;
        mapping_t words;
        trial = base.copy();
        if (base_gap) begin
          gap.from_cycle = gap_from;
          gap.gap = 1;
          gap.offset = 0;
          trial.mapping.push_back(gap);
          words.from_cycle = gap_to;
        end else begin
          words.from_cycle = base.model.cycles();
        end
        words.gap = 0;
        words.offset = base_gap ? offset : offset - base.model.cycles();
        trial.mapping.push_back(words);
        trial.updates = updates;
        if (!trial.feed(frame + 1, stimulus)) begin
          unavailable++;
          continue;
        end
        tried++;
        if (trial.model.results[frame].record == data)
          candidates.push_back(trial);
        else if (closest == null)
          closest = trial;
      end

      if (candidates.size() == 0) begin
        if (closest != null)
          fail($sformatf("no alignment of words %0d to %0d matches the first record; nearest %s", low, high,
                         mismatch(closest, frame, data)));
        else
          fail($sformatf("no alignment of words %0d to %0d could be tried (%0d not yet driven)", low, high, unavailable));
        return;
      end

      last_offset = candidates[0].word_index(candidates[0].model.results[frame].first_cycle);
      note($sformatf("bench: aligned at frame %0d of epoch %0d: frame %0d starts at ADC word %0d (window %0d to %0d, %0d of %0d offsets match)",
                     frame, epoch, frame, last_offset, low, high, candidates.size(), tried));
      if (base_gap && frame > 0)
        note($sformatf("bench: gap in the model from cycle %0d to %0d", gap_from, gap_to));
      state = TRACK_ALIGNED;
      aligned_from = frame;

      // Wait from the stopped run's last symbol to frame 0
      if (drain_from >= 0 && !base_gap) begin
        first_word = last_offset - longint'(frame) * longint'(frame_words(cfg));
        last_wait = int'(stimulus.drive_cycles[first_word] - stimulus.drive_cycles[drain_from]);
        short_run = drain_points == 64;
        if (last_wait > wait_max[short_run])
          wait_max[short_run] = last_wait;
        note($sformatf("bench: frame 0 of epoch %0d starts %0d cycles after the last symbol of the stopped %0d-point run",
                       epoch, last_wait, drain_points));
      end
      drain_from = -1;
    endfunction

    local function void mark_restart(int frame);
      if (!restart_allowed)
        fail($sformatf("record of frame %0d (epoch %0d) carries the restart flag, but no FIFO gap was made", frame, epoch));
      if (state == TRACK_ALIGNED) begin
        realign_at(frame);
      end else if (!base_gap) begin
        base_gap = 1;
        gap_from = base.model.cycles();
        base_frame_start = gap_from;
        base_frame = base.model.results.size();
      end
      last_flagged = frame;
      skip_until = frame + 1;
    endfunction

    local function void measure(port_record_t record, int frame);
      frame_result_t value;
      longint word;
      longint latency;
      if (record.rise_cycle < 0)
        return;
      if (last_rise >= 0) begin
        interval_sum += record.rise_cycle - last_rise;
        interval_count++;
      end
      last_rise = record.rise_cycle;
      if (!result(frame, value))
        return;
      word = best().word_index(value.last_down_cycle);
      if (word < 0)
        return;
      latency = record.rise_cycle - stimulus.drive_cycles[word];
      if (latency > latency_limit)
        fail($sformatf("frame %0d: %0d cycles from its last down-chirp word at adc_data to rec_valid, over %0d",
                       frame, latency, latency_limit));
      if (latency > latency_max)
        latency_max = int'(latency);
      if (latency < latency_min)
        latency_min = int'(latency);
      latency_count++;
    endfunction

    // Every record taken at the port
    function int on_record(port_record_t record, longint now);
      int sequence_number;
      int frame;
      bit restart;
      bit hold;
      crx_candidate kept[$];
      frame_result_t value;

      records_seen++;
      sequence_number = int'(record.data[59:56]);
      restart = record.data[61];
      hold = record.data[62];

      if (record.data[63])
        fail($sformatf("record bit 63 is set: %s", record_text(record.data)));
      if (restart && !hold)
        fail($sformatf("record with the restart flag does not hold the loop: %s", record_text(record.data)));
      if (record.data[60] && !hold)
        fail($sformatf("record with the weak flag does not hold the loop: %s", record_text(record.data)));

      if (owed.size() > 0) begin
        frame_result_t expected;
        longint latency;
        string choice;
        expected = owed[0];
        choice = "";
        late_matches.delete();
        if (owed_cut[0]) begin
          foreach (cut_choices[c])
            if (cut_choices[c].record == record.data)
              late_matches.push_back(cut_choices[c]);
          if (late_matches.size() > 0)
            expected = late_matches[0];
          choice = $sformatf(" (first of %0d cut points)", cut_choices.size());
        end else begin
          late_matches.push_back(expected);
        end
        if (record.data != expected.record)
          fail($sformatf("record of frame %0d of epoch %0d, stopped before it was formed: got %s, expected %s%s; setting Du %0d Cu %0d; up %s; down %s",
                         owed_frames[0], owed_epochs[0], record_text(record.data), record_text(expected.record), choice,
                         $signed(expected.Du), $signed(expected.Cu), peak_text(expected.up), peak_text(expected.down)));
        frame = owed_frames[0];
        record.frame = frame;
        latency = -1;
        if (record.rise_cycle >= 0 && owed_words[0] < stimulus.count())
          latency = record.rise_cycle - stimulus.drive_cycles[owed_words[0]];
        if (latency > latency_limit)
          fail($sformatf("record of frame %0d of epoch %0d, stopped before it was formed, rose %0d cycles after its last down-chirp word at adc_data, over %0d",
                         frame, owed_epochs[0], latency, latency_limit));
        note($sformatf("bench: record of frame %0d of epoch %0d after the start of epoch %0d, checked", frame, owed_epochs[0], epoch));
        late_records.push_back(record);
        late_latencies.push_back(int'(latency));
        void'(owed.pop_front());
        void'(owed_frames.pop_front());
        void'(owed_epochs.pop_front());
        void'(owed_words.pop_front());
        void'(owed_cut.pop_front());
        records_checked++;
        return frame;
      end

      if (state == TRACK_IDLE) begin
        if (now <= tolerate_until) begin
          note($sformatf("bench: record after the stop, not compared: %s", record_text(record.data)));
          return -1;
        end
        fail($sformatf("record while the receiver is stopped or in reset: %s", record_text(record.data)));
        return -1;
      end

      frame = next_frame + ((sequence_number - next_frame) & 15);
      while (frame != next_frame && expected_drops.size() > 0 && expected_drops[0] == next_frame) begin
        void'(expected_drops.pop_front());
        next_frame++;
      end
      if (frame != next_frame)
        fail($sformatf("record of frame %0d (sequence %0d) came where frame %0d was expected", frame, sequence_number, next_frame));
      next_frame = frame + 1;

      if (state == TRACK_STOPPING) begin
        if (now > tolerate_until) begin
          fail($sformatf("record %0d cycles after the receiver stopped: %s", now - stop_cycle, record_text(record.data)));
          return frame;
        end
        if (aligned() && frame_word(frame, 1) >= 0 && frame_word(frame, 1) < stimulus.count()
            && stimulus.drive_cycles[frame_word(frame, 1)] + FIFO_ESTIMATE + 40 < stop_cycle) begin
          void'(result(frame, value));
          if (value.record != record.data)
            fail(mismatch(best(), frame, record.data));
          records_checked++;
          note($sformatf("bench: frame %0d, finished before the stop, checked", frame));
        end else begin
          note($sformatf("bench: record of frame %0d after the stop, not compared: %s", frame, record_text(record.data)));
        end
        return frame;
      end

      if (pending_adc_reset >= 0 && state == TRACK_ALIGNED) begin
        longint last_word;
        last_word = frame_word(frame, 1);
        if (last_word < 0 || stimulus.drive_cycles[last_word] + FIFO_ESTIMATE + 2 >= pending_adc_reset) begin
          pending_adc_reset = -1;
          if (!restart) begin
            realign_at(frame);
            note($sformatf("bench: frame %0d follows a FIFO restart in the guard, aligning again", frame));
          end
        end
      end

      if (restart) begin
        mark_restart(frame);
        note($sformatf("bench: frame %0d carries the restart flag, skipped with the next", frame));
        return frame;
      end

      if (state == TRACK_SEARCH) begin
        if (frame <= skip_until) begin
          note($sformatf("bench: frame %0d skipped after a restart: %s", frame, record_text(record.data)));
          return frame;
        end
        search(frame, record.data);
        if (failed)
          return frame;
      end else begin
        foreach (candidates[c]) begin
          if (!candidates[c].feed(frame + 1, stimulus))
            fail($sformatf("frame %0d: the model needs words that were not driven yet", frame));
          if (candidates[c].model.results[frame].record == record.data)
            kept.push_back(candidates[c]);
        end
        if (kept.size() == 0) begin
          fail(mismatch(candidates[0], frame, record.data));
          return frame;
        end
        candidates = kept;
      end

      records_checked++;
      measure(record, frame);
      retry_peaks();
      void'(resolve_spectra());
      return frame;
    endfunction

    // Peak registers hold the peaks of the last record formed
    function void check_peak(bit down, logic [31:0] value);
      frame_result_t expected;
      int frame;
      if (value[15:13] != 3'b000)
        fail($sformatf("%s bits 15:13 are set: %08h", down ? "PEAK_DOWN" : "PEAK_UP", value));
      if (state == TRACK_SEARCH) begin
        pending_values.push_back(value);
        pending_down.push_back(down);
        return;
      end
      if (!aligned())
        return;
      frame = next_frame - ((next_frame - int'(value[11:8])) & 15);
      if (frame < 0 || frame < aligned_from || frame <= skip_until)
        return;
      if (!result(frame, expected))
        fail($sformatf("%s names frame %0d, which the bench cannot reproduce yet", down ? "PEAK_DOWN" : "PEAK_UP", frame));
      if (value != peak_register(expected, down))
        fail($sformatf("%s of frame %0d: got %08h, expected %08h (%s)", down ? "PEAK_DOWN" : "PEAK_UP", frame, value,
                       peak_register(expected, down), peak_text(down ? expected.down : expected.up)));
    endfunction

    local function void retry_peaks();
      logic [31:0] values[$];
      bit downs[$];
      values = pending_values;
      downs = pending_down;
      pending_values.delete();
      pending_down.delete();
      foreach (values[p])
        check_peak(downs[p], values[p]);
    endfunction

    // A read of the window, which may show any completed spectrum of the
    // frames low to high, and none older than an earlier read showed
    function void spectrum_read(bit down, int bin, logic [31:0] value, int low, int high, int floor);
      crx_spectrum_read read;
      read = new();
      if (best() != null) begin
        read.source = best();
        read.first_frame = aligned_from > skip_until + 1 ? aligned_from : skip_until + 1;
        read.points = symbol_points(cfg);
      end else if (retired != null) begin
        read.source = retired;
        read.first_frame = retired_first;
        read.points = retired_points;
      end else begin
        fail($sformatf("SPECTRUM_%s read of bin %0d before the bench has aligned", down ? "DOWN" : "UP", bin));
        return;
      end
      read.down = down;
      read.bin = bin % read.points;
      read.value = value;
      read.low = low;
      read.high = high;
      read.floor = floor;
      spectrum_reads.push_back(read);
      void'(resolve_spectra());
    endfunction

    // Checks the reads in order as far as the driven words allow; 1 when none is left
    function bit resolve_spectra();
      crx_spectrum_read read;
      point_t point;
      string history;
      int low;
      int found;
      while (spectrum_reads.size() > 0) begin
        read = spectrum_reads[0];
        if (!read.source.feed(read.high + 1, stimulus))
          return 0;
        if (read.source != spectrum_source)
          newest_spectrum = '{-1, -1};
        spectrum_source = read.source;
        low = read.low;
        if (low < read.first_frame)
          low = read.first_frame;
        if (low < newest_spectrum[read.down])
          low = newest_spectrum[read.down];
        if (low < read.floor)
          low = read.floor;
        found = -1;
        history = "";
        for (int frame = low; frame <= read.high; frame++) begin
          point = read.down ? read.source.model.results[frame].down_spectrum[read.bin]
                            : read.source.model.results[frame].up_spectrum[read.bin];
          history = {history, $sformatf(" frame %0d %08h", frame, point)};
          if (point == read.value && found < 0)
            found = frame;
        end
        if (found < 0) begin
          fail($sformatf("SPECTRUM_%s bin %0d reads %08h, which no completed spectrum of frames %0d to %0d holds:%s",
                         read.down ? "DOWN" : "UP", read.bin, read.value, low, read.high, history));
          return 1;
        end
        newest_spectrum[read.down] = found;
        void'(spectrum_reads.pop_front());
      end
      return 1;
    endfunction
  endclass

endpackage
