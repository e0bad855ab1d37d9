# Routing demand map of a globally routed database: for each gcell, the number of nets whose global-route guides
# cross it on each horizontal layer, against the layer's tracks in the gcell, written as CSV for
# scripts/congestion_picture.py. The router keeps its own usage per edge internal, so the guides stand for it: a
# guide that crosses a gcell counts one track there, which overstates demand where a net only turns.
#   CRX_DB   the database (grt.odb or later), CRX_CSV the output, CRX_LAYERS the layers (default met1 met3)
set input_db $::env(CRX_DB)
set corners {ss}
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [expr {[info exists ::env(CRX_LAYERS)] ? $::env(CRX_LAYERS) : {met1 met3}}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$input_db has no gcell grid: global routing has not run on it"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "gcell grid of $input_db has [llength $xs] x [llength $ys] lines"
}
set gx [expr {[lindex $xs 1] - [lindex $xs 0]}]
set gy [expr {[lindex $ys 1] - [lindex $ys 0]}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $gx - 1) / $gx}]
set rows [expr {([$die yMax] + $gy - 1) / $gy}]

set handle [open $::env(CRX_CSV) w]
puts $handle "layer,column,row,x_um,y_um,demand,tracks"
set guides 0
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    set pitch [$layer getPitch]
    set tracks [expr {double($gy) / $pitch}]
    array unset demand
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            incr guides
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $gx}]} {$x < ([$box xMax] + $gx - 1) / $gx} {incr x} {
                for {set y [expr {[$box yMin] / $gy}]} {$y < ([$box yMax] + $gy - 1) / $gy} {incr y} {
                    incr demand($x,$y)
                }
            }
        }
    }
    foreach key [array names demand] {
        lassign [split $key ,] x y
        puts $handle [format "%s,%d,%d,%.1f,%.1f,%d,%.1f" $name $x $y [expr {$x * $gx / 1000.0}] [expr {$y * $gy / 1000.0}] \
            $demand($key) $tracks]
    }
}
# The SRAMs, for the picture's outlines
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "macro,%s,,%.2f,%.2f,%.2f,%.2f" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}
puts $handle [format "die,,,%.2f,%.2f,%d,%d" [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}] $columns $rows]
close $handle
if {$guides == 0} {
    error "no global-route guides on $layers in $input_db"
}
puts "congestion map: $guides guides on $layers, gcells [expr {$gx / 1000.0}] x [expr {$gy / 1000.0}] um, written to $::env(CRX_CSV)"
