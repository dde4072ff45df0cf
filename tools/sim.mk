# Simulator rules: unit testbenches in Poppy, with the kit's cell models for
# the clock gate. A unit test passes only when the simulator exits 0 and its
# last line starts with UNIT PASS.

POPPY ?= poppy
SIM_THREADS ?= 4
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
BUILD_DIR ?= $(PROJECT_ROOT)/build$(if $(filter-out release,$(OUTLINE)),/$(OUTLINE))
SIM_BUILD = $(BUILD_DIR)/unit
SIM_PACKAGES = $(PROJECT_ROOT)/rtl/nmpc_pkg.sv $(filter-out %/nmpc_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv))

$(SIM_BUILD)/%.f: $(PROJECT_ROOT)/tests/unit/%_tb.sv FORCE
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_KIT_MODELS) $(SIM_PACKAGES) \
	  $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $< > $@

unit-%: $(SIM_BUILD)/%.f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $< --top $*_tb --seed 1 --threads $(SIM_THREADS) > $(SIM_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -1 $(SIM_BUILD)/$*.log; \
	  test $$status -eq 0 && tail -1 $(SIM_BUILD)/$*.log | grep -q '^UNIT PASS' 

.PHONY: FORCE
FORCE:

# Four-state check of the whole block after reset
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_FILES = $(SIM_KIT_MODELS) $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

xprop:
	mkdir -p $(SIM_BUILD)
	cd $(PROJECT_ROOT) && printf '%s\n' $(XPROP_FILES) \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tests/xprop/xprop_tb.sv > $(SIM_BUILD)/xprop.f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(SIM_BUILD)/xprop.f --top xprop_tb -D FUNCTIONAL \
	  --threads $(SIM_THREADS) > $(SIM_BUILD)/xprop.log 2>&1; status=$$?; tail -1 $(SIM_BUILD)/xprop.log; \
	  test $$status -eq 0 && grep -q '^XPROP PASS' $(SIM_BUILD)/xprop.log

# Scan shift through every chain of the routed netlist, with the chain
# lengths that the stitching step reported
SCAN_NETLIST = $(FLOW_RESULTS)/6_eco.v
SCAN_LOG = $(FLOW_LOGS)/3_3_place_gp.log

scan-shift: $(FLOW_RESULTS)/6_eco.v
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(XPROP_FILES) $(SCAN_NETLIST) $(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv > $(SIM_BUILD)/scan.f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(SIM_BUILD)/scan.f --top scan_shift_tb -D FUNCTIONAL -nospecify \
	  --threads $(SIM_THREADS) $$(awk '/^scan chain with spares/ {sub(":", "", $$6); n = ($$5 == "clk_fabric") ? 16 : $$6; \
	  printf "+length%d=%d ", n, $$7}' $(SCAN_LOG)) > $(SIM_BUILD)/scan.log 2>&1; status=$$?; \
	  tail -1 $(SIM_BUILD)/scan.log; test $$status -eq 0 && grep -q '^SCAN PASS' $(SIM_BUILD)/scan.log

# The packet path from random two-state start values, several seeds
PORT_SEEDS = 1 2 3 4

unit-port-random: $(SIM_BUILD)/port.f
	cd $(PROJECT_ROOT) && for seed in $(PORT_SEEDS); do \
	  $(POPPY) sim -f $< --top port_tb --seed $$seed --two-state=random:$$seed --two-state-module port_unit \
	    --threads $(SIM_THREADS) > $(SIM_BUILD)/port_random_$$seed.log 2>&1 || exit 1; \
	  tail -1 $(SIM_BUILD)/port_random_$$seed.log | grep -q '^UNIT PASS' || exit 1; done; echo "UNIT PASS random starts"

# Command trace of the sustained workload, RTL against the routed netlist,
# compared cycle by cycle
TRACE_BUILD = $(BUILD_DIR)/trace
TRACE_NETLIST ?= $(FLOW_RESULTS)/6_eco.v
TRACE_COMPARE ?= $(PROJECT_ROOT)/scripts/compare_trace.py
BENCH_FILES = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RTL_FILE_LIST = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

cmd-trace: $(TRACE_NETLIST)
	mkdir -p $(TRACE_BUILD)
	rm -f $(TRACE_BUILD)/rtl.trace $(TRACE_BUILD)/netlist.trace
	cd $(PROJECT_ROOT) && printf '%s\n' $(XPROP_FILES) $(RTL_FILE_LIST) $(BENCH_FILES) \
	  tests/trace/cmd_trace.sv > $(TRACE_BUILD)/rtl.f
	cd $(PROJECT_ROOT) && printf '%s\n' $(XPROP_FILES) $(TRACE_NETLIST) $(BENCH_FILES) \
	  tests/trace/cmd_trace.sv > $(TRACE_BUILD)/netlist.f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(TRACE_BUILD)/rtl.f --top palila_tb --seed 1 --threads $(SIM_THREADS) \
	  +test=workload +trace=$(TRACE_BUILD)/rtl.trace > $(TRACE_BUILD)/rtl.log 2>&1 || (tail -5 $(TRACE_BUILD)/rtl.log; exit 1)
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(TRACE_BUILD)/netlist.f --top palila_tb --seed 1 -D FUNCTIONAL -nospecify \
	  --threads $(SIM_THREADS) +test=workload +trace=$(TRACE_BUILD)/netlist.trace > $(TRACE_BUILD)/netlist.log 2>&1 \
	  || (tail -5 $(TRACE_BUILD)/netlist.log; exit 1)
	$(PYTHON) $(TRACE_COMPARE) $(TRACE_BUILD)/rtl.trace $(TRACE_BUILD)/netlist.trace

# Command trace of another bench run, on the RTL or on a netlist. Each run must
# also pass its bench checks, so that no trace of a failed run is compared.
TRACE_RUN = workload_flagged
TRACE_RUN_FILE = $(TRACE_BUILD)/$(1)_$(TRACE_RUN)

.PHONY: cmd-trace-rtl-run cmd-trace-netlist-run

cmd-trace-rtl-run:
	mkdir -p $(TRACE_BUILD)
	rm -f $(call TRACE_RUN_FILE,rtl).trace
	cd $(PROJECT_ROOT) && printf '%s\n' $(XPROP_FILES) $(RTL_FILE_LIST) $(BENCH_FILES) \
	  tests/trace/cmd_trace.sv > $(call TRACE_RUN_FILE,rtl).f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(call TRACE_RUN_FILE,rtl).f --top palila_tb --seed 1 --threads $(SIM_THREADS) \
	  +test=$(TRACE_RUN) +trace=$(call TRACE_RUN_FILE,rtl).trace > $(call TRACE_RUN_FILE,rtl).log 2>&1; status=$$?; \
	  tail -1 $(call TRACE_RUN_FILE,rtl).log; test $$status -eq 0 && tail -1 $(call TRACE_RUN_FILE,rtl).log | grep -q '^BENCH PASS'

cmd-trace-netlist-run: $(TRACE_NETLIST)
	mkdir -p $(TRACE_BUILD)
	rm -f $(call TRACE_RUN_FILE,netlist).trace
	cd $(PROJECT_ROOT) && printf '%s\n' $(XPROP_FILES) $(TRACE_NETLIST) $(BENCH_FILES) \
	  tests/trace/cmd_trace.sv > $(call TRACE_RUN_FILE,netlist).f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(call TRACE_RUN_FILE,netlist).f --top palila_tb --seed 1 -D FUNCTIONAL -nospecify \
	  --threads $(SIM_THREADS) +test=$(TRACE_RUN) +trace=$(call TRACE_RUN_FILE,netlist).trace \
	  > $(call TRACE_RUN_FILE,netlist).log 2>&1; status=$$?; \
	  tail -1 $(call TRACE_RUN_FILE,netlist).log; test $$status -eq 0 && tail -1 $(call TRACE_RUN_FILE,netlist).log | grep -q '^BENCH PASS'

# Release 1.1's command traces, the reference that the RTL and every netlist
# must match cycle for cycle: both trees of that release (the base, and the
# copy with the patches of eco/) on the sustained and the flagged workloads.
# The files under tests/trace/release_1_1 are written by this rule from the
# release's commit, so that a checkout without history can still read them.
TRACE_REFERENCE_COMMIT = eb10a36
TRACE_REFERENCE_DIR = $(PROJECT_ROOT)/tests/trace/release_1_1
TRACE_REFERENCE_BUILD = $(PROJECT_ROOT)/build/trace_reference
TRACE_REFERENCE_RUNS = workload workload_flagged
TRACE_REFERENCE_TREE ?= base

.PHONY: trace-reference cmd-trace-release cmd-trace-release-rtl

trace-reference:
	rm -rf $(TRACE_REFERENCE_BUILD)
	mkdir -p $(TRACE_REFERENCE_BUILD)/base $(TRACE_REFERENCE_DIR)
	cd $(PROJECT_ROOT) && git archive $(TRACE_REFERENCE_COMMIT) | tar -x -C $(TRACE_REFERENCE_BUILD)/base
	cp -r $(TRACE_REFERENCE_BUILD)/base $(TRACE_REFERENCE_BUILD)/eco
	cd $(TRACE_REFERENCE_BUILD)/eco && for patch in eco/*.patch; do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(TRACE_REFERENCE_BUILD)/eco && $(PYTHON) model/gen_bench_vectors.py > vectors.log
	for tree in base eco; do for run in $(TRACE_REFERENCE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(TRACE_REFERENCE_BUILD)/$$tree/tools/sim.mk PROJECT_ROOT=$(TRACE_REFERENCE_BUILD)/$$tree \
	    PYTHON=$(PYTHON) TRACE_BUILD=$(TRACE_REFERENCE_BUILD)/$$tree/trace TRACE_RUN=$$run cmd-trace-rtl-run || exit 1; \
	  xz -9 -c $(TRACE_REFERENCE_BUILD)/$$tree/trace/rtl_$$run.trace > $(TRACE_REFERENCE_DIR)/$${tree}_$$run.trace.xz; \
	done; done

# The RTL and the routed netlist on both workloads against release 1.1's traces
cmd-trace-release: $(TRACE_NETLIST)
	for run in $(TRACE_REFERENCE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(PROJECT_ROOT) PYTHON=$(PYTHON) \
	    TRACE_BUILD=$(TRACE_BUILD)/release TRACE_NETLIST=$(TRACE_NETLIST) TRACE_RUN=$$run \
	    cmd-trace-rtl-run cmd-trace-netlist-run || exit 1; \
	  for source in rtl netlist; do \
	    $(PYTHON) $(TRACE_COMPARE) --names "release 1.1 RTL,$$source" \
	      $(TRACE_REFERENCE_DIR)/$(TRACE_REFERENCE_TREE)_$$run.trace.xz $(TRACE_BUILD)/release/$${source}_$$run.trace || exit 1; \
	  done; \
	done

# The same for the RTL alone, while no netlist of it is built
cmd-trace-release-rtl:
	for run in $(TRACE_REFERENCE_RUNS); do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(PROJECT_ROOT) PYTHON=$(PYTHON) \
	    TRACE_BUILD=$(TRACE_BUILD)/release TRACE_RUN=$$run cmd-trace-rtl-run || exit 1; \
	  $(PYTHON) $(TRACE_COMPARE) --names "release 1.1 RTL,RTL" \
	    $(TRACE_REFERENCE_DIR)/$(TRACE_REFERENCE_TREE)_$$run.trace.xz $(TRACE_BUILD)/release/rtl_$$run.trace || exit 1; \
	done
