# ECO on the routed database: slew, capacitance, setup and hold on the extracted layout, then antennas
# CRX_ECO_STEP selects the session:
#   extract  one corner (CRX_CORNER) alone, OpenRCX with the kit's rules, into eco/route_CORNER.spef
#   shift    hold of scan shift, with the shift mode's constraints, into eco/shift.odb
#   func     slew, capacitance, setup and hold with the flow's constraints, then detailed routing of every net that
#            the two sessions changed, into eco/routed.odb
#   antenna  antenna repair and its routing, into eco.odb
# The port delays of the two modes take reference pins that can be set only once in a session, so shift and func
# are sessions of their own. The func and antenna sessions read the SPEF of the routed database; the nets that the
# sessions before them changed have no parasitics in it and are timed on placement estimates. The antenna rounds
# have a session of their own so that a failure in them keeps the routed ECO database.
set build $::env(CRX_BUILD)
set step $::env(CRX_ECO_STEP)
set eco_dir $build/eco
file mkdir $eco_dir

if {$step eq "extract"} {
    set corner $::env(CRX_CORNER)
    set corners [list $corner]
    set input_db $build/route.odb
    source flow/load.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
    write_spef $eco_dir/route_$corner.spef
    exit
}
if {$step ni {shift func antenna}} {
    error "unknown ECO step $step"
}

set input_db [dict get [list shift $build/route.odb func $eco_dir/shift.odb antenna $eco_dir/routed.odb] $step]
source flow/load.tcl
set_thread_count 12
prepare_timing
set block [ord::get_db_block]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {$step ne "antenna"} {
    remove_fillers
}
# Placement estimates stand for every net first, so that a net that the repair creates or changes is timed with an
# estimate of its wire: on the SPEF alone, run 009's ECO timed its new nets by their pin loads and left four of them
# at 9.57 ns. The SPEF then replaces the estimates of every routed net.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/route_$corner.spef
}
set ::clock_tree_built 1
source constraints/[expr {$step eq "shift" ? "crx_shift.sdc" : "crx_flow.sdc"}]
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/bank_buffers.tcl
# Flops keep their size, as in the resize stage.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf*_2 */sky130_fd_sc_hd__sdf*_4}]

proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout
}

# Detailed routing and antennas
# The router keeps the wires that it finds and routes the nets without them.
source flow/eco_route.tcl

# Antennas (flow/eco_route.tcl)
if {$step eq "antenna"} {
    antenna_rounds $eco_dir "" $fillers
    report_state "after the ECO, on its estimates"
    global_connect
    write_db $build/eco.odb
    exit
}

# Netlist and placement before the edits
# Each net is recorded with its pins, and each cell with its master, place and status, so that after the edits
# only new and resized cells move and only the nets whose pins changed or moved lose their wires.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

report_state "before the $step ECO"
puts "ECO $step started at [clock format [clock seconds] -format %T]"
# The shift session routes its changes incrementally. In the functional session of run 014 the incremental router
# stopped repair_timing with GRT-0703 (a pin without a segment), so that session routes every net globally again
# after its edits, with the global-route stage's layers, and detailed routing keeps the wires that it finds.
if {$step eq "shift"} {
    global_route -start_incremental
}

# Drivers over their limits after repair
# repair_design judges a net by the Steiner tree of its pins, so a routed net whose wire detours round the banks
# stays over its limits on the SPEF after it reports every net repaired: on run 014's routed database it left 369
# pins over a slew or capacitance limit, among them u_group_b.u_read_crossbar.point[119]_reg/Q driving 0.38 pF
# against 0.10 pF. A repair buffer moved off a bank lengthens the wire to it as well, so the pass comes after the
# move. Each signal net still over a limit gets a buffer beside its driver's pin that takes all of its
# loads, a buf_16 where the driver's load is over 0.2 pF or unknown, else a buf_8. Clock nets, constant nets and nets that a
# port drives are left as they are, and so are nets whose driver is already a buffer of size 8 or more, which a buffer
# beside it cannot help; they stay in the count that the session prints.
proc buffer_drivers_over_limits {} {
    set block [ord::get_db_block]
    set report [file join $::build eco limits_after_repair.rpt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set drivers [dict create]
    set left 0
    set section ""
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit value slack]} continue
        if {$section eq "fanout"} continue
        # The report prints names without the database's escapes, so the cell is looked up both ways.
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
            incr left
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $inst_name]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            incr left
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || [sta::is_clock [sta::find_pin "[$inst getName]/$term"]]} {
            incr left
            continue
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || [regexp {__((clk)?buf_(8|12|16)|conb_1)$} [[[$driver getInst] getMaster] getName]]} {
            incr left
            continue
        }
        set load [expr {$section eq "capacitance" ? $value : 1.0}]
        if {[dict exists $drivers [$net getName]]} {
            set load [expr {max($load, [lindex [dict get $drivers [$net getName]] 1])}]
        }
        dict set drivers [$net getName] [list $driver $load]
    }
    set count 0
    dict for {name entry} $drivers {
        lassign $entry driver load
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set cell [expr {$load > 0.2 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
        set box [[$driver getInst] getBBox]
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            set x [$box xMax]
            set y [$box yMin]
        }
        if {[[[$driver getInst] getMaster] isBlock]} {
            # An SRAM output: the buffer stands 3 um outside the macro's edge nearest the pin.
            set step [expr {3 * [$block getDbUnitsPerMicron]}]
            set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            switch $side {
                west {set x [expr {[$box xMin] - $step}]}
                east {set x [expr {[$box xMax] + $step}]}
                south {set y [expr {[$box yMin] - $step}]}
                north {set y [expr {[$box yMax] + $step}]}
            }
        }
        set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
        incr count
        insert_buffer -buffer_cell $cell -net $name -load_pins $loads -location $location \
            -buffer_name limit_buffer_$count -net_name limit_net_$count
    }
    puts "driver buffers on nets over a limit after repair: $count; pins over a limit left to the other nets: $left"
}

# Repair by buffers, and setup by resizing too
# A resized cell costs the wires of every net on its pins: in run 007 the repair resized 2,904 cells and added 603
# buffers, which took the wires of 8,553 nets, and their rerouting converged no faster than a first detailed route.
# A buffer changes only the net that it splits. So slew, capacitance and hold repair may use only buffers and delay
# cells, while setup, which has tens of endpoints to mend here, may resize the logic cells on its paths as well.
# dont_touch on the cells would also forbid buffers at their pins.
set logic_cells {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $name] && ![regexp {__(probe|lpflow|sdf.*_[24]$)} $name]} {
        lappend logic_cells $cell
    }
}
set_dont_use $logic_cells
if {$step eq "shift"} {
    repair_timing -hold -hold_margin 0.05
} else {
    # Slew and capacitance are repaired at the constraints' limits, since every routed net has its extracted
    # parasitics here. With a margin of 20%, run 011's ECO repaired 807 nets with 616 buffers and 167 resized cells,
    # most of them nets at 80 to 100% of a limit, and the routing of the changes still had 10,315 violations after
    # seven iterations (2 h 20 min). At the limits the same database takes 61 buffers and 8 resized cells on 231
    # nets. The mode pins lose their case analysis for the step, since repair leaves constant nets alone.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design
    move_cells_off_banks
    buffer_drivers_over_limits
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # Setup may resize logic cells as well, whose nets are then routed again, but takes no delay cell. With buffers
    # and delay cells alone, run 014's ECO turned a buf_1 of group A's write crossbar into a clkdlybuf4s15_2 on its
    # worst path, which its extracted layout then missed by 1.69 ns, with a nor2_4 and an inv_4 of the bank-address
    # decode each driving 150 to 170 fF.
    set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
    unset_dont_use $logic_cells
    set_dont_use $delay_cells
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    unset_dont_use $delay_cells
    set_dont_use $logic_cells
    repair_timing -hold -hold_margin 0.05
    move_cells_off_banks
}
unset_dont_use $logic_cells

# Only new and resized cells are legalised; the rest are locked for it and get their status back after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    lassign [dict get $before_cells $name] master location status
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && $status ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the changed nets
# A net loses its detailed wires where its pins changed, or where one of its cells is new, resized or moved.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $before_cells $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        dict set changed_cells $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
# Nets that the detailed route left with violations lose their wires too, so that they get new guides: in run 008
# two nets of the channel between banks 1 and 2 of row A ran into bank A2's corner.
if {$step eq "func"} {
    set handle [open $build/reports/route_drc.rpt]
    set drc_nets [dict create]
    foreach line [split [read $handle] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set drc_nets $name 1
        }
    }
    close $handle
    foreach name [dict keys $drc_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "nets with routing violations: [dict size $drc_nets]"
}
if {$step eq "shift"} {
    global_route -end_incremental -congestion_report_file $eco_dir/congestion_$step.rpt
} else {
    set_routing_layers -signal li1-met4 -clock met3-met4
    set_global_routing_layer_adjustment li1 0.9
    set_global_routing_layer_adjustment met1 0.3
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.05
    set_global_routing_layer_adjustment met4 0.05
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_$step.rpt
}
puts "ECO $step at [clock format [clock seconds] -format %T]: [dict size $changed_cells] cells new, resized or moved, wires of $destroyed nets removed"
global_connect

if {$step eq "shift"} {
    write_db $eco_dir/shift.odb
    exit
}

# Fillers again before routing, which must see their li1 rails
filler_placement $fillers
check_placement

clear_pins_without_access
eco_detailed_route $eco_dir/route_drc.rpt
puts "ECO routing at [clock format [clock seconds] -format %T]: [route_count $eco_dir/route_drc.rpt] violations"
global_connect
write_db $eco_dir/routed.odb
