# Global route
set input_db $::env(CRX_BUILD)/cts.odb
source flow/load.tcl
set_thread_count 8
prepare_timing
set ::clock_tree_built 1
source constraints/crx_flow.sdc
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM antenna view
# The SRAM's LEF gives its inputs no gate area, so the antenna checker sees no gate behind them and leaves long nets
# into the macro unprotected. A run-time copy of the LEF gives every input 0.06 um2 of gate, and the database's
# master takes the same value, so that repair and sign-off read one view.
set sram_gate_area 0.06
file mkdir $build/lef
set handle [open $sram_lef]
set text [read $handle]
close $handle
set lines {}
set pin ""
foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA $sram_gate_area ;"
        set master [[ord::get_db] findMaster $sram_master]
        set mterm [$master findMTerm $pin]
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area NULL
        }
    }
}
set handle [open $build/lef/$sram_master.lef w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# li1 where no row lies (flow/li1_rows.tcl)
# The SRAM's LEF obstructs met1 to met4 only, although its layout uses li1 throughout, so li1 is blocked over each
# macro, and with it over the strips at the banks' edges and the other gaps that no row covers. The SRAM's pins are
# on met3 and met4 and stay reachable.
source flow/li1_rows.tcl
block_li1_off_rows $block

# Routing layers
# Signals use li1 to met4 and the clock nets met3 and met4, met5 carries the grid only. li1 is kept for short hops
# inside the cells and met2 keeps room for pin access: with signals on met1 to met4 alone, run 007's first global
# route left 1,564 overflow against 433 with li1. Only met1 and met3 run east to west, and the bank rows leave
# them little room, so their reductions are small: with 0.45 on met1 and 0.1 on met3 and met4 the overflow after
# three congestion iterations was 3.5 times that with 0.3 and 0.05.
set_routing_layers -signal li1-met4 -clock met3-met4
set_global_routing_layer_adjustment li1 0.9
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Trunk spacing
# The trunk is built with double width and spacing (clock_trunk), which the global router relaxed net by net in
# congestion, a round of 50 iterations each, so the routes keep only the double spacing (trunk_space). That is
# also what cuts the coupling between the bundled lines. On run 011's placement with the lanes' balance, the
# router relaxed it on one net and the overflow fell from 279 to 10 in 9.5 minutes.
create_ndr -name trunk_space -width {met3 0.3 met4 0.3} -spacing {met3 0.6 met4 0.6}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        assign_ndr -ndr trunk_space -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk_space on $trunk_nets nets"

# Global route
# Detailed routing should start from a global route with no overflow. Run 010's trials reached none, but run 011's
# placement left 287 in the router's table, all but 7 of it on met3 between the rows, and the trunk's spacing rule
# took it to 10 on the same placement; detailed routing is left to clear what remains. More than the limit, five
# times that, stops the flow here, with the database kept for the congestion map.
# The overflow is read from the router's own final congestion table, which it prints at every route; its report
# file, the congestion map, is written only when some edge is over.
proc routed_overflow {log} {
    set table [string first "Final congestion report" $log]
    if {$table < 0 || ![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} [string range $log $table end] -> horizontal vertical total]} {
        error "no final congestion table in the global router's output"
    }
    return $total
}
proc route_and_count {args} {
    utl::teeStringBegin
    global_route {*}$args
    return [routed_overflow [utl::teeStringEnd]]
}
set overflow_limit 50
set overflow [route_and_count -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose]
puts "global route overflow: $overflow"
if {$overflow > $overflow_limit} {
    write_db $build/grt_failed.odb
    error "global route left $overflow overflow, over the limit of $overflow_limit"
}
puts "global route done at [clock format [clock seconds] -format %T]"
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# No repair on the global routes
# Each buffer that repair inserts on these parasitics routes its nets again and checks the whole grid's usage: with
# every net held but the 120 over a limit, repair_design on run 010's global routes had not finished its first pass
# after 15 minutes, as in runs 006 and 007. Slew and capacitance are repaired before routing with margins taken
# from run 009's ratio of extracted to estimated slew, and after routing by the ECO, which times the nets that it
# creates on placement estimates.
write_db $build/grt.odb
