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
