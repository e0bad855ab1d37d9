# Clock ECO on the sized, routed database, timed on its extraction: the balance cells of the clk_core trunk chosen
# again for the insertion limit, and a scan clock buffer moved for the clock-path slew limit
# CRX_ECO_STEP selects the session:
#   extract  one corner (CRX_CORNER) alone, OpenRCX with the kit's rules, into eco/clock_CORNER.spef
#   clock    the balance cells, a hold repair and the move below, legalisation of the changed cells alone, and the
#            routing of their nets, into eco/clocked.odb
#   antenna  antenna repair and its routing, into eco_clock.odb (a session of its own, as in the sizing stage)
#
# Insertion. The trunk's balance cells (flow/trunk_balance.tcl: clkdlybuf4s50_1, clkdlybuf4s25_1, clkdlybuf4s15_1
# and clkbuf_2 ahead of a line's head buffer or of a tap's) are chosen after the leaf trees on placement estimates,
# each line and tap brought up to the latest tap. On run 024's final layout the clock report found every region's
# latest sink over the specification's 3.8 ns at ss (3.893 to 4.077 ns) and group A's skew at 0.505 ns against
# 0.5 ns, with balance cells above every late sink: group A's latest taps (tap_ga_middle_17 and 25, 4.06 to 4.08 ns)
# each sit behind a clkdlybuf4s25_1 or clkdlybuf4s15_1 and two clkbuf_2, and the latest taps of every other region
# behind one to four such cells. Balance cells measured 0.16 to 0.39 ns (clkbuf_2), 0.35 to 0.54 ns (s15), 0.49 to
# 0.68 ns (s25) and 0.83 to 0.93 ns (s50) at ss there. The routed extraction, not the estimate, decides here.
#   - While a region's latest sink is later than the goal, the balance cell nearest that sink (a tap's before its
#     line's) that has a faster cell in the list takes it; where none is left, the nearest clkbuf_2 above it is taken
#     out and its loads joined to its input net. A region whose latest sink has neither is left as it is.
#   - A change stays only if the worst setup slack (ss) of the functional mode stays at or above its figure before
#     the session or 0.05 ns, whichever is lower, hold (ff) at or above -0.10 ns, no pin goes over a slew or
#     capacitance limit that was not, and no skew goes over its goal (or, over it already, grows). A change turned
#     down stays out for the rest of the session.
#   - A change turned down for setup is tried again once the register that starts the failing path is clocked
#     earlier, by a faster balance cell above it that passes the same guards, at most three times a change. On run
#     024's layout, the last ungated line (delay_ungated_south_1_1, clkdlybuf4s50_1) could go faster only after the
#     core reset synchronizer, whose line carries 2.4 ns of balance cells, was clocked earlier: its release reaches
#     the FIFO's falling-edge synchronizers through 6.4 ns of reset buffers, a half-cycle recovery check.
#   - A hold repair in the functional mode at ff, with buffers and delay cells only, then brings hold back to
#     0.03 ns. In a trial of this session on run 024's final database and hand-off SPEF (CRX_ECO_TRIAL), 73 changes
#     (34 faster cells, 30 taken out) and 6 hold cells took every region's latest sink to 3.617 to 3.717 ns, the
#     domain's skew to 0.361 ns and no region's over 0.35 ns, with setup unchanged at +0.0875 ns.
# Every cell keeps its place, since each faster cell is as wide as the one that it replaces or narrower.
#
# Slew. The project's slew report on run 024's final layout found at ss three clock nets over the 0.5 ns clock-path
# limit, each for the length of one wire. One is moved here:
#   - scan_clk, shift mode: wire5354, a buf_16 that repair_design placed at (748, 919) um on the net from the
#     scan_clk port buffer input374 at the die's west edge, while all of its loads, the scan clock buffers of pclk
#     and clk_adc, lie within 10 um of that port buffer; its input pin read 0.549 ns. It moves to the middle of its
#     loads, which takes both of its wires down to some ten microns.
# The other two were moved in a first run of this stage (run 025a) and made things worse, so they are left as they
# are: clk_adc's clkbuf_2_1__f_clk_adc_root_buffer_out, moved from x = 1,479 to 1,091 um along the die's south row
# to the middle of its six leaf buffers, was routed again on met1 and met2 along that row, where the global router
# gave it met1 and met2 guides in spite of the clock layers, and its leaves read 0.529 ns (0.522 before); and the
# SL region's repeater trunk_sl_middle_1_1, moved 100 um toward its line's head, had its input wire at 0.382 ns but
# its output wire to the two SL middle taps routed again with 630 um of met1 under the trunk's spacing rule, and
# the taps read 0.644 ns (0.41 before). In that run every trunk net that lost its wires (the input nets of the tap
# balance cells that changed) came back with 300 to 600 um of met1 under the trunk's rule, although the global
# router's guides kept it to met3 and met4 away from the pins, and its taps read up to 1.31 ns at ss. The rule
# (double spacing on met3 and met4, flow/global_route.tcl) therefore comes off every net that this stage routes
# again, which then takes the clock layers' ordinary spacing.
#
set build $::env(CRX_BUILD)
set step $::env(CRX_ECO_STEP)
set eco_dir $build/eco
file mkdir $eco_dir

if {$step eq "extract"} {
    set corner $::env(CRX_CORNER)
    set corners [list $corner]
    set input_db $build/eco_size.odb
    source flow/load.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
    write_spef $eco_dir/clock_$corner.spef
    exit
}
if {$step ni {clock antenna}} {
    error "unknown ECO step $step"
}

set input_db [expr {$step eq "clock" ? "$build/eco_size.odb" : "$eco_dir/clocked.odb"}]
# CRX_ECO_TRIAL names a database whose SPEF files eco/clock_ss.spef and eco/clock_ff.spef are its own: the session
# then chooses the balance cells and stops, for a trial outside the flow.
if {[info exists ::env(CRX_ECO_TRIAL)]} {
    set input_db $::env(CRX_ECO_TRIAL)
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
    antenna_rounds $eco_dir clock_ $fillers
    global_connect
    write_db $build/eco_clock.odb
    exit
}
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/clock_$corner.spef
}
set ::clock_tree_built 1
source constraints/crx_func.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Goals at ss, below the specification's 3.8 ns insertion, 0.5 ns regional skew and 0.7 ns domain skew, with room
# for the new extraction after routing
set insertion_goal 3.72
set region_skew_goal 0.45
set domain_skew_goal 0.65
set setup_floor 0.05
# Hold may fall to this figure while the balance cells change; the hold repair after them restores 0.03 ns.
set hold_floor -0.10
# Balance cells from slowest to fastest
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_2
}

proc is_buffer {inst} {
    return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]
}

# Sinks of clk_core by region, each with the balance cells above it, nearest first
set gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates [string toupper $region] $inst
    }
}
if {[dict size $gates] != 4} {
    error "clock ECO: [dict size $gates] regional gates found, not 4"
}
set stack {}
dict for {region gate} $gates {
    lappend stack [list [[$gate findITerm GCLK] getNet] $region {}]
}
lappend stack [list [[[lindex [dict values $gates] 0] findITerm CLK] getNet] ungated {}]
set sinks {}
while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net region pads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $gates [string toupper [regsub {^u_gate_([a-z]+)\..*} $name {\1}]]] && [string match u_gate_* $name]} continue
        if {[is_buffer $inst]} {
            set below $pads
            if {[string match delay_* $name]} {
                set below [linsert $pads 0 $name]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [list [$output getNet] $region $below]
                }
            }
        } else {
            set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || $pin eq "NULL"} continue
            if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                lappend sinks [list $pin $region $pads]
            }
        }
    }
}
puts "clock ECO: [llength $sinks] clk_core sinks below [dict size $gates] gates and the ungated root"

# Latest arrival of each region at ss, with the constraints' derates, as {region {early late_min late_max sink}}
proc region_table {} {
    global sinks
    set table [dict create]
    foreach sink $sinks {
        lassign $sink pin region pads
        set late [get_property $pin arrival_max_rise]
        foreach key [list $region domain] {
            if {![dict exists $table $key]} {
                dict set table $key [list $late $late $sink]
            }
            lassign [dict get $table $key] low high worst
            if {$late < $low} {
                set low $late
            }
            if {$late > $high} {
                set high $late
                set worst $sink
            }
            dict set table $key [list $low $high $worst]
        }
    }
    return $table
}
# Each skew stays within its goal, or no wider than before where it was over its goal already
proc skews_ok {before after} {
    global region_skew_goal domain_skew_goal
    dict for {key entry} $after {
        lassign $entry low high
        lassign [dict get $before $key] low_before high_before
        set goal [expr {$key eq "domain" ? $domain_skew_goal : $region_skew_goal}]
        set goal [expr {max($goal, $high_before - $low_before + 1e-4)}]
        if {$high - $low > $goal} {
            return 0
        }
    }
    return 1
}
proc report_regions {title} {
    puts "== $title"
    dict for {key entry} [region_table] {
        lassign $entry low high worst
        puts [format "  %-8s late %.3f to %.3f ns, skew %.3f ns, latest %s" $key $low $high [expr {$high - $low}] \
            [get_full_name [lindex $worst 0]]]
    }
    puts [format "  setup %.4f ns, hold %.4f ns, pins over a limit: slew %d, capacitance %d" [worst_slack -max] \
        [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_regions "before the clock ECO, on the extraction of eco_size.odb"
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
set setup_guard [expr {min($start_setup, $setup_floor)}]
set hold_guard [expr {min($start_hold, $hold_floor)}]
set hold_margin 0.03
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]

# Balance cells chosen again, latest region first
# The latest sink of the latest region over the goal takes the nearest balance cell above it that has a faster cell
# in the list; where none is left, the nearest clkbuf_2 above it is taken out, its loads joined to its input net.
set masters [dict create]
set removed [dict create]
set restored [dict create]
set frozen [dict create]
set stuck [dict create]
set changes 0
set turned_down 0

proc sink_pins {iterms} {
    return [lmap iterm $iterms {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
# Take a balance cell out; returns what puts it back
proc take_out {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads [sink_pins [lsearch -all -inline -not -exact [$output_net getITerms] [$inst findITerm X]]]
    lassign [$inst getLocation] x y
    set record [list $name [[$inst getMaster] getName] $loads $x $y [$output_net getName] [$inst getOrient] \
        [$inst getPlacementStatus]]
    set count [llength [$block getInsts]]
    remove_buffers [get_cells $name]
    if {[llength [$block getInsts]] != $count - 1 || [$block findInst $name] ne "NULL"} {
        error "clock ECO: remove_buffers $name left [expr {$count - [llength [$block getInsts]]}] cells fewer"
    }
    return $record
}
# A cell put back takes its place and orientation again (insert_buffer places it R0, which in run 025b, on a
# flipped row, shorted its rails and left its input pin off its wire), and its nets are routed again.
proc put_back {record} {
    global dbu restored
    lassign $record name master loads x y output_name orient status
    set block [ord::get_db_block]
    set first [lindex $loads 0]
    set net [[[$block findInst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
    set pins [lmap load $loads {sta::find_pin "[lindex $load 0]/[lindex $load 1]"}]
    set buffer [insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $output_name]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename $name
    [[$inst findITerm X] getNet] rename $output_name
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    dict set restored $name 1
}

# Why a change fails its guards, against the region table before it, or "" where it passes
proc guard_reason {before} {
    global setup_guard hold_guard slew_count cap_count
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup < $setup_guard} {
        return [format "setup %.4f ns" $setup]
    } elseif {$hold < $hold_guard} {
        return [format "hold %.4f ns" $hold]
    } elseif {[sta::max_slew_violation_count] > $slew_count || [sta::max_capacitance_violation_count] > $cap_count} {
        return "a pin over a slew or capacitance limit"
    } elseif {![skews_ok $before [region_table]]} {
        return "a skew over its goal"
    }
    return ""
}
# The register that starts the worst setup or recovery path, by its full name ("" for a port)
proc worst_setup_start {} {
    set worst ""
    set start ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]
        }
    }
    return $start
}
set sink_by_inst [dict create]
foreach sink $sinks {
    dict set sink_by_inst [regsub {/[^/]+$} [get_full_name [lindex $sink 0]] {}] $sink
}
set launch_tries [dict create]

for {set pass 1} {$pass <= 400} {incr pass} {
    set table [region_table]
    lassign [dict get $table domain] low high worst
    if {$high <= $insertion_goal} {
        puts [format "clock ECO: latest sink at %.3f ns, within the goal of %.2f ns" $high $insertion_goal]
        break
    }
    # The latest sink of each region still later than the goal, latest first; a region whose latest sink has no
    # balance cell left to change above it is done, since a change below its other sinks would not lower it.
    set late {}
    dict for {key entry} $table {
        lassign $entry low high_region sink
        if {$key ne "domain" && $high_region > $insertion_goal && ![dict exists $stuck $key]} {
            lappend late [list $high_region $sink]
        }
    }
    set candidate ""
    foreach entry [lsort -real -decreasing -index 0 $late] {
        lassign $entry arrival sink
        lassign $sink pin region pads
        set left {}
        foreach pad $pads {
            if {![dict exists $removed $pad] && ![dict exists $frozen $pad]} {
                lappend left $pad
            }
        }
        foreach pad $left {
            set index [lsearch $balance_cells [[[$block findInst $pad] getMaster] getName]]
            if {$index >= 0 && $index < [llength $balance_cells] - 1} {
                set candidate $pad
                set action swap
                break
            }
        }
        if {$candidate eq ""} {
            foreach pad $left {
                if {[[[$block findInst $pad] getMaster] getName] eq [lindex $balance_cells end]} {
                    set candidate $pad
                    set action remove
                    break
                }
            }
        }
        if {$candidate ne ""} break
        dict set stuck $region 1
        puts [format "clock ECO: region %s stays at %.3f ns: its latest sink %s has no balance cell left to change" \
            $region $arrival [get_full_name $pin]]
    }
    if {$candidate eq ""} {
        puts [format "clock ECO: no region's latest sink later than %.2f ns has a balance cell left to change" $insertion_goal]
        break
    }
    set inst [$block findInst $candidate]
    set original [[$inst getMaster] getName]
    if {$action eq "swap"} {
        set faster [lindex $balance_cells [expr {[lsearch $balance_cells $original] + 1}]]
        replace_cell $candidate $faster
    } else {
        set faster removed
        set record [take_out $candidate]
    }
    set reason [guard_reason $table]
    set short [format "%s %s -> %s, for %s at %.3f ns" $candidate [regsub {^sky130_fd_sc_hd__} $original {}] \
        [regsub {^sky130_fd_sc_hd__} $faster {}] [get_full_name $pin] $arrival]
    if {$reason ne ""} {
        set start ""
        if {[string match setup* $reason]} {
            set start [worst_setup_start]
        }
        if {$action eq "swap"} {
            replace_cell $candidate $original
        } else {
            put_back $record
        }
        puts "clock ECO: $short turned down ($reason)"
        incr turned_down
        # A setup miss: the launch side's clock comes earlier instead, where a faster balance cell above the
        # launching register passes the same guards, and the change is tried again in the next pass.
        if {$start ne "" && [dict exists $sink_by_inst $start] && [dict get [dict incr launch_tries $candidate] $candidate] <= 3} {
            lassign [dict get $sink_by_inst $start] start_pin start_region start_pads
            set launch ""
            foreach pad $start_pads {
                if {[dict exists $removed $pad] || [dict exists $frozen $pad]} continue
                set index [lsearch $balance_cells [[[$block findInst $pad] getMaster] getName]]
                if {$index >= 0 && $index < [llength $balance_cells] - 1} {
                    set launch $pad
                    break
                }
            }
            if {$launch ne ""} {
                set launch_original [[[$block findInst $launch] getMaster] getName]
                set launch_faster [lindex $balance_cells [expr {[lsearch $balance_cells $launch_original] + 1}]]
                replace_cell $launch $launch_faster
                set launch_reason [guard_reason $table]
                set launch_short [format "%s %s -> %s, for the launch at %s" $launch \
                    [regsub {^sky130_fd_sc_hd__} $launch_original {}] [regsub {^sky130_fd_sc_hd__} $launch_faster {}] $start]
                if {$launch_reason eq ""} {
                    if {![dict exists $masters $launch]} {
                        dict set masters $launch $launch_original
                    }
                    incr changes
                    puts [format "clock ECO: %s; setup %.4f, hold %.4f ns" $launch_short [worst_slack -max] [worst_slack -min]]
                    continue
                }
                replace_cell $launch $launch_original
                puts "clock ECO: $launch_short turned down ($launch_reason)"
            }
        }
        dict set frozen $candidate 1
        continue
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set after [region_table]
    if {$action eq "remove"} {
        dict set removed $candidate $record
        dict unset masters $candidate
    } elseif {![dict exists $masters $candidate]} {
        dict set masters $candidate $original
    }
    incr changes
    puts [format "clock ECO: %s; latest sink %.3f -> %.3f ns, setup %.4f, hold %.4f ns" $short $high \
        [lindex [dict get $after domain] 1] $setup $hold]
}
puts "clock ECO: $changes changes: [dict size $masters] balance cells faster, [dict size $removed] taken out,\
    $turned_down changes turned down"
report_regions "after the balance cells, on the extraction with the new pin loads"

# Hold repair in the functional mode at ff, with buffers and delay cells only, as in the hold stage; the new cells'
# nets are timed on their pin loads until the next extraction.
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
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        lappend hold_cells $name
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        error "clock ECO: the hold repair resized $name"
    }
}
if {[llength [$block getInsts]] != [dict size $before_repair] + [llength $hold_cells]} {
    error "clock ECO: the hold repair removed cells"
}
puts "clock ECO: hold repair added [llength $hold_cells] cells"
report_regions "after the hold repair, its new nets on pin loads"
if {[info exists ::env(CRX_ECO_TRIAL)]} {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 4
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 4
    exit
}

# Moves for the clock-path slew limit
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
proc loads_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [pin_location $load] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "clock ECO: [$inst getName] drives no load"
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set moves {}
set move_status [dict create]
foreach {name rule} {
    wire5354 loads
} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock ECO: no cell $name in the database"
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $rule {
        loads {
            lassign [loads_middle $inst] mx my
            set target [list [expr {$mx - $width / 2}] [expr {$my - $height / 2}]]
        }
        default {
            error "clock ECO: unknown move rule $rule"
        }
    }
    set tx [expr {max(0, int([lindex $target 0]))}]
    set ty [expr {max(0, int([lindex $target 1]))}]
    puts [format "clock ECO: %s moves from (%.1f, %.1f) toward (%.1f, %.1f) um" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
    # A FIRM cell moves as PLACED and gets its status back after legalisation.
    dict set move_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $tx $ty
    lappend moves $name
}

# Legalisation of the moved cells alone: every other cell keeps its place.
remove_fillers
set changed [concat [dict keys $masters] $moves $hold_cells [dict keys $restored]]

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
check_placement
foreach name $moves {
    set inst [$block findInst $name]
    $inst setPlacementStatus [dict get $move_status $name]
    lassign [$inst getLocation] x y
    puts [format "clock ECO: %s placed at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set moved 0
dict for {name location} $before_cells {
    if {[[$block findInst $name] getLocation] ne $location && $name ni $changed} {
        incr moved
    }
}
if {$moved > 0} {
    error "clock ECO: $moved cells that this stage did not change moved in legalisation"
}

# Wires of the nets on the changed cells, then global and detailed routing with the ECO's layers; the router keeps
# the wires that it finds.
set destroyed 0
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
# The nets that join the input and the loads of each cell taken out
dict for {name record} $removed {
    set first [lindex [lindex $record 2] 0]
    set net [[[$block findInst [lindex $first 0]] findITerm [lindex $first 1]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "clock ECO: [llength $changed] cells changed or moved, [dict size $removed] taken out, wires of $destroyed nets\
    removed"
# The trunk's rule comes off the nets routed again (see the slew notes above)
set cleared 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "clock ECO: trunk rule taken off $cleared nets routed again"

set boxes [block_li1_off_rows $block]
set_routing_layers -signal li1-met4 -clock met3-met4
set_global_routing_layer_adjustment li1 0.9
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_clock.rpt
global_connect
filler_placement $fillers
check_placement
clear_pins_without_access
eco_detailed_route $eco_dir/clock_route_drc.rpt
puts "clock ECO routing at [clock format [clock seconds] -format %T]: [route_count $eco_dir/clock_route_drc.rpt] violations"
set li1_left [li1_nets_in $block $boxes]
puts "nets with li1 off the rows after routing: [dict size $li1_left]"
global_connect
write_db $eco_dir/clocked.odb
