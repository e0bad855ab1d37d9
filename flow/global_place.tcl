# Global placement
set input_db $::env(CRX_BUILD)/scan_replace.odb
source flow/load.tcl
prepare_timing
source constraints/crx_flow.sdc

# Tie cells, one beside each of their loads
# conb_1 gets a site of padding on both sides, since next to some cells it breaks the poly spacing rule.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Placement regions
# Each engine reads its banks' north port and writes their south port, so its butterfly, rotator and write
# crossbar belong south of its own row, with only the read crossbar's registered points crossing in the channels.
# Left free, the placer split group B's butterfly and peak search across row B, and the repair buffers of the cut
# nets stood on both edges of the banks, with the wire between them straight over a macro. Group A's peak search
# joins its engine. Group B's read crossbar, readout and bank registers share the band with engine A: a region
# that left them out pushed the crossbar into the channels and read band A, and the readout into the PLL keep-out.
# Group B's peak search stays free, because its results go to the interpolator in the east column, and held in the
# engine region they crossed bank 3 through one channel. The regions guide global placement only: they are
# removed before repair and legalisation, which would otherwise push repair buffers out of them. Tie cells join no
# region: they take their loads' names, and in run 007's first placement the ties of group B's web0 and wmask0
# pins, on the banks' south and west edges, were pulled into the band north of the row with the bank registers.
set block [ord::get_db_block]
set die [$block getDieArea]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_group_[ab])\.bank_macro\\?\[(\d)\\?\]} [$inst getName] -> group bank]} {
        dict set banks $group $bank [$inst getBBox]
    }
}
set row_a [dict get $banks u_group_a]
set row_b [dict get $banks u_group_b]
set row_b_top [[dict get $row_b 0] yMax]
set row_b_bottom [[dict get $row_b 0] yMin]
set regions [list \
    band {^(u_group_a\.(u_butterfly|u_rotator|u_write_crossbar|u_peak)\.|u_group_b\.(u_read_crossbar|u_readout|bank_macro))} \
        [list 0 $row_b_top [[dict get $row_a 2] xMax] [[dict get $row_a 0] yMin]] \
    u_group_b_engine {^u_group_b\.(u_butterfly|u_rotator|u_write_crossbar)\.} \
        [list 0 0 [[dict get $row_b 2] xMax] $row_b_bottom]]
set placement_groups {}
foreach {name pattern box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set members [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" && [regexp $pattern [$inst getName]]
            && ![string match *.read_data*_reg [$inst getName]]} {
            $members addInst $inst
        }
    }
    puts "region $name $box: [llength [$members getInsts]] cells"
    lappend placement_groups $members
}

# Read registers at the SRAM outputs
# An SRAM read has half a cycle from dout1 to its register, and in run 009 the placer left those registers up to
# 87 fF of wire from the pins, which gave the worst setup paths. Each bank's 32 registers are placed in the rows just
# north of its dout1 pins, each as near its own pin as the rows allow, and held there through global placement.
# They start 12 um above the bank: in the gcell row that holds the bank's edge, their wires overflowed global
# routing across all four banks of row B.
set row_height 2.72
set site_width 0.46
set dbu [$block getDbUnitsPerMicron]
set read_registers {}
set registers_by_bit {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.read_data\[(\d+)\]_reg$} [string map {\\ {}} [$inst getName]] -> wrapper bit]} {
        dict set registers_by_bit $wrapper.$bit $inst
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bank [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            set box [$iterm getBBox]
            lappend pins [list $bit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        }
    }
    if {[llength $pins] != 32} {
        error "$bank has [llength $pins] dout1 pins"
    }
    set first_row [expr {ceil(([[$inst getBBox] yMax] / double($dbu) + 12.0) / $row_height) * $row_height}]
    set row_ends {}
    foreach pin [lsort -real -index 1 $pins] {
        lassign $pin bit x
        set key [string map {\\ {} .u_macro {}} $bank].$bit
        if {![dict exists $registers_by_bit $key]} {
            error "no read register for $bank dout1\[$bit\]"
        }
        set register [dict get $registers_by_bit $key]
        set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
        set left [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
        set row 0
        while {[llength $row_ends] > $row && [lindex $row_ends $row] > $left} {
            incr row
        }
        if {$row == [llength $row_ends]} {
            lappend row_ends 0.0
        }
        lset row_ends $row [expr {$left + $width + $site_width}]
        $register setLocation [expr {round($left * $dbu)}] [expr {round(($first_row + $row * $row_height) * $dbu)}]
        $register setPlacementStatus FIRM
        lappend read_registers $register
    }
    puts "read registers of $bank: [llength $row_ends] rows"
}

# Decimator outputs at the engines' junction
# The decimator's 32 output registers feed both groups' write crossbars, group A's through row B's channel between
# banks 2 and 3 and group B's to the west, so they are placed below that channel's south mouth and held there through
# global placement. Left free in run 010's placements of the new netlist, they went as far as group A's crossbar
# between the rows, and the logic ahead of them stretched 1.5 mm from the mixer, 3.5 ns over at the tree stage. Held
# in placement regions, the front end either sat on bank 3 or pushed the search and loop units north of row A.
set junction_x [expr {([[dict get $row_b 2] xMax] + [[dict get $row_b 3] xMin]) / 2.0 / $dbu}]
set junction_y [expr {floor(($row_b_bottom / double($dbu) - 60.0) / $row_height) * $row_height}]
set outputs {}
foreach inst [$block getInsts] {
    if {[string match u_decimator.point_data* [$inst getName]]} {
        dict set outputs [$inst getName] $inst
    }
}
if {[dict size $outputs] != 32} {
    error "expected 32 decimator output registers, found [dict size $outputs]"
}
set column 0
set row 0
foreach name [lsort -dictionary [dict keys $outputs]] {
    set register [dict get $outputs $name]
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set x [expr {round(($junction_x - 2.0 * ($width + $site_width) + $column * ($width + $site_width)) / $site_width) * $site_width}]
    $register setLocation [expr {round($x * $dbu)}] [expr {round(($junction_y - $row * $row_height) * $dbu)}]
    $register setPlacementStatus FIRM
    lappend read_registers $register
    if {[incr column] == 4} {
        set column 0
        incr row
    }
}

# ADC pin registers at their pins
# The capture unit's pin registers belong to the ADC region at the south edge, as the specification's unit table
# states. Left to the placer, run 018 had all but four of the 64 east of x = 1,600 um, beside the FIFO, while their
# pins stand at x = 517 to 1,037 um, so each adc_data net ran hundreds of microns along the edge on met3 (net273:
# 1,130 um with 45 diodes, over the antenna ratio after every ECO round; run 017's net260 the same). Each register
# is placed two rows above the south edge, leaving the rows at the pins to the port and hold buffers, as near its
# own pin as the rows allow, and held through global placement; the wire to the FIFO then starts at a flop's
# output, which the resize stage can buffer.
set die_bottom [[$block getDieArea] yMin]
set pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^adc_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set box [$bterm getBBox]
    if {[$box yMin] != $die_bottom} {
        error "[$bterm getName] is not on the south edge"
    }
    set net [$bterm getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match {u_capture.adc_word*_reg} [[$iterm getInst] getName]]} {
            lappend registers [$iterm getInst]
        }
    }
    if {[llength $registers] != 1} {
        error "[$bterm getName] drives [llength $registers] capture registers"
    }
    lappend pins [list [lindex $registers 0] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
if {[llength $pins] != 64} {
    error "expected 64 adc_data pins, found [llength $pins]"
}
set first_row [expr {2 * $row_height}]
set row_ends {}
foreach pin [lsort -real -index 1 $pins] {
    lassign $pin register x
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set left [expr {round(($x - $width / 2.0) / $site_width) * $site_width}]
    set row 0
    while {[llength $row_ends] > $row && [lindex $row_ends $row] > $left} {
        incr row
    }
    if {$row == [llength $row_ends]} {
        lappend row_ends 0.0
    }
    lset row_ends $row [expr {$left + $width + $site_width}]
    $register setLocation [expr {round($left * $dbu)}] [expr {round(($first_row + $row * $row_height) * $dbu)}]
    $register setPlacementStatus FIRM
    lappend read_registers $register
}
puts "ADC pin registers: [llength $pins] in [llength $row_ends] rows"

# A target density of a half leaves the channels between the SRAMs room for their wires. Placement is driven by
# wire length alone: at this size its timing-driven repair takes most of an hour a round, and the resize stage
# repairs slew and long wires after it.
global_placement -density 0.5 -pad_left 1 -pad_right 1

foreach members $placement_groups {
    set region [$members getRegion]
    odb::dbGroup_destroy $members
    odb::dbRegion_destroy $region
}

# The held registers are legalised with the rest from here on
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# Ties and the buffers of timing-driven placement join the supplies
global_connect

write_db $build/global_place.odb
