# Setup ECO by sizing, timed on the extraction of the ECO's routed database
# CRX_ECO_STEP selects the session, and CRX_ECO_ROUND (1 to 3) the round of the extract and size sessions:
#   extract  one corner (CRX_CORNER) alone, OpenRCX with the kit's rules, into eco/size_ROUND_CORNER.spef
#   size     larger drives for the logic cells on the paths that miss setup at ss and for the drivers of nets over a
#            slew or capacitance limit, buffers beside the drivers of the nets still over one, then
#            legalisation, li1 blocked where no row lies, and the routing of the nets on the changed cells and of the
#            nets with li1 there, into eco/sized_ROUND.odb
#   antenna  antenna repair and its routing, into eco_size.odb
# Round 1 starts from eco.odb and each later round from the round before it, extracted again. A third round looks at the
# nets that the second round's own routing took over a limit: on run 020b's final layout one buf_1 net of group A's
# write crossbar, over its limits only after that routing, held the sign-off run's only misses (11 slew pins at 1.535 ns
# and one capacitance pin). In run 017 the first round's 208 resized cells left 76 pins over a slew limit on its own
# figures and 217 after the routing of their 494 nets, since it had judged them on their old wires; a second round on
# the new extraction (a trial) resized 26 cells, routed 66 nets and left 77 slew and 13 capacitance misses with setup at
# +0.05 ns on its extraction.
# The antenna rounds have a session of their own: in the sizing session, after its global route with congestion
# allowed, the router stopped at the first round with DRT-0352 (input route guides are congested).
#
# The ECO's own setup repair (flow/eco.tcl) times every net that it changes on a placement estimate, and on run 017
# it judged its worst path at +0.095 ns that the extraction after its routing put at -1.76 ns: its 17 resized cells
# and 194 driver buffers were judged on estimates. This session loads the SPEF alone, with no placement estimate.
# A cell changed by replace_cell keeps the extracted parasitics of its nets with its new pin capacitances (a scratch
# session on run 017's routed database: buf_2 to buf_8 on group A's write crossbar kept the net's 0.0894 pF of wire
# and took the worst slack from -1.76 to -1.12 ns), so each change is judged on the routed wire. A new net would have
# no parasitics and be timed on its pin loads alone, so the sizing adds no buffer; the branch buffers that each round
# adds after its sizing are judged by the next extraction. Flops keep their size, since their clock, reset and
# scan-enable nets would lose their wires, except the launch flops of round 1's paths (see may_resize).
set build $::env(CRX_BUILD)
set step $::env(CRX_ECO_STEP)
set eco_dir $build/eco
file mkdir $eco_dir

if {$step ni {extract size antenna}} {
    error "unknown ECO step $step"
}
if {$step ne "antenna"} {
    set round $::env(CRX_ECO_ROUND)
    if {$round ni {1 2 3}} {
        error "unknown sizing round $round"
    }
    set round_input [expr {$round == 1 ? "$build/eco.odb" : "$eco_dir/sized_[expr {$round - 1}].odb"}]
}

if {$step eq "extract"} {
    set corner $::env(CRX_CORNER)
    set corners [list $corner]
    set input_db $round_input
    source flow/load.tcl
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
    write_spef $eco_dir/size_${round}_$corner.spef
    exit
}

set input_db [expr {$step eq "antenna" ? "$eco_dir/sized_3.odb" : $round_input}]
source flow/load.tcl
source flow/eco_route.tcl
source flow/li1_rows.tcl
set_thread_count 12
prepare_timing
set block [ord::get_db_block]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Antennas (flow/eco_route.tcl)
if {$step eq "antenna"} {
    antenna_rounds $eco_dir size_ $fillers
    global_connect
    write_db $build/eco_size.odb
    exit
}
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/size_${round}_$corner.spef
}
set ::clock_tree_built 1
source constraints/crx_flow.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set limit_share 0.98
# Pins whose slew or capacitance exceeds limit_share of their limit, as {pin kind value limit}, from the worst-pin
# lists of the whole design or of one net; a line that is not understood stops the session.
proc limit_pins {{net ""}} {
    set report [file join $::eco_dir size_limits.rpt]
    for {set count 2000} {1} {set count [expr {2 * $count}]} {
        if {$net eq ""} {
            report_check_types -max_slew -max_capacitance -max_count $count -digits 6 -no_line_splits > $report
        } else {
            report_check_types -max_slew -max_capacitance -net $net -max_count $count -digits 6 -no_line_splits > $report
        }
        set handle [open $report]
        set lines [split [read $handle] "\n"]
        close $handle
        set pins {}
        set listed [dict create slew 0 capacitance 0]
        set last_over [dict create slew 0 capacitance 0]
        set section ""
        foreach line $lines {
            if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
            if {[string trim $line] eq "" || [regexp {^(Pin\s+Limit|-+$)} $line]} continue
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> name limit value slack]
                || $section eq "" || ![string is double $limit] || ![string is double $value]} {
                error "line of $report not understood: $line"
            }
            dict incr listed $section
            set over [expr {$limit > 0 && $value > $::limit_share * $limit}]
            dict set last_over $section $over
            if {$over} {
                lappend pins [list $name $section $value $limit]
            }
        }
        # A list that is full and still over the share at its end may hold more: read both again twice as long.
        set full 0
        foreach kind {slew capacitance} {
            if {[dict get $last_over $kind] && [dict get $listed $kind] >= $count} {
                set full 1
            }
        }
        if {!$full} {
            return $pins
        }
    }
}
proc report_state {title} {
    puts "== $title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "pins over a limit: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
    set over [limit_pins]
    set worst 0.0
    foreach entry $over {
        lassign $entry name kind value limit
        set worst [expr {max($worst, $value / $limit)}]
    }
    puts [format "pins over %.0f%% of a slew or capacitance limit (worst-pin lists): %d, highest share %.4f" \
        [expr {100 * $::limit_share}] [llength $over] $worst]
}

# Cells that may take a larger drive
# A logic cell of the library's families, off the clock network. Flops, latches, clock gates, delay cells, tie cells
# and the kit's special cells keep their master.
set kept_masters {__(s?e?df|s?dl|clkdly|probe|lpflow|fill|tap|decap|diode|conb)}
proc larger_drives {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
        return {}
    }
    set drives {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\\d+)\$" $name -> drive] && $drive > $size} {
            lappend drives [list $drive $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $drives] {lindex $entry 1}]
}
# A cell by the timer's name or the database's: the timer prints a name inside a generate block or of a register
# array without the database's escapes (u_group_b.u_rotator.output_product[3].factor[2].u_multiplier._6995_), so
# the database is asked for the escaped name first. Up to commit acbf528 the stage asked for the timer's name
# alone, so no cell with a bracket in its name was ever resized: the paths of group B's rotator, the worst in runs
# 018 and 020, run through such cells from end to end.
proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# In round 1 a scan flop that launches a path under the margin may take a larger drive too (FLOPS 1): on run 020's
# round-1 database the worst endpoint, a sum register of group B's rotator at -0.131 ns, went to -0.009 ns with its
# launch flop, multiplier_register[13] of the same rotator, as sdfxtp_2 in place of sdfxtp_1 (a scratch session on
# the round-2 extraction). The resized flop's nets, its leaf clock net among them, lose their wires and are routed
# again, and round 2 times them on its own extraction, with flops kept. Hold in shift mode, which this session
# does not time (its constraints are the functional mode's), is judged by the sign-off run.
proc may_resize {inst_name pin {flops 0}} {
    set inst [db_inst $inst_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        # A cell that the database does not find under the timer's name is left as it is.
        return 0
    }
    set master [[$inst getMaster] getName]
    if {$flops && [regexp {__sdf[a-z]*_\d+$} $master]} {
        return [expr {![sta::is_clock $pin]}]
    }
    if {[[$inst getMaster] isBlock] || [regexp $::kept_masters $master]} {
        return 0
    }
    return [expr {![sta::is_clock $pin]}]
}

# Greedy sizing
# Each pass takes the endpoints under the margin at the slow corner, worst first, and along each one's worst path
# tries every larger drive of each logic cell that the pass has not tried yet. The drive that gives that endpoint the
# most slack, by at least 2 ps, stays if the worst setup slack and the total negative slack are no worse, the worst
# hold slack (at the fast corner, whose SPEF is loaded too) is no lower than its figure before the session or
# 0.02 ns, whichever is lower, and the counts of pins over a slew or capacitance limit are no higher. No pass starts
# after 40 minutes, and the log says where the sizing stopped. The slacks are the timer's worst_slack and
# total_negative_slack, in ns; up to commit 0a1979f the stage read sta::worst_slack_cmd, which returns seconds, so
# that its guards (within 1e-4) never turned a change down and its log printed every worst slack as 0.000.
set margin 0.05
set budget 2400
set changes [dict create]
report_state "before sizing round $round, on the extraction of [file tail $input_db]"
set start [clock seconds]
set held_hold [expr {min([worst_slack -min], 0.02)}]
for {set pass 1} {$pass <= 8} {incr pass} {
    if {[clock seconds] - $start > $budget} {
        puts "sizing stopped at its time budget before pass $pass"
        break
    }
    # The paths are read out to pin names first: a changed cell rebuilds the timing graph under the path objects.
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set outputs {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name $pin]
            }
        }
        lappend paths [list [get_full_name [get_property $end endpoint]] $outputs]
    }
    if {[llength $paths] == 0} break
    set tried [dict create]
    set pass_changes 0
    foreach path $paths {
        lassign $path end_name outputs
        set end_pin [sta::find_pin $end_name]
        foreach pin_name $outputs {
            if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
            if {[dict exists $tried $inst_name]} continue
            dict set tried $inst_name 1
            if {![may_resize $inst_name [sta::find_pin $pin_name] [expr {$round == 1}]]} continue
            set original [[[db_inst $inst_name] getMaster] getName]
            set drives [larger_drives $original]
            if {[llength $drives] == 0} continue
            set before_end [get_property $end_pin slack_max]
            set best $original
            set best_end $before_end
            foreach drive $drives {
                replace_cell $inst_name $drive
                set slack [get_property $end_pin slack_max]
                if {$slack > $best_end + 0.002} {
                    set best $drive
                    set best_end $slack
                }
            }
            replace_cell $inst_name $original
            if {$best eq $original} continue
            set before_wns [worst_slack -max]
            set before_tns [total_negative_slack -max]
            set before_slew [sta::max_slew_violation_count]
            set before_cap [sta::max_capacitance_violation_count]
            replace_cell $inst_name $best
            if {[worst_slack -max] < $before_wns - 1e-4 || [total_negative_slack -max] < $before_tns - 1e-4
                || [worst_slack -min] < $held_hold - 1e-4
                || [sta::max_slew_violation_count] > $before_slew || [sta::max_capacitance_violation_count] > $before_cap} {
                replace_cell $inst_name $original
                continue
            }
            if {![dict exists $changes $inst_name]} {
                dict set changes $inst_name $original
            }
            incr pass_changes
        }
    }
    puts "sizing pass $pass: [llength $paths] endpoints under $margin ns, [dict size $tried] cells tried, $pass_changes changed,\
        worst slack [format %.3f [worst_slack -max]] ns after [expr {[clock seconds] - $start}] s"
    if {$pass_changes == 0} break
}
# Drivers of the pins over a slew or capacitance limit, or within 2% of it
# The same sizing takes the driver of each net with a pin over 98% of a slew or capacitance limit on the extraction
# (clock nets and ports aside). The share leaves room for what the sign-off extraction and the routing after this
# round add: on run 020c's final layout a nor2_1 in group B's twiddle ROM drove 50.46 fF against its limit of
# 50.36 fF, and the timer's violator list (report_check_types -violators, and sta::max_capacitance_violation_count)
# left it out, while its worst-pin report marks it VIOLATED and the sign-off run failed on it. A scratch session on
# that layout with the hand-off SPEF at ss found it and a flop's Q pin 0.09 fF over its limit in the worst-pin list,
# none in the violator list, and 22 capacitance and 76 slew pins above 98% of their limits. So the pins are read from
# the worst-pin list, sorted by slack, without the violator filter. A drive is better where it leaves fewer pins over
# a limit in the design, or as many with the net's highest share of a limit (over its pins, slew and capacitance) at
# least 2% lower, so that a net too long for any drive still gets its fastest edge; the best one stays if the worst
# setup slack stays at or above the margin or its figure before, whichever is lower, with the total negative slack no
# worse and hold held as above.
proc limit_drivers {} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach entry [limit_pins] {
        set name [lindex $entry 0]
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} continue
        # The report prints names without the database's escapes, so the cell is looked up both ways.
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $inst_name]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                dict set drivers "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" 1
            }
        }
    }
    return [dict keys $drivers]
}
# The highest share of a limit on a net's pins, slew or capacitance (net: the timer's net object, since a name with
# brackets would be read as a pattern)
proc net_share {net} {
    set worst 0.0
    set saved $::limit_share
    set ::limit_share 0.0
    set pins [limit_pins $net]
    set ::limit_share $saved
    foreach entry $pins {
        lassign $entry name kind value limit
        set worst [expr {max($worst, $value / $limit)}]
    }
    return $worst
}
proc over_share_count {} {
    return [llength [limit_pins]]
}
set electrical_changes 0
set drivers [limit_drivers]
foreach pin_name $drivers {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq "" || ![may_resize $inst_name $pin]} continue
    set original [[[db_inst $inst_name] getMaster] getName]
    set drives [larger_drives $original]
    if {[llength $drives] == 0} continue
    set before_wns [worst_slack -max]
    set before_tns [total_negative_slack -max]
    set floor_wns [expr {min($before_wns, $margin)}]
    set net_object [get_nets -of_objects $pin]
    set best $original
    set best_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set best_share [net_share $net_object]
    foreach drive $drives {
        replace_cell $inst_name $drive
        set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        set share [net_share $net_object]
        if {($count < $best_count || ($count == $best_count && $share < 0.98 * $best_share))
            && [worst_slack -max] >= $floor_wns - 1e-4
            && [total_negative_slack -max] >= $before_tns - 1e-4 && [worst_slack -min] >= $held_hold - 1e-4} {
            set best $drive
            set best_count $count
            set best_share $share
        }
    }
    replace_cell $inst_name $best
    if {$best eq $original} continue
    if {![dict exists $changes $inst_name]} {
        dict set changes $inst_name $original
    }
    incr electrical_changes
}
puts "drivers of nets over a limit: [llength $drivers], resized $electrical_changes"

# Branch buffers on the nets still over a limit
# A net still over a limit after the sizing above gets buffers beside its driver, one for each cluster of its loads, so
# that the driver sees a few buffer inputs and each buffer drives one cluster's wire. On run 018 the worst nets were
# largest-drive o21ai cells on 840 to 854 um of detoured wire and buf_16 repair buffers on reset and scan-enable stars
# of 2.8 to 4.4 mm with 12 to 14 loads. The loads (antenna diodes among them) are clustered by location, one cluster for
# each 0.22 pF of extracted wire (about 1,200 um) and at most four, from the load farthest from the driver outwards. A
# new net has no parasitics in this session, so the buffers' effect on timing is seen only on the next extraction: round
# 2 sizes on the extraction of round 1's buffers, and round 2's own buffers are timed by the final extraction. On run
# 018's round-1 database, a round with these buffers (a trial, 21 buffers on 16 nets, routed and extracted) took the
# misses from 62 slew and 13 capacitance to 5 and 1 with setup unchanged at -0.01 ns; an earlier trial with one buffer
# beside each driver left 21 and 1 but broke recovery timing at the FIFO's reset synchroniser (-0.67 ns), since one of
# the drivers was a buf_16 on a 3.3 mm reset star, whose single new buffer drove the whole star again and came out
# slower once routed. Up to commit 25b9814 a driver with a larger drive in its family got no buffer, even where the
# sizing had kept its master (no larger drive passed the guards): in run 022's third round a cell of group A's twiddle
# ROM, u_group_a.u_rotator.u_twiddle_rom._43597_, was left so, with a slew of 2.477 ns at its output against its limit
# of 1.494 ns on that round's own figures. Every driver of a net still over a limit now gets the buffers.
proc cluster_loads {loads count origin} {
    # loads: {name x y} and origin {x y}, in microns; clusters by Manhattan distance, seeded at the loads farthest
    # from the driver and from the seeds already taken
    set seeds [list $origin]
    while {[llength $seeds] < $count + 1} {
        set far ""
        set far_distance -1
        foreach load $loads {
            lassign $load name x y
            set nearest inf
            foreach seed $seeds {
                lassign $seed sx sy
                set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
            }
            if {$nearest > $far_distance} {
                set far_distance $nearest
                set far [list $x $y]
            }
        }
        lappend seeds $far
    }
    set seeds [lrange $seeds 1 end]
    for {set iteration 0} {$iteration < 8} {incr iteration} {
        set clusters [lrepeat [llength $seeds] {}]
        foreach load $loads {
            lassign $load name x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < [llength $seeds]} {incr index} {
                lassign [lindex $seeds $index] sx sy
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset clusters $best [concat [lindex $clusters $best] [list $load]]
        }
        set seeds [lmap cluster $clusters seed $seeds {
            if {[llength $cluster] == 0} {
                set seed
            } else {
                list [expr {[tcl::mathop::+ 0.0 {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}] \
                    [expr {[tcl::mathop::+ 0.0 {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
            }
        }]
    }
    set filled {}
    foreach cluster $clusters {
        if {[llength $cluster]} {
            lappend filled $cluster
        }
    }
    return $filled
}
set branch_buffers [dict create]
set branch_nets 0
set dbu [$block getDbUnitsPerMicron]
foreach pin_name [limit_drivers] {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
    set inst [db_inst $inst_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin]} continue
    if {[regexp {__(s?dl|clkdly|probe|lpflow|fill|tap|decap|diode|conb)} $master]} continue
    set net [[$inst findITerm $term] getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] == 0} continue
    set wire_pf [expr {[sta::Net_wire_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max] * 1e12}]
    set count [expr {min(4, [llength $loads], max(1, int(ceil($wire_pf / 0.22))))}]
    set box [$inst getBBox]
    set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set slack [get_property $pin slack_max]
    set clusters [cluster_loads $loads $count $location]
    foreach cluster $clusters {
        set name eco_branch_${round}_[dict size $branch_buffers]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] \
            -load_pins [lmap load $cluster {sta::find_pin [lindex $load 0]}] -location $location \
            -buffer_name $name -net_name ${name}_out]
        # insert_buffer appends a number to the names that it is given
        set buffer_inst [$block findInst [get_full_name $buffer]]
        $buffer_inst rename $name
        [[$buffer_inst findITerm X] getNet] rename ${name}_out
        dict set branch_buffers $name $pin_name
    }
    incr branch_nets
    puts [format "branch buffers: %s (%s), %.3f pF of wire, %d loads in %d clusters, slack %.3f ns before" \
        $pin_name $master $wire_pf [llength $loads] [llength $clusters] $slack]
}
puts "branch buffers: [dict size $branch_buffers] on $branch_nets nets"

# The resized cells by their database names
set resized [dict create]
dict for {name original} $changes {
    set inst [db_inst $name]
    set master [[$inst getMaster] getName]
    if {$master ne $original} {
        dict set resized [$inst getName] 1
        puts "resized $name: $original -> $master"
    }
}
dict for {name driver} $branch_buffers {
    dict set resized $name 1
}
report_state "after sizing, on the extraction with the new pin loads"
puts "cells resized: [dict size $resized]"

# Legalisation of the resized cells
# The fillers come out; every other cell is locked, so that only a resized cell moves where its larger footprint
# overlaps a neighbour.
remove_fillers
set before_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [$inst getLocation]
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets on the resized cells, then global and detailed routing with the ECO's layers; the router keeps
# the wires that it finds.
set destroyed 0
foreach name [dict keys $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
# li1 where no row lies (flow/li1_rows.tcl): blocked there if the database does not block it yet, and every net with
# li1 wire there routed again
set boxes [block_li1_off_rows $block]
set li1_nets [li1_nets_in $block $boxes]
dict for {name length} $li1_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "nets with li1 off the rows: [dict size $li1_nets], [format %.0f [tcl::mathop::+ 0 {*}[dict values $li1_nets]]] um of li1"
set moved 0
dict for {name location} $before_cells {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
puts "ECO sizing: [dict size $resized] cells resized, $moved moved by legalisation, wires of $destroyed nets removed"
set_routing_layers -signal li1-met4 -clock met3-met4
set_global_routing_layer_adjustment li1 0.9
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_size.rpt
global_connect
filler_placement $fillers
check_placement
clear_pins_without_access
eco_detailed_route $eco_dir/size_route_drc.rpt
puts "ECO sizing routing at [clock format [clock seconds] -format %T]: [route_count $eco_dir/size_route_drc.rpt] violations"
set li1_left [li1_nets_in $block $boxes]
puts "nets with li1 off the rows after routing: [dict size $li1_left]"

global_connect
write_db $eco_dir/sized_$round.odb
