# Abstract case: the PLL keep-out's hard placement blockage is taken out of the final database
read_db $::env(CRX_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "keep-out blockages removed: $removed"
write_db $::env(CRX_CASE_DB)
