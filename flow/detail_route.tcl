# Detailed route and antennas
set input_db $::env(CRX_BUILD)/grt.odb
source flow/load.tcl
set_thread_count 12
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/route.odb

# Antennas
# A round of diode repair and rerouting took longer than the first pass at this size (691 nets over the ratio
# after it), so the check only reports here and the repair belongs to the routed database's ECO.
check_antennas -report_file $build/reports/route_antennas.rpt
