// Elastic FIFO that carries the ADC words from clk_adc into clk_core in eight
// words of storage with Gray-coded pointers, each side sending its run level to
// the other through a synchronizer. The read side restarts the FIFO whenever the
// write side stops or the fill that it sees leaves 1 to 7 words, and every start
// waits for a fill of three before it reads one word per cycle. That start can
// resolve one cycle apart when the clock edges nearly meet, so a second copy of
// the write pointer, synchronized on the falling edge of clk_core, gives a stable
// fill that is summed over the first 64 reads after each start.
module crx_elastic_fifo (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_word,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rd_enable,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic [8:0]  fill_sum,
  output logic        fill_measured,
  output logic [7:0]  start_count
);

  localparam logic [2:0] STOP_CYCLES = 3'd7;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [3:0] write_gray;
  logic       write_run;
  logic [3:0] read_gray;
  logic       read_run;

  // Write side

  logic [7:0][63:0] storage;
  logic [3:0]       write_pointer;
  logic             write_halt;
  logic             read_run_seen;
  logic [3:0]       read_gray_seen;
  logic [3:0]       write_fill;
  logic             write_overrun;
  logic             write_enable;

  crx_sync #(.WIDTH(1)) u_sync_read_run (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (read_run),
    .q     (read_run_seen)
  );

  crx_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // The write side stops before it overwrites a word that it has not seen
  // read. In steady state it sees six words unread, or up to eight while the
  // edges of the two clocks nearly meet.
  assign write_fill    = write_pointer - from_gray(read_gray_seen);
  assign write_overrun = write_fill[3] && (write_fill[2:0] != 3'd0);
  assign write_enable  = read_run_seen && !write_halt && !write_overrun;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
      write_run     <= 1'b0;
      write_halt    <= 1'b0;
    end else begin
      write_run <= write_enable;

      if (write_enable) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray    <= to_gray(write_pointer + 4'd1);
      end else begin
        write_pointer <= 4'd0;
        write_gray    <= 4'd0;
      end

      if (!read_run_seen) begin
        write_halt <= 1'b0;
      end else if (write_overrun) begin
        write_halt <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write_enable) begin
      storage[write_pointer[2:0]] <= adc_word;
    end
  end

  // Read side

  logic [3:0] read_pointer;
  logic       reading;
  logic [2:0] stop_count;
  logic       write_run_seen;
  logic       write_run_last;
  logic [3:0] write_gray_seen;
  logic [3:0] write_gray_falling;
  logic [3:0] falling_gray_held;
  logic [3:0] read_pointer_held;
  logic       read_now_held;
  logic       reading_held;
  logic [3:0] read_fill;
  logic [3:0] falling_fill;
  logic       falling_in_range;
  logic [5:0] fill_cycles;
  logic       fill_in_range;
  logic       fill_centred;
  logic       write_stopped;
  logic       restart_ready;
  logic       read_stop;
  logic       read_start;
  logic       read_now;

  crx_sync #(.WIDTH(1)) u_sync_write_run (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_run),
    .q     (write_run_seen)
  );

  crx_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  crx_sync #(.WIDTH(4), .FALLING(1'b1)) u_sync_write_gray_falling (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_falling)
  );

  // Each side sees the other's pointer about three words late, so a fill of
  // three seen here is the middle of the eight words. It leaves three words
  // of drift to an empty FIFO and three to the write side's stop.
  assign read_fill     = from_gray(write_gray_seen) - read_pointer;
  assign fill_in_range = (read_fill != 4'd0) && !read_fill[3];
  assign fill_centred  = (read_fill >= 4'd3) && !read_fill[3];
  assign write_stopped = write_run_last && !write_run_seen;

  // The falling-edge copy samples half a cycle away from clk_adc whenever the
  // rising one sits on its edge, so its fill is steady and is one word higher
  // after a start that came one cycle late. The measurement runs one cycle
  // behind the read side on held copies, so that only a register-to-register
  // path takes the half cycle from the falling edge.
  assign falling_fill     = from_gray(falling_gray_held) - read_pointer_held;
  assign falling_in_range = (falling_fill != 4'd0) && !falling_fill[3];

  // A start waits until the write side has been seen stopped for seven
  // cycles. By then it has seen read_run low and cleared its pointer, so
  // both pointers start at zero.
  assign restart_ready = (stop_count == STOP_CYCLES) && !write_run_seen;

  assign read_stop  = !rd_enable || write_stopped || (reading && !fill_in_range);
  assign read_start = !reading && write_run_seen && fill_centred;
  assign read_now   = read_run && !read_stop && (reading || read_start);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_run       <= 1'b0;
      reading        <= 1'b0;
      stop_count     <= 3'd0;
      write_run_last <= 1'b0;
      read_pointer   <= 4'd0;
      read_gray      <= 4'd0;
      fifo_valid     <= 1'b0;
      fill_sum       <= 9'd0;
      fill_cycles    <= 6'd0;
      fill_measured  <= 1'b0;
      start_count    <= 8'd0;
      falling_gray_held <= 4'd0;
      read_pointer_held <= 4'd0;
      read_now_held     <= 1'b0;
      reading_held      <= 1'b0;
    end else begin
      write_run_last <= write_run_seen;
      fifo_valid     <= read_now;

      if (read_run) begin
        stop_count <= 3'd0;
        if (read_stop) begin
          read_run <= 1'b0;
          reading  <= 1'b0;
        end else if (read_start) begin
          reading <= 1'b1;
        end
      end else begin
        if (write_run_seen) begin
          stop_count <= 3'd0;
        end else if (stop_count != STOP_CYCLES) begin
          stop_count <= stop_count + 3'd1;
        end
        if (restart_ready && rd_enable) begin
          read_run <= 1'b1;
        end
      end

      if (read_now) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= to_gray(read_pointer + 4'd1);
      end else begin
        read_pointer <= 4'd0;
        read_gray    <= 4'd0;
      end

      // Fill measurement
      // A fill out of range means that the write side is stopping, and its
      // pointer is already seen cleared, so the measurement of that start is
      // abandoned.
      falling_gray_held <= write_gray_falling;
      read_pointer_held <= read_pointer;
      read_now_held     <= read_now;
      reading_held      <= reading;

      if (read_now_held && !reading_held) begin
        fill_sum      <= {5'd0, falling_fill};
        fill_cycles   <= falling_in_range ? 6'd1 : 6'd0;
        fill_measured <= 1'b0;
        start_count   <= start_count + 8'd1;
      end else if (read_now_held && !fill_measured && fill_cycles != 6'd0) begin
        fill_sum      <= fill_sum + {5'd0, falling_fill};
        fill_cycles   <= falling_in_range ? fill_cycles + 6'd1 : 6'd0;
        fill_measured <= falling_in_range && fill_cycles == 6'd63;
      end
    end
  end

  // Held words cross here, read through the read pointer
  always_ff @(posedge clk_core) begin
    if (read_now) begin
      fifo_data <= storage[read_pointer[2:0]];
    end
  end

endmodule
