# Synthesis with gatesyn and the layout stages on laypnr

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
# Each outline builds in a folder of its own
export OUTLINE ?= release
BUILD_DIR ?= $(PROJECT_ROOT)/build$(if $(filter-out release,$(OUTLINE)),/$(OUTLINE))
FLOW_BUILD ?= $(BUILD_DIR)/flow
BASE_DESIGN = palila_nmpc$(subst _release,,_$(OUTLINE))
ECO_DESIGN = $(BASE_DESIGN)_eco
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/palila_nmpc/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/palila_nmpc/base
FLOW_CONFIG = $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/outline_$(OUTLINE).mk
RTL_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# laypnr's tree builder takes a bound on skew, which only the full argument
# list can pass. The leaf size and span repeat those of the flow settings.
CTS_LEAF_SIZE = $(shell sed -n 's/^export CTS_CLUSTER_SIZE = //p' $(PROJECT_ROOT)/flow/config.mk)
CTS_LEAF_SPAN = $(shell sed -n 's/^export CTS_CLUSTER_DIAMETER = //p' $(PROJECT_ROOT)/flow/config.mk)
FLOW_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_LEAF_SIZE) \
  -sink_clustering_max_diameter $(CTS_LEAF_SPAN) -max_skew 0.3

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr CTS_ARGS="$(FLOW_CTS_ARGS)"

# Stage stamps
# A stage reruns when the stage before it or its own stamp is newer than its
# result. The stamp holds the hashes of the checked-in files that the stage
# reads and the settings that reach it, and it is rewritten only when that text
# changes, so the dates of a fresh checkout do not matter. The stamp is written
# while make expands its recipe, so make -n and make -q bring the stamps up to
# date as well and then list only the stages.
STAMP_DIR = $(FLOW_BUILD)/stamps
SYNTH_SETTINGS = GATESYN FLOW_THREADS FLOW_HOME PDK_ROOT
FLOW_SETTINGS = LAYPNR FLOW_THREADS FLOW_HOME PDK_ROOT

.PHONY: FORCE
FORCE:

checkout_path = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
shell_quote = '$(subst ','\'',$(1))'
stamp_text = $(if $(1),sha256sum $(call checkout_path,$(1)) &&) \
  $(foreach name,$(2),echo $(call shell_quote,$(name) = $(subst $(PROJECT_ROOT)/,,$($(name)))) &&) true
update_stamp = $(shell mkdir -p $(STAMP_DIR) && cd $(PROJECT_ROOT) && { $(call stamp_text,$(2),$(3)); } > $(1).new && \
  if cmp -s $(1) $(1).new; then rm $(1).new; else echo "$(notdir $(1)): new inputs" >&2; mv $(1).new $(1); fi)$(if \
  $(filter 0,$(.SHELLSTATUS)),,$(error $(notdir $(1)): the inputs of the stage cannot be hashed))

# Stamp of one stage: name, checked-in files, names of the settings
define stage_stamp
$(STAMP_DIR)/$(1).stamp: FORCE
	+$$(call update_stamp,$$@,$(2),$(3))
endef

FLOOR_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,floorplan.tcl macros.tcl pins.tcl \
  scan_swap.tcl tracks.tcl routing_layers.tcl rows.tcl pdn.tcl)

.PHONY: synth floorplan place cts route final floorplan-def placed-def final-def

# Synthesis
# The netlist goes straight to the flow's results, and the flow's copy of the
# constraints sources the project's file, whose siblings it reads.
CONSTRAINT_FILES = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)

$(eval $(call stage_stamp,synthesis,$(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(CONSTRAINT_FILES),$(SYNTH_SETTINGS)))

$(FLOW_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/synthesis.stamp
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cd $(PROJECT_ROOT) && \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	SYNTH_DIR=$(FLOW_RESULTS) SYNTH_THREADS=$(FLOW_THREADS) DESIGN_NAME=palila_nmpc \
	SYNTH_SDC=constraints/implement.sdc RTL_FILES="$(RTL_FILES)" \
	$(GATESYN) tools/synth.tcl > $(FLOW_LOGS)/1_2_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_2_synth.log; exit 1)
	echo "source $(PROJECT_ROOT)/constraints/implement.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc

# The source line is written again because a kept build folder may have been
# synthesized from another checkout.
$(eval $(call stage_stamp,synth_odb,$(FLOW_CONFIG) $(CONSTRAINT_FILES),$(FLOW_SETTINGS)))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(STAMP_DIR)/synth_odb.stamp
	echo "source $(PROJECT_ROOT)/constraints/implement.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

# Layout stages
# Every stage reads the flow settings. The tree builder also reads the
# constraints in place.
$(eval $(call stage_stamp,floorplan,$(FLOW_CONFIG) $(FLOOR_SCRIPTS),$(FLOW_SETTINGS)))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMP_DIR)/floorplan.stamp
	$(ORFS) do-floorplan

PLACE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,placement_guides.tcl scan_stitch.tcl t0_write_guide.tcl after_global_place.tcl \
  spare_cells.tcl spare_grid.tcl bound_spares.tcl)

$(eval $(call stage_stamp,place,$(FLOW_CONFIG) $(PLACE_SCRIPTS),$(FLOW_SETTINGS) SPARE_PROVISION))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMP_DIR)/place.stamp
	$(ORFS) do-place

CTS_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,clock_tree.tcl spare_clock.tcl wire_rc.tcl)

$(eval $(call stage_stamp,cts,$(FLOW_CONFIG) $(CTS_SCRIPTS) $(CONSTRAINT_FILES),$(FLOW_SETTINGS) FLOW_CTS_ARGS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/cts.stamp
	$(ORFS) do-cts

$(eval $(call stage_stamp,route,$(FLOW_CONFIG) $(PROJECT_ROOT)/flow/wire_rc.tcl,$(FLOW_SETTINGS)))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMP_DIR)/route.stamp
	$(ORFS) do-route

$(eval $(call stage_stamp,final,$(FLOW_CONFIG),$(FLOW_SETTINGS)))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/final.stamp
	$(ORFS) do-final
	$(ORFS) do-gds

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# DEFs for sign-off and the floorplan check
$(eval $(call stage_stamp,def,$(PROJECT_ROOT)/flow/write_def.tcl,LAYPNR))

$(FLOW_BUILD)/palila_nmpc.floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb $(STAMP_DIR)/def.stamp
	DEF_SOURCE=$< DEF_TARGET=$@ $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_BUILD)/floorplan_def.log 2>&1

$(FLOW_BUILD)/palila_nmpc.placed.def: $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/def.stamp
	DEF_SOURCE=$< DEF_TARGET=$@ $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_BUILD)/placed_def.log 2>&1

$(FLOW_BUILD)/palila_nmpc.final.def: $(FLOW_RESULTS)/6_final.odb $(STAMP_DIR)/def.stamp
	DEF_SOURCE=$< DEF_TARGET=$@ $(LAYPNR) -exit $(PROJECT_ROOT)/flow/write_def.tcl > $(FLOW_BUILD)/final_def.log 2>&1

floorplan-def: $(FLOW_BUILD)/palila_nmpc.floorplan.def
placed-def: $(FLOW_BUILD)/palila_nmpc.placed.def
final-def: $(FLOW_BUILD)/palila_nmpc.final.def

# Timing ECO on the routed layout, the last layout stage before the hand-off views
FLOW_ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/palila_nmpc/eco
FLOW_ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/palila_nmpc/eco
ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,eco_timing.tcl clock_eco.tcl extract_signoff.tcl wire_rc.tcl routing_layers.tcl)
outline_setting = $(shell sed -n 's/^export $(1) = //p' $(PROJECT_ROOT)/flow/outline_$(OUTLINE).mk)
ECO_EARLY_GATES = $(call outline_setting,EARLY_GATES)
ECO_LEAF_DRIVES = $(call outline_setting,EARLY_LEAF_DRIVES)

.PHONY: eco

$(eval $(call stage_stamp,eco_timing,$(ECO_SCRIPTS),$(FLOW_SETTINGS) ECO_EARLY_GATES ECO_LEAF_DRIVES))

$(FLOW_RESULTS)/6_eco.odb $(FLOW_RESULTS)/6_eco.v $(FLOW_BUILD)/palila_nmpc.eco.def &: $(FLOW_RESULTS)/6_final.odb \
    $(STAMP_DIR)/eco_timing.stamp
	ECO_SOURCE=$< ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_DB=$(FLOW_RESULTS)/6_eco.odb ECO_NETLIST=$(FLOW_RESULTS)/6_eco.v \
	  ECO_DEF=$(FLOW_BUILD)/palila_nmpc.eco.def EARLY_GATES="$(ECO_EARLY_GATES)" EARLY_LEAF_DRIVES="$(ECO_LEAF_DRIVES)" \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/eco_timing.tcl > $(FLOW_LOGS)/6_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_eco.log; exit 1)
	grep '^ECO cells' $(FLOW_LOGS)/6_eco.log

# The flow's GDS step reads 6_final.def of its own variant, so the ECO's DEF is
# merged in a variant named eco, at the depth that the layout view's relative
# LEF paths expect.
$(eval $(call stage_stamp,eco_gds,$(FLOW_CONFIG),$(FLOW_SETTINGS)))

$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_BUILD)/palila_nmpc.eco.def $(STAMP_DIR)/eco_gds.stamp
	mkdir -p $(FLOW_ECO_RESULTS) $(FLOW_ECO_LOGS)
	cp $< $(FLOW_ECO_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco do-gds

eco: $(FLOW_ECO_RESULTS)/6_final.gds


# Insertion delay and skew of clk_core at every flop and SRAM clock pin
clock-insertion: $(FLOW_RESULTS)/6_eco.odb
	STAGE_DB=$< STAGE_SDC=$(FLOW_RESULTS)/6_final.sdc $(LAYPNR) -exit -threads $(FLOW_THREADS) \
	  $(PROJECT_ROOT)/flow/clock_insertion.tcl > $(FLOW_LOGS)/clock_insertion.log 2>&1; \
	  tail -5 $(FLOW_LOGS)/clock_insertion.log; grep -q '^CLOCK PASS' $(FLOW_LOGS)/clock_insertion.log

# Feed points of the static IR-drop check, from the routed supply straps
ir-sources: final-def
	$(PYTHON) $(PROJECT_ROOT)/scripts/ir_sources.py --def $(FLOW_BUILD)/palila_nmpc.final.def \
	  --output $(PROJECT_ROOT)/signoff/$(BASE_DESIGN).power.toml

# Equivalence of the routed netlist with the RTL
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved build folder with every input in in/ below it.
EQCHECK ?= eqcheck
EQCHECK_NETLIST ?= $(FLOW_RESULTS)/6_eco.v
EQCHECK_WORK ?= $(FLOW_BUILD)/eqcheck
EQCHECK_THREADS ?= $(FLOW_THREADS)
EQCHECK_DIR = $(shell readlink -m $(EQCHECK_WORK))
DESIGN_FIELD = $(shell python3 -c 'import json; value = json.load(open("$(PROJECT_ROOT)/design.json"))["$(1)"]; \
  print(value if isinstance(value, str) else " ".join(value))')
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_OUTPUTS = scan_core_out|scan_fabric_out

.PHONY: equivalence

$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb ;

# The macro's own model is read only for its pins, since it stays a black box.
equivalence: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cd $(PROJECT_ROOT) && $(GATESYN) ref --top $(call DESIGN_FIELD,top) --threads $(EQCHECK_THREADS) \
	  --lib $(shell readlink -f $(STDCELL_SLOW_LIB)) \
	  $(foreach macro,$(call DESIGN_FIELD,macros),--blackbox $(macro)) \
	  $(foreach port,$(subst |, ,$(SCAN_OUTPUTS)),--remove-port $(port)) \
	  -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/in/reference.findings \
	  $(call DESIGN_FIELD,files) $(foreach macro,$(call DESIGN_FIELD,macros),$(SRAM_VERILOG_DIR)/$(macro).v) \
	  > $(EQCHECK_DIR)/reference.log 2>&1 || (tail -5 $(EQCHECK_DIR)/reference.log; exit 1)
	sed -E -e '/^module /,/\);/{/^ +($(SCAN_OUTPUTS)),$$/d}' \
	  -e 's/^ output (\[[0-9]+:[0-9]+\] )?($(SCAN_OUTPUTS));/ wire \1\2;/' $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(call DESIGN_FIELD,top)|' -e 's|@LIBERTY@|$(shell readlink -f $(STDCELL_SLOW_LIB))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' $(PROJECT_ROOT)/tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'diagnosis|Verdict' $(EQCHECK_DIR)/run.log || tail -5 $(EQCHECK_DIR)/run.log; exit $$status
