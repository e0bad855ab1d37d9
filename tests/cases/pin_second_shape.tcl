# Pin table case: clk_core gets a second shape 20 um inside the west edge
read_db $::env(CRX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm clk_core]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set bpin [odb::dbBPin_create $bterm]
set inset [expr {20 * $dbu}]
odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] + $inset}] [$box yMax]
$bpin setPlacementStatus PLACED
puts "clk_core has a second shape at x = [expr {double([$box xMin] + $inset) / $dbu}] um"
write_db $::env(CRX_CASE_DB)
