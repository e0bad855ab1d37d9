# Balance of the clk_core taps after the leaf trees
# The tree builder balances each tap on its own and ignores set_clock_latency, so delay cells go in after it, one
# net at a time, until every tap's mean latency at the slow corner is within a step of the latest one. A line whose
# latest tap is early gets its cells ahead of its line buffer, then each tap still early gets its own ahead of its
# head buffer. Each cell is chosen below the deficit, so the taps approach the goal from below. SRAM taps have no
# tree below them and take the most delay.
# Delays at the slow corner behind a trunk net's slew, a little above a sharp input's
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.46
    sky130_fd_sc_hd__clkbuf_2 0.26
}
set balance_step 0.06
set latency_floor 3.1

proc tap_latency {pins} {
    set times {}
    foreach pin $pins {
        lappend times [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc tap_table {} {
    global tap_sinks
    sta::worst_slack_cmd max
    set table {}
    dict for {tap pins} $tap_sinks {
        dict set table $tap [tap_latency $pins]
    }
    return $table
}

# A delay cell ahead of a buffer of the trunk, the largest one below the deficit
proc delay_ahead {inst deficit name} {
    global delay_cells trunk_cells
    foreach {cell delay} $delay_cells {
        if {$delay <= $deficit} {
            set input [$inst findITerm A]
            set box [$inst getBBox]
            set location [list [microns [expr {max(0, [$box xMin] - 6 * [[ord::get_db_block] getDbUnitsPerMicron])}]] [microns [$box yMin]]]
            lappend trunk_cells [named_buffer $cell [[$input getNet] getName] [list [pin_of $input]] $location $name]
            return 1
        }
    }
    return 0
}

set table [tap_table]
dict for {line route} $lines {
    lassign $route region band length stages members
    set means [lmap tap $members {lindex [dict get $table $tap] 0}]
    set latest [lindex $members [lsearch -real $means [tcl::mathfunc::max {*}$means]]]
    puts [format "line %-18s before balance: taps %.3f to %.3f ns, latest %s" $line [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest]
}

for {set round 1} {$round <= 12} {incr round} {
    set table [tap_table]
    set goal [tcl::mathfunc::max $latency_floor {*}[lmap {tap figures} $table {lindex $figures 0}]]
    set inserted 0
    dict for {line route} $lines {
        lassign $route region band length stages members
        set latest [tcl::mathfunc::max {*}[lmap tap $members {lindex [dict get $table $tap] 0}]]
        if {$goal - $latest >= $balance_step} {
            incr inserted [delay_ahead [$block findInst [lindex $stages 0]] [expr {$goal - $latest}] delay_${line}_$round]
        }
    }
    if {!$inserted} {
        dict for {tap figures} $table {
            set deficit [expr {$goal - [lindex $figures 0]}]
            if {$deficit >= $balance_step} {
                incr inserted [delay_ahead [dict get $tap_heads $tap] $deficit delay_${tap}_$round]
            }
        }
    }
    puts "balance round $round: goal [format %.3f $goal] ns, $inserted delay cells"
    if {!$inserted} break
    estimate_parasitics -placement
}

dict for {tap figures} [tap_table] {
    lassign $figures mean low high
    puts [format "tap %-24s mean %.3f  min %.3f  max %.3f ns" $tap $mean $low $high]
}
