# Liberty model of the functional mode at ss against flat timing of the final database, port by port
set build $::env(CRX_BUILD)
set views [expr {[info exists ::env(CRX_VIEWS)] ? $::env(CRX_VIEWS) : "$build/views"}]
set input_db [expr {[info exists ::env(CRX_DB)] ? $::env(CRX_DB) : "$build/final.odb"}]
set model_file [expr {[info exists ::env(CRX_MODEL)] ? $::env(CRX_MODEL) : "$views/crx_func_ss.lib"}]
set spef $views/crx_ss.spef
set sdc $views/crx_func.sdc
foreach file [list $input_db $model_file $spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        error "model_compare: $file is missing or empty"
    }
}

# Ports and their clocks, as the functional constraints time them
set checks {
    {psel pclk} {penable pclk} {pwrite pclk} {paddr[2] pclk} {paddr[11] pclk} {pwdata[0] pclk} {pwdata[31] pclk}
    {prdata[0] pclk} {prdata[31] pclk} {pready pclk} {pslverr pclk} {irq pclk}
    {adc_data[0] clk_adc} {adc_data[31] clk_adc} {adc_data[32] clk_adc} {adc_data[63] clk_adc}
    {rec_ready clk_core} {rec_valid clk_core} {rec_data[0] clk_core} {rec_data[63] clk_core}
}
if {[info exists ::env(MODEL_CHECKS)]} {
    source $::env(MODEL_CHECKS)
}
set output_load 0.020

# Model arcs
# The model is the file that write_timing_model gives: every check a scalar, every clock-to-output a table over the
# output load alone.
proc read_model {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set arcs [dict create]
    set pin ""
    set group ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
            set clock $related
        } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
            set timing_type $type
        } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> group]} {
            set index {}
        } elseif {[regexp {^index_1\("([^"]+)"\);} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$group ne "" && [regexp {^values\("([^"]+)"\);} $line -> values]} {
            if {![info exists timing_type]} {
                error "model_compare: values outside a timing group of $pin in $file"
            }
            if {![info exists clock]} {
                set clock $pin
            }
            dict set arcs $pin $clock $timing_type $group [list $index [split [string map {" " ""} $values] ,]]
            set group ""
        } elseif {[regexp {^timing\(\)} $line]} {
            unset -nocomplain clock timing_type
        }
    }
    return $arcs
}

proc table_at {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set weight [expr {($load - $x0) / ($x1 - $x0)}]
    return [expr {[lindex $values $i] + $weight * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}

set model [read_model $model_file]
set failures {}

proc model_figures {pin clock direction} {
    set arcs [dict get $::model]
    if {![dict exists $arcs $pin]} {
        lappend ::failures "$pin is not in [file tail $::model_file]"
        return {}
    }
    if {![dict exists $arcs $pin $clock]} {
        lappend ::failures "$pin has no arc against $clock in [file tail $::model_file]"
        return {}
    }
    set figures {}
    if {$direction eq "input"} {
        foreach {type figure} {setup_rising setup hold_rising hold} {
            if {![dict exists $arcs $pin $clock $type]} {
                lappend ::failures "$pin has no $type arc against $clock"
                continue
            }
            set values [lmap group {rise_constraint fall_constraint} {
                expr {[dict exists $arcs $pin $clock $type $group] ? [table_at [dict get $arcs $pin $clock $type $group] 0] : [continue]}
            }]
            dict set figures $figure [tcl::mathfunc::max {*}$values]
        }
    } else {
        if {![dict exists $arcs $pin $clock rising_edge]} {
            lappend ::failures "$pin has no rising_edge arc from $clock"
            return {}
        }
        set values [lmap group {cell_rise cell_fall} {table_at [dict get $arcs $pin $clock rising_edge $group] $::output_load}]
        dict set figures output_max [tcl::mathfunc::max {*}$values]
        dict set figures output_min [tcl::mathfunc::min {*}$values]
    }
    return $figures
}

# Flat timing
# Only the ss corner is loaded, as for the model, and the SDC is read without its driving cells, which the model
# leaves to the top.
set corners {ss}
source flow/load.tcl
read_spef -corner ss $spef
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}

# Figures in ns from the worst path, each against the clock edge at the block's clock pin
# An input's figure is the arrival at the port that just meets the check; an output's is the arrival at the port.
# Outputs are launched on the rising edge at time zero, as every model arc is rising_edge.
proc flat_figures {port clock direction} {
    set figures {}
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        foreach {side figure} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
                if {![$end is_check] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
                set slack [get_property $end slack]
                if {$worst ne "" && $slack >= [lindex $worst 0]} continue
                set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
                set edge [expr {[[$end target_clk_edge] time] * 1e9}]
                set capture [expr {$edge > 0 ? $edge : $period}]
                if {$side eq "max"} {
                    set value [expr {$capture - $slack - $port_arrival}]
                } else {
                    set value [expr {$port_arrival - $slack - ($capture - $period)}]
                }
                set worst [list $slack $value]
            }
            if {$worst eq ""} {
                lappend ::failures "no $figure check from $port against $clock in flat timing"
                continue
            }
            dict set figures $figure [lindex $worst 1]
        }
    } else {
        foreach {side figure} {max output_max min output_min} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
            if {[llength $ends] == 0 || ![[lindex $ends 0] is_output_delay]
                    || [get_name [get_property [lindex $ends 0] startpoint_clock]] ne $clock} {
                lappend ::failures "no $side path from $clock to $port in flat timing"
                continue
            }
            dict set figures $figure [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
    }
    return $figures
}

# Ports
set rows {}
foreach check $checks {
    lassign $check port clock
    set ports [get_ports -quiet $port]
    if {[llength $ports] != 1} {
        lappend failures "$port is not a port of the design"
        continue
    }
    if {[llength [get_clocks -quiet $clock]] != 1} {
        lappend failures "$clock is not a clock of $sdc"
        continue
    }
    set direction [get_property $ports direction]
    lappend rows [list $port $clock $direction [model_figures $port $clock $direction]]
}

# Flat timing as constrained, then with neither derate nor uncertainty, which the model carries neither of
foreach pass {constrained bare} {
    if {$pass eq "bare"} {
        unset_timing_derate
        foreach clock [get_clocks *] {
            set_clock_uncertainty -setup 0.0 $clock
            set_clock_uncertainty -hold 0.0 $clock
        }
    }
    set timed {}
    foreach row $rows {
        lassign $row port clock direction
        lappend timed [list {*}$row [flat_figures $port $clock $direction]]
    }
    set rows $timed
}

# Table
set report_file [expr {[info exists ::env(MODEL_REPORT)] ? $::env(MODEL_REPORT) : "$build/reports/model_compare.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set header [format "%-12s %-9s %-11s %8s %8s %8s %8s %8s" port clock figure model flat bare difference error]
puts $header
puts $report $header
foreach row $rows {
    lassign $row port clock direction model_values flat_values bare_values
    set figures [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}]
    foreach figure $figures {
        if {![dict exists $model_values $figure] || ![dict exists $flat_values $figure] || ![dict exists $bare_values $figure]} {
            continue
        }
        set model_value [dict get $model_values $figure]
        set flat_value [dict get $flat_values $figure]
        set bare_value [dict get $bare_values $figure]
        set line [format "%-12s %-9s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f" $port $clock $figure $model_value $flat_value \
            $bare_value [expr {$flat_value - $model_value}] [expr {$bare_value - $model_value}]]
        puts $line
        puts $report $line
    }
}
set failures [lsort -unique $failures]
foreach failure $failures {
    puts "FAIL: $failure"
    puts $report "FAIL: $failure"
}
close $report
if {[llength $failures]} {
    puts "model_compare: [llength $failures] failures"
    exit 1
}
puts "model_compare: [llength $rows] ports of [file tail $model_file] against [file tail $input_db] with [file tail $spef] and [file tail $sdc]"
