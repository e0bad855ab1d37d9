// Peak interpolation for one chirp at a time. A report from group A (up) or
// group B (down) is taken and acknowledged, the square roots of the peak and
// its two neighbours are formed together one bit per cycle, and a restoring
// divider gives the fraction 256 M1 / (M0 + M1). The result is a signed peak
// frequency in 1/256 bin with the weak flag, presented for one cycle. The
// bin is read as signed at the size of the report's own transform, and the
// report's current-run mark travels with the result until the receiver
// starts again.
module crx_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_start,

  input  logic [16:0] cfg_weak,

  input  logic        peak_valid_a,
  input  logic        peak_short_a,
  input  logic        peak_current_a,
  input  logic [7:0]  peak_bin_a,
  input  logic [31:0] peak_m0_a,
  input  logic [31:0] peak_mm_a,
  input  logic [31:0] peak_mp_a,
  output logic        peak_ack_a,

  input  logic        peak_valid_b,
  input  logic        peak_short_b,
  input  logic        peak_current_b,
  input  logic [7:0]  peak_bin_b,
  input  logic [31:0] peak_m0_b,
  input  logic [31:0] peak_mm_b,
  input  logic [31:0] peak_mp_b,
  output logic        peak_ack_b,

  output logic        result_valid,
  output logic        result_down,
  output logic [17:0] result_peak,
  output logic        result_weak,
  output logic [15:0] result_magnitude,
  output logic [7:0]  result_bin,
  output logic        result_current,

  output logic        busy
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] ROOT   = 3'd1;
  localparam logic [2:0] SELECT = 3'd2;
  localparam logic [2:0] DIVIDE = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;
  localparam logic [2:0] RESULT = 3'd5;

  logic [2:0]  state;
  logic [3:0]  step;
  logic        down;
  logic        short;
  logic        current;
  logic [7:0]  bin;

  // Square roots, peak (0), lower (1) and upper (2) neighbour
  logic [31:0] radicand [3];
  logic [16:0] remainder [3];
  logic [15:0] root [3];
  logic [18:0] partial [3];
  logic [17:0] trial [3];
  logic [19:0] reduced [3];
  logic        fits [3];

  // Division
  logic        negative;
  logic [16:0] denominator;
  logic [17:0] dividend;
  logic [8:0]  quotient;
  logic        weak_flag;
  logic        upper;
  logic [16:0] sum_lower;
  logic [16:0] sum_upper;
  logic [17:0] shifted;
  logic [18:0] difference;
  logic        divides;

  // Result
  logic [7:0]  signed_bin;
  logic [7:0]  fraction;
  logic [17:0] base;

  logic        take_a;
  logic        take_b;
  logic        taking;
  logic [2:0]  state_next;

  // Report intake
  // Group B goes first when both report, because a pending down report is
  // then always the older frame.
  assign take_b = (state == IDLE) & peak_valid_b & ~peak_ack_b;
  assign take_a = (state == IDLE) & peak_valid_a & ~peak_ack_a & ~take_b;
  assign taking = take_a | take_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ack_a <= 1'b0;
      peak_ack_b <= 1'b0;
    end else begin
      peak_ack_a <= peak_ack_a ? peak_valid_a : take_a;
      peak_ack_b <= peak_ack_b ? peak_valid_b : take_b;
    end
  end

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    state_next = taking ? ROOT : IDLE;
      ROOT:    state_next = (step == 4'd15) ? SELECT : ROOT;
      SELECT:  state_next = DIVIDE;
      DIVIDE:  state_next = (step == 4'd8) ? FINISH : DIVIDE;
      FINISH:  state_next = RESULT;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 4'd0;
      busy  <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        step <= 4'd0;
      end else begin
        step <= step + 4'd1;
      end
      busy <= (state_next != IDLE) | peak_ack_a | peak_ack_b;
    end
  end

  // Square root steps
  for (genvar i = 0; i < 3; i++) begin : root_step
    assign partial[i] = {remainder[i], radicand[i][31:30]};
    assign trial[i]   = {root[i], 2'b01};
    assign reduced[i] = {1'b0, partial[i]} - {2'b00, trial[i]};
    assign fits[i]    = ~reduced[i][19];
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      radicand[0]  <= take_b ? peak_m0_b : peak_m0_a;
      radicand[1]  <= take_b ? peak_mm_b : peak_mm_a;
      radicand[2]  <= take_b ? peak_mp_b : peak_mp_a;
      remainder[0] <= 17'd0;
      remainder[1] <= 17'd0;
      remainder[2] <= 17'd0;
      root[0]      <= 16'd0;
      root[1]      <= 16'd0;
      root[2]      <= 16'd0;
      bin          <= take_b ? peak_bin_b : peak_bin_a;
      short        <= take_b ? peak_short_b : peak_short_a;
      down         <= take_b;
    end else if (state == ROOT) begin
      for (int i = 0; i < 3; i++) begin
        radicand[i]  <= {radicand[i][29:0], 2'b00};
        remainder[i] <= fits[i] ? reduced[i][16:0] : partial[i][16:0];
        root[i]      <= {root[i][14:0], fits[i]};
      end
    end
  end

  // Division
  // The quotient can reach 256 only when M0 is zero, so nine steps cover it;
  // the first step compares without the shift. Both candidate denominators
  // are summed beside the neighbour compare to keep the select stage short.
  assign upper      = root[2] >= root[1];
  assign sum_lower  = {1'b0, root[0]} + {1'b0, root[1]};
  assign sum_upper  = {1'b0, root[0]} + {1'b0, root[2]};
  assign shifted    = (step == 4'd0) ? dividend : {dividend[16:0], 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, denominator};
  assign divides    = ~difference[18];

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      negative    <= ~upper;
      denominator <= upper ? sum_upper : sum_lower;
      dividend    <= {2'b00, (upper ? root[2] : root[1])};
      quotient    <= 9'd0;
    end else if (state == DIVIDE) begin
      dividend <= divides ? difference[17:0] : shifted;
      quotient <= {quotient[7:0], divides};
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && step == 4'd0) begin
      weak_flag <= denominator < cfg_weak;
    end
  end

  // Peak in 1/256 bin
  assign signed_bin = short ? {{2{bin[5]}}, bin[5:0]} : bin;
  assign fraction   = (denominator == 17'd0) ? 8'd0 : ((quotient > 9'd128) ? 8'd128 : quotient[7:0]);
  assign base       = {{2{signed_bin[7]}}, signed_bin, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= state == FINISH;
    end
  end

  // Current-run mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      result_current <= 1'b0;
    end else if (run_start) begin
      current <= 1'b0;
      result_current <= 1'b0;
    end else begin
      if (taking) begin
        current <= take_b ? peak_current_b : peak_current_a;
      end
      if (state == FINISH) begin
        result_current <= current;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      result_down      <= down;
      result_peak      <= negative ? base - {10'd0, fraction} : base + {10'd0, fraction};
      result_weak      <= weak_flag;
      result_magnitude <= root[0];
      result_bin       <= bin;
    end
  end

endmodule
