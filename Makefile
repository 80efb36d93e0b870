# Sheepshead-TDMR implementation flow

BUILD := build/tdmr
KIT := build/kit
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
PYTHON ?= python3

include tools/tools.mk

ifdef CORR_BINS
export CORR_BINS
endif

export TDMR_KIT := $(KIT)
export TDMR_BUILD := $(BUILD)
export TDMR_SDC := constraints/func.sdc

STAMP = $(PYTHON) flow/stamp.py
RTL_SOURCES = $(shell $(PYTHON) flow/file_list.py $(RTL_LIST))
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SLOW_CELLS = $(KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LEF = $(KIT)/sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT)/sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
KIT_LEF = $(KIT)/platform/lef/sg13g2_tech.lef $(KIT)/platform/lef/sg13g2_stdcell.lef $(MACRO_LEF)
FLOORPLAN_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl \
	flow/grid.tcl flow/outline.py flow/pins.py flow/floorplan.toml
PLACE_SCRIPTS = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/checks.tcl
CTS_SCRIPTS = flow/corners.tcl flow/cts.tcl flow/memory_clocks.tcl flow/summary.tcl
ROUTE_SCRIPTS = flow/corners.tcl flow/route.tcl flow/macro_antennas.tcl flow/tie_trees.tcl flow/summary.tcl
FINAL_SCRIPTS = flow/corners.tcl flow/final.tcl flow/summary.tcl flow/gds.py
# The router repeats its result exactly only at a fixed thread count.
ROUTE_THREADS := 8
SIGNOFF_SCRIPTS ?=
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan place cts route final routed-picture signoff handoff picture equiv early ci-flow check-floorplan check-floorplan-selftest tools-present clean FORCE

all: place

# Kit copy
kit: $(KIT)/.done
$(STAMPS)/kit.inputs: FORCE
	@$(STAMP) $@ flow/kit_setup.py
$(KIT)/.done: $(STAMPS)/kit.inputs
	$(PYTHON) flow/kit_setup.py $(KIT)
	touch $@

# Synthesis
synth: $(BUILD)/synth/tdmr.v
$(STAMPS)/synth.inputs: $(KIT)/.done FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(CONSTRAINTS) $(STAMPS)/kit.inputs -- CORR_BINS=$(CORR_BINS)
$(BUILD)/synth/tdmr.v: $(STAMPS)/synth.inputs
	mkdir -p $(BUILD)/synth
	$(PYTHON) flow/file_list.py $(RTL_LIST) > $(BUILD)/synth/sources.txt
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/sources.txt,$(KIT))

# Floorplan: outline, macros, scan flops, regions, pins, grid
floorplan: $(BUILD)/floorplan/tdmr.def
$(STAMPS)/floorplan.inputs: $(BUILD)/synth/tdmr.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/tdmr.v $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(STAMPS)/kit.inputs
$(BUILD)/floorplan/tdmr.def: $(STAMPS)/floorplan.inputs
	mkdir -p $(BUILD)/floorplan
	$(PYTHON) flow/outline.py --netlist $(BUILD)/synth/tdmr.v --liberty $(SLOW_CELLS) --macro-lef $(MACRO_LEF) \
		--settings flow/floorplan.toml --tcl $(BUILD)/floorplan/outline.tcl --json $(BUILD)/floorplan/outline.json
	$(PYTHON) flow/pins.py --netlist $(BUILD)/synth/tdmr.v --outline $(BUILD)/floorplan/outline.json \
		--settings flow/floorplan.toml --tcl $(BUILD)/floorplan/pins.tcl
	$(call layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

# Placement: first pass, scan chains, port buffers, final pass, repair, legalization
place: $(BUILD)/place/tdmr.def
$(STAMPS)/place.inputs: $(BUILD)/floorplan/tdmr.def FORCE
	@$(STAMP) $@ $(BUILD)/floorplan/tdmr.odb $(PLACE_SCRIPTS) $(CONSTRAINTS) $(STAMPS)/floorplan.inputs
$(BUILD)/place/tdmr.def: $(STAMPS)/place.inputs
	mkdir -p $(BUILD)/place
	$(call layout,flow/place.tcl,$(BUILD)/place/place.log)

# Clock trees, port budgets on the trees, setup and hold repair
cts: $(BUILD)/cts/tdmr.def
$(STAMPS)/cts.inputs: $(BUILD)/place/tdmr.def FORCE
	@$(STAMP) $@ $(BUILD)/place/tdmr.odb $(CTS_SCRIPTS) $(CONSTRAINTS) $(STAMPS)/place.inputs
$(BUILD)/cts/tdmr.def: $(STAMPS)/cts.inputs
	mkdir -p $(BUILD)/cts
	$(call layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

# Global and detailed routing, antennas and fill
route: $(BUILD)/route/tdmr.def
$(STAMPS)/route.inputs: $(BUILD)/cts/tdmr.def FORCE
	@$(STAMP) $@ $(BUILD)/cts/tdmr.odb $(ROUTE_SCRIPTS) $(CONSTRAINTS) $(STAMPS)/cts.inputs
$(BUILD)/route/tdmr.def: $(STAMPS)/route.inputs
	mkdir -p $(BUILD)/route
	$(call layout_threads,flow/route.tcl,$(BUILD)/route/route.log,$(ROUTE_THREADS))

# Routed DEF, database, netlist, parasitics and the merged GDS
final: $(BUILD)/final/tdmr.gds
$(STAMPS)/final.inputs: $(BUILD)/route/tdmr.def FORCE
	@$(STAMP) $@ $(BUILD)/route/tdmr.odb $(FINAL_SCRIPTS) $(CONSTRAINTS) $(STAMPS)/route.inputs
$(BUILD)/final/tdmr.def: $(STAMPS)/final.inputs
	mkdir -p $(BUILD)/final
	$(call layout,flow/final.tcl,$(BUILD)/final/final.log)
$(BUILD)/final/tdmr.gds: $(BUILD)/final/tdmr.def
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final/tdmr.def -rd kit=$(KIT) -rd out=$@ \
		> $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

routed-picture: $(BUILD)/final/routed.png
$(BUILD)/final/routed.png: $(BUILD)/final/tdmr.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/routed_picture.tcl > $(BUILD)/final/picture.log 2>&1

# Every stage from a clean tree to the GDS, then the full sign-off
signoff: $(BUILD)/final/tdmr.gds
	signoff run signoff/tdmr.toml --out build/signoff-full $(SIGNOFF_FLAGS)
	$(foreach script,$(SIGNOFF_SCRIPTS),$(script) &&) true

# Views for the level above: GDS, abstract, Liberty by corner, netlist, parasitics, constraints
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff: $(BUILD)/final/tdmr.gds $(HANDOFF)/tdmr.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tdmr_$(corner).lib)
	cp $(BUILD)/final/tdmr.gds $(BUILD)/final/tdmr.v $(BUILD)/final/tdmr.spef $(BUILD)/final/tdmr.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# The models are written without the slow library's driving cell on the
# inputs, which would otherwise be counted into every arc.
$(HANDOFF)/constraints/func.sdc: $(CONSTRAINTS)
	mkdir -p $(HANDOFF)/constraints
	grep -v set_driving_cell constraints/common.sdc > $(HANDOFF)/constraints/common.sdc
	sed 's|source constraints/common.sdc|source $(HANDOFF)/constraints/common.sdc|' constraints/func.sdc > $@

$(HANDOFF)/tdmr_%.lib: $(BUILD)/final/tdmr.def $(HANDOFF)/constraints/func.sdc flow/handoff.tcl
	TDMR_CORNER=$(firstword $(subst _, ,$*)) $(call layout,flow/handoff.tcl,$(HANDOFF)/handoff_$*.log)

$(HANDOFF)/tdmr.lef: $(HANDOFF)/tdmr_slow_1p08V_125C.lib flow/abstract.py
	$(PYTHON) flow/abstract.py --lef $(HANDOFF)/tdmr.raw.lef --outline $(BUILD)/floorplan/outline.json --out $@

picture: $(BUILD)/place/reports/placed.png
$(BUILD)/place/reports/placed.png: $(BUILD)/place/tdmr.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Placed netlist against the RTL
equiv: $(BUILD)/equiv/report.json
$(BUILD)/equiv/report.json: $(BUILD)/place/tdmr.def $(EQUIVALENCE_JOB)
	$(call prove_equivalence,$(BUILD)/equiv,$(BUILD)/place/tdmr.v,$(BUILD)/synth,$(KIT))

# Constraints and taps of the placed design, as sign-off reads them
early: $(BUILD)/place/tdmr.def
	signoff run signoff/tdmr.toml --early $(BUILD)/place/tdmr.def --out build/signoff-early

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/tdmr.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/tdmr.def --lef $(KIT_LEF) \
		--outline $(BUILD)/floorplan/outline.json --settings flow/floorplan.toml \
		--flow flow/floorplan.tcl flow/place.tcl

# The check must reject a macro in the notch and a DEF line it cannot read.
check-floorplan-selftest: $(KIT)/.done
	@mkdir -p $(BUILD)/selftest
	@for case in macro_in_notch unparsed_line; do \
		if $(PYTHON) scripts/check_floorplan.py --def tests/cases/$$case.def --lef $(KIT_LEF) \
			--outline tests/cases/small_outline.json --settings flow/floorplan.toml \
			--flow flow/floorplan.tcl > $(BUILD)/selftest/$$case.txt 2>&1; then \
			echo "check_floorplan passed the bad case $$case"; exit 1; fi; \
		grep -F "$$(cat tests/cases/$$case.expect)" $(BUILD)/selftest/$$case.txt \
			|| { echo "check_floorplan failed $$case for another reason:"; cat $(BUILD)/selftest/$$case.txt; exit 1; }; \
	done
	@echo "check_floorplan rejects both bad cases"

# Synthesis through placement, held to the constraints, the floorplan and the RTL
ci-flow: $(BUILD)/place/tdmr.def check-floorplan-selftest
	@$(call constraints_matched,$(BUILD)/floorplan/floorplan.log)
	@$(call constraints_matched,$(BUILD)/place/place.log)
	@$(call endpoints_constrained,$(BUILD)/place/reports/check_setup.rpt)
	$(MAKE) check-floorplan
	$(MAKE) equiv
	@cat $(BUILD)/place/reports/summary.txt

tools-present:
	@$(check_tools)

clean:
	rm -rf $(BUILD) $(KIT)

FORCE:

# Test command of the README, as CI runs it
CI_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	signoff run signoff/tdmr.toml --only $(CI_CHECKS) --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) early
.PHONY: ci

# Checks beside the sign-off command: scan shift, unknowns after reset, carrier loop delay
NETLIST ?= $(BUILD)/final/tdmr.v
XPROP_NETLISTS ?= $(BUILD)/synth/tdmr.v $(BUILD)/final/tdmr.v
CHECKS := $(BUILD)/checks
SRAM_CELLS = $(KIT)/sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS = $(KIT)/sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(KIT)/sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS = $(KIT)/platform/verilog/sg13g2_stdcell.v
CLOCK_GATE_MODEL = tests/models/sg13g2_slgcp_1.sv
SCAN_SELFTEST_NETLIST ?= $(BUILD)/place/tdmr.v
CARRIER_RTL = $(shell grep '^rtl/' tests/unit/carrier.f)
CARRIER_BENCH = $(shell grep -v '^rtl/' tests/unit/carrier.f)
LOOP_DELAY = --figure 'loop delay (\d+) cycles' --at-most 6

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest check-loop check-loop-selftest own-checks

own-checks: check-floorplan check-scan check-xprop check-loop
SIGNOFF_SCRIPTS += scripts/own_checks.py

check-scan: $(KIT)/.done
	$(PYTHON) scripts/check_scan.py --netlist $(NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--model $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --work $(CHECKS)/scan

# A loop of ten flops cut out of chain 2, and one flop of chain 3 off scan_en
check-scan-selftest: $(KIT)/.done
	@mkdir -p $(CHECKS)/selftest
	$(PYTHON) scripts/scan_fault.py --netlist $(SCAN_SELFTEST_NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--swap-links 2 100 110 --out $(CHECKS)/selftest/swapped_links.v
	$(PYTHON) scripts/scan_fault.py --netlist $(SCAN_SELFTEST_NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--lose-enable 3 500 --out $(CHECKS)/selftest/lost_enable.v
	@for case in swapped_links lost_enable; do \
		if $(PYTHON) scripts/check_scan.py --netlist $(CHECKS)/selftest/$$case.v --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
			--model $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --work $(CHECKS)/selftest/scan_$$case \
			> $(CHECKS)/selftest/$$case.txt 2>&1; then \
			echo "check_scan passed the bad case $$case"; exit 1; fi; \
		grep -F "$$(cat tests/cases/$$case.expect)" $(CHECKS)/selftest/$$case.txt \
			|| { echo "check_scan failed $$case for another reason:"; cat $(CHECKS)/selftest/$$case.txt; exit 1; }; \
	done
	@echo "check_scan rejects both bad cases"

check-xprop: $(KIT)/.done
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(RTL_SOURCES) tests/xprop/xprop_tb.sv > $(CHECKS)/xprop/rtl.f
	$(PYTHON) scripts/run_bench.py --name "unknowns after reset, RTL" --log $(CHECKS)/xprop/rtl.log \
		-- $(call simulate,xprop_tb,$(CHECKS)/xprop/rtl.f,,FUNCTIONAL)
	@$(foreach netlist,$(XPROP_NETLISTS),printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(netlist) tests/xprop/xprop_tb.sv \
		> $(CHECKS)/xprop/$(subst /,_,$(netlist)).f &&) true
	$(foreach netlist,$(XPROP_NETLISTS),$(PYTHON) scripts/run_bench.py --name "unknowns after reset, $(netlist)" \
		--require $(netlist) --log $(CHECKS)/xprop/$(subst /,_,$(netlist)).log \
		-- $(call simulate_gates,xprop_tb,$(CHECKS)/xprop/$(subst /,_,$(netlist)).f,,FUNCTIONAL) &&) true

# The output queue without the reset of out_valid
check-xprop-selftest: $(KIT)/.done
	@mkdir -p $(CHECKS)/selftest
	sed "s/out_valid <= 1'b0;/out_valid <= out_valid;/" rtl/tdmr_output_queue.sv > $(CHECKS)/selftest/tdmr_output_queue.sv
	@! cmp -s rtl/tdmr_output_queue.sv $(CHECKS)/selftest/tdmr_output_queue.sv || { echo "the fault was not made"; exit 1; }
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) \
		$(patsubst rtl/tdmr_output_queue.sv,$(CHECKS)/selftest/tdmr_output_queue.sv,$(RTL_SOURCES)) \
		tests/xprop/xprop_tb.sv > $(CHECKS)/selftest/xprop.f
	@if $(PYTHON) scripts/run_bench.py --name "unknowns after reset, out_valid without reset" \
		--log $(CHECKS)/selftest/xprop.log -- $(call simulate,xprop_tb,$(CHECKS)/selftest/xprop.f,,FUNCTIONAL) \
		> $(CHECKS)/selftest/xprop.txt 2>&1; then echo "the reset check passed the bad case"; exit 1; fi
	@grep -F "out_valid is" $(CHECKS)/selftest/xprop.log \
		|| { echo "the reset check failed for another reason:"; cat $(CHECKS)/selftest/xprop.txt; exit 1; }
	@echo "the reset check rejects an out_valid without reset"

check-loop: $(KIT)/.done
	@mkdir -p $(CHECKS)/loop
	@printf '%s\n' $(CARRIER_RTL) > $(CHECKS)/loop/sources.txt
	$(call synthesize_unit,$(CHECKS)/loop,tdmr_carrier,$(CHECKS)/loop/sources.txt,$(KIT),tests/loop/carrier.sdc)
	@printf '%s\n' $(CARRIER_RTL) $(CARRIER_BENCH) > $(CHECKS)/loop/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(CHECKS)/loop/tdmr_carrier.v $(CARRIER_BENCH) > $(CHECKS)/loop/gates.f
	$(PYTHON) scripts/run_bench.py --name "carrier loop delay, RTL" $(LOOP_DELAY) --log $(CHECKS)/loop/rtl.log \
		-- $(call simulate,carrier_tb,$(CHECKS)/loop/rtl.f,+test=delay)
	$(PYTHON) scripts/run_bench.py --name "carrier loop delay, netlist" $(LOOP_DELAY) --log $(CHECKS)/loop/gates.log \
		-- $(call simulate_gates,carrier_tb,$(CHECKS)/loop/gates.f,+test=delay)

# The carrier loop with a register between the loop filter and the NCO
check-loop-selftest:
	@mkdir -p $(CHECKS)/selftest
	sed -e '/\/\/ Stage 4: NCO/,/\/\/ Stage 5/{s/valid3/valid3_late/g;s/phase + frequency;/phase + frequency_late;/}' \
		-e '/\/\/ Stage 4: NCO/i\    logic valid3_late;\n    logic signed [19:0] frequency_late;\n\n    always_ff @(posedge clk) begin\n        valid3_late <= valid3;\n        frequency_late <= frequency;\n    end\n' \
		rtl/tdmr_carrier.sv > $(CHECKS)/selftest/tdmr_carrier.sv
	@printf '%s\n' $(patsubst rtl/tdmr_carrier.sv,$(CHECKS)/selftest/tdmr_carrier.sv,$(CARRIER_RTL)) $(CARRIER_BENCH) \
		> $(CHECKS)/selftest/loop.f
	@if $(PYTHON) scripts/run_bench.py --name "carrier loop delay, extra register" $(LOOP_DELAY) \
		--log $(CHECKS)/selftest/loop.log -- $(call simulate,carrier_tb,$(CHECKS)/selftest/loop.f,+test=delay) \
		> $(CHECKS)/selftest/loop.txt 2>&1; then echo "the loop check passed the bad case"; exit 1; fi
	@grep -F "over 6" $(CHECKS)/selftest/loop.txt \
		|| { echo "the loop check failed for another reason:"; cat $(CHECKS)/selftest/loop.txt; exit 1; }
	@echo "the loop check rejects a loop of 7 cycles"

# Carrier cycle slips at Es/N0 4 dB, with the reset gains of CARRIER_GAINS
# unless SLIP_GAINS names others. The first two cases seed the loop exactly,
# the other two one BIN_STEP off. With -j4 the four run side by side.
SLIPS := build/slips
SLIP_GAINS ?= +kp=6 +ki=2 +track_kp=4 +track_ki=0
SLIP_CASES := zero_offset three_bins one_bin_above one_bin_below
slip_zero_offset := +seed=1 +offset=0 +symbols=10000000
slip_three_bins := +seed=2 +offset=16383 +symbols=10000000
slip_one_bin_above := +seed=3 +offset=16383 +seed_error=5461 +trials=200 +symbols=50000
slip_one_bin_below := +seed=4 +offset=16383 +seed_error=-5461 +trials=200 +symbols=50000

.PHONY: measure-slips
measure-slips: $(foreach case,$(SLIP_CASES),$(SLIPS)/$(case).figures)
	@for case in $(SLIP_CASES); do echo "$$case:"; sed 's/^/  /' $(SLIPS)/$$case.figures; done

$(SLIPS)/%.figures: FORCE
	@mkdir -p $(SLIPS)
	$(PYTHON) scripts/run_bench.py --name "carrier slips, $*" --timeout 7200 --log $(SLIPS)/$*.log \
		-- $(call simulate,carrier_slips_tb,tests/unit/carrier_slips.f,$(SLIP_GAINS) $(slip_$*))
	@grep -E '^(setup|pull-in|lock share|slips|phase check):|^target ' $(SLIPS)/$*.log > $@
