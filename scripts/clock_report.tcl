# Latency and skew of clk_core by region and gate, and the gate enable checks, on the routed database
set input_db [expr {[info exists ::env(CRX_DB)] ? $::env(CRX_DB) : "$::env(CRX_BUILD)/final.odb"}]
source flow/load.tcl
set block [ord::get_db_block]

# Limits at the slow corner
# A file named by CLOCK_LIMITS may set any of them again.
array set limit {
    insertion_ns 3.8
    domain_skew_ns 0.7
    region_skew_ns 0.5
    gate_spread_ns 0.15
    gated_share 0.85
}
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

# Parasitics
# SPEF files named by CRX_SPEF_SS and CRX_SPEF_FF are read as they are. Otherwise OpenRCX extracts the routed
# database with the kit's rules, max at the slow corner and min at the fast one. A database without detailed routing
# is timed with placement estimates, and the report says so.
set report_dir $build/clock_report
file mkdir $report_dir
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics "extracted"
    define_process_corner -ext_model_index 0 rules
    foreach {corner rules} {ss max ff min} {
        set variable CRX_SPEF_[string toupper $corner]
        if {[info exists ::env($variable)]} {
            set spef $::env($variable)
            set parasitics "from SPEF"
        } else {
            set spef $report_dir/$corner.spef
            extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
            write_spef $spef
        }
        read_spef -corner $corner $spef
    }
} else {
    set parasitics "estimated from placement, no detailed routing"
    prepare_timing
}

# Functional mode with the built tree
set ::clock_tree_built 1
source constraints/crx_func.sdc
if {!$routed} {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Clock network by query
# The gates are found by their cell; the net on their clock pins is the root. Buffers and delay cells are followed,
# and every register or SRAM clock pin below them is a sink of the branch.
proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
    return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]
}

# A dummy load of the tree builder drives nothing
proc is_dummy {inst} {
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc sinks_below {net stop} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$inst in $stop} continue
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isBlock] || [get_property [pin_of $iterm] is_register_clock]} {
                lappend sinks $iterm
            } elseif {![is_dummy $inst]} {
                error "[$inst getName] ([$master getName]) in the clock network is neither a buffer nor a sink"
            }
        }
    }
    return $sinks
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
set root_net [[[lindex [dict values $gates] 0] findITerm CLK] getNet]
set regions {}
dict for {region gate} $gates {
    dict set regions [string toupper $region] [sinks_below [[$gate findITerm GCLK] getNet] {}]
}
dict set regions ungated [sinks_below $root_net [dict values $gates]]

# Sink latency at the clock pin: the earliest and latest arrival of the clk_core rise at one corner
proc clock_arrival {pin corner side} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\d+ (\S+) [v^](min|max) clk_core \^ \(clock prop\)} [$path tag] -> path_corner]
            && $path_corner eq $corner} {
            lappend times [$path arrival]
        }
    }
    $paths finish
    if {![llength $times]} {
        error "no propagated clk_core arrival at [get_full_name $pin] at $corner"
    }
    set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
    return [sta::time_sta_ui $time]
}

set failures {}
proc check {ok what} {
    global failures
    if {!$ok} {
        lappend failures $what
    }
    return [expr {$ok ? "ok" : "MISS"}]
}

set report_file $build/reports/clock_report.txt
close [open $report_file w]
set report [open $report_file a]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

out "Clock report of [file tail $input_db], mode func, clk_core rise at the clock pins, parasitics $parasitics"
out "Latency is the late arrival at each sink with the constraints' derates, skew the spread of late arrivals."
out ""

# Latency and skew by region, at each corner
foreach corner {ss ff} {
    out "Latency and skew at $corner (ns)"
    out [format "%-8s %6s %6s %8s %8s %8s %8s" region flops srams min max skew check]
    set all {}
    dict for {region sinks} $regions {
        set times {}
        set flops 0
        foreach iterm $sinks {
            lappend times [clock_arrival [pin_of $iterm] $corner max]
            if {![[[$iterm getInst] getMaster] isBlock]} {
                incr flops
            }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [expr {$high - $low}]
        lappend all {*}$times
        set verdict ""
        if {$corner eq "ss"} {
            set skew_verdict [check [expr {$skew <= $limit(region_skew_ns) || $region eq "ungated"}] "$region skew [format %.3f $skew] ns"]
            set insertion_verdict [check [expr {$high <= $limit(insertion_ns)}] "$region insertion [format %.3f $high] ns"]
            set verdict [expr {"MISS" in [list $skew_verdict $insertion_verdict] ? "MISS" : "ok"}]
        }
        out [format "%-8s %6d %6d %8.3f %8.3f %8.3f %8s" $region $flops [expr {[llength $sinks] - $flops}] $low $high $skew $verdict]
        dict set flop_count $region $flops
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set verdict ""
    if {$corner eq "ss"} {
        set skew_verdict [check [expr {$high - $low <= $limit(domain_skew_ns)}] "domain skew [format %.3f [expr {$high - $low}]] ns"]
        set insertion_verdict [check [expr {$high <= $limit(insertion_ns)}] "domain insertion [format %.3f $high] ns"]
        set verdict [expr {"MISS" in [list $skew_verdict $insertion_verdict] ? "MISS" : "ok"}]
    }
    out [format "%-8s %6s %6s %8.3f %8.3f %8.3f %8s" domain "" "" $low $high [expr {$high - $low}] $verdict]
    out ""
}

# Gate clock pins
out "Gate clock pins, clk_core rise (ns)"
out [format "%-8s %-22s %8s %8s" region pin ss ff]
foreach corner {ss ff} {
    set arrivals($corner) {}
}
dict for {region gate} $gates {
    set pin [sta::find_pin "[$gate getName]/CLK"]
    set line [format "%-8s %-22s" [string toupper $region] [$gate getName]/CLK]
    foreach corner {ss ff} {
        set time [clock_arrival $pin $corner max]
        lappend arrivals($corner) $time
        append line [format " %8.3f" $time]
    }
    out $line
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals(ss)] - [tcl::mathfunc::min {*}$arrivals(ss)]}]
out [format "spread at ss %.3f ns, limit %.3f: %s" $spread $limit(gate_spread_ns) [check [expr {$spread <= $limit(gate_spread_ns)}] "gate spread [format %.3f $spread] ns"]]
out ""

# Share of the clk_core flops behind a regional gate
set gated 0
dict for {region flops} $flop_count {
    if {$region ne "ungated"} {
        incr gated $flops
    }
}
set total [expr {$gated + [dict get $flop_count ungated]}]
set share [expr {double($gated) / $total}]
out [format "flops behind a gate: %d of %d (%.1f%%), limit %.0f%%: %s" $gated $total [expr {100 * $share}] [expr {100 * $limit(gated_share)}] [check [expr {$share >= $limit(gated_share)}] "gated share [format %.3f $share]"]]
out ""

# Gate enables
# Each enable must be a plain single-cycle setup check of the gate cell: constrained, a library check and not a
# path delay, and required within 1 ns of one period plus the capture latency less the setup time, which leaves room
# for uncertainty and reconvergence pessimism but not for a multicycle path.
out "Gate enable setup at ss (ns)"
out [format "%-8s %-26s %8s %8s %8s %8s" region startpoint arrival required slack check]
set period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
dict for {region gate} $gates {
    set pin [sta::find_pin "[$gate getName]/GATE"]
    set ends [find_timing_paths -to $pin -path_delay max -scenes ss]
    if {![llength $ends]} {
        out [format "%-8s no constrained path to %s: %s" [string toupper $region] [$gate getName]/GATE [check 0 "$region enable has no setup check"]]
        continue
    }
    set end [lindex $ends 0]
    set single [expr {$period + [sta::time_sta_ui [$end target_clk_delay]] - [sta::time_sta_ui [$end margin]]}]
    set required [sta::time_sta_ui [$end data_required_time]]
    set plain [expr {![$end is_unconstrained] && [$end is_check] && ![$end is_path_delay] && abs($required - $single) < 1.0}]
    set slack [sta::time_sta_ui [$end slack]]
    set verdict [check [expr {$plain && $slack >= 0}] "$region enable slack [format %.3f $slack] ns, plain check $plain"]
    out [format "%-8s %-26s %8.3f %8.3f %8.3f %8s" [string toupper $region] [get_full_name [get_property $end startpoint]] \
        [sta::time_sta_ui [$end data_arrival_time]] $required $slack $verdict]
}
out ""
flush $report
foreach gate [dict values $gates] {
    report_checks -to [sta::find_pin "[$gate getName]/GATE"] -path_delay max -scenes ss -format full_clock -digits 3 >> $report_file
}

if {[llength $failures]} {
    out "FAIL: [join $failures {; }]"
    close $report
    exit 1
}
out "PASS"
close $report
