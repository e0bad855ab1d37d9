// APB register file on pclk and its command port on the ungated core clock.
// The configuration lives in pclk registers, and every change is copied
// whole into the core shadows through a four-phase request and acknowledge
// in which the APB side holds the command and the configuration stable while
// its request is high. Status, FIFO, clear and spectrum accesses use the same
// handshake, and the core answers with held data.
module crx_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        cfg_valid,
  output logic        cfg_run,
  output logic        cfg_loop,
  output logic        cfg_freeze,
  output logic        cfg_short,
  output logic [2:0]  cfg_delay_shift,
  output logic [2:0]  cfg_carrier_shift,
  output logic [11:0] cfg_guard,
  output logic [23:0] cfg_rate,
  output logic [31:0] cfg_start_up,
  output logic [31:0] cfg_start_down,
  output logic [16:0] cfg_weak,

  output logic        read_request_a,
  output logic        read_request_b,
  output logic [7:0]  read_bin,
  input  logic        read_ack_a,
  input  logic        read_ack_b,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,

  output logic        status_request,
  output logic        clear_request,
  output logic [3:0]  clear_bits,
  output logic        clear_restart,
  input  logic        clear_ack,

  input  logic        status_running,
  input  logic        status_restart,
  input  logic        status_overflow,
  input  logic        status_record,
  input  logic [3:0]  status_sequence,
  input  logic [15:0] status_drops,
  input  logic [31:0] peak_up,
  input  logic [31:0] peak_down,
  input  logic [8:0]  fifo_fill_sum,
  input  logic        fifo_measured,
  input  logic [7:0]  fifo_starts
);

  localparam logic [2:0] COMMAND_CONFIG        = 3'd0;
  localparam logic [2:0] COMMAND_STATUS        = 3'd1;
  localparam logic [2:0] COMMAND_PEAK_UP       = 3'd2;
  localparam logic [2:0] COMMAND_PEAK_DOWN     = 3'd3;
  localparam logic [2:0] COMMAND_CLEAR         = 3'd4;
  localparam logic [2:0] COMMAND_SPECTRUM_UP   = 3'd5;
  localparam logic [2:0] COMMAND_SPECTRUM_DOWN = 3'd6;
  localparam logic [2:0] COMMAND_FIFO          = 3'd7;

  localparam logic [2:0] SETTLE_FIRST  = 3'd0;
  localparam logic [2:0] SETTLE_SECOND = 3'd1;
  localparam logic [2:0] IDLE          = 3'd2;
  localparam logic [2:0] COPY          = 3'd3;
  localparam logic [2:0] WRITE_WAIT    = 3'd4;
  localparam logic [2:0] CORE_WAIT     = 3'd5;
  localparam logic [2:0] RELEASE       = 3'd6;

  localparam logic [1:0] CORE_IDLE   = 2'd0;
  localparam logic [1:0] CORE_READ   = 2'd1;
  localparam logic [1:0] CORE_CLEAR  = 2'd2;
  localparam logic [1:0] CORE_ANSWER = 2'd3;

  // Configuration registers
  logic        ctrl_run;
  logic        ctrl_loop;
  logic        ctrl_freeze;
  logic        ctrl_short;
  logic [2:0]  ctrl_delay_shift;
  logic [2:0]  ctrl_carrier_shift;
  logic        ctrl_irq_record;
  logic        ctrl_irq_overflow;
  logic [11:0] guard;
  logic [23:0] rate;
  logic [31:0] start_up;
  logic [31:0] start_down;
  logic [16:0] weak_threshold;

  // Handshake, APB side
  logic [2:0]  state;
  logic        request;
  logic [2:0]  command_kind;
  logic [7:0]  command_bin;
  logic [3:0]  command_clear;
  logic        copy_pending;
  logic        core_lost;
  logic        acknowledge_seen;
  logic        core_alive_seen;
  logic        record_seen;
  logic        overflow_seen;

  // Handshake, core side
  logic [1:0]  core_state;
  logic        request_seen;
  logic        acknowledge;
  logic [31:0] response;
  logic        core_alive;
  logic        command_taken;
  logic        read_answered;

  // Address decode
  logic [9:0]  word_address;
  logic        select_ctrl;
  logic        select_guard;
  logic        select_rate;
  logic        select_start_up;
  logic        select_start_down;
  logic        select_weak;
  logic        select_status;
  logic        select_clear;
  logic        select_peak_up;
  logic        select_peak_down;
  logic        select_fifo;
  logic        select_spectrum_up;
  logic        select_spectrum_down;
  logic        select_config;
  logic        select_core_read;
  logic        unavailable;
  logic        needs_core;
  logic        access_new;
  logic        access_local;
  logic [31:0] config_value;
  logic [2:0]  read_kind;

  assign word_address         = paddr[11:2];
  assign select_ctrl          = word_address == 10'h000;
  assign select_guard         = word_address == 10'h001;
  assign select_rate          = word_address == 10'h002;
  assign select_start_up      = word_address == 10'h003;
  assign select_start_down    = word_address == 10'h004;
  assign select_weak          = word_address == 10'h005;
  assign select_status        = word_address == 10'h008;
  assign select_clear         = word_address == 10'h009;
  assign select_peak_up       = word_address == 10'h00A;
  assign select_peak_down     = word_address == 10'h00B;
  assign select_fifo          = word_address == 10'h00C;
  assign select_spectrum_up   = paddr[11:10] == 2'b10;
  assign select_spectrum_down = paddr[11:10] == 2'b11;
  assign select_config        = select_ctrl | select_guard | select_rate | select_start_up
                              | select_start_down | select_weak;
  assign select_core_read     = select_status | select_peak_up | select_peak_down | select_fifo
                              | select_spectrum_up | select_spectrum_down;
  assign unavailable          = core_lost | ~core_alive_seen;
  assign needs_core           = pwrite ? (select_config | select_clear) : select_core_read;
  assign access_new           = psel & ~(penable & pready) & (state != WRITE_WAIT) & (state != CORE_WAIT);
  assign access_local         = access_new & ~needs_core;

  always_comb begin
    config_value = 32'd0;
    case (1'b1)
      select_ctrl: begin
        config_value[0]     = ctrl_run;
        config_value[1]     = ctrl_loop;
        config_value[2]     = ctrl_freeze;
        config_value[3]     = ctrl_short;
        config_value[6:4]   = ctrl_delay_shift;
        config_value[10:8]  = ctrl_carrier_shift;
        config_value[16]    = ctrl_irq_record;
        config_value[17]    = ctrl_irq_overflow;
      end
      select_guard:      config_value[11:0] = guard;
      select_rate:       config_value[23:0] = rate;
      select_start_up:   config_value       = start_up;
      select_start_down: config_value       = start_down;
      select_weak:       config_value[16:0] = weak_threshold;
      default:           config_value       = 32'd0;
    endcase
  end

  always_comb begin
    read_kind = COMMAND_STATUS;
    if (select_peak_up) begin
      read_kind = COMMAND_PEAK_UP;
    end else if (select_peak_down) begin
      read_kind = COMMAND_PEAK_DOWN;
    end else if (select_fifo) begin
      read_kind = COMMAND_FIFO;
    end else if (select_spectrum_up) begin
      read_kind = COMMAND_SPECTRUM_UP;
    end else if (select_spectrum_down) begin
      read_kind = COMMAND_SPECTRUM_DOWN;
    end
  end

  // Core levels seen on pclk
  crx_sync #(.WIDTH(4), .STAGES(2)) u_core_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({acknowledge, core_alive, status_record, status_overflow}),
    .q     ({acknowledge_seen, core_alive_seen, record_seen, overflow_seen})
  );

  // APB side
  // The two settle states let the synchronizers fill after presetn before
  // the core's levels are trusted. Whenever the core is seen in reset, its
  // shadows are lost, and the whole configuration is copied again once it
  // runs. Until then core accesses end at once with pslverr.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_run           <= 1'b0;
      ctrl_loop          <= 1'b0;
      ctrl_freeze        <= 1'b0;
      ctrl_short         <= 1'b0;
      ctrl_delay_shift   <= 3'd0;
      ctrl_carrier_shift <= 3'd0;
      ctrl_irq_record    <= 1'b0;
      ctrl_irq_overflow  <= 1'b0;
      guard              <= 12'd0;
      rate               <= 24'd0;
      start_up           <= 32'd0;
      start_down         <= 32'd0;
      weak_threshold     <= 17'h00040;
      state              <= SETTLE_FIRST;
      request            <= 1'b0;
      command_kind       <= COMMAND_CONFIG;
      command_bin        <= 8'd0;
      command_clear      <= 4'd0;
      copy_pending       <= 1'b1;
      core_lost          <= 1'b0;
      pready             <= 1'b0;
      pslverr            <= 1'b0;
      prdata             <= 32'd0;
      irq                <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      irq     <= (record_seen & ctrl_irq_record) | (overflow_seen & ctrl_irq_overflow);

      if (state != SETTLE_FIRST && state != SETTLE_SECOND && !core_alive_seen) begin
        copy_pending <= 1'b1;
        core_lost    <= 1'b1;
      end

      // Local accesses
      // Configuration reads and accesses without effect need no handshake, so
      // they complete at once in every state that holds no other access.
      if (access_local) begin
        pready <= 1'b1;
        prdata <= pwrite ? 32'd0 : config_value;
      end

      case (state)
        SETTLE_FIRST: begin
          state <= SETTLE_SECOND;
        end

        SETTLE_SECOND: begin
          state <= IDLE;
        end

        IDLE: begin
          if (copy_pending && core_alive_seen) begin
            if (!acknowledge_seen) begin
              request      <= 1'b1;
              command_kind <= COMMAND_CONFIG;
              state        <= COPY;
            end
          end else if (access_new && needs_core && !acknowledge_seen) begin
            if (pwrite && select_config) begin
              if (select_ctrl) begin
                ctrl_run           <= pwdata[0];
                ctrl_loop          <= pwdata[1];
                ctrl_freeze        <= pwdata[2];
                ctrl_short         <= pwdata[3];
                ctrl_delay_shift   <= pwdata[6:4];
                ctrl_carrier_shift <= pwdata[10:8];
                ctrl_irq_record    <= pwdata[16];
                ctrl_irq_overflow  <= pwdata[17];
              end
              if (select_guard) begin
                guard <= pwdata[11:0];
              end
              if (select_rate) begin
                rate <= pwdata[23:0];
              end
              if (select_start_up) begin
                start_up <= pwdata;
              end
              if (select_start_down) begin
                start_down <= pwdata;
              end
              if (select_weak) begin
                weak_threshold <= pwdata[16:0];
              end
              if (unavailable) begin
                pready <= 1'b1;
              end else begin
                request      <= 1'b1;
                command_kind <= COMMAND_CONFIG;
                state        <= WRITE_WAIT;
              end
            end else if (pwrite && select_clear) begin
              if (unavailable) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
              end else begin
                request       <= 1'b1;
                command_kind  <= COMMAND_CLEAR;
                command_clear <= pwdata[4:1];
                state         <= CORE_WAIT;
              end
            end else begin
              if (unavailable) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
              end else begin
                request      <= 1'b1;
                command_kind <= read_kind;
                command_bin  <= paddr[9:2];
                state        <= CORE_WAIT;
              end
            end
          end
        end

        COPY: begin
          if (!core_alive_seen) begin
            request <= 1'b0;
            state   <= RELEASE;
          end else if (acknowledge_seen) begin
            request      <= 1'b0;
            copy_pending <= 1'b0;
            core_lost    <= 1'b0;
            state        <= RELEASE;
          end
        end

        WRITE_WAIT: begin
          if (!core_alive_seen) begin
            request <= 1'b0;
            pready  <= 1'b1;
            state   <= RELEASE;
          end else if (acknowledge_seen) begin
            request      <= 1'b0;
            copy_pending <= 1'b0;
            core_lost    <= 1'b0;
            pready       <= 1'b1;
            state        <= RELEASE;
          end
        end

        CORE_WAIT: begin
          if (!core_alive_seen) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RELEASE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            pready  <= 1'b1;
            prdata  <= response;
            state   <= RELEASE;
          end
        end

        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request seen on the core clock
  crx_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  assign command_taken = (core_state == CORE_IDLE) & request_seen & ~read_ack_a & ~read_ack_b & ~clear_ack;
  assign read_answered = (read_request_a & read_ack_a) | (read_request_b & read_ack_b);

  // Response
  // The response has no reset, so an answer that the APB side has already
  // seen keeps its data through a core reset that follows it at once.
  always_ff @(posedge clk_core) begin
    if (command_taken && command_kind == COMMAND_PEAK_UP) begin
      response <= peak_up;
    end else if (command_taken && command_kind == COMMAND_PEAK_DOWN) begin
      response <= peak_down;
    end else if (command_taken && command_kind == COMMAND_FIFO) begin
      response <= {8'd0, fifo_starts, fifo_measured, 6'd0, fifo_fill_sum};
    end else if (command_taken) begin
      response <= {status_drops, 8'd0, status_sequence, status_record,
                   status_restart, status_overflow, status_running};
    end else if (core_state == CORE_READ && read_answered) begin
      response <= read_request_a ? read_data_a : read_data_b;
    end
  end

  // Core side
  // A request that falls before it is answered is dropped, and a unit
  // handshake that it started is closed before the next command is taken.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state        <= CORE_IDLE;
      core_alive        <= 1'b0;
      acknowledge       <= 1'b0;
      cfg_valid         <= 1'b0;
      cfg_run           <= 1'b0;
      cfg_loop          <= 1'b0;
      cfg_freeze        <= 1'b0;
      cfg_short         <= 1'b0;
      cfg_delay_shift   <= 3'd0;
      cfg_carrier_shift <= 3'd0;
      cfg_guard         <= 12'd0;
      cfg_rate          <= 24'd0;
      cfg_start_up      <= 32'd0;
      cfg_start_down    <= 32'd0;
      cfg_weak          <= 17'd0;
      read_request_a    <= 1'b0;
      read_request_b    <= 1'b0;
      read_bin          <= 8'd0;
      clear_request     <= 1'b0;
      clear_bits        <= 4'd0;
      clear_restart     <= 1'b0;
      status_request    <= 1'b0;
    end else begin
      core_alive     <= 1'b1;
      clear_restart  <= 1'b0;
      status_request <= clear_request | clear_ack;

      case (core_state)
        CORE_IDLE: begin
          if (command_taken) begin
            case (command_kind)
              COMMAND_CONFIG: begin
                cfg_valid         <= 1'b1;
                cfg_run           <= ctrl_run;
                cfg_loop          <= ctrl_loop;
                cfg_freeze        <= ctrl_freeze;
                cfg_short         <= ctrl_short;
                cfg_delay_shift   <= ctrl_delay_shift;
                cfg_carrier_shift <= ctrl_carrier_shift;
                cfg_guard         <= guard;
                cfg_rate          <= rate;
                cfg_start_up      <= start_up;
                cfg_start_down    <= start_down;
                cfg_weak          <= weak_threshold;
                acknowledge       <= 1'b1;
                core_state        <= CORE_ANSWER;
              end

              COMMAND_STATUS, COMMAND_PEAK_UP, COMMAND_PEAK_DOWN, COMMAND_FIFO: begin
                acknowledge <= 1'b1;
                core_state  <= CORE_ANSWER;
              end

              COMMAND_CLEAR: begin
                clear_request <= 1'b1;
                clear_bits    <= command_clear;
                clear_restart <= command_clear[1];
                core_state    <= CORE_CLEAR;
              end

              default: begin
                read_request_a <= command_kind == COMMAND_SPECTRUM_UP;
                read_request_b <= command_kind == COMMAND_SPECTRUM_DOWN;
                read_bin       <= command_bin;
                core_state     <= CORE_READ;
              end
            endcase
          end
        end

        CORE_READ: begin
          if (!request_seen) begin
            read_request_a <= 1'b0;
            read_request_b <= 1'b0;
            core_state     <= CORE_IDLE;
          end else if (read_answered) begin
            read_request_a <= 1'b0;
            read_request_b <= 1'b0;
            acknowledge    <= 1'b1;
            core_state     <= CORE_ANSWER;
          end
        end

        CORE_CLEAR: begin
          if (!request_seen) begin
            clear_request <= 1'b0;
            core_state    <= CORE_IDLE;
          end else if (clear_ack) begin
            clear_request <= 1'b0;
            acknowledge   <= 1'b1;
            core_state    <= CORE_ANSWER;
          end
        end

        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
