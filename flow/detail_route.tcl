# Detailed route and antennas
set input_db $::env(CRX_BUILD)/grt.odb
source flow/load.tcl
set_thread_count 12
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/route.odb

# Antennas once more, since the detailed router can lengthen the wires
# Each round reroutes the whole block, so one round is the most; what it leaves stands in the antenna report.
set rounds 0
while {[check_antennas -report_file $build/reports/route_antennas.rpt] && $rounds < 1} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
    incr rounds
}
write_db $build/route.odb
