# Placed timing of one mode at both corners, with estimated wires and ideal clocks
set input_db $::env(CRX_DB)
set mode $::env(CRX_MODE)
source flow/load.tcl
prepare_timing
source constraints/crx_$mode.sdc
estimate_parasitics -placement

proc slack_by_clock {corner side} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {![dict exists $total $name]} {
            dict set total $name 0.0
        }
        if {$slack < 0} {
            dict set total $name [expr {[dict get $total $name] + $slack}]
        }
    }
    return [list $worst $total]
}

set report $build/reports/placed_$mode.txt
set handle [open $report w]
puts $handle "Placed timing of [file tail $input_db] in mode $mode"
foreach {corner side check} {ss max setup ss min hold ff min hold ff max setup} {
    lassign [slack_by_clock $corner $side] worst total
    foreach clock [lsort [dict keys $worst]] {
        puts $handle [format "%-6s %-3s %-10s WNS %8.3f ns  TNS %10.3f ns" $check $corner $clock [dict get $worst $clock] [dict get $total $clock]]
    }
}
close $handle

# Worst paths
report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -scenes ff -path_delay min -group_path_count 1 -format full_clock -digits 3 >> $report
report_check_types -scenes ss -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
