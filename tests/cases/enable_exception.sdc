# Functional constraints with one multicycle path on a gate enable, for a run of the clock report that must fail
source constraints/crx_func.sdc

set_multicycle_path 2 -setup -to [get_pins u_gate_ga.u_cell/GATE]
