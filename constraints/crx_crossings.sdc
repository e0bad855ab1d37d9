# Clock-domain crossings and asynchronous inputs
# Each crossing is bounded by a maximum delay of 10 ns from launch to capture, clock latency left out, which is
# under one period of the capturing clock, and its hold check is cut because the capturing side never samples a
# value in the cycle in which it changes.

# FIFO run level from clk_adc, into its synchronizer on clk_core
set write_run_sync [get_pins u_fifo.u_sync_write_run.*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_adc] -to $write_run_sync
set_false_path -hold -from [get_clocks clk_adc] -to $write_run_sync

# FIFO Gray pointer from clk_adc, into its rising-edge and falling-edge synchronizers on clk_core
# The falling-edge copy is kept for the fill measurement. Both copies are held to 2.5 ns rather than 10 ns, so that
# their sampling windows stay about half a cycle apart, at least 6.67 - 2.5 - 0.7 ns of skew, and the falling copy is
# steady wherever the rising one is unsure. The falling copy reaches its rising-edge holding register in half a
# cycle, which is timed as a normal path.
set write_pointer_sync [get_pins {u_fifo.u_sync_write_gray.*/D u_fifo.u_sync_write_gray_falling.*/D}]
set_max_delay 2.5 -ignore_clock_latency -from [get_clocks clk_adc] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_adc] -to $write_pointer_sync

# FIFO Gray pointer and run level from clk_core, into their synchronizers on clk_adc
set read_side_sync [get_pins {u_fifo.u_sync_read_gray.*/D u_fifo.u_sync_read_run.*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to $read_side_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_side_sync

# FIFO words, written on clk_adc and read on clk_core only once the synchronized write pointer has passed them
set fifo_words [get_pins u_fifo.storage*/CLK]
set fifo_read [get_pins u_fifo.fifo_data*/D]
set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to $fifo_read
set_false_path -hold -from $fifo_words -to $fifo_read

# APB request from pclk, into its synchronizer on clk_core
set request_sync [get_pins u_apb.u_request_sync.*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Configuration and command, held on pclk while the request is high and taken by the core after it has seen it
set apb_held [get_pins {u_apb.ctrl_*/CLK u_apb.guard*/CLK u_apb.rate*/CLK u_apb.start_*/CLK u_apb.weak_threshold*/CLK u_apb.command_*/CLK}]
set_max_delay 10.0 -ignore_clock_latency -from $apb_held -to [get_clocks clk_core]
set_false_path -hold -from $apb_held -to [get_clocks clk_core]

# Acknowledge, core availability and sticky status from clk_core, into their synchronizer on pclk
set core_levels_sync [get_pins u_apb.u_core_sync.*/D]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_levels_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_levels_sync

# Core answer, held on clk_core while the acknowledge is high and taken on pclk after it has seen it
set core_answer [get_pins u_apb.response*/CLK]
set apb_read [get_pins u_apb.prdata*/D]
set_max_delay 10.0 -ignore_clock_latency -from $core_answer -to $apb_read
set_false_path -hold -from $core_answer -to $apb_read

# Reset pins, asserted asynchronously and released through their synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_reset_core.*/RESET_B]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset_core.*/RESET_B]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_adc_n] -to [get_pins u_reset_adc.*/RESET_B]
set_false_path -hold -from [get_ports rst_adc_n] -to [get_pins u_reset_adc.*/RESET_B]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_reset_apb.*/RESET_B]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_reset_apb.*/RESET_B]
