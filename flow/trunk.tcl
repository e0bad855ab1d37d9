# Root cluster, regional trunks and taps of clk_core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Repeaters along a line are buf_16: at ss, with 0.4 ns of input slew and 0.3 pF of load, it takes 0.60 ns for the
# 0.67 ns of clkbuf_16, with the same output slew. A line's first buffer, which the regional gate drives with a dozen
# others, is a clkbuf_16, whose input is 7.5 fF against 13.3 fF: with buf_16 there too, the gates' lines of group A
# and group B came out 0.2 ns later at the tree stage.
set trunk_buffer sky130_fd_sc_hd__buf_16
set line_head_buffer sky130_fd_sc_hd__clkbuf_16
set sram_tap_buffer sky130_fd_sc_hd__clkbuf_4

# A tap driver only marks a tap net for the tree builder, which skips any net that one of its own buffers drives,
# so the driver is a cell outside the builder's list.
set tap_buffer sky130_fd_sc_hd__clkbuf_4

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Floorplan features by query
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend macro_rows [$box yMin] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
proc row_extent {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    lassign [lindex $boxes 0] - y_min - y_max
    return [list [tcl::mathfunc::min {*}$xs] $y_min [tcl::mathfunc::max {*}$xs] $y_max]
}
lassign [lsort -integer [dict keys $macro_rows]] south_row_key north_row_key
lassign [row_extent [dict get $macro_rows $north_row_key]] row_a_x0 row_a_y0 row_a_x1 row_a_y1
lassign [row_extent [dict get $macro_rows $south_row_key]] row_b_x0 row_b_y0 row_b_x1 row_b_y1

# Lanes
# Trunks run along the middle of the free bands (read band A, between the rows, below row B, east of row B) and
# change band through the channel beside the keep-out, the west channel of row B and the east column.
set lane_north [expr {($row_a_y1 + $die_height) / 2.0}]
set lane_middle [expr {($row_b_y1 + $row_a_y0) / 2.0}]
set lane_south [expr {$row_b_y0 / 2.0}]
set channel_keepout [expr {([lindex $keepout 2] + $row_a_x0) / 2.0}]
set channel_west [expr {$row_b_x0 / 2.0}]
set lane_east [expr {($row_b_x1 + $die_width) / 2.0}]

proc band_of {x y} {
    global row_a_y0 row_a_y1 row_b_y0 row_b_y1 row_b_x1
    if {$x > $row_b_x1 && $y < $row_a_y0} {
        return east
    } elseif {$y > ($row_a_y0 + $row_a_y1) / 2.0} {
        return north
    } elseif {$y > ($row_b_y0 + $row_b_y1) / 2.0} {
        return middle
    }
    return south
}

# The point of a band's lane at a position along it
proc lane_point {band position} {
    global lane_north lane_middle lane_south lane_east
    switch $band {
        north { return [list $position $lane_north] }
        middle { return [list $position $lane_middle] }
        south { return [list $position $lane_south] }
        east { return [list $lane_east $position] }
    }
}

# Corners of the path from the root to a point of a band's lane
proc route_to {band root centre} {
    global lane_north lane_middle lane_south lane_east channel_keepout channel_west
    lassign $root x0 y0
    lassign $centre x1 y1
    switch $band {
        north {
            return [list $root [list $channel_keepout $y0] [list $channel_keepout $lane_north] [list $x1 $lane_north]]
        }
        middle {
            return [list $root [list $x0 $lane_middle] [list $x1 $lane_middle]]
        }
        south {
            return [list $root [list $channel_west $y0] [list $channel_west $lane_south] [list $x1 $lane_south]]
        }
        east {
            return [list $root [list $x0 $lane_middle] [list $lane_east $lane_middle] [list $lane_east $y1]]
        }
    }
}

proc path_length {corners} {
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc point_along {corners distance} {
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a xa ya
        lassign $b xb yb
        set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$distance <= $step && $step > 0} {
            set f [expr {$distance / $step}]
            return [list [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $corners end]
}

# Halves along the wider side until no cluster holds more than the limit or spans more than the extent
proc bisect {sinks limit {extent 1e9}} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $wide + $high <= $extent)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$wide >= $high ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit $extent] [bisect [lrange $sorted $half end] $limit $extent]]
}

proc centroid {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# A buffer of the trunk ahead of the given loads of a net, at a target location
set trunk_cells {}
proc trunk_buffer {master net loads location name} {
    global trunk_cells
    set pins [lmap iterm $loads {pin_of $iterm}]
    set inst [named_buffer $master [$net getName] $pins $location $name]
    lappend trunk_cells $inst
    return $inst
}

# insert_buffer appends a number to the names that it is given, so the new cell and net are renamed after it.
proc named_buffer {master net pins location name} {
    set buffer [insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location -buffer_name $name -net_name ${name}_out]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    $inst rename $name
    [output_net $inst] rename ${name}_out
    return $inst
}

# Clock structure by query
# The regional gates are found by their cell. The net on their clock pins is the root, driven by the scan mux, and
# its other loads are the ungated sinks.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} continue
    if {![regexp {^u_gate_([a-z]+)\.} [$inst getName] -> region]} {
        error "clock gate [$inst getName] is not a regional gate"
    }
    dict set gates $region $inst
}
if {[dict size $gates] != 4} {
    error "expected four regional gates, found [dict keys $gates]"
}
set root_net [[[lindex [dict values $gates] 0] findITerm CLK] getNet]
set root_mux [[$root_net getFirstOutput] getInst]
dict for {region gate} $gates {
    if {[[$gate findITerm CLK] getNet] ne $root_net} {
        error "[$gate getName] is not clocked from [$root_net getName]"
    }
}
set ungated {}
foreach iterm [loads_of $root_net] {
    if {[$iterm getInst] ni [dict values $gates]} {
        lappend ungated $iterm
    }
}

# Root cluster
# The mux, the gates and the root buffer of the ungated branch stand just inside the west edge beside the clk_core
# pin, below the keep-out. The mux drives the gates directly and the root buffer takes the gate's place on the
# ungated branch, since a buffer ahead of the gates would add its delay to every sink.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x 30.0
set root_y [expr {min([microns [$port_box yMin]], [lindex $keepout 1] - 15.0)}]
set root [list $root_x $root_y]
$root_mux setLocation [expr {round(10.0 * $dbu)}] [expr {round($root_y * $dbu)}]
$root_mux setPlacementStatus PLACED
lappend trunk_cells $root_mux
set root_buffer [trunk_buffer $trunk_buffer $root_net $ungated [list $root_x [expr {$root_y - 8.0}]] clock_root]
set step 0
dict for {region gate} $gates {
    $gate setLocation [expr {round(($root_x + 12.0 * ($step - 1)) * $dbu)}] [expr {round(($root_y - 16.0) * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend trunk_cells $gate
    incr step
}
set trunk_nets [list $root_net]

# Scan enable of the gates
# The gates' SCE pins hang on the scan-enable tree that the resize stage built for their places before the trunk
# moved them, and in run 009 they were driven from 2 mm east, with 9.57 ns of slew at ss. They get a buffer of their
# own in the root cluster, fed from the scan_en pin beside it, and a branch of the old tree left without a load is
# taken out.
set scan_enable_port [[$block findBTerm scan_en] getNet]
set old_nets {}
dict for {region gate} $gates {
    set sce [$gate findITerm SCE]
    lappend old_nets [$sce getNet]
    $sce disconnect
    $sce connect $scan_enable_port
}
set sce_pins [lmap gate [dict values $gates] {pin_of [$gate findITerm SCE]}]
set gate_scan_enable [named_buffer sky130_fd_sc_hd__buf_4 [$scan_enable_port getName] $sce_pins [list [expr {$root_x + 48.0}] [expr {$root_y - 16.0}]] gate_scan_enable]
lappend trunk_cells $gate_scan_enable
set removed 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[lsearch -exact [lmap n $old_nets {$n getName}] [$net getName]] >= 0 || [llength [loads_of $net]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_\d+$} [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    lappend old_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "gate scan enable: [llength $sce_pins] SCE pins on [$gate_scan_enable getName], $removed unloaded buffers removed"

# Muxes of clk_adc and pclk, and the scan clock to them
# Each of these muxes stands at its functional clock pin, and scan_clk reaches it from the west edge along the
# trunk's lanes through repeaters at most scan_segment apart, the first beside the scan_clk pin. Placed by the
# placer between the two pins, in run 009 each mux had a millimetre or more of bare wire on both inputs, and the
# clk_adc pin's net alone had 1.07 ns of slew at ss.
# Routed, run 014's clkbuf_8 repeaters 1.5 mm apart gave 0.56 to 0.83 ns of slew at ss on these nets, so the
# repeaters are buf_16, 1.2 mm apart.
set scan_segment 1200.0
set scan_port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_root [list 2.0 [microns [expr {([$scan_port_box yMin] + [$scan_port_box yMax]) / 2}]]]
set scan_net [[$block findBTerm scan_clk] getNet]
foreach {mux port band} {u_mux_adc clk_adc south u_mux_pclk pclk east} {
    set cell [$block findInst $mux.u_cell]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set target [expr {$band eq "south" ? [list $pin_x 8.0] : [list [expr {$die_width - 20.0}] $pin_y]}]
    $cell setLocation [expr {round([lindex $target 0] * $dbu)}] [expr {round([lindex $target 1] * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend trunk_cells $cell
    # The mux drives a buffer beside it, whose net the tree builder gets as the root of the domain's tree. The tree
    # builder puts the head of a tree at its sinks' centre, which in run 014 left the clk_adc mux driving 700 um of
    # wire with 0.84 ns of slew at ss. The buffer is a buf_16, a cell outside the builder's list: the builder skips a
    # net that one of its own buffers drives (CTS-0105), and with a clkbuf_16 here run 015 left the 700 clk_adc sinks
    # on the buffer's net without a tree (2.28 pF, 7.5 ns of slew at global route).
    set mux_net [output_net $cell]
    set side [expr {$band eq "south" ? [list [expr {[lindex $target 0] + 12.0}] 8.0] : [list [expr {[lindex $target 0] - 16.0}] [lindex $target 1]]}]
    trunk_buffer sky130_fd_sc_hd__buf_16 $mux_net [loads_of $mux_net] $side ${port}_root_buffer

    set corners [route_to $band $scan_root [lane_point $band [lindex $target [expr {$band eq "east" ? 1 : 0}]]]]
    lappend corners $target
    set length [path_length $corners]
    set drivers [expr {int(ceil($length / $scan_segment))}]
    set loads [list [$cell findITerm A1]]
    for {set step [expr {$drivers - 1}]} {$step >= 0} {incr step -1} {
        set location [point_along $corners [expr {max(8.0, $length * $step / $drivers)}]]
        set buffer [trunk_buffer sky130_fd_sc_hd__buf_16 $scan_net $loads $location scan_clock_${port}_$step]
        set loads [list [$buffer findITerm A]]
    }
    puts "scan clock to $mux: [format %.0f $length] um, $drivers repeaters"
}

# Taps and tap groups
# Each branch (a gate, or the root buffer) splits its sinks by band. Flops are cut into clusters of at most
# tap_limit within tap_extent (width plus height), each behind a tap, so that the tree builder needs two levels
# below every tap, and every SRAM clock pin gets a tap of its own. The taps of a band are then cut into groups
# until the wire that reaches a group's taps, estimated as a fishbone along the group's wider side, stays under
# group_wire. A line's buffers stand at most segment_limit of wire apart: routed, run 014's segments of 1.4 mm reached
# 0.42 to 0.43 ns of slew at ss at the next buffer and those of 1.7 to 1.8 mm 0.52 to 0.64 ns, against the clock
# paths' 0.5 ns, with the segment limit at 2 mm.
set tap_limit 128
set tap_extent 450.0
set group_wire 1000.0
set segment_limit 1500.0

proc fishbone {taps} {
    set xs [lmap tap $taps {lindex $tap 1}]
    set ys [lmap tap $taps {lindex $tap 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [centroid $taps] cx cy
    set stubs 0.0
    foreach x $xs y $ys {
        set stubs [expr {$stubs + ($wide >= $high ? abs($y - $cy) : abs($x - $cx))}]
    }
    return [expr {max($wide, $high) + $stubs}]
}

proc tap_groups {taps limit} {
    if {[llength $taps] < 2 || [fishbone $taps] <= $limit} {
        return [list $taps]
    }
    set halves [bisect $taps [expr {([llength $taps] + 1) / 2}]]
    return [concat [tap_groups [lindex $halves 0] $limit] [tap_groups [lindex $halves 1] $limit]]
}

# Lines
# Each tap group has its own line from the root: a line buffer beside the gate and as few repeaters along the
# route as keep every buffer within segment_limit of wire, the last one driving the group's taps. The line's wire
# is its route plus the fishbone estimate of the group, and the buffers stand an equal share of it apart.
set branches [dict merge $gates [dict create ungated $root_buffer]]
set leaf_nets {}
set tap_sinks {}
set sram_taps {}
set lines {}
set column 0
dict for {region driver} $branches {
    set branch_net [output_net $driver]
    lappend trunk_nets $branch_net
    set bands {}
    foreach iterm [loads_of $branch_net] {
        lassign [pin_location $iterm] x y
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
        dict lappend bands [band_of $x $y] [list $iterm $x $y $kind]
    }
    set row 0
    dict for {band sinks} $bands {
        set taps {}
        set index 0
        set flops [lsearch -all -inline -index 3 $sinks flop]
        if {[llength $flops]} {
            foreach cluster [bisect $flops $tap_limit $tap_extent] {
                incr index
                set centre [centroid $cluster]
                set tap [trunk_buffer $tap_buffer $branch_net [lmap sink $cluster {lindex $sink 0}] $centre tap_${region}_${band}_$index]
                lappend leaf_nets [output_net $tap]
                dict set tap_sinks [$tap getName] [lmap sink $cluster {pin_of [lindex $sink 0]}]
                lappend taps [list [$tap findITerm A] {*}$centre]
            }
        }
        foreach sink [lsearch -all -inline -index 3 $sinks sram] {
            lassign $sink iterm x y
            incr index
            set offset [expr {$y > [microns [[[$iterm getInst] getBBox] yMin]] + 1.0 ? 6.0 : -6.0}]
            set tap [trunk_buffer $sram_tap_buffer $branch_net [list $iterm] [list $x [expr {$y + $offset}]] tap_${region}_${band}_$index]
            dict set sram_taps [$tap getName] $iterm
            dict set tap_sinks [$tap getName] [list [pin_of $iterm]]
            lappend taps [list [$tap findITerm A] $x $y]
        }

        set group_index 0
        foreach group [tap_groups $taps $group_wire] {
            set centre [centroid $group]
            set corners [route_to $band $root [lane_point $band [lindex $centre [expr {$band eq "east" ? 1 : 0}]]]]
            lappend corners $centre
            set length [path_length $corners]
            set wire [expr {$length + [fishbone $group]}]
            set drivers [expr {max(1, int(ceil($wire / $segment_limit)))}]
            incr group_index
            set line ${region}_${band}_$group_index

            # Drivers from the far end back to the root, each a share of the line's wire apart
            set loads [lmap tap $group {lindex $tap 0}]
            set stages {}
            for {set step [expr {$drivers - 1}]} {$step >= 0} {incr step -1} {
                if {$step == 0} {
                    set location [list [expr {$root_x + 12.0 * ($column - 1)}] [expr {$root_y - 24.0 - 8.0 * $row}]]
                } else {
                    set location [point_along $corners [expr {min($length, $wire * $step / $drivers)}]]
                }
                set buffer [trunk_buffer [expr {$step == 0 ? $line_head_buffer : $trunk_buffer}] $branch_net $loads $location trunk_${line}_$step]
                lappend trunk_nets [output_net $buffer]
                set loads [list [$buffer findITerm A]]
                set stages [linsert $stages 0 [$buffer getName]]
            }
            dict set lines $line [list $region $band $wire $stages [lmap tap $group {[[lindex $tap 0] getInst] getName}]]
            incr row
        }
    }
    incr column
}

# Trunk placement
# The cells go to their targets, the placer makes room around them, and they are fixed from then on.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
dict for {line route} $lines {
    lassign $route region band length stages members
    set text "line $line: [format %.0f $length] um of wire, [llength $members] taps,"
    foreach name $stages {
        set box [[$block findInst $name] getBBox]
        append text " $name ([format %.0f [microns [$box xMin]]], [format %.0f [microns [$box yMin]]])"
    }
    puts $text
}
puts "trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets, [llength $leaf_nets] leaf taps, [dict size $sram_taps] SRAM taps"

# Trunk wires
# Double width and double spacing on met3 and met4 for every net from the root to the taps.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
