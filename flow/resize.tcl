# Port buffers and repair of slew, capacitance and long wires
set input_db $::env(CRX_BUILD)/scan_stitch.odb
source flow/load.tcl
prepare_timing
source constraints/crx_flow.sdc
estimate_parasitics -placement

# Port buffers
# buffer_ports passes over the mode pins, which the constraints hold by case analysis, so they get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] -buffer_name ${port}_buffer
}

# Slew, capacitance and long wires
# Flops keep their size here. Each flop resize re-estimates its clock, reset and scan-enable nets, thousands of pins
# each, which kept this step running for over half an hour against under a minute; long nets out of flops get
# buffers instead. The mode pins lose their case analysis for the step, since repair leaves constant nets alone and
# scan_en reaches every flop.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf*_2 */sky130_fd_sc_hd__sdf*_4}]
unset_case_analysis [get_ports {test_mode scan_en}]

# A fanout limit makes the reset and scan-enable nets into trees; by slew alone they became chains of 30 buffers
# and 10 ns.
set_max_fanout 24 [current_design]
# The margins follow run 009, whose extracted slews came out a median 1.38 times their placement estimate, and so
# repair aims at 70% of each limit.
source flow/bank_buffers.tcl
repair_design_off_banks 3 -slew_margin 30 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout
global_connect
write_db $build/resize.odb
