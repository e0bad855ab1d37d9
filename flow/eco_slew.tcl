# Clock-path slew ECO on the clock-balanced routed database (flow/eco_clock.tcl), timed on its extraction
# The constraints limit the slew of every clock-network pin to 0.5 ns (set_max_transition -clock_path). The clock ECO
# joins the loads of each balance cell that it takes out to the cell's input net, a trunk segment, and routes that
# segment again without the trunk's spacing rule; the segment's far loads can then read over the limit at ss. The
# leaf nets of the clk_adc tree lie near the limit too. This stage reads every clock-network pin at ss on its own
# extraction, in both modes, and repairs each net with a pin over a goal of 0.44 ns:
#   - a driver with a larger drive in its family (clkbuf, buf, clkinv, inv, clkdlybuf4sNN) takes the next one;
#   - a driver without one (buf_16 and clkbuf_16, the trunk's repeaters and the trees' roots, a clock gate, a mux or
#     a port) gets a repeater, a buf_16 as on the trunk's lines, halfway between it and the middle of the net's far
#     loads (those at least half as far from it as the farthest), which the repeater then drives.
# The goal leaves 12% for other extractions of the same wires: one of the clock ECO's trunk segments read 0.520 ns on
# the flow's extraction and 0.565 ns in an outside check of the same commit.
# Then hold in the functional mode at ff is repaired with buffers and delay cells (margin 0.03 ns), the changed cells
# alone are legalised, and the changed nets are routed again. Each round extracts the database that the round before
# left; a pin still over the goal after the last round is left to the project's slew report and the sign-off.
# CRX_ECO_STEP selects the session:
#   extract  one corner (CRX_CORNER) of round CRX_ECO_ROUND alone, OpenRCX with the kit's rules, into
#            eco/slew_ROUND_CORNER.spef
#   find     the clock-network pins over the goal in one mode (CRX_MODE) at ss, into eco/slew_ROUND_MODE.txt
#   slew     the repairs above, into eco/slewed_ROUND.odb
#   antenna  antenna repair and its routing on the last round's database, into eco_slew.odb
set build $::env(CRX_BUILD)
set step $::env(CRX_ECO_STEP)
set eco_dir $build/eco
file mkdir $eco_dir
set rounds 2
set slew_goal 0.44

proc round_input {round} {
    global build eco_dir
    return [expr {$round == 1 ? "$build/eco_clock.odb" : "$eco_dir/slewed_[expr {$round - 1}].odb"}]
}
if {$step ni {extract find slew antenna}} {
    error "unknown ECO step $step"
}
if {$step ne "antenna"} {
    set round $::env(CRX_ECO_ROUND)
    if {![string is integer -strict $round] || $round < 1 || $round > $rounds} {
        error "CRX_ECO_ROUND must be 1 to $rounds, not $round"
    }
    set input_db [round_input $round]
} else {
    set input_db $eco_dir/slewed_$rounds.odb
}

if {$step eq "extract"} {
    set corner $::env(CRX_CORNER)
    set corners [list $corner]
    source flow/load.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
    write_spef $eco_dir/slew_${round}_$corner.spef
    exit
}

if {$step eq "find"} {
    set mode $::env(CRX_MODE)
    if {$mode ni {func shift}} {
        error "CRX_MODE must be func or shift, not $mode"
    }
    set corners {ss}
    source flow/load.tcl
    read_spef -corner ss $eco_dir/slew_${round}_ss.spef
    set ::clock_tree_built 1
    source constraints/crx_$mode.sdc
    set_propagated_clock [all_clocks]
    if {![llength [all_clocks]]} {
        error "mode $mode defines no clock"
    }
    # Every pin on a net of each clock's network, as the project's slew report reads them
    set nets [dict create]
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            dict set nets [$net getName] $net
        }
    }
    set lines {}
    set read 0
    set worst 0.0
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $pin_name]
            set slew [expr {$pin eq "NULL" || $pin eq "" ? "" : [get_property $pin slew_max]}]
            if {![string is double -strict $slew] || $slew <= 0.0} {
                error "slew ECO: no slew at $pin_name on $name"
            }
            incr read
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_goal} {
                lappend lines [format "%.4f %s %s" $slew $pin_name $name]
            }
        }
    }
    if {$read == 0} {
        error "slew ECO: no clock-network pin found in mode $mode"
    }
    set handle [open $eco_dir/slew_${round}_$mode.txt w]
    foreach line [lsort -decreasing -real -index 0 $lines] {
        puts $handle $line
    }
    close $handle
    puts [format "slew ECO round %d, %s: %d clock-network pins on %d nets read at ss, %d over %.2f ns, worst %.4f ns" \
        $round $mode $read [dict size $nets] [llength $lines] $slew_goal $worst]
    exit
}

source flow/load.tcl
source flow/eco_route.tcl
source flow/li1_rows.tcl
set_thread_count 12
prepare_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {$step eq "antenna"} {
    antenna_rounds $eco_dir slew_ $fillers
    global_connect
    write_db $build/eco_slew.odb
    exit
}

foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/slew_${round}_$corner.spef
}
set ::clock_tree_built 1
source constraints/crx_func.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_state {title} {
    puts "== $title"
    puts [format "  setup %.4f ns, hold %.4f ns (functional mode), pins over a limit: slew %d, capacitance %d" \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "round $round, before the repairs, on the extraction of [file tail $input_db]"

# Nets to repair: each net with a pin over the goal in either mode, with its pins over it
set over [dict create]
foreach mode {func shift} {
    set file $eco_dir/slew_${round}_$mode.txt
    if {![file isfile $file]} {
        error "slew ECO: no list $file from the find session"
    }
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^([\d.]+) (\S+) (\S+)$} $line -> slew pin_name net_name]} {
            error "slew ECO: line not understood in $file: $line"
        }
        if {[$block findNet $net_name] eq "NULL"} {
            error "slew ECO: $file names net $net_name, which is not in the database"
        }
        if {![dict exists $over $net_name $pin_name] || [dict get $over $net_name $pin_name] < $slew} {
            dict set over $net_name $pin_name $slew
        }
    }
    close $handle
}
puts "slew ECO round $round: [dict size $over] nets with a clock-network pin over $slew_goal ns"

proc location_of_iterm {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
# The next larger drive in a master's family, or "" where there is none
proc larger_drive {master} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|buf|clkinv|inv|clkdlybuf4s\d+))_(\d+)$} $master -> family drive]} {
        return ""
    }
    set next ""
    foreach cell [get_lib_cells */${family}_*] {
        if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> size] && $size > $drive && ($next eq "" || $size < $next)} {
            set next $size
        }
    }
    return [expr {$next eq "" ? "" : "${family}_$next"}]
}

set upsized [dict create]
set repeaters [dict create]
set firm [dict create]
set touched_nets [dict create]
dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set worst [tcl::mathfunc::max {*}[dict values $pins]]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set origin [location_of_iterm $driver]
        set driver_name "[$inst getName]/[[$driver getMTerm] getName]"
    } else {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "slew ECO: net $net_name has no driver"
        }
        set bterm [lindex $bterms 0]
        lassign [$bterm getFirstPinLocation] found x y
        set inst ""
        set master port
        set origin [list $x $y]
        set driver_name [$bterm getName]
    }
    set larger [expr {$inst eq "" || [[$inst getMaster] isBlock] ? "" : [larger_drive $master]}]
    if {$larger ne "" && ![dict exists $upsized [$inst getName]]} {
        replace_cell [$inst getName] $larger
        dict set upsized [$inst getName] $master
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set firm [$inst getName] FIRM
            $inst setPlacementStatus PLACED
        }
        dict set touched_nets $net_name 1
        puts [format "slew ECO: %s %s -> %s for %d pins of %s, %.3f ns worst" $driver_name \
            [regsub {^sky130_fd_sc_hd__} $master {}] [regsub {^sky130_fd_sc_hd__} $larger {}] [dict size $pins] \
            $net_name $worst]
        continue
    }
    # A repeater for the far loads, halfway to their middle
    lassign $origin ox oy
    set loads {}
    set far_distance 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [location_of_iterm $iterm] x y
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        lappend loads [list $iterm $x $y $distance]
        set far_distance [expr {max($far_distance, $distance)}]
    }
    set far {}
    foreach load $loads {
        if {[lindex $load 3] >= $far_distance / 2.0} {
            lappend far $load
        }
    }
    if {[llength $far] == 0 || $far_distance < 20 * $dbu} {
        puts [format "slew ECO: %s (%s) on %s left as it is: its loads lie within %.1f um, %.3f ns worst" \
            $driver_name [regsub {^sky130_fd_sc_hd__} $master {}] $net_name [expr {double($far_distance) / $dbu}] $worst]
        continue
    }
    set cx [expr {[tcl::mathop::+ 0.0 {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ 0.0 {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    set location [list [expr {($ox + $cx) / 2.0 / $dbu}] [expr {($oy + $cy) / 2.0 / $dbu}]]
    set name eco_slew_${round}_[dict size $repeaters]
    set load_pins [lmap load $far {
        set iterm [lindex $load 0]
        sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net_name -load_pins $load_pins \
        -location $location -buffer_name $name -net_name ${name}_out]
    # insert_buffer appends a number to the names that it is given
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst rename $name
    set new_net [[$buffer_inst findITerm X] getNet]
    $new_net rename ${name}_out
    dict set repeaters $name $net_name
    dict set touched_nets $net_name 1
    puts [format "slew ECO: %s at (%.1f, %.1f) um drives %d of the %d loads of %s (%s, %s), %.1f um from the driver to the\
        farthest load, %.3f ns worst" $name {*}$location [llength $far] [llength $loads] $net_name $driver_name \
        [regsub {^sky130_fd_sc_hd__} $master {}] [expr {double($far_distance) / $dbu}] $worst]
}
puts "slew ECO round $round: [dict size $upsized] drivers upsized, [dict size $repeaters] repeaters"
report_state "round $round, after the repairs, the changed nets on their old wires or pin loads"

# Hold repair in the functional mode at ff, with buffers and delay cells only, as in the clock ECO
set logic_cells {}
foreach cell [get_lib_cells */*] {
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [get_name $cell]]} {
        lappend logic_cells $cell
    }
}
set_dont_use $logic_cells
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin 0.03
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        lappend hold_cells $name
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        error "slew ECO: the hold repair resized $name"
    }
}
if {[llength [$block getInsts]] != [dict size $before_repair] + [llength $hold_cells]} {
    error "slew ECO: the hold repair removed cells"
}
puts "slew ECO round $round: hold repair added [llength $hold_cells] cells"
report_state "round $round, after the hold repair"

set changed [concat [dict keys $upsized] [dict keys $repeaters] $hold_cells]
if {![llength $changed]} {
    puts "slew ECO round $round: nothing to change"
    write_db $eco_dir/slewed_$round.odb
    exit
}

# Legalisation of the changed cells alone: every other cell keeps its place.
remove_fillers
set before_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [$inst getLocation]
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name status} $firm {
    [$block findInst $name] setPlacementStatus $status
}
check_placement
set moved 0
dict for {name location} $before_cells {
    if {[[$block findInst $name] getLocation] ne $location && $name ni $changed} {
        incr moved
    }
}
if {$moved > 0} {
    error "slew ECO: $moved cells that this stage did not change moved in legalisation"
}
dict for {name net_name} $repeaters {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "slew ECO: %s placed at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Wires of the nets on the changed cells, then global and detailed routing with the ECO's layers; the router keeps
# the wires that it finds. As in the clock ECO, the trunk's spacing rule comes off every net routed again.
set destroyed 0
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "slew ECO round $round: [llength $changed] cells changed or added, wires of $destroyed nets removed, trunk rule\
    taken off $cleared nets"

# The global router keeps to the clock layers only the nets whose signal type is CLOCK, and the nets of the trunk's
# scan clock buffers and port buffers are SIGNAL: in a trial of this stage, the scan_clk port buffer's net, routed
# again as SIGNAL, took 566 um of met1 guides and 518 um of met2. Every net that this stage changes is a clock net
# and is typed CLOCK before routing.
dict for {name net_name} $repeaters {
    dict set touched_nets ${name}_out 1
}
dict for {net_name -} $touched_nets {
    [$block findNet $net_name] setSigType CLOCK
}
set boxes [block_li1_off_rows $block]
set_routing_layers -signal li1-met4 -clock met3-met4
set_global_routing_layer_adjustment li1 0.9
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_slew_$round.rpt
global_connect
# Global routing guides of the nets that the repairs changed, by layer
dict for {net_name -} $touched_nets {
    set net [$block findNet $net_name]
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    puts "slew ECO: guides of $net_name ([$net getSigType]):[join [lmap {layer length} $lengths {format " %s %.0f um" $layer [expr {double($length) / $dbu}]}] ,]"
}
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
check_placement
clear_pins_without_access
eco_detailed_route $eco_dir/slew_route_drc_$round.rpt
puts "slew ECO round $round routing at [clock format [clock seconds] -format %T]: [route_count $eco_dir/slew_route_drc_$round.rpt] violations"
set li1_left [li1_nets_in $block $boxes]
puts "nets with li1 off the rows after routing: [dict size $li1_left]"
global_connect
write_db $eco_dir/slewed_$round.odb
