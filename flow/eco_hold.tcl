# Last hold ECO on the sized, clock-balanced and slew-repaired routed database (flow/eco_slew.tcl), timed on its
# extraction
# CRX_ECO_STEP selects the session:
#   extract  one corner (CRX_CORNER) alone, OpenRCX with the kit's rules, into eco/hold_CORNER.spef
#   hold     hold repair at ff with the shift mode's constraints, legalisation of the new buffers alone, and the
#            routing of their nets, into eco/held.odb
#   antenna  antenna repair and its routing, into eco_hold.odb (a session of its own, as in the sizing stage)
# The sizing rounds (flow/eco_size.tcl) and the clock ECO guard hold in the functional mode only, down to the figure
# that they start from or 0.02 and 0.03 ns, whichever is lower, and the antenna repair after them moves wires too. On run 023's final layout the
# sign-off run found two scan-data endpoints of the interpolator under their hold requirement at ff in both modes,
# u_interp.radicand[0][74]_reg/SCD at -0.0109 ns and u_interp.partial[13]_reg/SCD at -0.0096 ns, with every other
# check of the slack group met. The shift mode's constraints time those scan paths with the shift clocks, and the
# repair takes only buffers and delay cells, so no functional path gains a cell. A new net is timed on its
# placement estimate, every routed net on the extraction.
set build $::env(CRX_BUILD)
set step $::env(CRX_ECO_STEP)
set eco_dir $build/eco
file mkdir $eco_dir

if {$step eq "extract"} {
    set corner $::env(CRX_CORNER)
    set corners [list $corner]
    set input_db $build/eco_slew.odb
    source flow/load.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
    write_spef $eco_dir/hold_$corner.spef
    exit
}
if {$step ni {hold antenna}} {
    error "unknown ECO step $step"
}

set input_db [expr {$step eq "hold" ? "$build/eco_slew.odb" : "$eco_dir/held.odb"}]
source flow/load.tcl
source flow/eco_route.tcl
source flow/li1_rows.tcl
set_thread_count 12
prepare_timing
set block [ord::get_db_block]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {$step eq "antenna"} {
    antenna_rounds $eco_dir hold_ $fillers
    global_connect
    write_db $build/eco_hold.odb
    exit
}
remove_fillers
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/hold_$corner.spef
}
set ::clock_tree_built 1
source constraints/crx_shift.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "pins over a limit: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}
report_state "before the hold ECO, on the extraction of eco_slew.odb"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 4

# Buffers and delay cells only, as in the first ECO's shift session
set logic_cells {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $name]} {
        lappend logic_cells $cell
    }
}
set_dont_use $logic_cells
set before_insts [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [$inst getLocation]
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0.03
report_state "after hold repair (new nets on placement estimates)"

# Legalisation of the new cells alone: every cell that was there keeps its place.
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
if {[llength $new_cells] == 0} {
    puts "hold ECO: no cell added"
}
set destroyed 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set moved 0
dict for {name location} $before_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
        incr moved
    }
}
puts "hold ECO: [llength $new_cells] cells added, $moved cells moved, wires of $destroyed nets removed"
set resized 0
dict for {name master} $before_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
# The stage routes only the new cells' nets, so a cell that moved, changed its master or went stops it.
if {$moved > 0 || $resized > 0} {
    error "hold ECO: $moved cells that were placed before the repair moved, $resized resized or removed"
}
set boxes [block_li1_off_rows $block]
set_routing_layers -signal li1-met4 -clock met3-met4
set_global_routing_layer_adjustment li1 0.9
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_hold.rpt
global_connect
filler_placement $fillers
check_placement
clear_pins_without_access
eco_detailed_route $eco_dir/hold_route_drc.rpt
puts "hold ECO routing at [clock format [clock seconds] -format %T]: [route_count $eco_dir/hold_route_drc.rpt] violations"
set li1_left [li1_nets_in $block $boxes]
puts "nets with li1 off the rows after routing: [dict size $li1_left]"
global_connect
write_db $eco_dir/held.odb
