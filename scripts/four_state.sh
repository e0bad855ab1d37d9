#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus Verilog: FOUR-STATE PASS or a non-zero exit
set -euo pipefail
netlist="${1:?usage: four_state.sh NETLIST [OUT]}"
out="${2:-build/four_state}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
mkdir -p "$out"
test -s "$netlist"

# Quiet run-time copy of the SRAM model
# Its messages are emptied too, since Icarus cannot bind the memory word that they print
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e 's/\$display(.*);/;/' "$sram" > "$out/sram_model.v"
grep -q "parameter VERBOSE = 0" "$out/sram_model.v"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/four_state.vvp" -s four_state_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" \
    "$netlist" tests/cases/four_state_tb.v 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
timeout 1200 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; exit 1; }
tail -3 "$out/run.log"
grep -qx "FOUR-STATE PASS" "$out/run.log"
! grep -q "^FOUR-STATE FAIL" "$out/run.log"
