# Sign-off configuration of the flat block crx
include = "signoff/crx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/crx/synth.v"
odb = "build/crx/final.odb"
gds = "build/crx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# Run-time copy of the kit's LEF with an antenna gate area on every input pin, which the kit's LEF lacks
lef = "build/crx/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the eight chains are stitched by location after it"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[timing.macro_pin]]
name = ["u_group_*.bank_macro*.u_sram.u_macro/addr0*", "u_group_*.bank_macro*.u_sram.u_macro/addr1*", "u_group_*.bank_macro*.u_sram.u_macro/wmask0*"]
reason = "the SRAM's Liberty caps these inputs at 0.04 ns, the last point of its tables, which no driver meets; the command holds them to the SDC's 1.5 ns, and scripts/slew_report.tcl holds every SRAM input to the 0.5 ns of its other inputs"

# Word-aligned register map
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are ignored as the interface specifies"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_reg", "u_apb.request_reg", "u_fifo.read_gray[*]_reg", "u_fifo.read_run_reg", "u_fifo.write_gray[*]_reg", "u_fifo.write_run_reg", "u_record.status_overflow_reg", "u_record.status_record_reg"]
reason = "APB request and acknowledge, FIFO Gray pointers and run levels, and the sticky status levels for the interrupt, each into a two-stage crx_sync, with the FIFO write pointer also in a falling-edge crx_sync on clk_core for the fill measurement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.sync_stage[*]_reg"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.sync_stage[*]_reg"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset_adc.sync_stage[*]_reg"]
modes = ["func"]
reason = "ADC reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb.core_alive_reg"]
reason = "core availability, a register cleared by the core reset, seen on pclk through u_apb.u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage[*]_reg"]
to = ["u_fifo.fifo_data[*]_reg"]
reason = "FIFO words, read through the read pointer only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_bin[*]_reg", "u_apb.command_clear[*]_reg", "u_apb.command_kind[*]_reg", "u_apb.weak_threshold[*]_reg", "u_apb.start_up[*]_reg", "u_apb.start_down[*]_reg", "u_apb.rate[*]_reg", "u_apb.guard[*]_reg", "u_apb.ctrl_*_reg", "u_apb.ctrl_*[*]_reg"]
reason = "APB command and configuration, held on pclk while the request is high and taken by the core after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response[*]_reg"]
to = ["u_apb.prdata[*]_reg"]
reason = "core answer, held on clk_core while the acknowledge is high and taken on pclk after its synchronized acknowledge rises"

# Shift mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high the reset pins reach their domains directly and are held deasserted while the chains shift"
