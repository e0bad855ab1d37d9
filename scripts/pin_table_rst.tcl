#!/usr/bin/env tclsh
# RST tables of the block's pins from the records that scripts/pin_table.tcl writes
if {[llength $argv] != 3 || [lindex $argv 2] ni {signals supplies}} {
    puts stderr "usage: pin_table_rst.tcl RECORDS SOURCE signals|supplies"
    exit 2
}
lassign $argv records_file source_label table
set handle [open $records_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

proc fail {message} {
    puts stderr "pin_table_rst: $message"
    exit 1
}

# Records
set signals [dict create]
set supplies {}
set summary ""
set number {-?[0-9]+\.[0-9]+}
foreach line $lines {
    if {[regexp "^die ($number) ($number) ($number) ($number)\$" $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp "^keepout ($number) ($number) ($number) ($number)\$" $line -> x0 y0 x1 y1]} {
        set keepout [list $x0 $y0 $x1 $y1]
    } elseif {[regexp "^signal (\\S+) (input|output|inout) (west|east|south|north) (\\S+) ($number) ($number)\$" $line -> name direction edge layer x y]} {
        dict set signals $name [list $direction $edge $layer $x $y]
    } elseif {[regexp "^supply (\\S+) (power|ground) (\\S+) (\\S+) ($number) ($number) ($number) ($number)\$" $line -> name use layer edges x0 y0 x1 y1]} {
        lappend supplies [list $name $use $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^pins ([0-9]+) signal, ([0-9]+) supply shapes, ([0-9]+) failures, from (\S+)$} $line -> signal_count supply_count failure_count database]} {
        set summary $line
    } else {
        fail "line not understood: $line"
    }
}
if {$summary eq "" || ![info exists die] || ![info exists keepout]} {
    fail "$records_file has no summary, die or keep-out record"
}
if {$failure_count != 0} {
    fail "$records_file records $failure_count pin failures"
}
if {$signal_count != [dict size $signals] || $signal_count == 0} {
    fail "$records_file lists [dict size $signals] signal pins against $signal_count in its summary"
}
if {$supply_count != [llength $supplies] || $supply_count == 0} {
    fail "$records_file lists [llength $supplies] supply shapes against $supply_count in its summary"
}

# Supply shapes, grouped by net, layer and extent; a shape inside a larger one of the same net is left out
proc print_supplies {} {
    set groups [dict create]
    foreach shape $::supplies {
        lassign $shape name use layer x0 y0 x1 y1
        set inside 0
        foreach other $::supplies {
            lassign $other other_name other_use other_layer ox0 oy0 ox1 oy1
            if {$other ne $shape && $other_name eq $name && $other_layer eq $layer
                    && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        dict lappend groups [list $name $layer $x0 $x1] [list $y0 $y1]
    }
    puts ".. list-table::"
    puts "   :header-rows: 1"
    puts "   :widths: 10 10 10 14 14 22 20"
    puts ""
    puts "   * - Net"
    puts "     - Layer"
    puts "     - Shapes"
    puts "     - Width (um)"
    puts "     - Pitch (um)"
    puts "     - x (um)"
    puts "     - y (um)"
    foreach key [lsort [dict keys $groups]] {
        lassign $key name layer x0 x1
        set spans [lsort -real -index 0 [dict get $groups $key]]
        set widths [lsort -unique [lmap span $spans {format %.2f [expr {[lindex $span 1] - [lindex $span 0]}]}]]
        set steps {}
        foreach below [lrange $spans 0 end-1] above [lrange $spans 1 end] {
            lappend steps [format %.2f [expr {[lindex $above 0] - [lindex $below 0]}]]
        }
        set steps [lsort -real $steps]
        set pitch "\\-"
        if {[llength $steps]} {
            set pitch [format %.2f [lindex $steps [expr {[llength $steps] / 2}]]]
        }
        puts "   * - ``$name``"
        puts "     - $layer"
        puts "     - [llength $spans]"
        puts "     - [join $widths {, }]"
        puts "     - $pitch"
        puts "     - $x0 to $x1"
        puts "     - [lindex $spans 0 0] to [lindex $spans end 1]"
    }
}

# Signal pins, one row per port, bits in index order
set ports [dict create]
foreach name [dict keys $signals] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend ports $base $bit
    } else {
        dict set ports $name {}
    }
}

proc position {pin} {
    lassign $pin direction edge layer x y
    return [expr {$edge in {west east} ? "y = $y" : "x = $x"}]
}

puts "[expr {$table eq "signals" ? "Signal pins" : "Supply pins"}] of $database from $source_label, written by\
    scripts/pin_table.tcl and scripts/pin_table_rst.tcl:"
puts ""
if {$table eq "supplies"} {
    print_supplies
    exit 0
}
puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 18 10 10 10 26 26"
puts ""
puts "   * - Port"
puts "     - Direction"
puts "     - Edge"
puts "     - Layer"
puts "     - First bit (um)"
puts "     - Last bit (um)"
set order {west south east north}
set rows {}
foreach base [dict keys $ports] {
    set bits [lsort -integer [dict get $ports $base]]
    if {[llength $bits]} {
        set first [dict get $signals "$base\[[lindex $bits 0]\]"]
        set last [dict get $signals "$base\[[lindex $bits end]\]"]
        set label "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
        foreach bit $bits {
            lassign [dict get $signals "$base\[$bit\]"] direction edge layer
            if {[list $direction $edge $layer] ne [lrange $first 0 2]} {
                fail "$base\[$bit\] is not on the edge and layer of $base\[[lindex $bits 0]\]"
            }
        }
        set span [list "[position $first] (bit [lindex $bits 0])" "[position $last] (bit [lindex $bits end])"]
    } else {
        set first [dict get $signals $base]
        set label "``$base``"
        set span [list [position $first] "\\-"]
    }
    lassign $first direction edge layer x y
    set along [expr {$edge in {west east} ? -$y : $x}]
    lappend rows [list [lsearch $order $edge] $along $label $direction $edge $layer {*}$span]
}
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    lassign $row rank along label direction edge layer first last
    puts "   * - $label"
    puts "     - $direction"
    puts "     - $edge"
    puts "     - $layer"
    puts "     - $first"
    puts "     - $last"
}

