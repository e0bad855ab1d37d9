# Fill, final database, netlist, DEF and GDS
set input_db $::env(CRX_BUILD)/eco_hold.odb
source flow/load.tcl
set block [ord::get_db_block]

# Filler cells are placed before detailed routing and again by the ECO before its routing, since the signals use
# li1 and a filler placed after routing sits on their wires.
check_placement

# Metal fill
# The fill keeps 5 um off the die's edges, where the pins are: it does not see a pin's shape, and in run 006 a met3
# fill shape touched paddr[0].
set die [$block getDieArea]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set fill_area [lmap value [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
density_fill -rules $platform/fill.json -area $fill_area
global_connect

write_db $build/final.odb
write_verilog $build/final.v
write_def $build/final.def

# Stream-out technology
# KLayout finds the LEFs relative to the DEF's folder, and the stock map sends no fill purpose anywhere, so the copy
# lists the LEFs from there and maps the fill of met1 to met5 onto the kit's fill layers.
set klayout_dir $build/klayout
file mkdir $klayout_dir
set handle [open $platform/sky130hd.lyt]
set tech [read $handle]
close $handle
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $build/lef/$sram_master.lef]
set lef_entries ""
foreach lef $lefs {
    set relative [exec realpath --relative-to=[file normalize $build] [file normalize $lef]]
    append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lef_entries tech
set fill_map {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
regsub {(<lefdef>\s*<read-all-layers>true</read-all-layers>\s*<layer-map>layer_map\()} $tech "\\1$fill_map" tech
set handle [open $klayout_dir/sky130hd.lyt w]
puts -nonewline $handle $tech
close $handle

# GDS
set cell_gds [list $platform/gds/sky130_fd_sc_hd.gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds]
exec klayout -zz -rd design_name=crx -rd in_def=$build/final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$klayout_dir/sky130hd.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
