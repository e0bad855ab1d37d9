// The bank group captures a symbol into one slot of its four banks and
// transforms it there in place with a radix-4 engine, one butterfly per cycle
// from the port-1 read to the port-0 write. Point n lives in bank (digit sum
// of n) mod 4, so the four points of every butterfly sit in different banks.
// The last stage feeds the running maximum, after which the neighbours of the
// peak are read and the peak is reported. Readout reads take the port-1 cycles
// that the engine leaves free. Each slot keeps the size of the transform
// that it holds, so that readout reads and the peak report use the size of
// their spectrum, not the size that the core took later. The report also
// tells whether its symbol was captured in the current run.
module crx_group #(
  parameter int POINTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        short,
  input  logic        run_start,
  input  logic        point_valid,
  input  logic [7:0]  point_index,
  input  logic [31:0] point_data,
  input  logic [1:0]  slot_capture,
  input  logic [1:0]  slot_read,
  input  logic        peak_ack,
  input  logic        read_request,
  input  logic [7:0]  read_bin,
  output logic        busy,
  output logic        peak_valid,
  output logic        peak_short,
  output logic        peak_current,
  output logic [7:0]  peak_bin,
  output logic [31:0] peak_m0,
  output logic [31:0] peak_mm,
  output logic [31:0] peak_mp,
  output logic        read_ack,
  output logic [31:0] read_data
);

  // A group built for 64 points always runs the short size
  logic size_request;

  assign size_request = short || (POINTS < 256);

  // Control
  logic       capture_write;
  logic       transform_start;
  logic       size_short;
  logic [1:0] slot;
  logic       fft_issue;
  logic       fft_last;
  logic [1:0] fft_digit;
  logic [5:0] fft_count;
  logic       neighbour_issue;
  logic       neighbour_plus;

  crx_group_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .short           (size_request),
    .point_valid     (point_valid),
    .point_index     (point_index),
    .slot_capture    (slot_capture),
    .peak_valid      (peak_valid),
    .capture_write   (capture_write),
    .transform_start (transform_start),
    .size_short      (size_short),
    .slot            (slot),
    .fft_issue       (fft_issue),
    .fft_last        (fft_last),
    .fft_digit       (fft_digit),
    .fft_count       (fft_count),
    .neighbour_issue (neighbour_issue),
    .neighbour_plus  (neighbour_plus),
    .busy            (busy)
  );

  // Size of each slot's spectrum and of the held peak report. A transform
  // cannot start while a report is held, so the report's size stays put
  // until the report is taken.
  logic [3:0] slot_short;
  logic       read_short;
  logic       capture_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_short <= '0;
      peak_short <= 1'b0;
    end else if (transform_start) begin
      slot_short[slot] <= size_short;
      peak_short <= size_short;
    end
  end

  // Current-run marks of the symbol and of its report
  // A receiver start clears both, so that a stopped run's symbol still in
  // capture, in transform or in the held report is told apart from the new
  // run's. The group is clocked through all three, so it sees the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_current <= 1'b0;
      peak_current <= 1'b0;
    end else if (run_start) begin
      capture_current <= 1'b0;
      peak_current <= 1'b0;
    end else begin
      if (capture_write && (point_index == 8'd0)) begin
        capture_current <= 1'b1;
      end
      if (transform_start) begin
        peak_current <= capture_current;
      end
    end
  end

  assign read_short = slot_short[slot_read] || (POINTS < 256);

  // Port-1 issue
  logic            readout_request;
  logic            readout_grant;
  logic            issue_fft;
  logic            issue_last;
  logic            issue_neighbour;
  logic            issue_plus;
  logic            issue_readout;
  logic [1:0]      issue_rotation;
  logic [5:0]      issue_word;
  logic [1:0]      issue_digit;
  logic [5:0]      issue_angle;
  logic [3:0]      read_select_n;
  logic [3:0][7:0] read_address;

  crx_address_generator u_address_generator (
    .clk             (clk),
    .rst_n           (rst_n),
    .fft_issue       (fft_issue),
    .fft_last        (fft_last),
    .fft_digit       (fft_digit),
    .fft_count       (fft_count),
    .size_short      (size_short),
    .slot            (slot),
    .neighbour_issue (neighbour_issue),
    .neighbour_plus  (neighbour_plus),
    .peak_bin        (peak_bin),
    .readout_request (readout_request),
    .read_short      (read_short),
    .read_bin        (read_bin),
    .slot_read       (slot_read),
    .readout_grant   (readout_grant),
    .issue_fft       (issue_fft),
    .issue_last      (issue_last),
    .issue_neighbour (issue_neighbour),
    .issue_plus      (issue_plus),
    .issue_readout   (issue_readout),
    .issue_rotation  (issue_rotation),
    .issue_word      (issue_word),
    .issue_digit     (issue_digit),
    .issue_angle     (issue_angle),
    .read_select_n   (read_select_n),
    .read_address    (read_address)
  );

  // Access tags along the pipeline after the issue register (stage 1)
  logic [10:2]      stage_fft;
  logic [10:2]      stage_last;
  logic [10:2]      stage_neighbour;
  logic [10:2]      stage_plus;
  logic [5:2]       stage_readout;
  logic [7:2]       stage_square;
  logic [10:2][1:0] stage_rotation;
  logic [10:2][5:0] stage_word;
  logic [10:2][1:0] stage_digit;
  logic [7:2][5:0]  stage_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_fft <= '0;
      stage_last <= '0;
      stage_neighbour <= '0;
      stage_readout <= '0;
      stage_square <= '0;
    end else begin
      stage_fft <= {stage_fft[9:2], issue_fft};
      stage_last <= {stage_last[9:2], issue_last};
      stage_neighbour <= {stage_neighbour[9:2], issue_neighbour};
      stage_readout <= {stage_readout[4:2], issue_readout};
      stage_square <= {stage_square[6:2], issue_last || issue_neighbour};
    end
  end

  always_ff @(posedge clk) begin
    stage_plus <= {stage_plus[9:2], issue_plus};
    stage_rotation <= {stage_rotation[9:2], issue_rotation};
    stage_word <= {stage_word[9:2], issue_word};
    stage_digit <= {stage_digit[9:2], issue_digit};
    stage_angle <= {stage_angle[6:2], issue_angle};
  end

  // Banks
  logic [3:0]       write_select_n;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [3:0][31:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_macro
    crx_sram u_sram (
      .clk            (clk),
      .write_select_n (write_select_n[bank]),
      .write_address  (write_address[bank]),
      .write_data     (write_data[bank]),
      .read_select_n  (read_select_n[bank]),
      .read_address   (read_address[bank]),
      .read_data      (bank_data[bank])
    );
  end

  // Read crossbar, stage 5
  logic [3:0][31:0] point;

  crx_read_crossbar u_read_crossbar (
    .clk       (clk),
    .rotation  (stage_rotation[3]),
    .single    (!stage_fft[3]),
    .bank_data (bank_data),
    .point     (point)
  );

  // Butterfly, stage 7
  logic [3:0][31:0] value;

  crx_butterfly u_butterfly (
    .clk   (clk),
    .point (point),
    .value (value)
  );

  // Twiddle products or squares, stage 10
  logic [31:0]      first_value;
  logic [3:1][31:0] real_part;
  logic [3:1][17:0] imag_part;
  logic [31:0]      first_magnitude;

  crx_rotator u_rotator (
    .clk             (clk),
    .square          (stage_square[7]),
    .angle           (stage_angle[7]),
    .value           (value),
    .first_value     (first_value),
    .real_part       (real_part),
    .imag_part       (imag_part),
    .first_magnitude (first_magnitude)
  );

  // Port-0 writes
  logic [3:1][17:0] real_rounded;
  logic [7:0]       capture_index;

  assign capture_index = size_short ? {2'b00, point_index[5:0]} : point_index;

  for (genvar p = 1; p < 4; p++) begin : rounded_output
    assign real_rounded[p] = real_part[p][31:14];
  end

  crx_write_crossbar u_write_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot             (slot),
    .capture_write    (capture_write),
    .capture_index    (capture_index),
    .capture_data     (point_data),
    .direct_write     (stage_last[7]),
    .direct_rotation  (stage_rotation[7]),
    .direct_word      (stage_word[7]),
    .direct_value     (value),
    .rotated_write    (stage_fft[10] && !stage_last[10]),
    .rotated_rotation (stage_rotation[10]),
    .rotated_word     (stage_word[10]),
    .rotated_digit    (stage_digit[10]),
    .first_value      (first_value),
    .real_part        (real_rounded),
    .imag_part        (imag_part),
    .write_select_n   (write_select_n),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // Peak search
  logic [3:0][31:0] magnitude;

  assign magnitude[0] = first_magnitude;

  for (genvar p = 1; p < 4; p++) begin : output_magnitude
    assign magnitude[p] = real_part[p];
  end

  crx_peak u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (transform_start),
    .size_short      (size_short),
    .candidate_valid (stage_last[10]),
    .candidate_word  (stage_word[10]),
    .magnitude       (magnitude),
    .neighbour_valid (stage_neighbour[10]),
    .neighbour_plus  (stage_plus[10]),
    .peak_ack        (peak_ack),
    .peak_valid      (peak_valid),
    .peak_bin        (peak_bin),
    .peak_m0         (peak_m0),
    .peak_mm         (peak_mm),
    .peak_mp         (peak_mp)
  );

  // Readout
  crx_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_request    (read_request),
    .readout_grant   (readout_grant),
    .return_valid    (stage_readout[5]),
    .return_data     (point[0]),
    .readout_request (readout_request),
    .read_ack        (read_ack),
    .read_data       (read_data)
  );

endmodule
