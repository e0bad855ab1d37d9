# Latency and skew of clk_core by region and gate, and the gate enable checks, on the routed database
set mode [expr {[info exists ::env(CRX_MODE)] ? $::env(CRX_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "CRX_MODE must be func or shift, not $mode"
}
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
# SPEF files named by CRX_SPEF_SS, CRX_SPEF_TT and CRX_SPEF_FF are read as they are. Otherwise OpenRCX extracts the
# routed database with the kit's rules: max at ss, nom at tt and min at ff. A database without detailed routing is
# timed with placement estimates, and the report says so.
set report_dir $build/clock_report
file mkdir $report_dir
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# flow/load.tcl loads only ss and ff, so the functional mode adds tt here as a scene of its own, which shares the
# SRAM's typical view with ss. It needs extracted parasitics, so a database without detailed routing is timed at ss
# and ff only.
set table_corners {ss ff}
if {$routed && $mode eq "func"} {
    define_scene tt -liberty [list $sram_lib]
    read_liberty -corner tt $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
    set table_corners {ss tt ff}
}
set corner_rules {ss max tt nom ff min}

if {$routed} {
    set sources {}
    define_process_corner -ext_model_index 0 rules
    foreach corner $table_corners {
        set rules [dict get $corner_rules $corner]
        set variable CRX_SPEF_[string toupper $corner]
        if {[info exists ::env($variable)]} {
            set spef $::env($variable)
            lappend sources "$corner from SPEF"
        } else {
            set spef $report_dir/$corner.spef
            extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
            write_spef $spef
            lappend sources "$corner extracted"
        }
        read_spef -corner $corner $spef
    }
    set parasitics [join $sources ", "]
} else {
    set parasitics "estimated from placement, no detailed routing"
    prepare_timing
}

# Constraints of the mode with the built tree
# A file named by CLOCK_SDC is read instead of the mode's own.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/crx_$mode.sdc"}]
source $sdc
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

# Report by mode, and cases beside it rather than over it
set report_name clock_report
if {$mode ne "func"} {
    append report_name _$mode
}
foreach variable {CLOCK_LIMITS CLOCK_SDC} {
    if {[info exists ::env($variable)]} {
        append report_name _[file rootname [file tail $::env($variable)]]
    }
}
set report_file $build/reports/$report_name.txt
file mkdir [file dirname $report_file]
set table_file $build/reports/[regsub {^clock_report} $report_name clock_table].csv
file delete $table_file
close [open $report_file w]
set report [open $report_file a]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

out "Clock report of [file tail $input_db], mode $mode, constraints $sdc, parasitics $parasitics"

# Regional gates
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" && [regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
out [format "regional gates: %d of 4: %s" [dict size $gates] [check [expr {[dict size $gates] == 4}] "[dict size $gates] regional gates found"]]
out ""

# The trunk figures hold for clk_core, which only the functional mode has
if {$mode eq "func"} {
    set root_net [[[lindex [dict values $gates] 0] findITerm CLK] getNet]
    set regions {}
    dict for {region gate} $gates {
        dict set regions [string toupper $region] [sinks_below [[$gate findITerm GCLK] getNet] {}]
    }
    dict set regions ungated [sinks_below $root_net [dict values $gates]]

    out "Early is the earliest arrival of the clk_core rise at a clock pin and late the latest, both with the"
    out "constraints' derates. Skew is the spread of late arrivals. Limits are judged at ss only."
    out ""

    if {"tt" ni $table_corners} {
        out "tt is not timed, since the database has no detailed routing."
        out ""
    }
    set table_rows {}

    # Latency and skew by region, at each corner
    foreach corner $table_corners {
        out "Latency and skew at $corner (ns)"
        out [format "%-8s %6s %6s %8s %8s %8s %8s %8s" region flops srams early late_min late_max skew check]
        set all_early {}
        set all_late {}
        set all_flops 0
        set all_srams 0
        dict for {region sinks} $regions {
            set early {}
            set late {}
            set flops 0
            foreach iterm $sinks {
                set pin [pin_of $iterm]
                lappend early [clock_arrival $pin $corner min]
                lappend late [clock_arrival $pin $corner max]
                if {![[[$iterm getInst] getMaster] isBlock]} {
                    incr flops
                }
            }
            set srams [expr {[llength $sinks] - $flops}]
            set earliest [tcl::mathfunc::min {*}$early]
            set low [tcl::mathfunc::min {*}$late]
            set high [tcl::mathfunc::max {*}$late]
            set skew [expr {$high - $low}]
            lappend all_early {*}$early
            lappend all_late {*}$late
            incr all_flops $flops
            incr all_srams $srams
            set verdict ""
            if {$corner eq "ss"} {
                set skew_verdict [check [expr {$skew <= $limit(region_skew_ns) || $region eq "ungated"}] "$region skew [format %.3f $skew] ns"]
                set insertion_verdict [check [expr {$high <= $limit(insertion_ns)}] "$region insertion [format %.3f $high] ns"]
                set verdict [expr {"MISS" in [list $skew_verdict $insertion_verdict] ? "MISS" : "ok"}]
            }
            out [format "%-8s %6d %6d %8.3f %8.3f %8.3f %8.3f %8s" $region $flops $srams $earliest $low $high $skew $verdict]
            dict set flop_count $region $flops
            dict set sink_count $region [list $flops $srams]
            lappend table_rows [list region $region $corner $flops $srams $earliest $high $skew $verdict]
        }
        set earliest [tcl::mathfunc::min {*}$all_early]
        set low [tcl::mathfunc::min {*}$all_late]
        set high [tcl::mathfunc::max {*}$all_late]
        set verdict ""
        if {$corner eq "ss"} {
            set skew_verdict [check [expr {$high - $low <= $limit(domain_skew_ns)}] "domain skew [format %.3f [expr {$high - $low}]] ns"]
            set insertion_verdict [check [expr {$high <= $limit(insertion_ns)}] "domain insertion [format %.3f $high] ns"]
            set verdict [expr {"MISS" in [list $skew_verdict $insertion_verdict] ? "MISS" : "ok"}]
        }
        out [format "%-8s %6d %6d %8.3f %8.3f %8.3f %8.3f %8s" domain $all_flops $all_srams $earliest $low $high [expr {$high - $low}] $verdict]
        lappend table_rows [list domain clk_core $corner $all_flops $all_srams $earliest $high [expr {$high - $low}] $verdict]
        out ""
    }

    # Gate clock pins
    # A gate's row in the table takes the sinks behind it and the arrivals at its own clock pin.
    out "Gate clock pins, clk_core rise, early and late (ns)"
    set header [format "%-8s %-22s" region pin]
    foreach corner $table_corners {
        append header [format " %8s %8s" "$corner early" "$corner late"]
        set early_arrivals($corner) {}
        set arrivals($corner) {}
    }
    out $header
    dict for {region gate} $gates {
        set pin [sta::find_pin "[$gate getName]/CLK"]
        set line [format "%-8s %-22s" [string toupper $region] [$gate getName]/CLK]
        lassign [dict get $sink_count [string toupper $region]] flops srams
        foreach corner $table_corners {
            set early [clock_arrival $pin $corner min]
            set late [clock_arrival $pin $corner max]
            lappend early_arrivals($corner) $early
            lappend arrivals($corner) $late
            append line [format " %8.3f %8.3f" $early $late]
            lappend table_rows [list gate [$gate getName] $corner $flops $srams $early $late - ""]
        }
        out $line
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals(ss)] - [tcl::mathfunc::min {*}$arrivals(ss)]}]
    out [format "spread at ss %.3f ns, limit %.3f: %s" $spread $limit(gate_spread_ns) [check [expr {$spread <= $limit(gate_spread_ns)}] "gate spread [format %.3f $spread] ns"]]
    foreach corner $table_corners {
        set corner_spread [expr {[tcl::mathfunc::max {*}$arrivals($corner)] - [tcl::mathfunc::min {*}$arrivals($corner)]}]
        set verdict [expr {$corner eq "ss" ? ($spread <= $limit(gate_spread_ns) ? "ok" : "MISS") : ""}]
        set flops 0
        set srams 0
        dict for {region gate} $gates {
            lassign [dict get $sink_count [string toupper $region]] region_flops region_srams
            incr flops $region_flops
            incr srams $region_srams
        }
        lappend table_rows [list gates spread $corner $flops $srams [tcl::mathfunc::min {*}$early_arrivals($corner)] \
            [tcl::mathfunc::max {*}$arrivals($corner)] $corner_spread $verdict]
    }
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

    # Trunk table
    # Written whole under a temporary name, so that a failed session never leaves a partial table.
    set table [open $table_file.part w]
    puts $table "kind,name,corner,flops,srams,earliest_ns,latest_ns,skew_ns,check"
    foreach row $table_rows {
        lassign $row kind name corner flops srams earliest latest skew verdict
        foreach variable {earliest latest skew} {
            if {[set $variable] ne "-"} {
                set $variable [format %.3f [set $variable]]
            }
        }
        puts $table [join [list $kind $name $corner $flops $srams $earliest $latest $skew [expr {$verdict eq "" ? "-" : $verdict}]] ,]
    }
    close $table
    file rename -force $table_file.part $table_file
    out "trunk table: $table_file"
    out ""
}

# Gate enables
# Every startpoint of an enable's cone must reach the gate cell in a plain single-cycle check, setup at ss and hold
# at ff: a library check, not a path delay, and required within 1 ns of the capture edge plus the capture latency
# and the check's own time. That leaves room for uncertainty and reconvergence pessimism but not for a multicycle
# path. A false path to the pin leaves no path at all, even to an unconstrained search, so a startpoint with intact
# arcs and no path is taken as covered by one.
# In shift mode scan_en holds SCE high and the gates stay open, but the latch still checks GATE against scan_clk.
proc enable_path {region start pin side} {
    set corner [dict get {max ss min ff} $side]
    set role [dict get {max setup min hold} $side]
    set start_name [get_full_name $start]
    set ends [find_timing_paths -from $start -to $pin -path_delay $side -scenes $corner]
    if {![llength $ends]} {
        set live [lmap live_pin [get_fanin -to $pin -flat -startpoints_only] {get_full_name $live_pin}]
        if {$start_name ni $live} {
            set exception "no path, a disabled arc or a constant cuts it"
        } elseif {[llength [find_timing_paths -from $start -to $pin -path_delay $side -scenes $corner -unconstrained]]} {
            set exception "no $role check, unconstrained by a false path or a missing clock"
        } else {
            set exception "no $role check, a false path covers it"
        }
        out [format "%-8s %-28s %8s %8s %8s %8s" $region $start_name - - - [check 0 "$region enable $role from $start_name: $exception"]]
        out "         $exception"
        return
    }

    set end [lindex $ends 0]
    set required [sta::time_sta_ui [$end data_required_time]]
    set slack [sta::time_sta_ui [$end slack]]
    set exception ""
    if {[$end is_path_delay]} {
        set exception "a $side delay, required [format %.3f $required] ns"
    } elseif {[$end is_unconstrained] || ![$end is_check]} {
        set exception "no library check"
    } else {
        set period [sta::time_sta_ui [[$end target_clk] period]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set single [expr {$side eq "max" ? $period + $latency - $margin : $latency + $margin}]
        if {abs($required - $single) >= 1.0} {
            set exception [format "a multicycle path, required %.3f ns against %.3f ns for one cycle" $required $single]
        }
    }
    set what [format "%s enable %s from %s: " $region $role $start_name]
    append what [expr {$exception ne "" ? $exception : "slack [format %.3f $slack] ns"}]
    set verdict [check [expr {$exception eq "" && $slack >= 0}] $what]
    out [format "%-8s %-28s %8.3f %8.3f %8.3f %8s" $region [get_full_name [get_property $end startpoint]] \
        [sta::time_sta_ui [$end data_arrival_time]] $required $slack $verdict]
    if {$exception ne ""} {
        out "         $exception"
    }
}

# Enable cones, traced through disabled arcs and constants
set cones {}
dict for {region gate} $gates {
    set pin [sta::find_pin "[$gate getName]/GATE"]
    dict set cones $region pins [get_fanin -to $pin -flat -trace_arcs all]
    dict set cones $region starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
}

foreach {side corner role} {max ss setup min ff hold} {
    out "Gate enable $role at $corner, mode $mode (ns)"
    out [format "%-8s %-28s %8s %8s %8s %8s" region startpoint arrival required slack check]
    dict for {region gate} $gates {
        set pin [sta::find_pin "[$gate getName]/GATE"]
        set starts [dict get $cones $region starts]
        if {![llength $starts]} {
            out [format "%-8s no startpoint reaches %s: %s" [string toupper $region] [$gate getName]/GATE [check 0 "[string toupper $region] enable has no startpoint"]]
        }
        foreach start $starts {
            enable_path [string toupper $region] $start $pin $side
        }
    }
    out ""
}

# Constants on the enable logic
out "Gate enable cones, mode $mode"
out [format "%-8s %6s %6s %-34s %4s %8s" region pins starts constant SCE check]
dict for {region gate} $gates {
    set held {}
    set sources {}
    foreach cone_pin [dict get $cones $region pins] {
        set value [sta::pin_sim_logic_value $cone_pin]
        if {$value eq "X"} continue
        lappend held "[get_full_name $cone_pin] at $value"
        if {[sta::pin_case_logic_value $cone_pin] ne "X"} {
            lappend sources "case analysis $value on [get_full_name $cone_pin]"
        } elseif {[sta::pin_logic_value $cone_pin] ne "X"} {
            lappend sources "logic $value on [get_full_name $cone_pin]"
        }
    }
    if {[llength $held] && ![llength $sources]} {
        set sources $held
    }
    set scan_enable [sta::pin_sim_logic_value [sta::find_pin "[$gate getName]/SCE"]]
    set verdict [check [expr {![llength $held]}] "[string toupper $region] enable cone held by [join $sources {, }]"]
    out [format "%-8s %6d %6d %-34s %4s %8s" [string toupper $region] [llength [dict get $cones $region pins]] \
        [llength [dict get $cones $region starts]] [expr {[llength $held] ? "[llength $held] pins" : "none"}] $scan_enable $verdict]
    foreach source $sources {
        out "         $source"
    }
}
out ""
flush $report
dict for {region gate} $gates {
    report_checks -to [sta::find_pin "[$gate getName]/GATE"] -path_delay max -scenes ss -format full_clock -digits 3 >> $report_file
    report_checks -to [sta::find_pin "[$gate getName]/GATE"] -path_delay min -scenes ff -format full_clock -digits 3 >> $report_file
}

if {[llength $failures]} {
    out "FAIL: [join $failures {; }]"
    close $report
    exit 1
}
out "PASS"
close $report
