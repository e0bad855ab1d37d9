# Detailed route and antennas
set input_db $::env(CRX_BUILD)/grt.odb
source flow/load.tcl
set_thread_count 12
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Antennas on the global routes
# Diodes at the gates of the nets over the ratio on the global routes, with a margin of 30%, since the detailed
# routes come out longer: in run 006, repaired only after detailed routing, 691 nets broke the rule and the router's
# second pass after the diodes took as long as its first. One round only: in run 022 the reroute after the second
# round's diodes stopped the stage with GRT-0183 (heap underflow in 3D maze routing) on a scan input net, and the
# first ECO repairs what the round leaves once the nets are routed in detail.
puts "antenna repair started at [clock format [clock seconds] -format %T]"
repair_antennas -iterations 1 -ratio_margin 30
puts "antenna repair done at [clock format [clock seconds] -format %T]"

# Filler cells before routing
# Signals use li1, and only a placed filler shows the router its li1 rails, which its LEF lists as obstructions:
# placed after routing in run 006, the fillers sat on li1 wires at 38,861 places. Plain fill only, since decap
# cells hold more li1.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/route.odb

# Antennas
# A round of diode repair and rerouting took longer than the first pass at this size (691 nets over the ratio
# after it), so the check only reports here and the repair belongs to the routed database's ECO.
check_antennas -report_file $build/reports/route_antennas.rpt
