# Floorplan check case: the second bank of row A moved west until its channel is 30 um
read_db $::env(CRX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_a {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [string match u_group_a.* [$inst getName]]} {
        lappend row_a $inst
    }
}
set row_a [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_a]
set neighbour [lindex $row_a 0]
set moved [lindex $row_a 1]
lassign [$moved getLocation] x y
set x [expr {[[$neighbour getBBox] xMax] + 30 * $dbu}]
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] to a west channel of 30 um"
write_db $::env(CRX_CASE_DB)
