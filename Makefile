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

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan place picture equiv early ci-flow check-floorplan check-floorplan-selftest tools-present clean FORCE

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
