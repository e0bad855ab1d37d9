# Build of crx from RTL through placement
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/crx
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

OPENROAD := openroad -no_init -exit
YOSYS := yosys

# Sources as the design's description lists them
ifneq ($(wildcard design.json),)
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
SOURCES ?= $(sort $(wildcard rtl/*.sv))
INCLUDES ?=
endif

export CRX_BUILD := $(BUILD)
export CRX_SOURCES := $(SOURCES)
export CRX_INCLUDES := $(INCLUDES)

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIBS := $(BUILD)/lib/$(SRAM).lib $(BUILD)/lib/$(SRAM)_fast.lib
SDC := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place report cts grt route eco gds signoff check-clock-report clock-table check-clock-table ci ci-function ci-flow ci-early check-floorplan check-floorplan-case clean FORCE

all: place report gds views

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
report: $(REPORTS)/placed_timing.txt

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a stage is redone
# when the content of an input changes and not when only its date does.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(filter-out FORCE,$^)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time SRAM views
# The copies hold every input pin to 0.5 ns by a max_transition of its own, in place of the 0.04 ns cap of the address
# and mask inputs, which no driver meets. The view's default_max_transition of 0.5 ns is not a pin limit that repair
# reads: without the pin limits run 014's ECO left 124 SRAM inputs over 0.5 ns at ss (1.669 ns worst). The fast copy
# takes a library name of its own so that both corners can load it in one session.
SRAM_PIN_LIMITS := -e '/max_transition *: *0.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/'

$(BUILD)/lib/$(SRAM).lib: $(SRAM_VIEW)
	@mkdir -p $(@D)
	sed $(SRAM_PIN_LIMITS) $< > $@

$(BUILD)/lib/$(SRAM)_fast.lib: $(SRAM_VIEW)
	@mkdir -p $(@D)
	sed $(SRAM_PIN_LIMITS) -e '1s/^library (\([^)]*\))/library (\1_fast)/' $< > $@

# Synthesis
$(STAMPS)/synth: $(SOURCES) flow/synth.tcl $(SRAM_LIBS) FORCE
	$(stamp)

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1

# Floorplan, taps and grid
$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

$(STAMPS)/tapcell: $(BUILD)/floorplan.odb flow/tapcell.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/tapcell.odb: $(STAMPS)/tapcell
	$(OPENROAD) flow/tapcell.tcl > $(LOGS)/tapcell.log 2>&1

$(STAMPS)/pdn: $(BUILD)/tapcell.odb flow/pdn.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1

# Scan flops, placement and scan chains
$(STAMPS)/scan_replace: $(BUILD)/pdn.odb flow/scan_replace.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/scan_replace.odb: $(STAMPS)/scan_replace
	$(OPENROAD) flow/scan_replace.tcl > $(LOGS)/scan_replace.log 2>&1

$(STAMPS)/global_place: $(BUILD)/scan_replace.odb flow/global_place.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/global_place.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1

$(STAMPS)/scan_stitch: $(BUILD)/global_place.odb flow/scan_stitch.tcl flow/scan_domains.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/scan_stitch.log 2>&1

# Repair and legal placement
$(STAMPS)/resize: $(BUILD)/scan_stitch.odb flow/resize.tcl flow/bank_buffers.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/resize.odb: $(STAMPS)/resize
	$(OPENROAD) flow/resize.tcl > $(LOGS)/resize.log 2>&1

$(STAMPS)/detail_place: $(BUILD)/resize.odb flow/detail_place.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/placed.odb: $(STAMPS)/detail_place
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1

# Placed timing in both modes
$(STAMPS)/report: $(BUILD)/placed.odb flow/report_timing.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(REPORTS)/placed_timing.txt: $(STAMPS)/report
	CRX_DB=$(BUILD)/placed.odb CRX_MODE=func $(OPENROAD) flow/report_timing.tcl > $(LOGS)/report_func.log 2>&1
	CRX_DB=$(BUILD)/placed.odb CRX_MODE=shift $(OPENROAD) flow/report_timing.tcl > $(LOGS)/report_shift.log 2>&1
	cat $(REPORTS)/placed_func.txt $(REPORTS)/placed_shift.txt > $@

# Clock trunk and leaf trees, routing, fill and GDS
$(STAMPS)/cts: $(BUILD)/placed.odb flow/cts.tcl flow/bank_buffers.tcl flow/trunk.tcl flow/trunk_balance.tcl flow/trunk_shift.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1
	$(OPENROAD) flow/trunk_shift.tcl > $(LOGS)/cts_shift.log 2>&1

$(STAMPS)/global_route: $(BUILD)/cts.odb flow/global_route.tcl flow/li1_rows.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/grt.odb: $(STAMPS)/global_route
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1

$(STAMPS)/detail_route: $(BUILD)/grt.odb flow/detail_route.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/route.odb: $(STAMPS)/detail_route
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1

# An ECO session that routes, with its log: a session that the router stops with DRT-1231 records the pin and ends
# with status 75 (flow/eco_route.tcl), and runs again, at most four times, its log kept as LOG.N; the next session
# takes the wires off that pin's cell's nets before routing. The eco stage starts the list of such pins afresh and
# the sizing stage starts from the list that the eco stage left.
define routed_session
for attempt in 1 2 3 4; do \
	CRX_ECO_LOG=$(2) $(1) > $(2) 2>&1 && break; status=$$?; cp $(2) $(2).$$attempt; \
	if [ $$status -ne 75 ] || [ $$attempt -eq 4 ]; then exit $$status; fi; \
done
endef

# ECO on the routed database: extraction at each corner in a session of its own, hold of scan shift, then slew,
# capacitance, setup, hold and the routing of the changed nets, then antennas
$(STAMPS)/eco: $(BUILD)/route.odb flow/eco.tcl flow/eco_route.tcl flow/bank_buffers.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(STAMPS)/eco
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/access_pins.txt
	CRX_ECO_STEP=extract CRX_CORNER=ss $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_extract_ss.log 2>&1 & slow=$$!; \
	CRX_ECO_STEP=extract CRX_CORNER=ff $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_extract_ff.log 2>&1 & fast=$$!; \
	wait $$slow; wait $$fast
	CRX_ECO_STEP=shift $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_shift.log 2>&1
	$(call routed_session,CRX_ECO_STEP=func $(OPENROAD) flow/eco.tcl,$(LOGS)/eco_func.log)
	$(call routed_session,CRX_ECO_STEP=antenna $(OPENROAD) flow/eco.tcl,$(LOGS)/eco_antenna.log)
	touch $(BUILD)/eco/access_pins.txt
	cp $(BUILD)/eco/access_pins.txt $(BUILD)/eco/access_pins_eco.txt

# Setup ECO by sizing, timed on the extraction of the ECO's routed database: three rounds of extraction at each corner in
# a session of its own and sizing, with buffers beside the drivers of the nets still over a limit and the routing of
# the changed nets, then antennas
$(STAMPS)/eco_size: $(BUILD)/eco.odb flow/eco_size.tcl flow/eco_route.tcl flow/li1_rows.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/eco_size.odb: $(STAMPS)/eco_size
	cp $(BUILD)/eco/access_pins_eco.txt $(BUILD)/eco/access_pins.txt
	for round in 1 2 3; do \
		CRX_ECO_STEP=extract CRX_ECO_ROUND=$$round CRX_CORNER=ss $(OPENROAD) flow/eco_size.tcl \
			> $(LOGS)/eco_size_$${round}_extract_ss.log 2>&1 & slow=$$!; \
		CRX_ECO_STEP=extract CRX_ECO_ROUND=$$round CRX_CORNER=ff $(OPENROAD) flow/eco_size.tcl \
			> $(LOGS)/eco_size_$${round}_extract_ff.log 2>&1 & fast=$$!; \
		wait $$slow && wait $$fast || exit 1; \
		$(call routed_session,CRX_ECO_STEP=size CRX_ECO_ROUND=$$round $(OPENROAD) flow/eco_size.tcl,$(LOGS)/eco_size_$$round.log); \
	done
	$(call routed_session,CRX_ECO_STEP=antenna $(OPENROAD) flow/eco_size.tcl,$(LOGS)/eco_size_antenna.log)

# Clock ECO on the sized database: extraction at each corner in a session of its own, the trunk's balance cells
# chosen again for the insertion limit and three clock buffers moved for the slew limit, the routing of their nets,
# then antennas
$(STAMPS)/eco_clock: $(BUILD)/eco_size.odb flow/eco_clock.tcl flow/eco_route.tcl flow/li1_rows.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/eco_clock.odb: $(STAMPS)/eco_clock
	CRX_ECO_STEP=extract CRX_CORNER=ss $(OPENROAD) flow/eco_clock.tcl > $(LOGS)/eco_clock_extract_ss.log 2>&1 & slow=$$!; \
	CRX_ECO_STEP=extract CRX_CORNER=ff $(OPENROAD) flow/eco_clock.tcl > $(LOGS)/eco_clock_extract_ff.log 2>&1 & fast=$$!; \
	wait $$slow && wait $$fast
	$(call routed_session,CRX_ECO_STEP=clock $(OPENROAD) flow/eco_clock.tcl,$(LOGS)/eco_clock.log)
	$(call routed_session,CRX_ECO_STEP=antenna $(OPENROAD) flow/eco_clock.tcl,$(LOGS)/eco_clock_antenna.log)

# Clock-path slew ECO on the clock ECO's database: two rounds of extraction at each corner in a session of its own,
# the clock-network pins over the goal read in each mode in a session of its own, and a session that upsizes their
# nets' drivers or gives them repeaters, repairs hold and routes the changed nets, then antennas
$(STAMPS)/eco_slew: $(BUILD)/eco_clock.odb flow/eco_slew.tcl flow/eco_route.tcl flow/li1_rows.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/eco_slew.odb: $(STAMPS)/eco_slew
	for round in 1 2; do \
		CRX_ECO_STEP=extract CRX_ECO_ROUND=$$round CRX_CORNER=ss $(OPENROAD) flow/eco_slew.tcl \
			> $(LOGS)/eco_slew_$${round}_extract_ss.log 2>&1 & slow=$$!; \
		CRX_ECO_STEP=extract CRX_ECO_ROUND=$$round CRX_CORNER=ff $(OPENROAD) flow/eco_slew.tcl \
			> $(LOGS)/eco_slew_$${round}_extract_ff.log 2>&1 & fast=$$!; \
		wait $$slow && wait $$fast || exit 1; \
		CRX_ECO_STEP=find CRX_ECO_ROUND=$$round CRX_MODE=func $(OPENROAD) flow/eco_slew.tcl \
			> $(LOGS)/eco_slew_$${round}_find_func.log 2>&1 & func=$$!; \
		CRX_ECO_STEP=find CRX_ECO_ROUND=$$round CRX_MODE=shift $(OPENROAD) flow/eco_slew.tcl \
			> $(LOGS)/eco_slew_$${round}_find_shift.log 2>&1 & shift=$$!; \
		wait $$func && wait $$shift || exit 1; \
		$(call routed_session,CRX_ECO_STEP=slew CRX_ECO_ROUND=$$round $(OPENROAD) flow/eco_slew.tcl,$(LOGS)/eco_slew_$$round.log); \
	done
	$(call routed_session,CRX_ECO_STEP=antenna $(OPENROAD) flow/eco_slew.tcl,$(LOGS)/eco_slew_antenna.log)

# Hold ECO on the slew ECO's database: extraction at each corner in a session of its own, hold repair with buffers
# and delay cells in the shift mode at ff, the routing of the new cells' nets, then antennas
$(STAMPS)/eco_hold: $(BUILD)/eco_slew.odb flow/eco_hold.tcl flow/eco_route.tcl flow/li1_rows.tcl flow/load.tcl $(SDC) FORCE
	$(stamp)

$(BUILD)/eco_hold.odb: $(STAMPS)/eco_hold
	CRX_ECO_STEP=extract CRX_CORNER=ss $(OPENROAD) flow/eco_hold.tcl > $(LOGS)/eco_hold_extract_ss.log 2>&1 & slow=$$!; \
	CRX_ECO_STEP=extract CRX_CORNER=ff $(OPENROAD) flow/eco_hold.tcl > $(LOGS)/eco_hold_extract_ff.log 2>&1 & fast=$$!; \
	wait $$slow && wait $$fast
	$(call routed_session,CRX_ECO_STEP=hold $(OPENROAD) flow/eco_hold.tcl,$(LOGS)/eco_hold.log)
	$(call routed_session,CRX_ECO_STEP=antenna $(OPENROAD) flow/eco_hold.tcl,$(LOGS)/eco_hold_antenna.log)

$(STAMPS)/finish: $(BUILD)/eco_hold.odb flow/finish.tcl flow/load.tcl FORCE
	$(stamp)

$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/final.gds &: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1

# The clock report must fail on limits tightened below the measured figures
check-clock-report: $(BUILD)/final.odb
	! CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl CRX_DB=$< $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_tight.log 2>&1
	! CLOCK_SDC=tests/cases/enable_exception.sdc CRX_DB=$< $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_exception.log 2>&1
	grep "^FAIL: .*GA enable setup from u_sequencer.enable_ga_reg/CLK: a multicycle path" $(LOGS)/clock_report_exception.log

# Trunk table of the clock report, written into the clock trunk document
# RUN and COMMIT name the run and the commit that built the database.
clock-table:
	python3 scripts/clock_table.py $(REPORTS)/clock_table.csv doc/clock_trunk.rst --run "$(RUN)" --commit "$(COMMIT)"

# The table generator must fail on a clock table without its tt corner and leave the document as it was
check-clock-table:
	@mkdir -p $(BUILD)/cases $(LOGS)
	cp doc/clock_trunk.rst $(BUILD)/cases/clock_trunk.rst
	! python3 scripts/clock_table.py tests/cases/clock_table_bad.csv $(BUILD)/cases/clock_trunk.rst --run case --commit case 2> $(LOGS)/clock_table_bad.log
	grep "no region row for FE at tt" $(LOGS)/clock_table_bad.log
	cmp doc/clock_trunk.rst $(BUILD)/cases/clock_trunk.rst

# Routing demand map of the global route, and its picture
# The map must fail on a database that global routing has not seen.
.PHONY: congestion check-congestion-case
congestion: $(REPORTS)/congestion_met3.png

$(REPORTS)/congestion_met3.png: $(BUILD)/grt.odb scripts/congestion_map.tcl scripts/congestion_picture.py
	CRX_DB=$< CRX_CSV=$(REPORTS)/congestion.csv $(OPENROAD) scripts/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1
	python3 scripts/congestion_picture.py $(REPORTS)/congestion.csv met3 $@

check-congestion-case: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/cases
	! CRX_DB=$< CRX_CSV=$(BUILD)/cases/congestion.csv $(OPENROAD) scripts/congestion_map.tcl > $(LOGS)/congestion_case.log 2>&1
	grep "has no gcell grid" $(LOGS)/congestion_case.log

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco_hold.odb
gds: $(BUILD)/final.gds

# Hand-off views: abstract, netlists, parasitics, and constraints and timing models by mode and corner
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/crx.lef $(VIEWS)/crx.v $(VIEWS)/crx_power.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crx_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/crx_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crx_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEW_FILES)

$(STAMPS)/views: $(BUILD)/final.odb $(BUILD)/final.v flow/views.tcl flow/load.tcl $(SDC) $(SRAM_LIBS) FORCE
	$(stamp)

$(VIEW_FILES) &: $(STAMPS)/views
	CRX_VIEW=abstract $(OPENROAD) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1
	cp $(BUILD)/final.v $(VIEWS)/crx.v
	for corner in $(VIEW_CORNERS); do \
		CRX_VIEW=parasitics CRX_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_parasitics_$$corner.log 2>&1; \
	done
	for mode in $(VIEW_MODES); do \
		CRX_VIEW=constraints CRX_MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$mode.log 2>&1; \
		for corner in $(VIEW_CORNERS); do \
			CRX_VIEW=timing CRX_MODE=$$mode CRX_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1; \
		done; \
	done

# Integration notes: the pin table of the final database, and the functional model at ss against flat timing
RUN_LABEL ?= $(BUILD)

.PHONY: pin-table model-compare check-integration-cases
pin-table: $(REPORTS)/pins_signals.rst $(REPORTS)/pins_supplies.rst

$(REPORTS)/pins.txt: $(BUILD)/final.odb scripts/pin_table.tcl flow/load.tcl
	CRX_DB=$< PIN_TABLE=$@ $(OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_table.log 2>&1

$(REPORTS)/pins_%.rst: $(REPORTS)/pins.txt scripts/pin_table_rst.tcl
	tclsh scripts/pin_table_rst.tcl $< "$(RUN_LABEL)" $* > $@

model-compare: $(VIEWS)/crx_func_ss.lib $(VIEWS)/crx_ss.spef $(VIEWS)/crx_func.sdc $(BUILD)/final.odb
	CRX_DB=$(BUILD)/final.odb $(OPENROAD) scripts/model_compare.tcl 2>&1 | tee $(LOGS)/model_compare.log

# The pin table, its generator, the model comparison and the abstract must fail on a bad database, record, port list
# or file
check-integration-cases: $(BUILD)/final.odb $(VIEWS)/crx_func_ss.lib $(VIEWS)/crx_ss.spef $(VIEWS)/crx_func.sdc
	@mkdir -p $(BUILD)/cases
	CRX_DB=$< CRX_CASE_DB=$(BUILD)/cases/pin_second_shape.odb $(OPENROAD) tests/cases/pin_second_shape.tcl > $(LOGS)/pin_second_shape.log 2>&1
	! CRX_DB=$(BUILD)/cases/pin_second_shape.odb PIN_TABLE=$(BUILD)/cases/pins.txt $(OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_table_case.log 2>&1
	grep "^FAIL: clk_core has 2 pin shapes" $(LOGS)/pin_table_case.log
	! tclsh scripts/pin_table_rst.tcl tests/cases/pins_unknown_line.txt case signals > $(LOGS)/pin_table_rst_case.log 2>&1
	grep "line not understood: signal scan_clk" $(LOGS)/pin_table_rst_case.log
	! MODEL_CHECKS=tests/cases/model_checks_wrong_clock.tcl MODEL_REPORT=$(BUILD)/cases/model_compare.txt CRX_DB=$< \
		$(OPENROAD) scripts/model_compare.tcl > $(LOGS)/model_compare_case.log 2>&1
	grep "^FAIL: adc_data\[0\] has no arc against clk_core" $(LOGS)/model_compare_case.log
	grep "^FAIL: rec_valid has no arc against pclk" $(LOGS)/model_compare_case.log
	! CRX_MODEL=$(BUILD)/cases/missing.lib CRX_DB=$< $(OPENROAD) scripts/model_compare.tcl > $(LOGS)/model_compare_missing.log 2>&1
	grep "missing.lib is missing or empty" $(LOGS)/model_compare_missing.log
	CRX_DB=$< CRX_CASE_DB=$(BUILD)/cases/abstract_no_keepout.odb $(OPENROAD) tests/cases/abstract_no_keepout.tcl > $(LOGS)/abstract_no_keepout.log 2>&1
	! CRX_DB=$(BUILD)/cases/abstract_no_keepout.odb CRX_VIEWS=$(BUILD)/cases/views CRX_VIEW=abstract $(OPENROAD) flow/views.tcl \
		> $(LOGS)/abstract_case.log 2>&1
	grep "no hard placement blockage at the die's north-west corner" $(LOGS)/abstract_case.log

# Sign-off: the sign-off command and the project's own scripts
# Every check runs, whatever the ones before it found, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS can add --record to write runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds views
	@failed=""; \
	run() { echo "== $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=clock_report; run $$name bash -o pipefail -c 'CRX_DB=$(BUILD)/final.odb CRX_SPEF_SS=$(VIEWS)/crx_ss.spef \
		CRX_SPEF_TT=$(VIEWS)/crx_tt.spef CRX_SPEF_FF=$(VIEWS)/crx_ff.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log'; \
	name=clock_report_shift; run $$name bash -o pipefail -c 'CRX_MODE=shift CRX_DB=$(BUILD)/final.odb CRX_SPEF_SS=$(VIEWS)/crx_ss.spef \
		CRX_SPEF_FF=$(VIEWS)/crx_ff.spef $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_shift.log'; \
	name=clock_report_case; run $$name bash -c '! CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl CRX_DB=$(BUILD)/final.odb \
		$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_tight.log 2>&1 && grep "^FAIL: .*skew" $(LOGS)/clock_report_tight.log'; \
	name=enable_exception_case; run $$name bash -c '! CLOCK_SDC=tests/cases/enable_exception.sdc CRX_DB=$(BUILD)/final.odb \
		CRX_SPEF_SS=$(VIEWS)/crx_ss.spef CRX_SPEF_FF=$(VIEWS)/crx_ff.spef $(OPENROAD) scripts/clock_report.tcl \
		> $(LOGS)/clock_report_exception.log 2>&1 && grep "^FAIL: .*GA enable setup from u_sequencer.enable_ga_reg/CLK: a multicycle path" $(LOGS)/clock_report_exception.log'; \
	for corner in ss ff; do for mode in func shift; do \
		name=slew_report_$${corner}_$${mode}; run $$name bash -o pipefail -c "CRX_DB=$(BUILD)/final.odb CRX_CORNER=$$corner \
			CRX_MODE=$$mode CRX_SPEF=$(VIEWS)/crx_$$corner.spef $(OPENROAD) scripts/slew_report.tcl 2>&1 \
			| tee $(LOGS)/slew_report_$${corner}_$${mode}.log"; \
	done; done; \
	name=slew_report_case; run $$name bash -c '! SLEW_LIMITS=tests/cases/slew_limits_tight.tcl CRX_DB=$(BUILD)/final.odb \
		CRX_CORNER=ff CRX_MODE=func CRX_SPEF=$(VIEWS)/crx_ff.spef $(OPENROAD) scripts/slew_report.tcl \
		> $(LOGS)/slew_report_tight.log 2>&1 && grep "^FAIL: .* over 0.020 ns" $(LOGS)/slew_report_tight.log'; \
	name=four_state; run $$name scripts/four_state.sh $(BUILD)/final.v build/four_state; \
	name=four_state_case; run $$name tests/cases/four_state_bad.sh $(BUILD)/final.v build/four_state_bad; \
	name=scan_shift; run $$name scripts/scan_shift.sh $(BUILD)/final.v $(REPORTS)/scan_chains.txt build/scan_shift; \
	name=check_floorplan; run $$name bash -o pipefail -c 'CRX_DB=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_floorplan_final.log'; \
	name=clock_table_case; run $$name $(MAKE) --no-print-directory check-clock-table; \
	name=congestion; run $$name $(MAKE) --no-print-directory congestion; \
	name=congestion_case; run $$name $(MAKE) --no-print-directory check-congestion-case; \
	name=pin_table; run $$name $(MAKE) --no-print-directory pin-table; \
	name=model_compare; run $$name $(MAKE) --no-print-directory model-compare; \
	name=integration_cases; run $$name $(MAKE) --no-print-directory check-integration-cases; \
	name=signoff; run $$name signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Continuous integration, the README's test command
SIGNOFF_CONFIG := signoff/crx.toml

ci: ci-function ci-flow ci-early check-floorplan-case

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/ci_early -j 4

# Continuous integration: the flow through legal placement with its chains, held to the constraints and the floorplan.
# The legal placement is judged, since global placement may leave a few cells over the keep-out's hard blockage for
# legalisation to move out (four flops in run 007).
ci-flow: $(BUILD)/placed.odb
	CRX_DB=$< CRX_MODE=func $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_func.log
	CRX_DB=$< CRX_MODE=shift $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_shift.log
	CRX_DB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan: $(BUILD)/placed.odb
	CRX_DB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The floorplan check must fail on a bank moved into its neighbour's channel
check-floorplan-case: $(BUILD)/placed.odb
	@mkdir -p $(BUILD)/cases
	CRX_DB=$< CRX_CASE_DB=$(BUILD)/cases/moved_macro.odb $(OPENROAD) tests/cases/moved_macro.tcl > $(LOGS)/moved_macro.log 2>&1
	if CRX_DB=$(BUILD)/cases/moved_macro.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a bank moved into its neighbour's channel"; exit 1; fi
	grep VIOLATION $(LOGS)/check_floorplan_case.log

clean:
	rm -rf $(BUILD)
