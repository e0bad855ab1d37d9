// Joint delay and carrier loop. The up-chirp result of a frame is kept until
// the down-chirp result arrives; the pair then gives the delay and carrier
// errors, the record fields and the next setting, formed from the frame's
// own setting (Du, Cu). The record push and the correction load leave in the
// same cycle. Each result is marked while its symbol belongs to the current
// run. A pair whose up-chirp was captured before the receiver last started
// belongs to a stopped run: its record leaves, and its correction is kept out
// of the new run, whose pending setting starts at zero.
module crx_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,

  input  logic        result_valid,
  input  logic        result_down,
  input  logic [17:0] result_peak,
  input  logic        result_weak,
  input  logic [15:0] result_magnitude,
  input  logic [7:0]  result_bin,
  input  logic        result_current,

  input  logic [19:0] frame_delay,
  input  logic [19:0] frame_carrier,
  input  logic        frame_restart,
  input  logic [3:0]  frame_sequence,

  input  logic        cfg_loop,
  input  logic [2:0]  cfg_delay_shift,
  input  logic [2:0]  cfg_carrier_shift,

  output logic        correction_load,
  output logic [19:0] correction_delay,
  output logic [19:0] correction_carrier,

  output logic        record_push,
  output logic [63:0] record_data,
  output logic [31:0] record_peak_up,
  output logic [31:0] record_peak_down,

  output logic        busy
);

  // Stored up-chirp result
  logic        up_stored;
  logic        up_current;
  logic [17:0] up_peak;
  logic        up_weak;
  logic [15:0] up_magnitude;
  logic [7:0]  up_bin;

  // Error stage
  logic        error_valid;
  logic [17:0] error_delay;
  logic [17:0] error_carrier;
  logic [19:0] setting_delay;
  logic [19:0] setting_carrier;
  logic [2:0]  shift_delay;
  logic [2:0]  shift_carrier;
  logic        hold;
  logic        weak_either;
  logic        restart;
  logic [3:0]  sequence_number;
  logic [7:0]  down_bin;
  logic        down_weak;
  logic [15:0] down_magnitude;
  logic        pair_current;

  // Step stage
  logic        step_valid;
  logic [19:0] measured_delay;
  logic [19:0] measured_carrier;
  logic [19:0] step_delay;
  logic [19:0] step_carrier;

  logic        pair_ready;
  logic [18:0] difference;
  logic [18:0] sum;
  logic [17:0] shifted_delay;
  logic [17:0] shifted_carrier;

  assign pair_ready = result_valid & result_down & up_stored;
  assign difference = {result_peak[17], result_peak} - {up_peak[17], up_peak};
  assign sum        = {result_peak[17], result_peak} + {up_peak[17], up_peak};

  // Up-chirp store
  // A stopped run's last up-chirp result whose down-chirp was never captured
  // stays until the next up-chirp result replaces it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_stored <= 1'b0;
    end else if (result_valid) begin
      up_stored <= ~result_down;
    end
  end

  // Current-run marks of the stored up-chirp and of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_current   <= 1'b0;
      pair_current <= 1'b0;
    end else if (run_start) begin
      up_current   <= 1'b0;
      pair_current <= 1'b0;
    end else begin
      if (result_valid && !result_down) begin
        up_current <= result_current;
      end
      if (pair_ready) begin
        pair_current <= up_current;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_down) begin
      up_peak      <= result_peak;
      up_weak      <= result_weak;
      up_magnitude <= result_magnitude;
      up_bin       <= result_bin;
    end
  end

  // Errors, eD = (Pd - Pu) >>> 1 and eC = (Pu + Pd) >>> 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      step_valid  <= 1'b0;
    end else begin
      error_valid <= pair_ready;
      step_valid  <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      error_delay     <= difference[18:1];
      error_carrier   <= sum[18:1];
      setting_delay   <= frame_delay;
      setting_carrier <= frame_carrier;
      shift_delay     <= cfg_delay_shift;
      shift_carrier   <= cfg_carrier_shift;
      hold            <= up_weak | result_weak | frame_restart | ~cfg_loop;
      weak_either     <= up_weak | result_weak;
      restart         <= frame_restart;
      sequence_number <= frame_sequence;
      down_bin        <= result_bin;
      down_weak       <= result_weak;
      down_magnitude  <= result_magnitude;
    end
  end

  // Record fields and loop steps
  assign shifted_delay   = $signed(error_delay) >>> shift_delay;
  assign shifted_carrier = $signed(error_carrier) >>> shift_carrier;

  always_ff @(posedge clk) begin
    if (error_valid) begin
      measured_delay   <= setting_delay + {{2{error_delay[17]}}, error_delay};
      measured_carrier <= setting_carrier + {{2{error_carrier[17]}}, error_carrier};
      step_delay       <= hold ? 20'd0 : {{2{shifted_delay[17]}}, shifted_delay};
      step_carrier     <= hold ? 20'd0 : {{2{shifted_carrier[17]}}, shifted_carrier};
    end
  end

  // Correction and record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_load <= 1'b0;
      record_push     <= 1'b0;
      busy            <= 1'b0;
    end else begin
      correction_load <= step_valid & pair_current & ~run_start;
      record_push     <= step_valid;
      busy            <= result_valid | error_valid | step_valid | record_push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_delay   <= 20'd0;
      correction_carrier <= 20'd0;
    end else if (step_valid) begin
      correction_delay   <= setting_delay + step_delay;
      correction_carrier <= setting_carrier + step_carrier;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      record_data      <= {1'b0, hold, restart, weak_either, sequence_number, down_bin, up_bin,
                           measured_carrier, measured_delay};
      record_peak_up   <= {up_magnitude, 3'b000, up_weak, sequence_number, up_bin};
      record_peak_down <= {down_magnitude, 3'b000, down_weak, sequence_number, down_bin};
    end
  end

endmodule
