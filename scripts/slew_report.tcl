# Slew on the clock tree and at the SRAM inputs, at one corner and mode
set input_db [expr {[info exists ::env(CRX_DB)] ? $::env(CRX_DB) : "$::env(CRX_BUILD)/final.odb"}]
set corner $::env(CRX_CORNER)
set mode $::env(CRX_MODE)
if {$corner ni {ss ff} || $mode ni {func shift}} {
    error "CRX_CORNER must be ss or ff and CRX_MODE func or shift, not $corner and $mode"
}
set corners [list $corner]
source flow/load.tcl

# Limits at every corner
# A file named by SLEW_LIMITS may set any of them again.
array set limit {
    clock_slew_ns 0.5
    sram_input_slew_ns 0.5
}
if {[info exists ::env(SLEW_LIMITS)]} {
    source $::env(SLEW_LIMITS)
}

# Parasitics of this corner
set spef [expr {[info exists ::env(CRX_SPEF)] ? $::env(CRX_SPEF) : ""}]
if {![file isfile $spef]} {
    error "no SPEF for corner $corner: CRX_SPEF is \"$spef\""
}
read_spef -corner $corner $spef

# Constraints of the mode with the built tree
# An ideal clock gives every pin of its tree the clock's own transition, so every clock is propagated here.
set ::clock_tree_built 1
source constraints/crx_$mode.sdc
set_propagated_clock [all_clocks]

# Clock tree pins
# Every pin on a net of each clock's network: the port, root mux, buffers, inverters and gates, and the register
# and SRAM clock pins at the ends.
if {![llength [all_clocks]]} {
    error "mode $mode defines no clock"
}
set classes {}
foreach clock [all_clocks] {
    set pins {}
    foreach net [sta::find_clk_nets $clock] {
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
    }
    dict set classes [get_name $clock] [list $limit(clock_slew_ns) [lsort -unique $pins]]
}

# SRAM inputs
set pins {}
set srams [get_cells -quiet -filter "ref_name == $sram_master"]
if {[llength $srams]} {
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
        lappend pins [get_full_name $pin]
    }
}
dict set classes "SRAM inputs" [list $limit(sram_input_slew_ns) $pins]

# Worst slew of each pin, rise or fall
# A pin that the timer has no slew for reads as zero or less.
set failures {}
set rows {}
set over {}
set unread {}
dict for {class entry} $classes {
    lassign $entry bound pins
    set worst_pin "-"
    set worst 0.0
    set count 0
    foreach name $pins {
        set pin [sta::find_pin $name]
        set slew [expr {$pin eq "NULL" ? 0.0 : [get_property $pin slew_max]}]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            lappend unread "$class $name"
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $bound} {
            lappend over [list $slew $name $class $bound]
            incr count
        }
    }
    lappend rows [list $class [llength $pins] $worst_pin $worst $bound $count]
    if {![llength $pins]} {
        lappend failures "$class: no pins found"
    } elseif {$count} {
        lappend failures "$class: $count over [format %.3f $bound] ns"
    }
}
if {[llength $unread]} {
    lappend failures "[llength $unread] pins without a slew"
}

# Report
# A run under other limits keeps a report of its own, so that it never replaces the one under the design's limits.
set report_name ${corner}_$mode
if {[info exists ::env(SLEW_LIMITS)]} {
    append report_name _[file rootname [file tail $::env(SLEW_LIMITS)]]
}
file mkdir $build/slew_report
set report_file $build/slew_report/$report_name.txt
set report [open $report_file w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

out "Slew report of [file tail $input_db], corner $corner, mode $mode, parasitics from [file tail $spef]"
out [format "%-12s %6s  %-52s %7s %7s %6s" class pins "worst pin" slew limit over]
foreach row $rows {
    lassign $row class count worst_pin worst bound over_count
    out [format "%-12s %6d  %-52s %7.3f %7.3f %6d" $class $count $worst_pin $worst $bound $over_count]
}

puts $report ""
puts $report "Pins over their limit (ns)"
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name class bound
    puts $report [format "%-12s %-60s %7.3f %7.3f" $class $name $slew $bound]
}
if {[llength $unread]} {
    puts $report ""
    puts $report "Pins without a slew"
    foreach entry $unread {
        puts $report $entry
    }
}

if {[llength $failures]} {
    out "FAIL: [join $failures {; }], see $report_file"
    close $report
    exit 1
}
out "PASS"
close $report
