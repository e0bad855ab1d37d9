# Block pins by edge and layer, read from a database
set input_db [expr {[info exists ::env(CRX_DB)] ? $::env(CRX_DB) : "$::env(CRX_BUILD)/final.odb"}]
if {![file readable $input_db]} {
    error "no database at $input_db"
}
set corners {ss}
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$build/reports/pins.txt"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc edges_of {box} {
    set edges {}
    if {[$box xMin] <= [$::die xMin]} { lappend edges west }
    if {[$box xMax] >= [$::die xMax]} { lappend edges east }
    if {[$box yMin] <= [$::die yMin]} { lappend edges south }
    if {[$box yMax] >= [$::die yMax]} { lappend edges north }
    return [expr {[llength $edges] ? [join $edges ,] : "none"}]
}

puts $table "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

# PLL keep-out, the hard blockage at the north-west corner
set keepouts 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$die xMin] && [$box yMax] >= [$die yMax]} {
        puts $table "keepout [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        incr keepouts
    }
}
if {$keepouts != 1} {
    error "expected one hard blockage at the north-west corner, found $keepouts"
}

# Pins
# A signal pin must have exactly one shape, on one edge. Supply pins are listed shape by shape.
set failures {}
set signals 0
set supplies 0
set bterms [dict create]
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        lappend failures "$name has no pin shape"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            puts $table "supply $name [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] [edges_of $box] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
            incr supplies
        }
        continue
    }
    if {[llength $boxes] != 1} {
        lappend failures "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set edges [edges_of $box]
    if {$edges eq "none" || [string first , $edges] >= 0} {
        lappend failures "$name is on edges $edges"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $table "signal $name [string tolower [$bterm getIoType]] $edges [[$box getTechLayer] getName] [microns $x] [microns $y]"
    incr signals
}

foreach failure $failures {
    puts "FAIL: $failure"
    puts $table "fail $failure"
}
set summary "pins $signals signal, $supplies supply shapes, [llength $failures] failures, from [file tail $input_db]"
puts $summary
puts $table $summary
close $table
if {[llength $failures]} {
    exit 1
}
