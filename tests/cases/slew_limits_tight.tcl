# Slew limits below any built tree and SRAM driver, for a run of the slew report that must fail
set limit(clock_slew_ns) 0.02
set limit(sram_input_slew_ns) 0.02
