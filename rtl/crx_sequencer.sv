// The sequencer times frames on the ungated core clock and drives the four
// regional clock enables. Frame 0 starts with the first FIFO word after the
// receiver starts, and each frame of an up-chirp, a down-chirp and a guard
// follows the one before in core cycles. When the receiver stops, a symbol in
// progress is timed to its end, so that its group always completes the
// capture. The receiver starts only once the stopped run has drained: no
// symbol timed, the front end's tail run out, both groups idle with no peak
// report waiting, and the interpolator and loop idle. A start therefore never
// clears or overwrites anything of the stopped run in flight, and the stopped
// run's last record has entered the queue before the new run begins. The
// capture slots of both groups rotate around a frozen readout pair.
module crx_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_run,
  input  logic        cfg_freeze,
  input  logic        cfg_short,
  input  logic [11:0] cfg_guard,

  input  logic        fifo_valid,

  input  logic        busy_a,
  input  logic        busy_b,
  input  logic        peak_valid_a,
  input  logic        peak_valid_b,
  input  logic        busy_sl,
  input  logic        rec_valid,
  input  logic        read_request_a,
  input  logic        read_request_b,
  input  logic        read_ack_a,
  input  logic        read_ack_b,
  input  logic        status_request,
  input  logic        clear_restart,

  output logic        run_core,
  output logic        run_start,
  output logic        short_core,

  output logic        tag_symbol,
  output logic        tag_down,
  output logic        tag_first,
  output logic        tag_frame_first,
  output logic        tag_last,
  output logic [8:0]  tag_word,

  output logic        frame_restart,
  output logic [3:0]  frame_sequence,

  output logic [1:0]  slot_capture_a,
  output logic [1:0]  slot_capture_b,
  output logic [1:0]  slot_read_a,
  output logic [1:0]  slot_read_b,

  output logic        enable_fe,
  output logic        enable_ga,
  output logic        enable_gb,
  output logic        enable_sl,

  output logic        status_running,
  output logic        status_restart
);

  localparam logic [1:0] WAIT  = 2'd0;
  localparam logic [1:0] UP    = 2'd1;
  localparam logic [1:0] DOWN  = 2'd2;
  localparam logic [1:0] GUARD = 2'd3;

  localparam logic [5:0] CAPTURE_TAIL = 6'd32;
  localparam logic [5:0] FRONT_TAIL   = 6'd32;
  localparam logic [2:0] READ_TAIL    = 3'd7;

  logic [1:0]  phase;
  logic [8:0]  word;
  logic [11:0] guard_length;
  logic [11:0] guard_remaining;
  logic        run_pending;
  logic        restart_accumulated;
  logic [3:0]  sequence_count;
  logic [5:0]  front_tail;
  logic [5:0]  capture_tail_a;
  logic [5:0]  capture_tail_b;
  logic [2:0]  read_tail_a;
  logic [2:0]  read_tail_b;

  logic [1:0]  transform_slot_a;
  logic [1:0]  transform_slot_b;
  logic [1:0]  completed_a;
  logic [1:0]  completed_b;
  logic [1:0]  pair_a;
  logic [1:0]  pair_b;
  logic [1:0]  frozen_a;
  logic [1:0]  frozen_b;
  logic        freeze_active;
  logic        peak_seen_a;
  logic        peak_seen_b;

  // Current cycle
  logic        run_request;
  logic        drained;
  logic        run_rising;
  logic [8:0]  last_word;
  logic        word_end;
  logic        starting;
  logic        in_up;
  logic        in_down;
  logic        in_symbol;
  logic        frame_first;
  logic        up_last;
  logic        frame_last;
  logic        frame_gap;
  logic        freeze_taken;
  logic [1:0]  frozen_a_next;
  logic [1:0]  frozen_b_next;
  logic [1:0]  following_a;
  logic [1:0]  following_b;
  logic        peak_rise_a;
  logic        peak_rise_b;

  assign run_request = cfg_valid & cfg_run;
  // The front end's last point reaches its group within FRONT_TAIL cycles
  // of the last timed word, and the group is then busy until its report is
  // taken by the interpolator, whose result the loop turns into the record
  // push and the correction load; each hands over with no idle cycle.
  assign drained     = (phase == WAIT) & (front_tail == 6'd0) & ~busy_a & ~busy_b
                     & ~peak_valid_a & ~peak_valid_b & ~busy_sl;
  assign run_rising  = run_request & run_pending & ~run_core & drained;
  assign last_word   = short_core ? 9'd127 : 9'd511;
  assign word_end    = word == last_word;
  assign starting    = run_core & (phase == WAIT) & fifo_valid;
  assign in_up       = starting | (phase == UP);
  assign in_down     = phase == DOWN;
  assign in_symbol   = in_up | in_down;
  assign frame_first = in_up & (word == 9'd0);
  assign up_last     = in_up & word_end;
  assign frame_last  = in_down & word_end;
  assign frame_gap   = restart_accumulated | ~fifo_valid;

  // Receiver start
  // The front end is enabled one cycle ahead of run_core so that it is
  // clocked in the cycle before run_start. While RUN waits for the stopped
  // run to drain, the search and loop region stays clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pending <= 1'b0;
      run_core    <= 1'b0;
      run_start   <= 1'b0;
      short_core  <= 1'b0;
    end else begin
      run_pending <= run_request;
      run_core    <= run_request & run_pending & (run_core | drained);
      run_start   <= run_rising;
      if (run_rising) begin
        short_core <= cfg_short;
      end
    end
  end

  // Frame timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= WAIT;
      word            <= 9'd0;
      guard_length    <= 12'd0;
      guard_remaining <= 12'd0;
    end else begin
      if (frame_first) begin
        guard_length <= cfg_guard;
      end

      case (phase)
        WAIT: begin
          if (starting) begin
            phase <= UP;
            word  <= 9'd1;
          end
        end

        UP: begin
          if (word_end) begin
            phase <= run_core ? DOWN : WAIT;
            word  <= 9'd0;
          end else begin
            word <= word + 9'd1;
          end
        end

        DOWN: begin
          if (word_end) begin
            word <= 9'd0;
            if (!run_core) begin
              phase <= WAIT;
            end else if (guard_length == 12'd0) begin
              phase <= UP;
            end else begin
              phase           <= GUARD;
              guard_remaining <= guard_length;
            end
          end else begin
            word <= word + 9'd1;
          end
        end

        default: begin
          if (!run_core) begin
            phase <= WAIT;
          end else if (guard_remaining == 12'd1) begin
            phase <= UP;
          end
          guard_remaining <= guard_remaining - 12'd1;
        end
      endcase
    end
  end

  // Word tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_symbol      <= 1'b0;
      tag_down        <= 1'b0;
      tag_first       <= 1'b0;
      tag_frame_first <= 1'b0;
      tag_last        <= 1'b0;
      tag_word        <= 9'd0;
      status_running  <= 1'b0;
    end else begin
      tag_symbol      <= in_symbol;
      tag_down        <= in_down;
      tag_first       <= in_symbol & (word == 9'd0);
      tag_frame_first <= frame_first;
      tag_last        <= frame_last;
      tag_word        <= in_symbol ? word : 9'd0;
      status_running  <= starting | (phase != WAIT);
    end
  end

  // Restart flag and frame number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_accumulated <= 1'b0;
      sequence_count      <= 4'd0;
      frame_restart       <= 1'b0;
      frame_sequence      <= 4'd0;
      status_restart      <= 1'b0;
    end else begin
      if (run_start) begin
        sequence_count <= 4'd0;
      end else if (frame_last) begin
        sequence_count <= sequence_count + 4'd1;
      end

      if (frame_first) begin
        restart_accumulated <= ~fifo_valid;
      end else if (in_symbol) begin
        restart_accumulated <= frame_gap;
      end

      if (frame_last) begin
        frame_restart  <= frame_gap;
        frame_sequence <= sequence_count;
      end

      if (frame_last & frame_gap) begin
        status_restart <= 1'b1;
      end else if (clear_restart) begin
        status_restart <= 1'b0;
      end
    end
  end

  // Slot rotation
  // A freeze taken in this cycle already counts for a capture slot chosen
  // in this cycle, so a new capture never lands on the slot being frozen.
  assign peak_rise_a   = peak_valid_a & ~peak_seen_a;
  assign peak_rise_b   = peak_valid_b & ~peak_seen_b;
  assign freeze_taken  = cfg_freeze & ~freeze_active;
  assign frozen_a_next = freeze_taken ? pair_a : frozen_a;
  assign frozen_b_next = freeze_taken ? pair_b : frozen_b;

  always_comb begin
    following_a = slot_capture_a + 2'd1;
    if (cfg_freeze && following_a == frozen_a_next) begin
      following_a = slot_capture_a + 2'd2;
    end
    following_b = slot_capture_b + 2'd1;
    if (cfg_freeze && following_b == frozen_b_next) begin
      following_b = slot_capture_b + 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_capture_a   <= 2'd0;
      slot_capture_b   <= 2'd0;
      transform_slot_a <= 2'd0;
      transform_slot_b <= 2'd0;
      completed_a      <= 2'd0;
      completed_b      <= 2'd0;
      pair_a           <= 2'd0;
      pair_b           <= 2'd0;
      frozen_a         <= 2'd0;
      frozen_b         <= 2'd0;
      freeze_active    <= 1'b0;
      peak_seen_a      <= 1'b0;
      peak_seen_b      <= 1'b0;
      slot_read_a      <= 2'd0;
      slot_read_b      <= 2'd0;
    end else begin
      peak_seen_a   <= peak_valid_a;
      peak_seen_b   <= peak_valid_b;
      freeze_active <= cfg_freeze;
      frozen_a      <= frozen_a_next;
      frozen_b      <= frozen_b_next;

      if (frame_first) begin
        slot_capture_a <= following_a;
      end
      if (in_down & (word == 9'd0)) begin
        slot_capture_b <= following_b;
      end

      if (up_last) begin
        transform_slot_a <= slot_capture_a;
      end
      if (frame_last) begin
        transform_slot_b <= slot_capture_b;
      end

      if (peak_rise_a) begin
        completed_a <= transform_slot_a;
      end
      if (peak_rise_b) begin
        completed_b <= transform_slot_b;
        pair_a      <= completed_a;
        pair_b      <= transform_slot_b;
      end

      slot_read_a <= freeze_active ? frozen_a : completed_a;
      slot_read_b <= freeze_active ? frozen_b : completed_b;
    end
  end

  // Region enables
  // Every enable is a register that drives its gate directly. Levels held by
  // the regions keep an enable high one cycle past their last edge, and the
  // capture windows open at the symbol start, well before the first point.
  // A group stays clocked for a few cycles after a readout request falls, so
  // that a read cancelled in flight drains its port pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_tail     <= 6'd0;
      capture_tail_a <= 6'd0;
      capture_tail_b <= 6'd0;
      read_tail_a    <= 3'd0;
      read_tail_b    <= 3'd0;
      // Every region is clocked while the reset is asserted, so that gated
      // registers see the reset at a clock edge in simulation from any start
      // state as well as asynchronously in silicon.
      enable_fe      <= 1'b1;
      enable_ga      <= 1'b1;
      enable_gb      <= 1'b1;
      enable_sl      <= 1'b1;
    end else begin
      if (run_core || phase != WAIT) begin
        front_tail <= FRONT_TAIL;
      end else if (front_tail != 6'd0) begin
        front_tail <= front_tail - 6'd1;
      end

      if (in_up) begin
        capture_tail_a <= CAPTURE_TAIL;
      end else if (capture_tail_a != 6'd0) begin
        capture_tail_a <= capture_tail_a - 6'd1;
      end

      if (in_down) begin
        capture_tail_b <= CAPTURE_TAIL;
      end else if (capture_tail_b != 6'd0) begin
        capture_tail_b <= capture_tail_b - 6'd1;
      end

      if (read_request_a) begin
        read_tail_a <= READ_TAIL;
      end else if (read_tail_a != 3'd0) begin
        read_tail_a <= read_tail_a - 3'd1;
      end

      if (read_request_b) begin
        read_tail_b <= READ_TAIL;
      end else if (read_tail_b != 3'd0) begin
        read_tail_b <= read_tail_b - 3'd1;
      end

      enable_fe <= run_request | run_core | (phase != WAIT) | (front_tail != 6'd0);
      enable_ga <= in_up | (capture_tail_a != 6'd0) | busy_a | peak_valid_a
                 | read_request_a | read_ack_a | (read_tail_a != 3'd0);
      enable_gb <= in_down | (capture_tail_b != 6'd0) | busy_b | peak_valid_b
                 | read_request_b | read_ack_b | (read_tail_b != 3'd0);
      enable_sl <= peak_valid_a | peak_valid_b | busy_sl | rec_valid | status_request
                 | (run_request & ~run_core) | run_start;
    end
  end

endmodule
