// Ratsnake-CRX chirp ranging receiver baseband
module crx (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [63:0] adc_data,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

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

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clock roots
  logic clk_core_root;
  logic clk_adc_root;
  logic pclk_root;

  crx_clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_core_root)
  );

  crx_clock_mux u_mux_adc (
    .clk_func (clk_adc),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_adc_root)
  );

  crx_clock_mux u_mux_pclk (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (pclk_root)
  );

  // Resets
  logic rst_core_sync_n;
  logic rst_adc_sync_n;
  logic presetn_sync_n;

  crx_reset_sync u_reset_core (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  crx_reset_sync u_reset_adc (
    .clk       (clk_adc_root),
    .rst_in_n  (rst_adc_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adc_sync_n)
  );

  crx_reset_sync u_reset_apb (
    .clk       (pclk_root),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (presetn_sync_n)
  );

  // Regional gates
  logic enable_fe;
  logic enable_ga;
  logic enable_gb;
  logic enable_sl;
  logic clk_fe;
  logic clk_ga;
  logic clk_gb;
  logic clk_sl;

  crx_clock_gate u_gate_fe (
    .clk         (clk_core_root),
    .enable      (enable_fe),
    .test_enable (scan_en),
    .clk_gated   (clk_fe)
  );

  crx_clock_gate u_gate_ga (
    .clk         (clk_core_root),
    .enable      (enable_ga),
    .test_enable (scan_en),
    .clk_gated   (clk_ga)
  );

  crx_clock_gate u_gate_gb (
    .clk         (clk_core_root),
    .enable      (enable_gb),
    .test_enable (scan_en),
    .clk_gated   (clk_gb)
  );

  crx_clock_gate u_gate_sl (
    .clk         (clk_core_root),
    .enable      (enable_sl),
    .test_enable (scan_en),
    .clk_gated   (clk_sl)
  );

  // Configuration shadows
  logic        cfg_valid;
  logic        cfg_run;
  logic        cfg_loop;
  logic        cfg_freeze;
  logic        cfg_short;
  logic [2:0]  cfg_delay_shift;
  logic [2:0]  cfg_carrier_shift;
  logic [11:0] cfg_guard;
  logic [23:0] cfg_rate;
  logic [31:0] cfg_start_up;
  logic [31:0] cfg_start_down;
  logic [16:0] cfg_weak;

  // Sequencer
  logic       run_core;
  logic       run_start;
  logic       short_core;
  logic       tag_symbol;
  logic       tag_down;
  logic       tag_first;
  logic       tag_frame_first;
  logic       tag_last;
  logic [8:0] tag_word;
  logic       frame_restart;
  logic [3:0] frame_sequence;
  logic [1:0] slot_capture_a;
  logic [1:0] slot_capture_b;
  logic [1:0] slot_read_a;
  logic [1:0] slot_read_b;
  logic       status_running;
  logic       status_restart;

  // Front end
  logic [63:0]  adc_word;
  logic         fifo_valid;
  logic [63:0]  fifo_data;
  logic [8:0]   fifo_fill_sum;
  logic         fifo_measured;
  logic [7:0]   fifo_starts;
  logic         correction_load;
  logic [19:0]  correction_delay;
  logic [19:0]  correction_carrier;
  logic [19:0]  frame_delay;
  logic [19:0]  frame_carrier;
  logic [63:0]  replica_sample;
  logic         replica_valid;
  logic         replica_symbol;
  logic         replica_down;
  logic [8:0]   replica_word;
  logic [31:0]  replica_cosine;
  logic [31:0]  replica_sine;
  logic [127:0] mixer_data;
  logic         mixer_symbol;
  logic         mixer_down;
  logic [8:0]   mixer_word;
  logic         point_valid;
  logic         point_down;
  logic [7:0]   point_index;
  logic [31:0]  point_data;

  crx_adc_capture u_capture (
    .clk_adc   (clk_adc_root),
    .rst_adc_n (rst_adc_sync_n),
    .adc_data  (adc_data),
    .adc_word  (adc_word)
  );

  crx_elastic_fifo u_fifo (
    .clk_adc       (clk_adc_root),
    .rst_adc_n     (rst_adc_sync_n),
    .adc_word      (adc_word),
    .clk_core      (clk_core_root),
    .rst_core_n    (rst_core_sync_n),
    .rd_enable     (run_core),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fill_sum      (fifo_fill_sum),
    .fill_measured (fifo_measured),
    .start_count   (fifo_starts)
  );

  crx_replica u_replica (
    .clk                (clk_fe),
    .rst_n              (rst_core_sync_n),
    .run_start          (run_start),
    .short_core         (short_core),
    .cfg_rate           (cfg_rate),
    .cfg_start_up       (cfg_start_up),
    .cfg_start_down     (cfg_start_down),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .tag_symbol         (tag_symbol),
    .tag_down           (tag_down),
    .tag_first          (tag_first),
    .tag_frame_first    (tag_frame_first),
    .tag_last           (tag_last),
    .tag_word           (tag_word),
    .correction_load    (correction_load),
    .correction_delay   (correction_delay),
    .correction_carrier (correction_carrier),
    .frame_delay        (frame_delay),
    .frame_carrier      (frame_carrier),
    .replica_sample     (replica_sample),
    .replica_valid      (replica_valid),
    .replica_symbol     (replica_symbol),
    .replica_down       (replica_down),
    .replica_word       (replica_word),
    .replica_cosine     (replica_cosine),
    .replica_sine       (replica_sine)
  );

  crx_mixer u_mixer (
    .clk            (clk_fe),
    .rst_n          (rst_core_sync_n),
    .run_start      (run_start),
    .replica_sample (replica_sample),
    .replica_valid  (replica_valid),
    .replica_symbol (replica_symbol),
    .replica_down   (replica_down),
    .replica_word   (replica_word),
    .replica_cosine (replica_cosine),
    .replica_sine   (replica_sine),
    .mixer_data     (mixer_data),
    .mixer_symbol   (mixer_symbol),
    .mixer_down     (mixer_down),
    .mixer_word     (mixer_word)
  );

  crx_decimator u_decimator (
    .clk          (clk_fe),
    .rst_n        (rst_core_sync_n),
    .run_start    (run_start),
    .mixer_data   (mixer_data),
    .mixer_symbol (mixer_symbol),
    .mixer_down   (mixer_down),
    .mixer_word   (mixer_word),
    .point_valid  (point_valid),
    .point_down   (point_down),
    .point_index  (point_index),
    .point_data   (point_data)
  );

  // Bank groups, A for up-chirps and B for down-chirps
  logic        point_valid_up;
  logic        point_valid_down;
  logic        busy_a;
  logic        busy_b;
  logic        peak_valid_a;
  logic        peak_valid_b;
  logic        peak_ack_a;
  logic        peak_ack_b;
  logic        peak_short_a;
  logic        peak_short_b;
  logic        peak_current_a;
  logic        peak_current_b;
  logic [7:0]  peak_bin_a;
  logic [7:0]  peak_bin_b;
  logic [31:0] peak_m0_a;
  logic [31:0] peak_m0_b;
  logic [31:0] peak_mm_a;
  logic [31:0] peak_mm_b;
  logic [31:0] peak_mp_a;
  logic [31:0] peak_mp_b;
  logic        read_request_a;
  logic        read_request_b;
  logic [7:0]  read_bin;
  logic        read_ack_a;
  logic        read_ack_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  assign point_valid_up   = point_valid & ~point_down;
  assign point_valid_down = point_valid & point_down;

  crx_group #(.POINTS(256)) u_group_a (
    .clk          (clk_ga),
    .rst_n        (rst_core_sync_n),
    .short        (short_core),
    .run_start    (run_start),
    .point_valid  (point_valid_up),
    .point_index  (point_index),
    .point_data   (point_data),
    .slot_capture (slot_capture_a),
    .slot_read    (slot_read_a),
    .peak_ack     (peak_ack_a),
    .read_request (read_request_a),
    .read_bin     (read_bin),
    .busy         (busy_a),
    .peak_valid   (peak_valid_a),
    .peak_short   (peak_short_a),
    .peak_current (peak_current_a),
    .peak_bin     (peak_bin_a),
    .peak_m0      (peak_m0_a),
    .peak_mm      (peak_mm_a),
    .peak_mp      (peak_mp_a),
    .read_ack     (read_ack_a),
    .read_data    (read_data_a)
  );

  crx_group #(.POINTS(256)) u_group_b (
    .clk          (clk_gb),
    .rst_n        (rst_core_sync_n),
    .short        (short_core),
    .run_start    (run_start),
    .point_valid  (point_valid_down),
    .point_index  (point_index),
    .point_data   (point_data),
    .slot_capture (slot_capture_b),
    .slot_read    (slot_read_b),
    .peak_ack     (peak_ack_b),
    .read_request (read_request_b),
    .read_bin     (read_bin),
    .busy         (busy_b),
    .peak_valid   (peak_valid_b),
    .peak_short   (peak_short_b),
    .peak_current (peak_current_b),
    .peak_bin     (peak_bin_b),
    .peak_m0      (peak_m0_b),
    .peak_mm      (peak_mm_b),
    .peak_mp      (peak_mp_b),
    .read_ack     (read_ack_b),
    .read_data    (read_data_b)
  );

  // Search and loop
  logic        result_valid;
  logic        result_down;
  logic [17:0] result_peak;
  logic        result_weak;
  logic [15:0] result_magnitude;
  logic [7:0]  result_bin;
  logic        result_current;
  logic        busy_interp;
  logic        busy_loop;
  logic        busy_sl;
  logic        record_push;
  logic [63:0] record_data;
  logic [31:0] record_peak_up;
  logic [31:0] record_peak_down;
  logic        status_request;
  logic        clear_request;
  logic [3:0]  clear_bits;
  logic        clear_restart;
  logic        clear_ack;
  logic        status_overflow;
  logic        status_record;
  logic [3:0]  status_sequence;
  logic [15:0] status_drops;
  logic [31:0] peak_up;
  logic [31:0] peak_down;

  assign busy_sl = busy_interp | busy_loop;

  crx_interp u_interp (
    .clk              (clk_sl),
    .rst_n            (rst_core_sync_n),
    .run_start        (run_start),
    .cfg_weak         (cfg_weak),
    .peak_valid_a     (peak_valid_a),
    .peak_short_a     (peak_short_a),
    .peak_current_a   (peak_current_a),
    .peak_bin_a       (peak_bin_a),
    .peak_m0_a        (peak_m0_a),
    .peak_mm_a        (peak_mm_a),
    .peak_mp_a        (peak_mp_a),
    .peak_ack_a       (peak_ack_a),
    .peak_valid_b     (peak_valid_b),
    .peak_short_b     (peak_short_b),
    .peak_current_b   (peak_current_b),
    .peak_bin_b       (peak_bin_b),
    .peak_m0_b        (peak_m0_b),
    .peak_mm_b        (peak_mm_b),
    .peak_mp_b        (peak_mp_b),
    .peak_ack_b       (peak_ack_b),
    .result_valid     (result_valid),
    .result_down      (result_down),
    .result_peak      (result_peak),
    .result_weak      (result_weak),
    .result_magnitude (result_magnitude),
    .result_bin       (result_bin),
    .result_current   (result_current),
    .busy             (busy_interp)
  );

  crx_loop u_loop (
    .clk                (clk_sl),
    .rst_n              (rst_core_sync_n),
    .run_start          (run_start),
    .result_valid       (result_valid),
    .result_down        (result_down),
    .result_peak        (result_peak),
    .result_weak        (result_weak),
    .result_magnitude   (result_magnitude),
    .result_bin         (result_bin),
    .result_current     (result_current),
    .frame_delay        (frame_delay),
    .frame_carrier      (frame_carrier),
    .frame_restart      (frame_restart),
    .frame_sequence     (frame_sequence),
    .cfg_loop           (cfg_loop),
    .cfg_delay_shift    (cfg_delay_shift),
    .cfg_carrier_shift  (cfg_carrier_shift),
    .correction_load    (correction_load),
    .correction_delay   (correction_delay),
    .correction_carrier (correction_carrier),
    .record_push        (record_push),
    .record_data        (record_data),
    .record_peak_up     (record_peak_up),
    .record_peak_down   (record_peak_down),
    .busy               (busy_loop)
  );

  crx_record u_record (
    .clk              (clk_sl),
    .rst_n            (rst_core_sync_n),
    .record_push      (record_push),
    .record_data      (record_data),
    .record_peak_up   (record_peak_up),
    .record_peak_down (record_peak_down),
    .rec_data         (rec_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .clear_request    (clear_request),
    .clear_bits       (clear_bits),
    .clear_ack        (clear_ack),
    .status_overflow  (status_overflow),
    .status_record    (status_record),
    .status_sequence  (status_sequence),
    .status_drops     (status_drops),
    .peak_up          (peak_up),
    .peak_down        (peak_down)
  );

  // Frame timing and region enables
  crx_sequencer u_sequencer (
    .clk             (clk_core_root),
    .rst_n           (rst_core_sync_n),
    .cfg_valid       (cfg_valid),
    .cfg_run         (cfg_run),
    .cfg_freeze      (cfg_freeze),
    .cfg_short       (cfg_short),
    .cfg_guard       (cfg_guard),
    .fifo_valid      (fifo_valid),
    .busy_a          (busy_a),
    .busy_b          (busy_b),
    .peak_valid_a    (peak_valid_a),
    .peak_valid_b    (peak_valid_b),
    .busy_sl         (busy_sl),
    .rec_valid       (rec_valid),
    .read_request_a  (read_request_a),
    .read_request_b  (read_request_b),
    .read_ack_a      (read_ack_a),
    .read_ack_b      (read_ack_b),
    .status_request  (status_request),
    .clear_restart   (clear_restart),
    .run_core        (run_core),
    .run_start       (run_start),
    .short_core      (short_core),
    .tag_symbol      (tag_symbol),
    .tag_down        (tag_down),
    .tag_first       (tag_first),
    .tag_frame_first (tag_frame_first),
    .tag_last        (tag_last),
    .tag_word        (tag_word),
    .frame_restart   (frame_restart),
    .frame_sequence  (frame_sequence),
    .slot_capture_a  (slot_capture_a),
    .slot_capture_b  (slot_capture_b),
    .slot_read_a     (slot_read_a),
    .slot_read_b     (slot_read_b),
    .enable_fe       (enable_fe),
    .enable_ga       (enable_ga),
    .enable_gb       (enable_gb),
    .enable_sl       (enable_sl),
    .status_running  (status_running),
    .status_restart  (status_restart)
  );

  // Registers and APB
  crx_apb u_apb (
    .pclk              (pclk_root),
    .presetn           (presetn_sync_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .clk_core          (clk_core_root),
    .rst_core_n        (rst_core_sync_n),
    .cfg_valid         (cfg_valid),
    .cfg_run           (cfg_run),
    .cfg_loop          (cfg_loop),
    .cfg_freeze        (cfg_freeze),
    .cfg_short         (cfg_short),
    .cfg_delay_shift   (cfg_delay_shift),
    .cfg_carrier_shift (cfg_carrier_shift),
    .cfg_guard         (cfg_guard),
    .cfg_rate          (cfg_rate),
    .cfg_start_up      (cfg_start_up),
    .cfg_start_down    (cfg_start_down),
    .cfg_weak          (cfg_weak),
    .read_request_a    (read_request_a),
    .read_request_b    (read_request_b),
    .read_bin          (read_bin),
    .read_ack_a        (read_ack_a),
    .read_ack_b        (read_ack_b),
    .read_data_a       (read_data_a),
    .read_data_b       (read_data_b),
    .status_request    (status_request),
    .clear_request     (clear_request),
    .clear_bits        (clear_bits),
    .clear_restart     (clear_restart),
    .clear_ack         (clear_ack),
    .status_running    (status_running),
    .status_restart    (status_restart),
    .status_overflow   (status_overflow),
    .status_record     (status_record),
    .status_sequence   (status_sequence),
    .status_drops      (status_drops),
    .peak_up           (peak_up),
    .peak_down         (peak_down),
    .fifo_fill_sum     (fifo_fill_sum),
    .fifo_measured     (fifo_measured),
    .fifo_starts       (fifo_starts)
  );

  // The chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
