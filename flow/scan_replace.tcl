# Scan flops in place of the plain ones, before placement
set input_db $::env(CRX_BUILD)/pdn.odb
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The scan twin of a flop has the same name with an s in front and two more pins, so odb cannot swap the master in
# place: each flop is rebuilt under its own name with its connections, and its enable joins scan_en. Scan inputs are
# left open until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $master_name -> flop]} continue

    # The falling-edge synchronizer of the FIFO's write pointer stays out of the chains. Behind a rising-edge flop in
    # a chain, a falling-edge flop takes the bit that the rising edge has just shifted in, and a bit is lost; its
    # samples reach the chains through the fill sum that it feeds.
    if {[regexp {^(dfrtn|dfbbn)_} $flop]} {
        puts "left out of the chains: [$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "$master_name ([$inst getName]) has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan flops: $replaced"

global_connect
write_db $build/scan_replace.odb
