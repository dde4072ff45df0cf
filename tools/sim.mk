# Simulator rules: unit testbenches in Poppy, with the kit's cell models for
# the clock gate. A unit test passes only when the simulator exits 0 and its
# last line starts with UNIT PASS.

POPPY ?= poppy
SIM_THREADS ?= 4
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_KIT_MODELS = $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
SIM_BUILD = $(PROJECT_ROOT)/build/unit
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
TRACE_BUILD = $(PROJECT_ROOT)/build/trace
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
