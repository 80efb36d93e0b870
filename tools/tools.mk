# Command lines of the synthesis, layout and equivalence tools

THREADS ?= 4

# synthesis: output folder, source list, kit folder, and optionally the release's record of its operators
# and a constraint file for that build alone
synthesize = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# layout step: script, log
layout = laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# layout step at a given thread count: script, log, threads
layout_threads = laypnr -threads $(3) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Constraint lines that matched nothing, from a layout log
constraints_matched = if grep -E "\[WARNING STA-(0351|0352|0363|0366|0367|0368|0369|0471)\]" $(1); then \
	echo "$(1): a constraint matches nothing"; exit 1; fi

# Unconstrained endpoints, from check_setup's verbose report. The spare flops'
# clock pins sit on tie nets, so they are the only unclocked register pins
# allowed.
endpoints_constrained = if grep -E "unconstrained endpoints" $(1) \
	|| awk '/unclocked register/ { listed = 1; next } /^Warning/ { listed = 0 } \
		listed && $$1 !~ /^spare_[^\/]*_flop\/CLK$$/ { print; bad = 1 } END { exit !bad }' $(1); then \
	echo "$(1): unconstrained endpoints"; exit 1; fi

# Equivalence of a netlist with the RTL: work folder, netlist, synthesis folder, kit folder,
# and optionally the reference's source list (else the synthesis folder's) and the job file
EQUIVALENCE_JOB = tools/eqcheck.yaml
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan outputs are
# taken off both sides and scan_en is held low.
prove_equivalence = work=$$(realpath -m $(1)); rm -rf $$work; mkdir -p $$work/inputs \
	&& cp $(4)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(4)/sram/lib/*_slow_1p08V_125C.lib $$work/inputs/ \
	&& cp -r $(3)/hints $$work/inputs/hints \
	&& gatesyn ref --top tdmr -D TDMR_CORR_BINS=$(TDMR_CORR_BINS) --lib $$work/inputs/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lib $$work/inputs/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
		--lib $$work/inputs/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
		--remove-port scan_out -o $$work/inputs/reference.v --findings $$work/reference.findings \
		$$(cat $(or $(5),$(3)/sources.txt)) > $$work/reference.log 2>&1 \
	&& $(PYTHON) scripts/netlist_without_ports.py $(2) $$work/inputs/netlist.v scan_out \
	&& cp $(or $(6),$(EQUIVALENCE_JOB)) $$work/job.yaml \
	&& cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $$work/eqcheck.log; exit $$status

# Every tool of this file on PATH
check_tools = for tool in gatesyn laypnr eqcheck; do \
	command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Simulator threads for the run and its build, pinned so that runs repeat
# alike and stay within their share of the machine
SIMULATION_THREADS ?= 4
simulation_threads = --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# Defines of every simulation: the configuration's bin count
SIM_DEFINES ?= TDMR_CORR_BINS=$(TDMR_CORR_BINS)

# Simulator, four-state: top, file list, plusargs, defines
simulate = poppy sim $(simulation_threads) --top $(1) -f $(2) $(addprefix -D,$(4) $(SIM_DEFINES)) $(3)

# Simulator on gate netlists, the cell models without their timing: top, file list, plusargs, defines
simulate_gates = poppy sim -nospecify $(simulation_threads) --top $(1) -f $(2) $(addprefix -D,$(4) $(SIM_DEFINES)) $(3)

# Synthesis of one unit alone: output folder, top, source list, kit folder, constraints
synthesize_unit = gatesyn --run-record $(1)/synth.record.json tools/synth_unit.tcl $(1) $(2) $(3) $(4) $(5) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
