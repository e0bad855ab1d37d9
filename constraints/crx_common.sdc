# Port drivers and loads, derates and slew limit shared by both modes

# Every input is driven by a mid-size buffer and every output sees 20 fF, clock ports included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, which stands in at every corner: derate it by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew limits, by class of pin
# Cell pins are held to 1.5 ns, where the standard cells' tables end at every corner; at a ninth of the period it
# costs no more than a cell delay on any path. Clock paths are held to 0.5 ns at every corner, the trunk's own
# figure. The SRAM holds its inputs to 0.5 ns in its Liberty; the flow's copy gives each input pin that limit as a
# pin limit of its own, in place of the 0.04 ns cap of the address and mask inputs, which no driver meets.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
