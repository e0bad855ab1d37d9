# Clock trunk, leaf trees, balance and repair
set input_db $::env(CRX_BUILD)/placed.odb
source flow/load.tcl
prepare_timing
source constraints/crx_flow.sdc

source flow/trunk.tcl

# Leaf trees
# Only the tap nets and the nets of the root buffers beside the clk_adc and pclk muxes are listed, so the trunk stays
# as placed and every tap, gated or not, gets a tree of its own.
set tree_roots [lmap net $leaf_nets {$net getName}]
foreach port {clk_adc pclk} {
    lappend tree_roots [[output_net [$block findInst ${port}_root_buffer]] getName]
}
# Leaf clusters of at most 20 sinks within 50 um: with 30 within 80 um, run 007's global routes gave 492 clock
# pins over 200 ps of slew at ss (the clk_adc leaves spread over 200 um), and with these 7, for no later sink.
clock_tree_synthesis -clk_nets $tree_roots -apply_ndr none \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50

# Tap drivers out
# The tree builder heads every tap net with a root buffer of its own beside the tap driver, so the driver is taken
# out and the root buffer hangs on the trunk. A tap with a single flop gets no tree and keeps its driver.
set tap_heads {}
dict for {tap pins} $tap_sinks {
    set driver [$block findInst $tap]
    if {[dict exists $sram_taps $tap]} {
        dict set tap_heads $tap $driver
        continue
    }
    set group_net [[$driver findITerm A] getNet]
    set tap_net [[$driver findITerm X] getNet]
    set heads [loads_of $tap_net]
    if {[llength $heads] != 1 || ![string match clkbuf_0_* [[[lindex $heads 0] getInst] getName]]} {
        dict set tap_heads $tap $driver
        continue
    }
    foreach iterm $heads {
        $iterm disconnect
        $iterm connect $group_net
    }
    dict set tap_heads $tap [[lindex $heads 0] getInst]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tap_net
}
set_propagated_clock [all_clocks]

# Trunk wires for the balance
# The lines of a region run bundled along their lane, and run 011's extracted trunk had 0.22 fF/um on met3 against
# the 0.16 of the estimate, which assumes a free track on each side and times vertical runs on met2. Its routed
# insertion came out 0.4 to 0.5 ns over the balance. The balance therefore times every wire with met3's and met4's
# capacitance at the spacing that the trunk's routing rule keeps (0.6 um; met4's track spacing of 0.62 um is wider),
# and the stages after it go back to the flow's estimate. At one met3 track's spacing (0.38 um), as in run 014, the
# front end's lines came out 0.23 ns faster routed than balanced, and the balance brought every other line up to them.
set rules [read_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
set lane_met3 [dict get $rules {4 {OVER 3 UNDER 5}}]
set lane_met4 [dict get $rules {5 {OVER 4 UNDER 6}}]
foreach kind {-signal -clock} {
    set_wire_rc -corner ss $kind -h_resistance [lindex $lane_met3 0 3] -h_capacitance [capacitance_at $lane_met3 0.6] \
        -v_resistance [lindex $lane_met4 0 3] -v_capacitance [capacitance_at $lane_met4 0.62]
}
estimate_parasitics -placement

source flow/trunk_balance.tcl
set_wire_rc -corner ss -signal -layers {met2 met3}
set_wire_rc -corner ss -clock -layers {met3 met4}

# Timing with the tree
# The port budgets count from the tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source constraints/crx_flow.sdc
estimate_parasitics -placement

# Slew and capacitance again
# The root cluster's gates and the trunk cells are placed here, far from the sequencer's enable registers and the
# scan muxes' drivers that placement put beside their old loads: in run 006, unrepaired, one enable net carried
# 571 fF. Flops keep their size, as in the resize stage.
source flow/bank_buffers.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf*_2 */sky130_fd_sc_hd__sdf*_4}]
# The mode pins lose their case analysis while repair runs, as in the resize stage, since repair leaves constant
# nets alone. Without this, in run 008, the scan-enable nets that took the regional gates' SCE pins 2 mm west of
# their drivers kept 1.33 ns of slew at ss on placement parasitics, and 1.79 ns extracted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_off_banks 2 -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period
write_db $build/cts.odb
