# Sheepshead-TDMR implementation flow

# Configurations of the one RTL: tdmr, the main one, with two correlator
# bins, and the derivative tdmr-bins4 with four. CONFIG picks one for every
# target that builds or checks a single configuration; its bin count reaches
# the RTL, the benches and synthesis as the define TDMR_CORR_BINS.
CONFIGS := tdmr tdmr-bins4
CONFIG ?= tdmr
corr_bins_tdmr := 2
corr_bins_tdmr-bins4 := 4
CORR_BINS := $(corr_bins_$(CONFIG))
ifeq ($(CORR_BINS),)
$(error unknown configuration CONFIG=$(CONFIG): one of $(CONFIGS))
endif
export TDMR_CORR_BINS := $(CORR_BINS)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

BUILD := build/$(CONFIG)
KIT := build/kit
STAMPS := $(BUILD)/stamps
KIT_STAMP := build/stamps/kit.inputs
RTL_LIST ?= rtl/files.f
PYTHON ?= python3

include tools/tools.mk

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
PLACE_SCRIPTS = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/port_buffers.tcl flow/reports.tcl flow/checks.tcl
CTS_SCRIPTS = flow/corners.tcl flow/cts.tcl flow/memory_clocks.tcl flow/port_buffers.tcl flow/summary.tcl
ROUTE_SCRIPTS = flow/corners.tcl flow/route.tcl flow/macro_antennas.tcl flow/tie_trees.tcl flow/port_buffers.tcl flow/summary.tcl
FINAL_SCRIPTS = flow/corners.tcl flow/final.tcl flow/summary.tcl flow/gds.py
# The router repeats its result exactly only at a fixed thread count.
ROUTE_THREADS := 8
SIGNOFF_SCRIPTS ?=
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# Sign-off run of the configuration, read by the own checks and the hand-off
SIGNOFF_RUN ?= build/signoff-$(CONFIG)

.DELETE_ON_ERROR:
.PHONY: memory-hold clock-arrivals all kit synth floorplan place cts route final routed-picture signoff handoff picture equiv early ci-flow check-floorplan check-floorplan-selftest check-floorplan-spares-selftest tools-present clean FORCE

all: place

# Kit copy
kit: $(KIT)/.done
$(KIT_STAMP): FORCE
	@$(STAMP) $@ flow/kit_setup.py
$(KIT)/.done: $(KIT_STAMP)
	$(PYTHON) flow/kit_setup.py $(KIT)
	touch $@

# Synthesis
synth: $(BUILD)/synth/tdmr.v
$(STAMPS)/synth.inputs: $(KIT)/.done FORCE
	@$(STAMP) $@ $(RTL_LIST) $(RTL_SOURCES) tools/synth.tcl $(CONSTRAINTS) $(KIT_STAMP) -- TDMR_CORR_BINS=$(CORR_BINS)
$(BUILD)/synth/tdmr.v: $(STAMPS)/synth.inputs
	mkdir -p $(BUILD)/synth
	$(PYTHON) flow/file_list.py $(RTL_LIST) > $(BUILD)/synth/sources.txt
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/sources.txt,$(KIT))

# Floorplan: outline, macros, scan flops, regions, pins, grid
floorplan: $(BUILD)/floorplan/tdmr.def
$(STAMPS)/floorplan.inputs: $(BUILD)/synth/tdmr.v FORCE
	@$(STAMP) $@ $(BUILD)/synth/tdmr.v $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(KIT_STAMP)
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

# Global-route congestion of the clock-tree database, drawn over the cells
congestion-picture: $(BUILD)/cts/reports/congestion.png
$(BUILD)/cts/reports/congestion.png: $(BUILD)/cts/tdmr.def flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/congestion_picture.tcl > $(BUILD)/cts/congestion_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/cts/congestion_picture.log; exit 1; }
.PHONY: congestion-picture

routed-picture: $(BUILD)/final/routed.png
$(BUILD)/final/routed.png: $(BUILD)/final/tdmr.def flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/routed_picture.tcl > $(BUILD)/final/picture.log 2>&1

# Every stage from a clean tree to the GDS, then the sign-off run and the own
# checks, for both configurations (side by side with -j2 or more)
SIGNOFF_TARGETS := $(addprefix signoff-,$(CONFIGS))
.PHONY: signoff-config $(SIGNOFF_TARGETS)
signoff: $(SIGNOFF_TARGETS)
$(SIGNOFF_TARGETS): signoff-%: $(KIT)/.done
	$(MAKE) --no-print-directory CONFIG=$* signoff-config

# One configuration: CONFIG
signoff-config: $(BUILD)/final/tdmr.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	$(foreach script,$(SIGNOFF_SCRIPTS),$(script) CONFIG=$(CONFIG) &&) true

# Setup and hold of every clock gate's enable in both modes at the slow and
# fast corners, under the sign-off's own constraints, and each gate's distance
# from its registers, on the sign-off run's database and extraction
GATE_TIMING_RUNS := func/slow_1p08V_125C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/fast_1p32V_m40C
gate-timing: $(SIGNOFF_RUN)/report.json
	@$(foreach run,$(GATE_TIMING_RUNS),GATES_ODB=$(SIGNOFF_RUN)/layout/final.odb GATES_KIT=$(KIT) \
		GATES_CORNER=$(notdir $(run)) GATES_SPEF=$(SIGNOFF_RUN)/parasitics/$(notdir $(run)).spef \
		GATES_SDC=$(SIGNOFF_RUN)/timing/$(run)/effective.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/gate_timing.tcl \
		> $(SIGNOFF_RUN)/gate_timing_$(subst /,_,$(run)).txt \
		&& grep -q "^gates " $(SIGNOFF_RUN)/gate_timing_$(subst /,_,$(run)).txt \
		|| { tail -3 $(SIGNOFF_RUN)/gate_timing_$(subst /,_,$(run)).txt; exit 1; } &&) true
	@for run in $(subst /,_,$(GATE_TIMING_RUNS)); do \
		printf '%s: ' $$run; grep -E '^worst (setup|hold)' $(SIGNOFF_RUN)/gate_timing_$$run.txt | tr '\n' ' '; echo; \
		if grep -E '^worst (setup|hold) -' $(SIGNOFF_RUN)/gate_timing_$$run.txt; then echo "a clock gate's enable misses $$run"; exit 1; fi; \
	done
.PHONY: gate-timing

# The gate timing must report a miss when the core clock is cut to 3 ns.
gate-timing-selftest: $(SIGNOFF_RUN)/report.json
	@mkdir -p $(CHECKS)/selftest
	sed -E 's/^(create_clock -name clk -period )9\.708/\13.0/' $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/effective.sdc \
		> $(CHECKS)/selftest/fast_clock.sdc
	@! cmp -s $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/effective.sdc $(CHECKS)/selftest/fast_clock.sdc \
		|| { echo "the clock was not cut"; exit 1; }
	GATES_ODB=$(SIGNOFF_RUN)/layout/final.odb GATES_KIT=$(KIT) GATES_CORNER=slow_1p08V_125C \
		GATES_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef GATES_SDC=$(CHECKS)/selftest/fast_clock.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/gate_timing.tcl > $(CHECKS)/selftest/gate_timing.txt
	@grep -E '^worst setup -' $(CHECKS)/selftest/gate_timing.txt \
		|| { echo "the gate timing passed a 3 ns clock:"; tail -4 $(CHECKS)/selftest/gate_timing.txt; exit 1; }
	@echo "the gate timing reports a miss at a 3 ns clock"
.PHONY: gate-timing-selftest

# Setup of the correlator's read path at the slow corner, on the sign-off
# run's database, extraction and constraints
read-path: $(SIGNOFF_RUN)/report.json
	READ_ODB=$(SIGNOFF_RUN)/layout/final.odb READ_KIT=$(KIT) READ_CORNER=slow_1p08V_125C \
		READ_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
		READ_SDC=$(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/effective.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/read_path.tcl > $(SIGNOFF_RUN)/read_path.txt; \
		status=$$?; grep -E "^(select|banks|worst|read_path)" $(SIGNOFF_RUN)/read_path.txt; exit $$status
	@grep -q "^worst " $(SIGNOFF_RUN)/read_path.txt || { echo "the read path report has no worst line"; exit 1; }
.PHONY: read-path

# The read path report must show a miss when the core clock is cut to 3 ns.
read-path-selftest: $(SIGNOFF_RUN)/report.json
	@mkdir -p $(CHECKS)/selftest
	sed -E 's/^(create_clock -name clk -period )9\.708/\13.0/' $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/effective.sdc \
		> $(CHECKS)/selftest/read_path_fast_clock.sdc
	@! cmp -s $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/effective.sdc $(CHECKS)/selftest/read_path_fast_clock.sdc \
		|| { echo "the clock was not cut"; exit 1; }
	@if READ_ODB=$(SIGNOFF_RUN)/layout/final.odb READ_KIT=$(KIT) READ_CORNER=slow_1p08V_125C \
		READ_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef READ_SDC=$(CHECKS)/selftest/read_path_fast_clock.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/read_path.tcl > $(CHECKS)/selftest/read_path.txt 2>&1; then \
		echo "the read path report passed a 3 ns clock"; exit 1; fi
	@grep -F "read_path: the read path misses setup" $(CHECKS)/selftest/read_path.txt \
		|| { echo "the read path report failed for another reason:"; tail -5 $(CHECKS)/selftest/read_path.txt; exit 1; }
.PHONY: read-path-selftest

# Hold into the six SRAMs at the fast corner, on the sign-off run's database
# and extraction (the sign-off reports only the worst endpoint of all)
memory-hold: $(SIGNOFF_RUN)/report.json
	MEMHOLD_ODB=$(SIGNOFF_RUN)/layout/final.odb MEMHOLD_KIT=$(KIT) MEMHOLD_CORNER=fast_1p32V_m40C \
		MEMHOLD_SPEF=$(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef MEMHOLD_SDC=constraints/func.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/memory_hold.tcl > $(SIGNOFF_RUN)/memory_hold.txt; \
		status=$$?; cat $(SIGNOFF_RUN)/memory_hold.txt; exit $$status
	grep -q "^worst " $(SIGNOFF_RUN)/memory_hold.txt

# Views for the level above, from the routed database and its sign-off run
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_RUN ?= $(SIGNOFF_RUN)
HANDOFF := $(HANDOFF_BUILD)/handoff
PACKAGE := $(HANDOFF)/package
# File names and headers name the configuration; the cell in every view is
# tdmr, so that a chip top instantiates either package alike.
PACKAGE_NAME := $(CONFIG)
PACKAGE_HEADER := Configuration $(CONFIG), $(CORR_BINS) correlator bins, cell tdmr
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
TECH_LEF := $(KIT)/platform/lef/sg13g2_tech.lef
PACKAGE_FILES := $(addprefix $(PACKAGE_NAME),.gds .lef .v) report.json signoff_summary.txt banking.rst \
	$(foreach corner,$(HANDOFF_CORNERS),$(PACKAGE_NAME)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(PACKAGE_NAME)_$(mode)_$(corner).lib $(PACKAGE_NAME)_$(mode)_$(corner).sdc))
VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
OUTPUT_LOADS := *=0.020 hreadyout=0.050 hresp=0.050 hrdata*=0.050 irq=0.050

.PHONY: handoff-readback handoff-selftest

HANDOFF_TARGETS := $(addprefix handoff-,$(CONFIGS))
.PHONY: handoff-config $(HANDOFF_TARGETS)
handoff: $(HANDOFF_TARGETS)
$(HANDOFF_TARGETS): handoff-%: $(KIT)/.done
	$(MAKE) --no-print-directory CONFIG=$* handoff-config

# One configuration: CONFIG
handoff-config: $(PACKAGE)/manifest.tsv handoff-readback $(foreach view,$(VIEWS),$(HANDOFF)/view_check_$(view).rst)
	@cat $(PACKAGE)/signoff_summary.txt | tail -1
	@cat $(PACKAGE)/manifest.tsv

# The sign-off run comes first
$(HANDOFF_RUN)/report.json:
	@echo "$@ is missing: run make signoff first"; exit 1
$(HANDOFF_RUN)/parasitics/%.spef $(HANDOFF_RUN)/timing/func/%/effective.sdc $(HANDOFF_RUN)/timing/shift/%/effective.sdc:
	@echo "$@ is missing: run make signoff first"; exit 1

# The run must have judged this database and these constraints.
$(PACKAGE)/signoff_summary.txt: $(HANDOFF_RUN)/report.json $(HANDOFF_BUILD)/final/tdmr.gds scripts/signoff_summary.py
	mkdir -p $(PACKAGE)
	$(PYTHON) scripts/signoff_summary.py --report $(HANDOFF_RUN)/report.json \
		--judged $(HANDOFF_BUILD)/final/tdmr.def $(HANDOFF_BUILD)/final/tdmr.gds constraints/func.sdc constraints/shift.sdc --out $@

$(PACKAGE)/report.json: $(HANDOFF_RUN)/report.json $(PACKAGE)/signoff_summary.txt
	cp $< $@
$(PACKAGE)/$(PACKAGE_NAME).gds: $(HANDOFF_BUILD)/final/tdmr.gds $(PACKAGE)/signoff_summary.txt
	cp $< $@
$(PACKAGE)/$(PACKAGE_NAME).v: $(HANDOFF_BUILD)/final/tdmr.v $(PACKAGE)/signoff_summary.txt
	{ echo "// $(PACKAGE_HEADER)"; cat $<; } > $@
$(PACKAGE)/$(PACKAGE_NAME)_%.spef: $(HANDOFF_RUN)/parasitics/%.spef $(PACKAGE)/signoff_summary.txt
	cp $< $@
$(PACKAGE)/$(PACKAGE_NAME)_%.lib: $(HANDOFF)/tdmr_%.lib $(PACKAGE)/signoff_summary.txt
	cp $< $@
$(PACKAGE)/$(PACKAGE_NAME).lef: $(HANDOFF)/tdmr.lef
	mkdir -p $(PACKAGE)
	cp $< $@
$(PACKAGE)/banking.rst: doc/banking.rst
	mkdir -p $(PACKAGE)
	cp $< $@
$(PACKAGE)/$(PACKAGE_NAME)_func_%.sdc: $(HANDOFF_RUN)/timing/func/%/effective.sdc $(CONSTRAINTS) flow/flatten_sdc.py $(PACKAGE)/signoff_summary.txt
	$(PYTHON) flow/flatten_sdc.py --sdc constraints/func.sdc --effective $< --corner $* \
		--configuration "$(PACKAGE_HEADER)" --out $@
$(PACKAGE)/$(PACKAGE_NAME)_shift_%.sdc: $(HANDOFF_RUN)/timing/shift/%/effective.sdc $(CONSTRAINTS) flow/flatten_sdc.py $(PACKAGE)/signoff_summary.txt
	$(PYTHON) flow/flatten_sdc.py --sdc constraints/shift.sdc --effective $< --corner $* \
		--configuration "$(PACKAGE_HEADER)" --out $@

$(PACKAGE)/manifest.tsv: $(addprefix $(PACKAGE)/,$(PACKAGE_FILES)) flow/manifest.py
	$(PYTHON) flow/manifest.py --folder $(PACKAGE) --configuration "$(PACKAGE_HEADER)" --out $@ $(PACKAGE_FILES)

# The models are written without the slow library's driving cell on the
# inputs, which would otherwise be counted into every arc.
$(HANDOFF)/constraints/func.sdc: $(CONSTRAINTS)
	mkdir -p $(HANDOFF)/constraints
	grep -v set_driving_cell constraints/common.sdc > $(HANDOFF)/constraints/common.sdc
	sed 's|source constraints/common.sdc|source $(HANDOFF)/constraints/common.sdc|' constraints/func.sdc > $@

# Port arcs of each mode and corner, timed as sign-off times them: the same
# extraction, derates and uncertainty, propagated clocks, port delays taken
# at the clock pin. One session times the tables' points, one reads the slews
# that the constraints' drivers make, and one times the ports at those slews
# and the constraints' loads. Six views take about 45 minutes with -j8.
VIEW_CLOCK_SLEWS := 0.02 0.04 0.07 0.1 0.17 0.33 0.64
VIEW_DATA_SLEWS := 0.02 0.05 0.1 0.17 0.33 0.64 1.26
VIEW_LOADS := 0.002 0.01 0.02 0.035 0.05 0.1 0.3
characterize = VIEW_KIT=$(KIT) VIEW_CORNER=$(2) VIEW_DEF=$(HANDOFF_BUILD)/final/tdmr.def VIEW_SPEF=$(HANDOFF_RUN)/parasitics/$(2).spef \
	VIEW_SDC=$(3) VIEW_POINTS=$(4) VIEW_OUT=$(5) VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" VIEW_DATA_SLEWS="$(VIEW_DATA_SLEWS)" \
	VIEW_LOADS="$(VIEW_LOADS)" VIEW_SLEWS=$(HANDOFF)/slews_$(1)_$(2).txt VIEW_SDC_LOADS="$(OUTPUT_LOADS)" \
	openroad -no_init -no_splash -threads 2 -exit flow/characterize.tcl > $(5:.txt=.log) 2>&1 \
	|| { tail -20 $(5:.txt=.log); exit 1; }

$(HANDOFF)/constraints/common_tables.sdc: constraints/common.sdc
	mkdir -p $(HANDOFF)/constraints
	grep -v set_driving_cell $< > $@
$(HANDOFF)/constraints/%_ports.sdc: $(CONSTRAINTS)
	mkdir -p $(HANDOFF)/constraints
	grep -v "source /opt/signoff/sdc.tcl" constraints/$*.sdc > $@
$(HANDOFF)/constraints/%_tables.sdc: $(CONSTRAINTS) $(HANDOFF)/constraints/common_tables.sdc
	grep -v "source /opt/signoff/sdc.tcl" constraints/$*.sdc \
		| sed 's|source constraints/common.sdc|source $(HANDOFF)/constraints/common_tables.sdc|' > $@

define view_rules
$(HANDOFF)/arcs_$(1)_%.txt: $(HANDOFF_BUILD)/final/tdmr.def $(HANDOFF_RUN)/parasitics/%.spef $(HANDOFF)/constraints/$(1)_tables.sdc flow/characterize.tcl
	$$(call characterize,$(1),$$*,$(HANDOFF)/constraints/$(1)_tables.sdc,grid,$$@)
$(HANDOFF)/slews_$(1)_%.txt: $(HANDOFF_BUILD)/final/tdmr.def $(HANDOFF_RUN)/parasitics/%.spef $(HANDOFF)/constraints/$(1)_ports.sdc flow/characterize.tcl
	$$(call characterize,$(1),$$*,$(HANDOFF)/constraints/$(1)_ports.sdc,slews,$$@)
$(HANDOFF)/arcs_sdc_$(1)_%.txt: $(HANDOFF)/slews_$(1)_%.txt $(HANDOFF)/constraints/$(1)_tables.sdc flow/characterize.tcl
	$$(call characterize,$(1),$$*,$(HANDOFF)/constraints/$(1)_tables.sdc,sdc,$$@)
$(HANDOFF)/tdmr_$(1)_%.lib: $(HANDOFF)/layout_%.lib $(HANDOFF)/arcs_$(1)_%.txt $(HANDOFF)/arcs_sdc_$(1)_%.txt flow/timing_view.py
	$(PYTHON) flow/timing_view.py --skeleton $(HANDOFF)/layout_$$*.lib \
		--arcs $(HANDOFF)/arcs_$(1)_$$*.txt $(HANDOFF)/arcs_sdc_$(1)_$$*.txt \
		--clock-slews $(VIEW_CLOCK_SLEWS) --data-slews $(VIEW_DATA_SLEWS) --loads $(VIEW_LOADS) \
		--library $(subst -,_,$(PACKAGE_NAME))_$(1)_$$* --configuration "$(PACKAGE_HEADER)" --margins $(HANDOFF)/margins_$(1)_$$*.txt --out $$@
$(HANDOFF)/view_check_$(1)_%.rst: $(PACKAGE)/$(PACKAGE_NAME)_$(1)_%.lib $(HANDOFF)/arcs_$(1)_%.txt $(HANDOFF)/arcs_sdc_$(1)_%.txt scripts/view_check.py
	$(PYTHON) scripts/view_check.py --liberty $(PACKAGE)/$(PACKAGE_NAME)_$(1)_$$*.lib \
		--arcs $(HANDOFF)/arcs_$(1)_$$*.txt $(HANDOFF)/arcs_sdc_$(1)_$$*.txt --margins $(HANDOFF)/margins_$(1)_$$*.txt \
		--source "$(1) mode, $$* corner, routed DEF with sha256 $$$$(sha256sum $(HANDOFF_BUILD)/final/tdmr.def | cut -c1-12), signed off in $(HANDOFF_RUN)" --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call view_rules,$(mode))))

# The layout tool's own view gives pins, capacitance, limits and pulse width.
# Its arcs leave out the derates, so the package's views take the block's
# own timing in their place.
$(HANDOFF)/layout_%.lib: $(HANDOFF_BUILD)/final/tdmr.def $(HANDOFF_RUN)/parasitics/%.spef $(HANDOFF)/constraints/func.sdc flow/handoff.tcl
	TDMR_CORNER=$(firstword $(subst _, ,$*)) TDMR_SPEF=$(HANDOFF_RUN)/parasitics/$*.spef \
		TDMR_BUILD=$(HANDOFF_BUILD) $(call layout,flow/handoff.tcl,$(HANDOFF)/handoff_$*.log)

$(HANDOFF)/tdmr.lef: $(HANDOFF)/layout_slow_1p08V_125C.lib flow/abstract.py flow/floorplan.toml
	$(PYTHON) flow/abstract.py --lef $(HANDOFF)/tdmr.raw.lef --outline $(BUILD)/floorplan/outline.json \
		--settings flow/floorplan.toml --configuration "$(PACKAGE_HEADER)" --out $@

# Clock arrival at each clock's registers, slow corner, on the routed block
# with the SDC of the timing views, beside the views' insertion delays
clock-arrivals: $(HANDOFF)/constraints/func.sdc $(HANDOFF_RUN)/report.json
	CLOCKS_KIT=$(KIT) CLOCKS_CORNER=slow_1p08V_125C CLOCKS_DEF=$(HANDOFF_BUILD)/final/tdmr.def \
		CLOCKS_SPEF=$(HANDOFF_RUN)/parasitics/slow_1p08V_125C.spef CLOCKS_SDC=$(HANDOFF)/constraints/func.sdc \
		openroad -no_init -no_splash -threads 4 -exit scripts/clock_arrivals.tcl > $(HANDOFF)/clock_arrivals.txt; \
		status=$$?; grep -E "^clock_arrivals|register clock pins" $(HANDOFF)/clock_arrivals.txt; exit $$status

# Read-back as a chip team reads the views: the abstract and one Liberty
# view linked in a top, the GDS in KLayout, and each SDC alone on the netlist
READBACK := $(HANDOFF)/readback
readback_views = READBACK_TECH_LEF=$(TECH_LEF) READBACK_LEF=$(1) READBACK_LIBERTY=$(2) \
	READBACK_TOP=$(READBACK)/chip.v READBACK_PORTS=$(READBACK)/ports.txt \
	openroad -no_init -no_splash -threads 1 -exit scripts/readback_views.tcl > $(3) 2>&1
readback_gds = klayout -zz -r scripts/readback_gds.py -rd gds=$(1) -rd design=$(HANDOFF_BUILD)/final/tdmr.def \
	-rd outline=$(BUILD)/floorplan/outline.json > $(2) 2>&1
readback_sdc = READBACK_KIT=$(KIT) READBACK_NETLIST=$(PACKAGE)/$(PACKAGE_NAME).v READBACK_CORNER=$(1) READBACK_SDC=$(2) \
	sta -no_init -no_splash -exit scripts/readback_sdc.tcl > $(3) 2>&1 && ! grep -E "^(Warning|Error)" $(3)

$(READBACK)/chip.v: $(PACKAGE)/$(PACKAGE_NAME).v scripts/readback_top.py
	mkdir -p $(READBACK)
	$(PYTHON) scripts/readback_top.py --netlist $(PACKAGE)/$(PACKAGE_NAME).v --verilog $@ --ports $(READBACK)/ports.txt

handoff-readback: $(PACKAGE)/manifest.tsv $(READBACK)/chip.v
	@$(foreach view,$(VIEWS),$(call readback_views,$(PACKAGE)/$(PACKAGE_NAME).lef,$(PACKAGE)/$(PACKAGE_NAME)_$(view).lib,$(READBACK)/views_$(view).log) \
		|| { cat $(READBACK)/views_$(view).log; exit 1; }; tail -1 $(READBACK)/views_$(view).log;)
	@$(call readback_gds,$(PACKAGE)/$(PACKAGE_NAME).gds,$(READBACK)/gds.log) || { cat $(READBACK)/gds.log; exit 1; }
	@tail -1 $(READBACK)/gds.log
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		$(call readback_sdc,$(corner),$(PACKAGE)/$(PACKAGE_NAME)_$(mode)_$(corner).sdc,$(READBACK)/sdc_$(mode)_$(corner).log) \
		|| { cat $(READBACK)/sdc_$(mode)_$(corner).log; exit 1; }; tail -1 $(READBACK)/sdc_$(mode)_$(corner).log;))

# Each read-back check, the view check and the abstract's own check must reject a bad case.
view_check = $(PYTHON) scripts/view_check.py --liberty $(1) --arcs $(2) $(HANDOFF)/arcs_sdc_func_fast_1p32V_m40C.txt \
	--source "self-test" --out $(3).rst > $(3).txt 2>&1
SELFTEST := $(HANDOFF)/selftest
# A check that must fail on a bad view and print tests/cases/CASE.expect: case, command, log
expect_failure = if $(2); then echo "the check passed the bad case $(1)"; exit 1; fi; \
	grep -F "$$(cat tests/cases/$(1).expect)" $(3) || { echo "the check failed $(1) for another reason:"; cat $(3); exit 1; }

HANDOFF_SELFTEST_TARGETS := $(addprefix handoff-selftest-,$(CONFIGS))
.PHONY: handoff-selftest-config $(HANDOFF_SELFTEST_TARGETS)
handoff-selftest: $(HANDOFF_SELFTEST_TARGETS)
$(HANDOFF_SELFTEST_TARGETS): handoff-selftest-%: $(KIT)/.done
	$(MAKE) --no-print-directory CONFIG=$* handoff-selftest-config

# One configuration: CONFIG
handoff-selftest-config: $(PACKAGE)/manifest.tsv $(READBACK)/chip.v
	@mkdir -p $(SELFTEST)
	$(PYTHON) tests/cases/bad_views.py abstract_pin_off_edge $(HANDOFF)/tdmr.raw.lef $(SELFTEST)/abstract_pin_off_edge.lef
	$(PYTHON) tests/cases/bad_views.py lef_missing_pin $(PACKAGE)/$(PACKAGE_NAME).lef $(SELFTEST)/lef_missing_pin.lef
	$(PYTHON) tests/cases/bad_views.py liberty_wrong_direction $(PACKAGE)/$(PACKAGE_NAME)_func_slow_1p08V_125C.lib $(SELFTEST)/liberty_wrong_direction.lib
	$(PYTHON) tests/cases/bad_views.py sdc_unknown_pin $(PACKAGE)/$(PACKAGE_NAME)_func_slow_1p08V_125C.sdc $(SELFTEST)/sdc_unknown_pin.sdc
	$(PYTHON) tests/cases/bad_views.py view_early_arc_late $(PACKAGE)/$(PACKAGE_NAME)_func_fast_1p32V_m40C.lib $(SELFTEST)/view_early_arc_late.lib
	$(PYTHON) tests/cases/bad_views.py arcs_unparsed_line $(HANDOFF)/arcs_func_fast_1p32V_m40C.txt $(SELFTEST)/arcs_unparsed_line.arcs
	$(foreach case,gds_renamed_top gds_notch_shape,klayout -zz -r tests/cases/bad_gds.py -rd edit=$(case) \
		-rd good=$(PACKAGE)/$(PACKAGE_NAME).gds -rd bad=$(SELFTEST)/$(case).gds &&) true
	@$(call expect_failure,abstract_pin_off_edge,$(PYTHON) flow/abstract.py --lef $(SELFTEST)/abstract_pin_off_edge.lef \
		--outline $(BUILD)/floorplan/outline.json --settings flow/floorplan.toml --configuration self-test \
		--out $(SELFTEST)/abstract.lef \
		> $(SELFTEST)/abstract_pin_off_edge.txt 2>&1,$(SELFTEST)/abstract_pin_off_edge.txt)
	@$(call expect_failure,lef_missing_pin,$(call readback_views,$(SELFTEST)/lef_missing_pin.lef,$(PACKAGE)/$(PACKAGE_NAME)_func_slow_1p08V_125C.lib,$(SELFTEST)/lef_missing_pin.txt),$(SELFTEST)/lef_missing_pin.txt)
	@$(call expect_failure,lef_rectangular,$(call readback_views,$(HANDOFF)/tdmr.raw.lef,$(PACKAGE)/$(PACKAGE_NAME)_func_slow_1p08V_125C.lib,$(SELFTEST)/lef_rectangular.txt),$(SELFTEST)/lef_rectangular.txt)
	@$(call expect_failure,liberty_wrong_direction,$(call readback_views,$(PACKAGE)/$(PACKAGE_NAME).lef,$(SELFTEST)/liberty_wrong_direction.lib,$(SELFTEST)/liberty_wrong_direction.txt),$(SELFTEST)/liberty_wrong_direction.txt)
	@$(call expect_failure,sdc_unknown_pin,$(call readback_sdc,slow_1p08V_125C,$(SELFTEST)/sdc_unknown_pin.sdc,$(SELFTEST)/sdc_unknown_pin.txt),$(SELFTEST)/sdc_unknown_pin.txt)
	@$(foreach case,gds_renamed_top gds_notch_shape,\
		$(call expect_failure,$(case),$(call readback_gds,$(SELFTEST)/$(case).gds,$(SELFTEST)/$(case).txt),$(SELFTEST)/$(case).txt);)
	@$(call expect_failure,view_early_arc_late,$(call view_check,$(SELFTEST)/view_early_arc_late.lib,$(HANDOFF)/arcs_func_fast_1p32V_m40C.txt,$(SELFTEST)/view_early_arc_late),$(SELFTEST)/view_early_arc_late.txt)
	@$(call expect_failure,arcs_unparsed_line,$(call view_check,$(PACKAGE)/$(PACKAGE_NAME)_func_fast_1p32V_m40C.lib,$(SELFTEST)/arcs_unparsed_line.arcs,$(SELFTEST)/arcs_unparsed_line),$(SELFTEST)/arcs_unparsed_line.txt)
	@echo "the read-back and view checks reject all nine bad cases of $(CONFIG)'s package"

# Kept for a closer look at the characterization
.SECONDARY: $(foreach view,$(VIEWS),$(HANDOFF)/arcs_$(view).txt $(HANDOFF)/arcs_sdc_$(view).txt $(HANDOFF)/slews_$(view).txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/layout_$(corner).lib)

picture: $(BUILD)/place/reports/placed.png
$(BUILD)/place/reports/placed.png: $(BUILD)/place/tdmr.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Placed netlist against the RTL
equiv: $(BUILD)/equiv/report.json
$(BUILD)/equiv/report.json: $(BUILD)/place/tdmr.def $(EQUIVALENCE_JOB)
	$(call prove_equivalence,$(BUILD)/equiv,$(BUILD)/place/tdmr.v,$(BUILD)/synth,$(KIT))

# Constraints and taps of the placed design, as sign-off reads them
early: $(BUILD)/place/tdmr.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/tdmr.def --out build/signoff-early-$(CONFIG)

# Floorplan and scan targets
check-floorplan: $(BUILD)/place/tdmr.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/tdmr.def --lef $(KIT_LEF) \
		--outline $(BUILD)/floorplan/outline.json --settings flow/floorplan.toml \
		--configuration $(CONFIG) --flow flow/floorplan.tcl flow/place.tcl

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

# The endpoint check must reject an unclocked register that is no spare flop
# (tests/cases/unclocked_register.rpt, a check_setup report written for this test).
endpoints-selftest:
	@mkdir -p $(BUILD)/selftest
	@if ( $(call endpoints_constrained,tests/cases/unclocked_register.rpt) ) > $(BUILD)/selftest/unclocked.txt 2>&1; then \
		echo "the endpoint check passed an unclocked register"; exit 1; fi
	@grep -F -f tests/cases/unclocked_register.expect $(BUILD)/selftest/unclocked.txt \
		|| { echo "the endpoint check failed for another reason:"; cat $(BUILD)/selftest/unclocked.txt; exit 1; }
	@echo "the endpoint check rejects an unclocked register that is no spare flop"
.PHONY: endpoints-selftest

# The spare cells' check must reject the placed design without its spares.
check-floorplan-spares-selftest: $(BUILD)/place/tdmr.def
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/faults/remove_spares.py $(BUILD)/place/tdmr.def $(BUILD)/selftest/no_spares.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/selftest/no_spares.def --lef $(KIT_LEF) \
		--outline $(BUILD)/floorplan/outline.json --settings flow/floorplan.toml \
		--configuration $(CONFIG) --flow flow/floorplan.tcl flow/place.tcl > $(BUILD)/selftest/no_spares.txt 2>&1; then \
		echo "check_floorplan passed the design without spare cells"; exit 1; fi
	@grep -F "$$(cat tests/cases/no_spares.expect)" $(BUILD)/selftest/no_spares.txt \
		|| { echo "check_floorplan failed the design without spares for another reason:"; cat $(BUILD)/selftest/no_spares.txt; exit 1; }
	@echo "check_floorplan rejects the design without spare cells"

# Logic cells after synthesis, less macros, buffers and tie cells, at most
# about 8% over each configuration's estimate
logic_cells_max_tdmr := 35000
logic_cells_max_tdmr-bins4 := 42000
LOGIC_CELLS_MAX := $(logic_cells_max_$(CONFIG))
check-cells: $(BUILD)/synth/tdmr.v
	$(PYTHON) scripts/logic_cells.py $(BUILD)/synth/cells.txt --max $(LOGIC_CELLS_MAX)

# The count must reject, at each configuration's ceiling, a netlist one cell
# over, and a line it cannot read.
cells_case = $(PYTHON) scripts/logic_cells.py tests/cases/$(1).txt --max $(2) > $(BUILD)/selftest/$(1).txt 2>&1
check-cells-selftest:
	@mkdir -p $(BUILD)/selftest
	@$(foreach config,$(CONFIGS),$(call expect_failure,cells_over_limit_$(config),$(call cells_case,cells_over_limit_$(config),$(logic_cells_max_$(config))),$(BUILD)/selftest/cells_over_limit_$(config).txt);)
	@$(call expect_failure,cells_unparsed_line,$(call cells_case,cells_unparsed_line,$(LOGIC_CELLS_MAX)),$(BUILD)/selftest/cells_unparsed_line.txt)
	@echo "the cell count rejects one cell over $(foreach config,$(CONFIGS),$(logic_cells_max_$(config)) ($(config)),) and an unparsed line"
.PHONY: check-cells check-cells-selftest

# Synthesis through placement, held to the constraints, the floorplan and the RTL
ci-flow: $(BUILD)/place/tdmr.def check-cells check-cells-selftest check-floorplan-selftest check-floorplan-spares-selftest endpoints-selftest slip-summary-selftest check-replay-selftest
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
# The derivative gets its bench, bins' test, synthesis, cell count and flow
# through placement with the early check; its coverage, mutants and layout
# past placement are left to make signoff.
ci:
	$(MAKE) CONFIG=tdmr unit-tests unit-tests-selftest
	signoff run signoff/tdmr.toml --only $(CI_CHECKS) --out build/signoff-ci
	$(MAKE) CONFIG=tdmr bin-phase-rtl bin-phase-released
	$(MAKE) CONFIG=tdmr ci-flow
	$(MAKE) CONFIG=tdmr early
	signoff run signoff/tdmr-bins4.toml --only lock,design,bench --out build/signoff-ci-tdmr-bins4
	$(MAKE) CONFIG=tdmr-bins4 bin-phase-rtl
	$(MAKE) CONFIG=tdmr-bins4 ci-flow
	$(MAKE) CONFIG=tdmr-bins4 early
.PHONY: ci

# Checks beside the sign-off command: scan shift, unknowns after reset, carrier loop delay
CHECK_RTL_LIST ?= $(RTL_LIST)
CHECK_SOURCES = $(shell $(PYTHON) flow/file_list.py $(CHECK_RTL_LIST))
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

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest check-loop check-loop-selftest check-replay check-replay-selftest own-checks

OWN_CHECKS ?= check-floorplan check-cells check-cells-selftest check-scan check-xprop check-loop check-replay \
	gate-timing gate-timing-selftest memory-hold read-path read-path-selftest check-half-swap bin-phase-rtl bin-phase-netlist \
	check-read-select-reset check-count-reset check-carrier-gate $(if $(filter tdmr,$(CONFIG)),bin-phase-released)
own-checks: $(OWN_CHECKS)

SIGNOFF_SCRIPTS += scripts/own_checks.py

check-scan: $(KIT)/.done
	$(PYTHON) scripts/check_scan.py --netlist $(NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--model $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --work $(CHECKS)/scan $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# A loop of ten flops cut out of chain 2, and one flop of chain 3 off scan_en
check-scan-selftest: $(KIT)/.done
	@mkdir -p $(CHECKS)/selftest
	$(PYTHON) scripts/scan_fault.py --netlist $(SCAN_SELFTEST_NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--swap-links 2 100 110 --out $(CHECKS)/selftest/swapped_links.v
	$(PYTHON) scripts/scan_fault.py --netlist $(SCAN_SELFTEST_NETLIST) --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
		--lose-enable 3 500 --out $(CHECKS)/selftest/lost_enable.v
	sed -E '0,/ spare_([0-9a-z_]+)_flop /s// stray_\1_flop /' $(SCAN_SELFTEST_NETLIST) > $(CHECKS)/selftest/stray_flop.v
	@! cmp -s $(SCAN_SELFTEST_NETLIST) $(CHECKS)/selftest/stray_flop.v || { echo "no spare flop to rename"; exit 1; }
	@for case in swapped_links lost_enable stray_flop; do \
		if $(PYTHON) scripts/check_scan.py --netlist $(CHECKS)/selftest/$$case.v --liberty $(SLOW_CELLS) $(SRAM_CELLS) \
			--model $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --work $(CHECKS)/selftest/scan_$$case \
			> $(CHECKS)/selftest/$$case.txt 2>&1; then \
			echo "check_scan passed the bad case $$case"; exit 1; fi; \
		grep -F "$$(cat tests/cases/$$case.expect)" $(CHECKS)/selftest/$$case.txt \
			|| { echo "check_scan failed $$case for another reason:"; cat $(CHECKS)/selftest/$$case.txt; exit 1; }; \
	done
	@echo "check_scan rejects all three bad cases"

check-xprop: $(KIT)/.done
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(CHECK_SOURCES) tests/xprop/xprop_tb.sv > $(CHECKS)/xprop/rtl.f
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

# Two runs of a bench test with core resets, with one seed and one set of
# plusargs, must agree on every AHB transfer and every output word.
REPLAY_ARGS := +test=resets_core +power_on=1 +trace
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

check-replay: $(KIT)/.done
	@mkdir -p $(CHECKS)/replay
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(CHECK_SOURCES) $(BENCH_FILES) > $(CHECKS)/replay/bench.f
	$(foreach run,first second,$(PYTHON) scripts/run_bench.py --name "replay, $(run) run" --log $(CHECKS)/replay/$(run).log \
		-- $(call simulate,tdmr_tb,$(CHECKS)/replay/bench.f,$(REPLAY_ARGS)) &&) true
	$(PYTHON) scripts/replay_compare.py $(CHECKS)/replay/first.log $(CHECKS)/replay/second.log

# The comparison must reject two logs that read one register one LSB apart.
check-replay-selftest:
	@mkdir -p $(BUILD)/selftest
	@if $(PYTHON) scripts/replay_compare.py tests/cases/replay_first.log tests/cases/replay_second.log \
		> $(BUILD)/selftest/replay.txt 2>&1; then echo "replay_compare passed two different logs"; exit 1; fi
	@grep -F "$$(cat tests/cases/replay_second.expect)" $(BUILD)/selftest/replay.txt \
		|| { echo "replay_compare failed for another reason:"; cat $(BUILD)/selftest/replay.txt; exit 1; }
	@echo "replay_compare rejects the differing logs"

# Strips 0 and 1 with their half select inverted, as in a mutant of the
# deinterleaver: the proof on one strip must pass and its broken case must fail.
# The macro model loses its celldefine, since the reader takes such a module
# for a black box.
HALF_SWAP = $(CHECKS)/half_swap

.PHONY: check-half-swap
check-half-swap: $(KIT)/.done
	@mkdir -p $(HALF_SWAP)
	sed -e '/`celldefine/d' -e '/`endcelldefine/d' $(KIT)/sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
		> $(HALF_SWAP)/macro.v
	sed 's|HALF_SWAP_DIR|$(HALF_SWAP)|' tests/formal/half_swap.sby > $(HALF_SWAP)/half_swap.sby
	sby -f --prefix $(HALF_SWAP)/run $(HALF_SWAP)/half_swap.sby > $(HALF_SWAP)/sby.log 2>&1 \
		|| { tail -20 $(HALF_SWAP)/sby.log; exit 1; }
	@grep -E "summary: (engine|successful| *failed assertion)|DONE" $(HALF_SWAP)/sby.log \
		| sed -e 's/^SBY *[0-9:]* //' -e 's#$(HALF_SWAP)/run_##' > $(HALF_SWAP)/result.txt
	@grep -q "^\[proof\] DONE (PASS" $(HALF_SWAP)/result.txt || { echo "half swap: no proof"; exit 1; }
	@grep -q "^\[broken\] DONE (FAIL" $(HALF_SWAP)/result.txt || { echo "half swap: the broken case passed"; exit 1; }
	@cat $(HALF_SWAP)/result.txt

# Correlator against one whose read_select ring keeps its value through the
# reset. The copies lose their concurrent assertions, which the proof's reader
# does not take, and the checks below fail if an edit finds nothing to change.
READ_SELECT = $(CHECKS)/read_select_reset
STRIP_ASSERTIONS = sed '/assert property/,/else \$$error/d'

.PHONY: check-read-select-reset check-survivors
check-read-select-reset:
	@mkdir -p $(READ_SELECT)
	$(STRIP_ASSERTIONS) rtl/tdmr_correlator.sv > $(READ_SELECT)/tdmr_correlator.sv
	sed -e 's/^module tdmr_correlator #/module tdmr_correlator_mutant #/' -e "/read_select <= '0;/d" \
		$(READ_SELECT)/tdmr_correlator.sv > $(READ_SELECT)/correlator_mutant.sv
	sed -e "s/read_select <= 24'(1) << 23;/read_select <= read_select;/" \
		$(READ_SELECT)/correlator_mutant.sv > $(READ_SELECT)/correlator_broken.sv
	@! grep -q 'assert property' $(READ_SELECT)/tdmr_correlator.sv || { echo "read_select: an assertion is left"; exit 1; }
	@test $$(diff $(READ_SELECT)/tdmr_correlator.sv $(READ_SELECT)/correlator_mutant.sv | grep -c '^>') = 1 \
		|| { echo "read_select: the mutant is not one edit"; exit 1; }
	@! cmp -s $(READ_SELECT)/correlator_mutant.sv $(READ_SELECT)/correlator_broken.sv \
		|| { echo "read_select: the broken case is the mutant"; exit 1; }
	sed 's|READ_SELECT_DIR|$(READ_SELECT)|' tests/formal/read_select_reset.sby > $(READ_SELECT)/read_select_reset.sby
	sby -f --prefix $(READ_SELECT)/run $(READ_SELECT)/read_select_reset.sby > $(READ_SELECT)/sby.log 2>&1 \
		|| { tail -20 $(READ_SELECT)/sby.log; exit 1; }
	@grep -E "summary: (engine|successful| *failed assertion)|DONE" $(READ_SELECT)/sby.log \
		| sed -e 's/^SBY *[0-9:]* //' -e 's#$(READ_SELECT)/run_##' > $(READ_SELECT)/result.txt
	@grep -q "^\[proof_bins2\] DONE (PASS" $(READ_SELECT)/result.txt || { echo "read_select: no proof for two bins"; exit 1; }
	@grep -q "^\[proof_bins4\] DONE (PASS" $(READ_SELECT)/result.txt || { echo "read_select: no proof for four bins"; exit 1; }
	@grep -q "^\[broken\] DONE (FAIL" $(READ_SELECT)/result.txt || { echo "read_select: the broken case passed"; exit 1; }
	@cat $(READ_SELECT)/result.txt

# Carrier loop against one whose sine table gate is held open, and the
# search's part of the argument
CARRIER_GATE = $(CHECKS)/carrier_gate

.PHONY: check-carrier-gate
check-carrier-gate:
	@mkdir -p $(CARRIER_GATE)
	$(STRIP_ASSERTIONS) rtl/tdmr_carrier.sv > $(CARRIER_GATE)/tdmr_carrier.sv
	$(STRIP_ASSERTIONS) rtl/tdmr_search.sv > $(CARRIER_GATE)/tdmr_search.sv
	sed -e 's/^module tdmr_carrier (/module tdmr_carrier_mutant (/' \
		-e "s/assign table_enable = valid4 | ~loop_closed | ~rst_n;/assign table_enable = 1'b1;/" \
		$(CARRIER_GATE)/tdmr_carrier.sv > $(CARRIER_GATE)/carrier_open.sv
	sed -e 's/^module tdmr_carrier (/module tdmr_carrier_mutant (/' \
		-e "s/assign table_enable = valid4 | ~loop_closed | ~rst_n;/assign table_enable = 1'b0;/" \
		$(CARRIER_GATE)/tdmr_carrier.sv > $(CARRIER_GATE)/carrier_closed.sv
	sed -e 's/state <= SEARCH;/state <= SEED;/' $(CARRIER_GATE)/tdmr_search.sv > $(CARRIER_GATE)/search_skip.sv
	@! grep -q 'assert property' $(CARRIER_GATE)/tdmr_carrier.sv $(CARRIER_GATE)/tdmr_search.sv \
		|| { echo "carrier gate: an assertion is left"; exit 1; }
	@for variant in carrier_open carrier_closed; do \
		test $$(diff $(CARRIER_GATE)/tdmr_carrier.sv $(CARRIER_GATE)/$$variant.sv | grep -c '^>') = 2 \
			|| { echo "carrier gate: $$variant is not the two edits"; exit 1; }; done
	@! cmp -s $(CARRIER_GATE)/tdmr_search.sv $(CARRIER_GATE)/search_skip.sv || { echo "carrier gate: no search edit"; exit 1; }
	sed 's|CARRIER_GATE_DIR|$(CARRIER_GATE)|' tests/formal/carrier_gate.sby > $(CARRIER_GATE)/carrier_gate.sby
	sby -f -j 3 --prefix $(CARRIER_GATE)/run $(CARRIER_GATE)/carrier_gate.sby > $(CARRIER_GATE)/sby.log 2>&1 \
		|| { tail -20 $(CARRIER_GATE)/sby.log; exit 1; }
	@grep -E "summary: (engine|successful| *failed assertion)|DONE" $(CARRIER_GATE)/sby.log \
		| sed -e 's/^SBY *[0-9:]* //' -e 's#$(CARRIER_GATE)/run_##' > $(CARRIER_GATE)/result.txt
	@for task in proof search; do grep -q "^\[$$task\] DONE (PASS" $(CARRIER_GATE)/result.txt \
		|| { echo "carrier gate: no proof in $$task"; exit 1; }; done
	@for task in broken free_loop search_broken; do grep -q "^\[$$task\] DONE (FAIL" $(CARRIER_GATE)/result.txt \
		|| { echo "carrier gate: $$task did not fail"; exit 1; }; done
	@cat $(CARRIER_GATE)/result.txt

# ADC side of the input stage against one whose sample count never sees the
# core reset. The count and the ADC register are cut out of tdmr_input, whose
# other lines must not name the count and may pass the register only to the
# FIFO. The harness builds the resets as the top does, and the checks below
# fail if a connection it copies has changed or if an edit is not one line.
COUNT_RESET = $(CHECKS)/count_reset
COUNT_CUT = /^    \/\/ Sample count$$/,/^    \/\/ Clock crossing$$/

.PHONY: check-count-reset
check-count-reset:
	@mkdir -p $(COUNT_RESET)
	sed -n '$(COUNT_CUT){/Clock crossing/!p}' rtl/tdmr_input.sv > $(COUNT_RESET)/adc_register.svh
	sed '$(COUNT_CUT)d' rtl/tdmr_input.sv > $(COUNT_RESET)/input_rest.sv
	$(STRIP_ASSERTIONS) rtl/tdmr_adc_fifo.sv > $(COUNT_RESET)/tdmr_adc_fifo.sv
	sed 's/^module tdmr_reset_sync (/module tdmr_reset_sync_mutant (/' rtl/tdmr_reset_sync.sv \
		> $(COUNT_RESET)/reset_sync_renamed.sv
	sed "s/ : stage\[1\];/ : 1'b1;/" $(COUNT_RESET)/reset_sync_renamed.sv > $(COUNT_RESET)/reset_sync_mutant.sv
	sed "s/counting <= 1'b0;/counting <= 1'b1;/" $(COUNT_RESET)/tdmr_adc_fifo.sv > $(COUNT_RESET)/fifo_broken.sv
	@test $$(grep -c 'always_ff' $(COUNT_RESET)/adc_register.svh) = 2 \
		&& grep -q 'sample_count <= sample_count + ' $(COUNT_RESET)/adc_register.svh \
		&& grep -q 'adc_sample <= {sample_count, adc_q, adc_i};' $(COUNT_RESET)/adc_register.svh \
		|| { echo "count reset: the cut misses the count or the ADC register"; exit 1; }
	@! grep -q 'sample_count' $(COUNT_RESET)/input_rest.sv \
		&& test "$$(grep 'adc_sample' $(COUNT_RESET)/input_rest.sv | tr -d ' ')" = '.write_data(adc_sample),' \
		|| { echo "count reset: tdmr_input uses the count or the ADC register outside the cut"; exit 1; }
	@grep -v '^#' tests/formal/count_reset.wiring | while read file instance port; do \
		sed -n "/ $$instance (/,/);/p" $$file | tr -d ' ' | grep -qxF -- "$$port" \
			|| { echo "count reset: $$file no longer has $$port in $$instance"; exit 1; }; done
	@! grep -q 'assert property' $(COUNT_RESET)/tdmr_adc_fifo.sv || { echo "count reset: an assertion is left"; exit 1; }
	@test $$(diff rtl/tdmr_reset_sync.sv $(COUNT_RESET)/reset_sync_renamed.sv | grep -c '^>') = 1 \
		&& test $$(diff $(COUNT_RESET)/reset_sync_renamed.sv $(COUNT_RESET)/reset_sync_mutant.sv | grep -c '^[<>]') = 2 \
		|| { echo "count reset: the mutant is not one edit"; exit 1; }
	@test $$(diff $(COUNT_RESET)/tdmr_adc_fifo.sv $(COUNT_RESET)/fifo_broken.sv | grep -c '^[<>]') = 2 \
		|| { echo "count reset: the broken FIFO is not one edit"; exit 1; }
	sed 's|COUNT_RESET_DIR|$(COUNT_RESET)|' tests/formal/count_reset.sby > $(COUNT_RESET)/count_reset.sby
	sby -f -j 2 --prefix $(COUNT_RESET)/run $(COUNT_RESET)/count_reset.sby > $(COUNT_RESET)/sby.log 2>&1 \
		|| { tail -20 $(COUNT_RESET)/sby.log; exit 1; }
	@grep -E "summary: (engine|successful| *failed assertion)|DONE" $(COUNT_RESET)/sby.log \
		| sed -e 's/^SBY *[0-9:]* //' -e 's#$(COUNT_RESET)/run_##' > $(COUNT_RESET)/result.txt
	@grep -q "^\[proof\] DONE (PASS" $(COUNT_RESET)/result.txt || { echo "count reset: no proof"; exit 1; }
	@grep -q "^\[broken\] DONE (FAIL" $(COUNT_RESET)/result.txt || { echo "count reset: the broken case passed"; exit 1; }
	@cat $(COUNT_RESET)/result.txt

check-survivors: check-read-select-reset check-count-reset check-carrier-gate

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

# Unit testbenches, one run for each test of each bench. The benches that
# take no +test= run their own scenario and the variants their plusargs give.
# A test named TEST_seedN runs TEST with +seed=N, so that any seed can be run
# as its own target. With -j4 the runs go side by side, at one simulator
# thread each.
UNIT := $(CHECKS)/unit
OTHER_BINS := $(filter-out $(CORR_BINS),$(foreach config,$(CONFIGS),$(corr_bins_$(config))))
UNIT_BENCHES := adc_fifo input timing carrier backend acquisition acquisition$(OTHER_BINS) ahb
UNIT_SCENARIO_BENCHES := adc_fifo input timing

unit_top_adc_fifo := tdmr_adc_fifo_tb
unit_list_adc_fifo := tests/unit/tdmr_adc_fifo_tb.f
unit_tests_adc_fifo := default fast_adc test_mode
unit_args_adc_fifo.fast_adc := +fast_adc
unit_args_adc_fifo.test_mode := +test_mode

unit_top_input := tdmr_input_tb
unit_list_input := tests/unit/tdmr_input_tb.f
unit_tests_input := default

# The noise run's EVM limit is that of ideal QPSK at Es/N0 4 dB with 1 dB of
# implementation loss.
unit_top_timing := tdmr_timing_tb
unit_list_timing := tests/unit/tdmr_timing_tb.f
unit_tests_timing := default ppm noise
unit_args_timing.ppm := +ppm=200
unit_args_timing.noise := +esn0=4 +evm_limit=0.708

unit_top_carrier := carrier_tb
unit_list_carrier := tests/unit/carrier.f
unit_tests_carrier := delay open track rates loss

unit_top_backend := backend_tb
unit_list_backend := tests/unit/backend.f
unit_tests_backend := basic rotation flow catchup resync large edge

unit_top_acquisition := acquisition_tb
unit_list_acquisition := tests/unit/acquisition.f
# Seeds 17 and 58 of the quadrant test failed release 1.1.1 at four bins,
# whose bin 0 derotated tracking's first symbol with the last pass's phasor.
unit_tests_acquisition := acquire quadrant flywheel restart noise short quadrant_seed17 quadrant_seed58
unit_plusargs_acquisition := +bins=$(CORR_BINS)

# The acquisition bench runs again at the other configuration's bin count, as
# acquisition4 in tdmr and acquisition2 in tdmr-bins4, so that either
# configuration's unit tests cover both sizes of the correlator.
unit_top_acquisition$(OTHER_BINS) := $(unit_top_acquisition)
unit_list_acquisition$(OTHER_BINS) := $(unit_list_acquisition)
unit_tests_acquisition$(OTHER_BINS) := $(unit_tests_acquisition)
unit_plusargs_acquisition$(OTHER_BINS) := +bins=$(OTHER_BINS)
$(UNIT)/acquisition$(OTHER_BINS).%.pass: TDMR_CORR_BINS := $(OTHER_BINS)

unit_top_ahb := tdmr_ahb_tb
unit_list_ahb := tests/unit/tdmr_ahb_tb.f
unit_tests_ahb := registers commit events latency resets

UNIT_RUNS := $(foreach bench,$(UNIT_BENCHES),$(addprefix $(bench).,$(unit_tests_$(bench))))
unit_bench_of = $(firstword $(subst ., ,$(1)))
unit_test_of = $(lastword $(subst ., ,$(1)))
unit_seeded = $(subst _seed, ,$(1))
unit_test_args = $(if $(findstring _seed,$(1)),+test=$(firstword $(call unit_seeded,$(1))) +seed=$(lastword $(call unit_seeded,$(1))),+test=$(1))
unit_args = $(if $(filter $(call unit_bench_of,$(1)),$(UNIT_SCENARIO_BENCHES)),$(unit_args_$(1)),$(call unit_test_args,$(call unit_test_of,$(1)))) \
	$(unit_plusargs_$(call unit_bench_of,$(1)))

# One bench run, judged by its exit and its BENCH lines: name, log, top, file list, plusargs
unit_bench = $(PYTHON) scripts/run_bench.py --name "unit bench $(1)" --timeout 300 --log $(2) \
	-- $(call simulate,$(3),$(4),$(5))

.PHONY: unit-tests unit-tests-selftest

unit-tests: $(foreach run,$(UNIT_RUNS),$(UNIT)/$(run).pass)
	@echo "all $(words $(UNIT_RUNS)) unit bench runs pass"

# Quadrant test on seeds 1 to 100 at both bin counts, three runs side by side.
# The passes are cleared first, so that a run that never started counts as
# failed.
QUADRANT_SEEDS ?= $(shell seq 1 100)
QUADRANT_JOBS ?= 3
QUADRANT_RUNS = $(foreach bench,acquisition acquisition$(OTHER_BINS),$(foreach seed,$(QUADRANT_SEEDS),$(bench).quadrant_seed$(seed)))

.PHONY: quadrant-seeds
quadrant-seeds:
	@mkdir -p $(UNIT)
	@rm -f $(foreach run,$(QUADRANT_RUNS),$(UNIT)/$(run).pass)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(QUADRANT_JOBS) $(foreach run,$(QUADRANT_RUNS),$(UNIT)/$(run).pass) \
		> $(UNIT)/quadrant_seeds.txt 2>&1; status=$$?; \
	failed=""; for run in $(QUADRANT_RUNS); do test -f $(UNIT)/$$run.pass || failed="$$failed $$run"; done; \
	grep "^run_bench:" $(UNIT)/quadrant_seeds.txt; \
	echo "quadrant test: $$(( $(words $(QUADRANT_RUNS)) - $$(echo $$failed | wc -w) )) of $(words $(QUADRANT_RUNS)) runs pass" \
		"(seeds $(firstword $(QUADRANT_SEEDS)) to $(lastword $(QUADRANT_SEEDS)) at $(CORR_BINS) and $(OTHER_BINS) bins," \
		"$$(( $$(date +%s) - start )) s)$${failed:+, failing:$$failed}"; \
	test -z "$$failed" || exit 1; \
	test $$status -eq 0 || { tail -5 $(UNIT)/quadrant_seeds.txt; exit 1; }

# The backend bench's file list names the SRAM models under $PDK_ROOT, so an
# unset PDK_ROOT takes /opt/pdk, as the kit copy does.
$(UNIT)/%.pass: SIMULATION_THREADS := 1
$(UNIT)/%.pass: export PDK_ROOT ?= /opt/pdk
$(UNIT)/%.pass: FORCE
	@mkdir -p $(UNIT)
	@rm -f $@
	@$(call unit_bench,$*,$(UNIT)/$*.log,$(unit_top_$(call unit_bench_of,$*)),$(unit_list_$(call unit_bench_of,$*)),$(call unit_args,$*))
	@touch $@

# Frame sync without the cap of its window at one symbol short of a frame, in
# the acquisition bench's test with a 16-symbol preamble. Then release 1.1.1's
# acquisition RTL, whose bin 0 derotated tracking's first symbol with the last
# pass's phasor, in the quadrant test. That release still has a test_mode
# port and no samples_lost, so a copy of the bench ties test_mode low and
# leaves samples_lost out. Last, the ADC FIFO without its count check, which
# passes every word after a gap whatever number of samples was lost.
unit-tests-selftest: SIMULATION_THREADS := 1
unit-tests-selftest:
	@mkdir -p $(CHECKS)/selftest
	sed -E 's/^( *assign window_length = ).*;/\1window_capped;/' rtl/tdmr_frame_sync.sv > $(CHECKS)/selftest/tdmr_frame_sync.sv
	@! cmp -s rtl/tdmr_frame_sync.sv $(CHECKS)/selftest/tdmr_frame_sync.sv || { echo "the fault was not made"; exit 1; }
	@sed 's|^rtl/tdmr_frame_sync.sv$$|$(CHECKS)/selftest/tdmr_frame_sync.sv|' tests/unit/acquisition.f > $(CHECKS)/selftest/acquisition.f
	@grep -q "^$(CHECKS)/selftest/tdmr_frame_sync.sv$$" $(CHECKS)/selftest/acquisition.f || { echo "the file list kept the good frame sync"; exit 1; }
	@if $(call unit_bench,acquisition.short without the window cap,$(CHECKS)/selftest/uncapped_window.log,acquisition_tb,$(CHECKS)/selftest/acquisition.f,+test=short) \
		> $(CHECKS)/selftest/uncapped_window.txt 2>&1; then echo "the unit benches passed a window of a whole frame"; exit 1; fi
	@grep -F -f tests/cases/uncapped_window.expect $(CHECKS)/selftest/uncapped_window.log \
		|| { echo "the unit benches failed the uncapped window for another reason:"; cat $(CHECKS)/selftest/uncapped_window.txt; exit 1; }
	@tail -1 $(CHECKS)/selftest/uncapped_window.txt
	@echo "the unit benches reject a window of a whole frame"
	@$(MAKE) -s --no-print-directory $(BIN_PHASE_RELEASED)/files.f
	@sed -E -e "s/^( *\.scan_en +\(1'b0\),)$$/\1 .test_mode(1'b0),/" -e '/^ *\.samples_lost +\(/d' \
		tests/unit/acquisition_tb.sv > $(CHECKS)/selftest/acquisition_tb_released.sv
	@grep -q "test_mode" $(CHECKS)/selftest/acquisition_tb_released.sv || { echo "the bench copy has no test_mode"; exit 1; }
	@! grep -q "samples_lost" $(CHECKS)/selftest/acquisition_tb_released.sv || { echo "the bench copy still drives samples_lost"; exit 1; }
	@sed -e 's|^rtl/|$(BIN_PHASE_RELEASED)/rtl/|' -e 's|^tests/unit/acquisition_tb.sv$$|$(CHECKS)/selftest/acquisition_tb_released.sv|' \
		tests/unit/acquisition.f > $(CHECKS)/selftest/acquisition_released.f
	@if $(call unit_bench,acquisition.quadrant on release 1.1.1,$(CHECKS)/selftest/released_quadrant.log,acquisition_tb,$(CHECKS)/selftest/acquisition_released.f,+test=quadrant +seed=1 +bins=$(CORR_BINS)) \
		> $(CHECKS)/selftest/released_quadrant.txt 2>&1; then echo "the unit benches passed release 1.1.1's tracking phasor"; exit 1; fi
	@grep -F -m1 -f tests/cases/released_tracking_phasor.expect $(CHECKS)/selftest/released_quadrant.log \
		|| { echo "the unit benches failed release 1.1.1 for another reason:"; cat $(CHECKS)/selftest/released_quadrant.txt; exit 1; }
	@echo "the unit benches reject release 1.1.1's phasor on tracking's first symbol"
	sed -E "s/^( *assign in_step = ).*;/\11'b1;/" rtl/tdmr_adc_fifo.sv > $(CHECKS)/selftest/tdmr_adc_fifo.sv
	@! cmp -s rtl/tdmr_adc_fifo.sv $(CHECKS)/selftest/tdmr_adc_fifo.sv || { echo "the fault was not made"; exit 1; }
	@sed 's|^rtl/tdmr_adc_fifo.sv$$|$(CHECKS)/selftest/tdmr_adc_fifo.sv|' tests/unit/tdmr_adc_fifo_tb.f > $(CHECKS)/selftest/adc_fifo.f
	@grep -q "^$(CHECKS)/selftest/tdmr_adc_fifo.sv$$" $(CHECKS)/selftest/adc_fifo.f || { echo "the file list kept the good FIFO"; exit 1; }
	@if $(call unit_bench,adc_fifo.default without the count check,$(CHECKS)/selftest/unchecked_count.log,tdmr_adc_fifo_tb,$(CHECKS)/selftest/adc_fifo.f,) \
		> $(CHECKS)/selftest/unchecked_count.txt 2>&1; then echo "the unit benches passed a FIFO without its count check"; exit 1; fi
	@grep -F -m1 -f tests/cases/unchecked_count.expect $(CHECKS)/selftest/unchecked_count.log \
		|| { echo "the unit benches failed the FIFO without its count check for another reason:"; cat $(CHECKS)/selftest/unchecked_count.txt; exit 1; }
	@echo "the unit benches reject a FIFO that passes every word after a gap"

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

# The longer measurement behind the specification's figures: eight runs of 25
# million symbols seeded at the signal (zero and three bins of offset), the
# rails at 100 and 150 LSB, and 2,400 pull-ins from one bin off, each slip
# listed with its distance from the lock. About 15 minutes with -j8.
SLIP_LONG_CASES := $(foreach n,1 2 3 4 5 6 7 8,long_$(n)) rail_100 rail_150 \
	pull_above pull_below pull_above_three pull_below_three
$(foreach n,1 3 5 7,$(eval slip_long_$(n) := +seed=1$(n) +offset=0 +symbols=25000000))
$(foreach n,2 4 6 8,$(eval slip_long_$(n) := +seed=1$(n) +offset=16383 +symbols=25000000))
slip_rail_100 := +seed=21 +offset=0 +rail=100 +symbols=25000000
slip_rail_150 := +seed=22 +offset=0 +rail=150 +symbols=25000000
slip_pull_above := +seed=31 +offset=0 +seed_error=5461 +trials=1000 +symbols=50000 +verbose
slip_pull_below := +seed=32 +offset=0 +seed_error=-5461 +trials=1000 +symbols=50000 +verbose
slip_pull_above_three := +seed=33 +offset=16383 +seed_error=5461 +trials=200 +symbols=50000 +verbose
slip_pull_below_three := +seed=34 +offset=16383 +seed_error=-5461 +trials=200 +symbols=50000 +verbose

.PHONY: measure-slips-long slip-summary-selftest
# The summary rejects a log with a line the bench does not write
# (tests/cases/slip_log_unparsed.log, written for this test: its fifth line)
slip-summary-selftest:
	@mkdir -p build
	@if $(PYTHON) scripts/slip_summary.py tests/cases/slip_log_unparsed.log > $(SLIPS)-selftest.txt 2>&1; then \
		echo "the slip summary passed a bad log"; exit 1; fi
	@grep -F -f tests/cases/slip_log_unparsed.expect $(SLIPS)-selftest.txt
	@echo "the slip summary rejects an unparsed line"

measure-slips-long: $(foreach case,$(SLIP_LONG_CASES),$(SLIPS)/$(case).figures) scripts/slip_summary.py
	$(PYTHON) scripts/slip_summary.py $(foreach n,1 2 3 4 5 6 7 8,$(SLIPS)/long_$(n).log) > $(SLIPS)/long_summary.txt
	$(PYTHON) scripts/slip_summary.py $(SLIPS)/rail_100.log $(SLIPS)/rail_150.log > $(SLIPS)/rails_summary.txt
	sed 's/^seeded at the signal/rails of 100 and 150 LSB/' $(SLIPS)/rails_summary.txt >> $(SLIPS)/long_summary.txt
	$(PYTHON) scripts/slip_summary.py $(foreach case,above below above_three below_three,$(SLIPS)/pull_$(case).log) >> $(SLIPS)/long_summary.txt
	@cat $(SLIPS)/long_summary.txt

$(SLIPS)/%.figures: FORCE
	@mkdir -p $(SLIPS)
	$(PYTHON) scripts/run_bench.py --name "carrier slips, $*" --timeout 7200 --log $(SLIPS)/$*.log \
		-- $(call simulate,carrier_slips_tb,tests/unit/carrier_slips.f,$(SLIP_GAINS) $(slip_$*))
	@grep -E '^(setup|pull-in|lock share|slips|phase check):|^target ' $(SLIPS)/$*.log > $@

# Directed test of the bins' phase, in searches and in tracking
# The bench reads the correlator's registers by name, so it stands beside the
# sign-off bench, and takes the configuration's bin count N from
# TDMR_CORR_BINS. Each target runs it twice: the whole scenario at P = 13,
# whose 42-cycle gap case ends searches at best bins 11 - N to 15, and at
# P = 96 only until every entry of every bank of every bin has been read by 16
# compared metrics, since at P = 13 the metrics read entries 0 to 3 alone.
# bin-phase-released must see it fail on release 1.1.1 with every line of
# tests/cases/bin_phase_released.expect in the log. That release had two bins,
# so the target runs with CONFIG=tdmr alone.
BIN_PHASE := $(BUILD)/bin-phase
BIN_PHASE_BENCH := model/tdmr_model_pkg.sv tb/tdmr_tb_pkg.sv tb/tdmr_tb_source.sv tb/tdmr_tb_ahb.sv tests/bins/tdmr_bins_model_pkg.sv tests/bins/bin_phase_tb.sv
# The clock gate's own model comes after the cell models and replaces the kit's.
BIN_PHASE_GATES = $(SRAM_MODELS) $(CELL_MODELS) $(CLOCK_GATE_MODEL)
BIN_PHASE_ENTRIES := +preamble_length=96 +scenario=entries
BIN_PHASE_EXPECT := tests/cases/bin_phase_released.expect
NETLIST_UNDER_TEST ?= $(BUILD)/final/tdmr.v

# Release 1.1.1's RTL is release 1.1's with the ECO's patch, both taken from
# the commit that signed it off.
RELEASE_1_1_1 := 17d7e90
BIN_PHASE_RELEASED := $(BIN_PHASE)/release-1.1.1

# Bench on RTL: name, file list, log, plusargs
bin_phase_rtl_bench = $(PYTHON) scripts/run_bench.py --name "$(1)" --log $(3) \
	-- $(call simulate,bin_phase_tb,$(2),$(4),FUNCTIONAL)
# Bench on a netlist: name, file list, log, netlist, plusargs
bin_phase_netlist_bench = $(PYTHON) scripts/run_bench.py --name "$(1)" --require $(4) --timeout 3600 --log $(3) \
	-- $(call simulate_gates,bin_phase_tb,$(2),$(5),FUNCTIONAL NETLIST)
# Every line of the expect file, a regular expression, in a log: log, what failed
bin_phase_expected = while IFS= read -r line; do grep -qE "$$line" $(1) \
	|| { echo "the bins' phase test failed $(2) for another reason, no line with: $$line"; tail -20 $(1); exit 1; }; done \
	< $(BIN_PHASE_EXPECT)
# A netlist that is not there stops the target: netlist
bin_phase_netlist_present = test -f $(1) || { echo "missing netlist $(1): the layout must be built first"; exit 1; }

.PHONY: bin-phase-rtl bin-phase-rtl-p13 bin-phase-rtl-p96 bin-phase-netlist bin-phase-netlist-p13 bin-phase-netlist-p96 \
	bin-phase-released

bin-phase-rtl: bin-phase-rtl-p13 bin-phase-rtl-p96
bin-phase-netlist: bin-phase-netlist-p13 bin-phase-netlist-p96

$(BIN_PHASE)/rtl.f: $(KIT)/.done FORCE
	@mkdir -p $(BIN_PHASE)
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(RTL_SOURCES) $(BIN_PHASE_BENCH) > $@

bin-phase-rtl-p13: $(BIN_PHASE)/rtl.f
	$(call bin_phase_rtl_bench,bins' phase on the RTL at P = 13,$<,$(BIN_PHASE)/rtl-p13.log)

bin-phase-rtl-p96: $(BIN_PHASE)/rtl.f
	$(call bin_phase_rtl_bench,bins' entries on the RTL at P = 96,$<,$(BIN_PHASE)/rtl-p96.log,$(BIN_PHASE_ENTRIES))

$(BIN_PHASE)/netlist.f: $(KIT)/.done FORCE
	@$(call bin_phase_netlist_present,$(NETLIST_UNDER_TEST))
	@mkdir -p $(BIN_PHASE)
	@printf '%s\n' $(BIN_PHASE_GATES) $(NETLIST_UNDER_TEST) $(BIN_PHASE_BENCH) > $@

bin-phase-netlist-p13: $(BIN_PHASE)/netlist.f
	$(call bin_phase_netlist_bench,bins' phase on $(NETLIST_UNDER_TEST) at P = 13,$<,$(BIN_PHASE)/netlist-p13.log,$(NETLIST_UNDER_TEST))

bin-phase-netlist-p96: $(BIN_PHASE)/netlist.f
	$(call bin_phase_netlist_bench,bins' entries on $(NETLIST_UNDER_TEST) at P = 96,$<,$(BIN_PHASE)/netlist-p96.log,$(NETLIST_UNDER_TEST),$(BIN_PHASE_ENTRIES))

$(BIN_PHASE_RELEASED)/files.f:
	git cat-file -e $(RELEASE_1_1_1)^{commit} || { echo "release 1.1.1's commit $(RELEASE_1_1_1) is not in this clone"; exit 1; }
	rm -rf $(BIN_PHASE_RELEASED) && mkdir -p $(BIN_PHASE_RELEASED)
	git archive $(RELEASE_1_1_1) rtl eco/rtl.patch | tar -x -C $(BIN_PHASE_RELEASED)
	patch -d $(BIN_PHASE_RELEASED) -p1 --quiet --no-backup-if-mismatch < $(BIN_PHASE_RELEASED)/eco/rtl.patch
	sed 's|^rtl/|$(BIN_PHASE_RELEASED)/rtl/|' $(BIN_PHASE_RELEASED)/rtl/files.f > $@.tmp
	mv $@.tmp $@

ifeq ($(CONFIG),tdmr)
bin-phase-released: $(KIT)/.done $(BIN_PHASE_RELEASED)/files.f
	@printf '%s\n' $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $$($(PYTHON) flow/file_list.py $(BIN_PHASE_RELEASED)/files.f) \
		$(BIN_PHASE_BENCH) > $(BIN_PHASE)/released.f
	@if $(call bin_phase_rtl_bench,bins' phase on release 1.1.1's RTL,$(BIN_PHASE)/released.f,$(BIN_PHASE)/released.log) \
		> $(BIN_PHASE)/released.txt 2>&1; then echo "the bins' phase test passed release 1.1.1's RTL"; exit 1; fi
	@$(call bin_phase_expected,$(BIN_PHASE)/released.log,release 1.1.1's RTL)
	@echo "the bins' phase test fails release 1.1.1's RTL at tracking's first symbol and at every 42-cycle gap"
else
bin-phase-released:
	@echo "bin-phase-released runs release 1.1.1's two-bin RTL, so it takes CONFIG=tdmr, not CONFIG=$(CONFIG)"; exit 1
endif
