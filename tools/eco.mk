# Functional ECO of revision B: the patches of eco/ on a copy of the tree, the
# patched bench in Poppy, synthesis of the patched RTL and of the patch cone with
# gatesyn, the layout stage on laypnr, its GDS, its cell count and eqcheck

ECO_TREE ?= $(BUILD_DIR)/eco_tree
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_COPIED = rtl model tb tests constraints tools design.json
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_BASE_DEF ?= $(FLOW_BUILD)/palila_nmpc.eco.def
ECO_CELL_LIMIT = $(if $(filter placement,$(ECO_STYLE)),250,0)
FUNCTIONAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/palila_nmpc/functional
FUNCTIONAL_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/palila_nmpc/functional
FUNCTIONAL_DEF = $(FLOW_BUILD)/palila_nmpc.functional.def
ECO_RTL_FILES = $(ECO_TREE)/rtl/nmpc_pkg.sv $(filter-out %/nmpc_pkg.sv,$(wildcard $(ECO_TREE)/rtl/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(wildcard $(ECO_TREE)/rtl/*.sv))
ECO_TREE_FIELD = $(shell python3 -c 'import json; value = json.load(open("$(ECO_TREE)/design.json"))$(1); \
  print(value if isinstance(value, str) else " ".join(value))')
SYNTH_DONT_USE = $(foreach cell,sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2,--dont-use '$(cell)')

.PHONY: functional-eco functional-eco-tree functional-eco-bench functional-eco-base-fails \
  functional-eco-synth functional-eco-layout functional-eco-count functional-eco-eqcheck functional-eco-scan \
  functional-eco-clock functional-eco-trace

# Patched copy
# The bench vectors are written again by the patched model, and the copy's design
# description is also written with paths from the project's root, for sign-off.
# The copy takes whole folders, so its stamp covers every file in them.
ECO_COPIED_FILES = $(sort $(shell cd $(PROJECT_ROOT) && find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))

$(eval $(call stage_stamp,eco_tree,$(ECO_PATCHES) $(ECO_COPIED_FILES),PYTHON ECO_COPIED))

$(ECO_TREE)/.patched: $(STAMP_DIR)/eco_tree.stamp
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && $(PYTHON) model/gen_bench_vectors.py > vectors.log
	cd $(PROJECT_ROOT) && $(PYTHON) -c 'import json, os; \
	  tree = os.path.relpath("$(ECO_TREE)"); design = json.load(open(os.path.join(tree, "design.json"))); \
	  design["files"] = [os.path.join(tree, name) for name in design["files"]]; \
	  bench = design["bench"]; bench["files"] = [os.path.join(tree, name) for name in bench["files"]]; \
	  bench["data"] = [os.path.join(tree, name) for name in bench["data"]]; \
	  bench["plusargs"] = [args + " +vectors=" + os.path.join(tree, "tests/cases") for args in bench["plusargs"]]; \
	  design["model"] = os.path.join(tree, design["model"]); \
	  json.dump(design, open(os.path.join(tree, "design.eco.json"), "w"), indent=2)'
	touch $@

functional-eco-tree: $(ECO_TREE)/.patched

# Every run of the patched bench on the patched RTL
ECO_BENCH_FILES = $(XPROP_FILES) $(addprefix $(ECO_TREE)/,$(call ECO_TREE_FIELD,["files"]) \
  $(call ECO_TREE_FIELD,["bench"]["files"]))

functional-eco-bench: $(ECO_TREE)/.patched
	printf '%s\n' $(ECO_BENCH_FILES) > $(ECO_TREE)/bench.f
	cd $(ECO_TREE) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read args; do \
	    $(POPPY) sim -f bench.f --top palila_tb -D FUNCTIONAL --seed 1 --threads $(SIM_THREADS) $$args \
	      > bench_$$(echo $$args | tr -c 'a-z0-9_\n' '_').log 2>&1; status=$$?; \
	    echo "$$args: $$(tail -1 bench_$$(echo $$args | tr -c 'a-z0-9_\n' '_').log)"; \
	    test $$status -eq 0 && tail -1 bench_$$(echo $$args | tr -c 'a-z0-9_\n' '_').log | grep -q '^BENCH PASS' || exit 1; \
	  done

# The new run on the base RTL, which must fail
functional-eco-base-fails: $(ECO_TREE)/.patched
	printf '%s\n' $(XPROP_FILES) $(addprefix $(PROJECT_ROOT)/,$(call DESIGN_FIELD,files)) \
	  $(addprefix $(ECO_TREE)/,$(call ECO_TREE_FIELD,["bench"]["files"])) > $(ECO_TREE)/base_bench.f
	cd $(PROJECT_ROOT) && $(POPPY) sim -f $(ECO_TREE)/base_bench.f --top palila_tb -D FUNCTIONAL --seed 1 \
	  --threads $(SIM_THREADS) +test=halved_steering +vectors=$(ECO_TREE)/tests/cases > $(ECO_TREE)/base_halved_steering.log 2>&1; \
	  tail -1 $(ECO_TREE)/base_halved_steering.log; grep -q '^BENCH FAIL' $(ECO_TREE)/base_halved_steering.log \
	  && ! grep -q '^BENCH PASS' $(ECO_TREE)/base_halved_steering.log

# Synthesis of the patched RTL, for the proof and for sign-off
$(eval $(call stage_stamp,functional_synthesis,$(PROJECT_ROOT)/tools/synth.tcl,$(SYNTH_SETTINGS)))

$(FUNCTIONAL_RESULTS)/1_2_yosys.v: $(ECO_TREE)/.patched $(STAMP_DIR)/functional_synthesis.stamp
	mkdir -p $(FUNCTIONAL_RESULTS) $(FUNCTIONAL_LOGS)
	cd $(ECO_TREE) && \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	SYNTH_DIR=$(FUNCTIONAL_RESULTS) SYNTH_THREADS=$(FLOW_THREADS) DESIGN_NAME=palila_nmpc \
	SYNTH_SDC=constraints/implement.sdc RTL_FILES="$(ECO_RTL_FILES)" \
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl > $(FUNCTIONAL_LOGS)/1_2_synth.log 2>&1 || (tail -20 $(FUNCTIONAL_LOGS)/1_2_synth.log; exit 1)

functional-eco-synth: $(FUNCTIONAL_RESULTS)/1_2_yosys.v

# Patch cone: its timing budget from the base layout, then the cone alone
# Revision B is wired from the spare cells of a base laid out with
# SPARE_PROVISION = grid, by flow/eco_metal.tcl. ECO_STYLE = placement places it
# as in release 1.0, with new cells, by flow/eco_functional.tcl.
ECO_STYLE ?= metal
ECO_SCRIPT = $(if $(filter placement,$(ECO_STYLE)),eco_functional.tcl,eco_metal.tcl)
ECO_REGISTER_MARGIN = $(if $(filter placement,$(ECO_STYLE)),0,0.8)
RESET_BRANCH = $(shell sed -n 's/^export RESET_BRANCH = //p' $(PROJECT_ROOT)/flow/outline_$(OUTLINE).mk)
ECO_LAYOUT_ENV = ECO_SOURCE=$(ECO_BASE_RESULTS)/6_eco.odb ECO_SDC=$(ECO_BASE_RESULTS)/6_final.sdc \
  ECO_DB=$(FUNCTIONAL_RESULTS)/6_eco.odb RESET_BRANCH=$(RESET_BRANCH)
ECO_LAYOUT_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,eco_cone.tcl $(ECO_SCRIPT) extract_signoff.tcl wire_rc.tcl routing_layers.tcl)

$(eval $(call stage_stamp,cone_budget,$(ECO_LAYOUT_SCRIPTS),$(FLOW_SETTINGS) ECO_REGISTER_MARGIN))

$(FUNCTIONAL_RESULTS)/cone_budget.sdc: $(ECO_BASE_RESULTS)/6_eco.odb $(STAMP_DIR)/cone_budget.stamp
	mkdir -p $(FUNCTIONAL_RESULTS) $(FUNCTIONAL_LOGS)
	$(ECO_LAYOUT_ENV) ECO_BUDGET=$@ ECO_REGISTER_MARGIN=$(ECO_REGISTER_MARGIN) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/eco_cone.tcl \
	  > $(FUNCTIONAL_LOGS)/6_cone_budget.log 2>&1 || (tail -20 $(FUNCTIONAL_LOGS)/6_cone_budget.log; exit 1)

CONE_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CONE_SYNTH = $(GATESYN) --top qp_steer_bounds --lib $(CONE_LIB) \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --sdc $(FUNCTIONAL_RESULTS)/cone_budget.sdc --same-polarity --threads $(FLOW_THREADS) \
  -o $(FUNCTIONAL_RESULTS)/cone.v $(ECO_TREE)/rtl/nmpc_pkg.sv $(ECO_TREE)/rtl/qp_steer_bounds.sv

$(eval $(call stage_stamp,cone_synthesis,$(PROJECT_ROOT)/scripts/spare_fit.py,GATESYN FLOW_THREADS FLOW_HOME SYNTH_DONT_USE ECO_STYLE))

ifeq ($(ECO_STYLE),placement)
$(FUNCTIONAL_RESULTS)/cone.v: $(FUNCTIONAL_RESULTS)/cone_budget.sdc $(ECO_TREE)/.patched $(STAMP_DIR)/cone_synthesis.stamp
	$(CONE_SYNTH) $(SYNTH_DONT_USE) > $(FUNCTIONAL_LOGS)/6_cone_synth.log 2>&1 \
	  || (tail -20 $(FUNCTIONAL_LOGS)/6_cone_synth.log; exit 1)
	grep 'FLOW-040' $(FUNCTIONAL_LOGS)/6_cone_synth.log
else
# The cone maps onto the masters of the base's spare gates, the register that a
# spare scan flop takes, and tie cells, without which gatesyn refuses the library
# (MAP-001); the layout script rejects a cone that uses one. Where the cone asks
# more of a function than the spares hold, the function is barred and the cone
# synthesized again, four times at most.
$(FUNCTIONAL_RESULTS)/cone.v: $(FUNCTIONAL_RESULTS)/cone_budget.sdc $(ECO_TREE)/.patched $(ECO_BASE_DEF) \
    $(STAMP_DIR)/cone_synthesis.stamp
	allowed="$$($(PYTHON) $(PROJECT_ROOT)/scripts/spare_fit.py --masters --def $(ECO_BASE_DEF)) \
	  sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi" || exit 1; barred=""; \
	for attempt in 1 2 3 4; do \
	  dont=""; \
	  for cell in $$(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' $(CONE_LIB)); do \
	    case " $$allowed " in *" $$cell "*) case " $$barred " in *" $$cell "*) dont="$$dont --dont-use $$cell";; esac;; \
	      *) dont="$$dont --dont-use $$cell";; esac; \
	  done; \
	  $(CONE_SYNTH) $$dont > $(FUNCTIONAL_LOGS)/6_cone_synth.log 2>&1 \
	    || { tail -20 $(FUNCTIONAL_LOGS)/6_cone_synth.log; exit 1; }; \
	  grep 'FLOW-040' $(FUNCTIONAL_LOGS)/6_cone_synth.log; \
	  if $(PYTHON) $(PROJECT_ROOT)/scripts/spare_fit.py --cone $@ --def $(ECO_BASE_DEF) > $(FUNCTIONAL_LOGS)/6_cone_fit.log; \
	    then cat $(FUNCTIONAL_LOGS)/6_cone_fit.log; exit 0; fi; \
	  cat $(FUNCTIONAL_LOGS)/6_cone_fit.log; \
	  barred="$$barred $$(sed -n 's/^exclude: //p' $(FUNCTIONAL_LOGS)/6_cone_fit.log)"; \
	done; rm -f $@; exit 1
endif

# Layout stage on the base revision's routed layout
$(eval $(call stage_stamp,functional_layout,$(ECO_LAYOUT_SCRIPTS),$(FLOW_SETTINGS) ECO_STYLE RESET_BRANCH))

$(FUNCTIONAL_RESULTS)/6_eco.odb $(FUNCTIONAL_RESULTS)/6_eco.v $(FUNCTIONAL_DEF) &: $(FUNCTIONAL_RESULTS)/cone.v \
    $(ECO_BASE_RESULTS)/6_eco.odb $(STAMP_DIR)/functional_layout.stamp
	$(ECO_LAYOUT_ENV) ECO_CONE=$< ECO_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v ECO_DEF=$(FUNCTIONAL_DEF) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/$(ECO_SCRIPT) \
	  > $(FUNCTIONAL_LOGS)/6_eco.log 2>&1 || (tail -20 $(FUNCTIONAL_LOGS)/6_eco.log; exit 1)
	grep '^ECO cells' $(FUNCTIONAL_LOGS)/6_eco.log

# GDS in the flow variant functional, as for the timing ECO
$(eval $(call stage_stamp,functional_gds,$(FLOW_CONFIG),$(FLOW_SETTINGS)))

$(FUNCTIONAL_RESULTS)/6_final.gds: $(FUNCTIONAL_DEF) $(STAMP_DIR)/functional_gds.stamp
	cp $< $(FUNCTIONAL_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=functional do-gds

functional-eco-layout: $(FUNCTIONAL_RESULTS)/6_final.gds

functional-eco-count: $(FUNCTIONAL_DEF)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_cell_count.py --base $(ECO_BASE_DEF) --eco $(FUNCTIONAL_DEF) \
	  --limit $(ECO_CELL_LIMIT)

# Routed ECO netlist against the patched RTL, with the base proof's job and rules
functional-eco-eqcheck: $(FUNCTIONAL_RESULTS)/6_eco.v $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk PROJECT_ROOT=$(ECO_TREE) \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) EQCHECK_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v \
	  EQCHECK_WORK=$(FLOW_BUILD)/eqcheck_functional equivalence

# Scan shift through every chain of the ECO netlist, with the lengths that the ECO's
# layout stage traced
functional-eco-scan: $(FUNCTIONAL_RESULTS)/6_eco.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v \
	  SCAN_LOG=$(FUNCTIONAL_LOGS)/6_eco.log SIM_BUILD=$(ECO_TREE)/scan

# Insertion delay and skew at every flop and SRAM clock pin of the ECO layout
functional-eco-clock: $(FUNCTIONAL_RESULTS)/6_eco.odb
	STAGE_DB=$< STAGE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc $(LAYPNR) -exit -threads $(FLOW_THREADS) \
	  $(PROJECT_ROOT)/flow/clock_insertion.tcl > $(FUNCTIONAL_LOGS)/clock_insertion.log 2>&1; \
	  tail -5 $(FUNCTIONAL_LOGS)/clock_insertion.log; grep -q '^CLOCK PASS' $(FUNCTIONAL_LOGS)/clock_insertion.log

# Command trace of the sustained workload, patched RTL against the ECO netlist
functional-eco-trace: $(FUNCTIONAL_RESULTS)/6_eco.v $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(ECO_TREE) PYTHON=$(PYTHON) \
	  TRACE_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v TRACE_BUILD=$(ECO_TREE)/trace \
	  TRACE_COMPARE=$(PROJECT_ROOT)/scripts/compare_trace.py cmd-trace

functional-eco: functional-eco-bench functional-eco-base-fails functional-eco-synth functional-eco-layout \
  functional-eco-count functional-eco-eqcheck functional-eco-scan functional-eco-clock functional-eco-trace

.PHONY: functional-eco-trace-flagged functional-eco-trace-change

# Command trace of the flagged workload, patched RTL against the ECO netlist
ECO_TRACE_FLAGGED = $(ECO_TREE)/trace_flagged
ECO_TRACE_CHANGE = $(ECO_TREE)/trace_change

functional-eco-trace-flagged: $(FUNCTIONAL_RESULTS)/6_eco.v $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(ECO_TREE) PYTHON=$(PYTHON) \
	  TRACE_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v TRACE_BUILD=$(ECO_TRACE_FLAGGED) TRACE_RUN=workload_flagged \
	  cmd-trace-rtl-run cmd-trace-netlist-run
	$(PYTHON) $(PROJECT_ROOT)/scripts/compare_trace.py $(ECO_TRACE_FLAGGED)/rtl_workload_flagged.trace \
	  $(ECO_TRACE_FLAGGED)/netlist_workload_flagged.trace

# The flagged workload on the base RTL, with the base model's vectors, against the
# patched RTL. Step 2 is the first step with flag 0 set and its halved bound clips,
# so the traces must agree up to the second command and differ in its steering.
ECO_FIRST_CHANGE = 2

functional-eco-trace-change: $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(PROJECT_ROOT) PYTHON=$(PYTHON) \
	  TRACE_BUILD=$(ECO_TRACE_CHANGE)/base TRACE_RUN=workload_flagged cmd-trace-rtl-run
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(ECO_TREE) PYTHON=$(PYTHON) \
	  TRACE_BUILD=$(ECO_TRACE_CHANGE)/patched TRACE_RUN=workload_flagged cmd-trace-rtl-run
	$(PYTHON) $(PROJECT_ROOT)/scripts/compare_trace.py --first-change $(ECO_FIRST_CHANGE) --names "revision B,base" \
	  $(ECO_TRACE_CHANGE)/patched/rtl_workload_flagged.trace $(ECO_TRACE_CHANGE)/base/rtl_workload_flagged.trace

# Both checks of the flagged workload run with the other revision B checks
functional-eco: functional-eco-trace-flagged functional-eco-trace-change

# The patched RTL and revision B's routed netlist on both workloads against
# release 1.1's patched RTL
.PHONY: functional-eco-trace-release

functional-eco-trace-release: $(FUNCTIONAL_RESULTS)/6_eco.v $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/sim.mk PROJECT_ROOT=$(ECO_TREE) PYTHON=$(PYTHON) \
	  TRACE_NETLIST=$(FUNCTIONAL_RESULTS)/6_eco.v TRACE_BUILD=$(ECO_TREE)/trace_release TRACE_REFERENCE_TREE=eco \
	  TRACE_COMPARE=$(PROJECT_ROOT)/scripts/compare_trace.py cmd-trace-release

functional-eco: functional-eco-trace-release
