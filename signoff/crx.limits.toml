# Ratsnake-CRX: the specification's limits for the flat block crx
kind = "block"
kit = "sky130hd"
# Ceiling at twice the planned size, which the first synthesis corrected to about 84,000 cells
cells = 168000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# ADC bus, timed from clk_adc at its pin
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [1.0, 6.0]
against = "pin"

# Range record
[[timing.port]]
name = ["rec_data*", "rec_valid"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 5.3]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 18.0]

# Scan shift
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: one range record every 4N cycles
[[goal]]
figure = "pair_cycles_per_point"
value = "bench_pair_cycles / bench_symbol_points"
max = 4.0

# Correction at the mixer within 480 cycles of the last down-chirp sample
[[goal]]
figure = "bench_correction_latency_cycles"
max = 480

# Outline of 2,603.25 x 1,735.5 um, set at RTL freeze from the first synthesis for 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4518000
