# li1 where no row lies, sourced by flow/global_route.tcl and flow/eco_size.tcl
# li1 is a routing layer for the short hops inside the cells' rows, but the router also ran it along the strips that
# no row covers: the 2 um row halo at each bank's edge and the gaps under 14 um that the rows leave. On run 017's
# ECO database 62 nets had 3,617 um of li1 there, 15 wires over 50 um and up to 400 um along a bank's edge
# (limit_net_115909: 36 kohm on that one segment and 7.1 ns of slew at ss on the final layout, its worst). li1 is
# therefore blocked over every part of the die that no row covers, the banks and the keep-out with it, each box
# 0.2 um short of a row's end, which holds no li1 wire (0.17 um wide, 0.17 um apart), so that the cells' own pins
# keep their access.

# The boxes of BLOCK that no row covers, each row's gaps merged with the same gaps of the rows above it
proc row_free_boxes {block} {
    set die [$block getDieArea]
    set lines [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
    set boxes {}
    set open [dict create]
    set y_end [$die yMin]
    foreach band [lsort -integer -index 0 [dict keys $lines]] {
        lassign $band y0 y1
        if {$y0 > $y_end} {
            # a band with no row at all
            lappend boxes [list [$die xMin] $y_end [$die xMax] $y0]
        }
        set y_end [expr {max($y_end, $y1)}]
        set gaps {}
        set x [$die xMin]
        foreach segment [lsort -integer -index 0 [dict get $lines $band]] {
            lassign $segment x0 x1
            if {$x0 > $x} {
                lappend gaps [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend gaps [list $x [$die xMax]]
        }
        set next [dict create]
        foreach gap $gaps {
            if {[dict exists $open $gap] && [lindex [dict get $open $gap] 1] == $y0} {
                dict set next $gap [list [lindex [dict get $open $gap] 0] $y1]
                dict unset open $gap
            } else {
                dict set next $gap [list $y0 $y1]
            }
        }
        dict for {gap span} $open {
            lappend boxes [list [lindex $gap 0] [lindex $span 0] [lindex $gap 1] [lindex $span 1]]
        }
        set open $next
    }
    dict for {gap span} $open {
        lappend boxes [list [lindex $gap 0] [lindex $span 0] [lindex $gap 1] [lindex $span 1]]
    }
    if {$y_end < [$die yMax]} {
        lappend boxes [list [$die xMin] $y_end [$die xMax] [$die yMax]]
    }
    # 0.2 um short of the rows, and not past the die
    set margin [expr {round(0.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set shrunk {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 == [$die xMin] ? $x0 : $x0 + $margin}]
        set y0 [expr {$y0 == [$die yMin] ? $y0 : $y0 + $margin}]
        set x1 [expr {$x1 == [$die xMax] ? $x1 : $x1 - $margin}]
        set y1 [expr {$y1 == [$die yMax] ? $y1 : $y1 - $margin}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend shrunk [list $x0 $y0 $x1 $y1]
        }
    }
    return $shrunk
}
# li1 blocked over every box of row_free_boxes, which it returns; a box that the database holds already is not
# added again, so that a later session adds none
proc block_li1_off_rows {block} {
    set li1 [[ord::get_db_tech] findLayer li1]
    set held [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $li1} {
            dict set held "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
        }
    }
    set boxes [row_free_boxes $block]
    set added 0
    foreach box $boxes {
        if {![dict exists $held $box]} {
            odb::dbObstruction_create $block $li1 {*}$box
            incr added
        }
    }
    puts "li1 off the rows: [llength $boxes] boxes, $added added"
    return $boxes
}
# Nets with li1 wire inside one of BOXES, with the length of li1 that each has there (um)
proc li1_nets_in {block boxes} {
    set li1 [[ord::get_db_tech] findLayer li1]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set found [dict create]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                if {[$shape cget -layer] ne $li1} continue
                set s [$shape cget -shape]
                if {[$s isVia]} continue
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    set dx [expr {min($x1, [$s xMax]) - max($x0, [$s xMin])}]
                    set dy [expr {min($y1, [$s yMax]) - max($y0, [$s yMin])}]
                    if {$dx > 0 && $dy > 0} {
                        dict incr found [$net getName] [expr {max($dx, $dy) / $scale}]
                    }
                }
            }
        }
    }
    return $found
}
