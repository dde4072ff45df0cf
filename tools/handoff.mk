# Hand-off views, written by laypnr with flow/views.tcl

HANDOFF_BUILD ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
VIEW_SCRIPT = $(PROJECT_ROOT)/flow/views.tcl

# Revision B comes from the functional ECO's layout. Its files are set in
# tools/eco.mk or on the command line.
HANDOFF_ECO_DB ?=
HANDOFF_ECO_NETLIST ?=
HANDOFF_ECO_GDS ?=
HANDOFF_ECO_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints

.PHONY: handoff-eco

# Views of one revision: name, database, netlist, GDS, constraints folder
define handoff_views
$(HANDOFF_BUILD)/$(1)/palila_nmpc.gds: $(4)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/palila_nmpc.v: $(3)
	mkdir -p $$(@D)
	cp $$< $$@

# The timing models are written from the functional constraints without the
# input driving cell, which the model would otherwise count into every arc.
$(call stage_stamp,handoff_$(1)_model_sdc,$(5)/func.sdc $(5)/common.sdc,)

$(HANDOFF_BUILD)/$(1)/model_sdc/func.sdc: $(STAMP_DIR)/handoff_$(1)_model_sdc.stamp
	mkdir -p $$(@D)
	sed '/^ *set_driving_cell/d' $(5)/common.sdc > $$(@D)/common.sdc
	! grep -n set_driving_cell $$(@D)/common.sdc $(5)/func.sdc
	cp $(5)/func.sdc $$@

$(call stage_stamp,handoff_$(1)_models,$(VIEW_SCRIPT),$(FLOW_SETTINGS))

$(HANDOFF_BUILD)/$(1)/palila_nmpc_%.lib $(HANDOFF_BUILD)/$(1)/palila_nmpc_%.spef: $(2) $(HANDOFF_BUILD)/$(1)/model_sdc/func.sdc \
  $(STAMP_DIR)/handoff_$(1)_models.stamp
	mkdir -p $(HANDOFF_LOGS)/$(1)
	VIEW_CORNER=$$* VIEW_DB=$(2) VIEW_EXTRACT=1 VIEW_SPEF=$(HANDOFF_BUILD)/$(1)/palila_nmpc_$$*.spef \
	  VIEW_SDC=$(HANDOFF_BUILD)/$(1)/model_sdc/func.sdc VIEW_LIBERTY=$(HANDOFF_BUILD)/$(1)/palila_nmpc_$$*.lib \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(VIEW_SCRIPT) > $(HANDOFF_LOGS)/$(1)/$$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/$$*.log; exit 1)

# Each mode's constraints are written as the router reads them at the slow
# corner, so the port budgets' reference pins are resolved and the file needs
# none of the sources that the project's own constraints load.
$(call stage_stamp,handoff_$(1)_func,$(VIEW_SCRIPT) $(5)/func.sdc $(5)/common.sdc,$(FLOW_SETTINGS))

$(HANDOFF_BUILD)/$(1)/palila_nmpc_func.sdc $(HANDOFF_BUILD)/$(1)/palila_nmpc.lef &: $(2) \
  $(HANDOFF_BUILD)/$(1)/palila_nmpc_slow.spef $(STAMP_DIR)/handoff_$(1)_func.stamp
	mkdir -p $(HANDOFF_LOGS)/$(1)
	VIEW_CORNER=slow VIEW_DB=$(2) VIEW_SPEF=$(HANDOFF_BUILD)/$(1)/palila_nmpc_slow.spef VIEW_SDC=$(5)/func.sdc \
	  VIEW_SDC_OUT=$(HANDOFF_BUILD)/$(1)/palila_nmpc_func.sdc VIEW_LEF=$(HANDOFF_BUILD)/$(1)/palila_nmpc.lef \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(VIEW_SCRIPT) > $(HANDOFF_LOGS)/$(1)/func.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/func.log; exit 1)

$(call stage_stamp,handoff_$(1)_shift,$(VIEW_SCRIPT) $(5)/shift.sdc $(5)/common.sdc,$(FLOW_SETTINGS))

$(HANDOFF_BUILD)/$(1)/palila_nmpc_shift.sdc: $(2) $(HANDOFF_BUILD)/$(1)/palila_nmpc_slow.spef \
  $(STAMP_DIR)/handoff_$(1)_shift.stamp
	mkdir -p $(HANDOFF_LOGS)/$(1)
	VIEW_CORNER=slow VIEW_DB=$(2) VIEW_SPEF=$(HANDOFF_BUILD)/$(1)/palila_nmpc_slow.spef VIEW_SDC=$(5)/shift.sdc \
	  VIEW_SDC_OUT=$$@ $(LAYPNR) -exit -threads $(FLOW_THREADS) $(VIEW_SCRIPT) > $(HANDOFF_LOGS)/$(1)/shift.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/shift.log; exit 1)

.PHONY: handoff-views-$(1)

handoff-views-$(1): $(addprefix $(HANDOFF_BUILD)/$(1)/palila_nmpc,.gds .v .lef _slow.lib _fast.lib \
  _slow.spef _fast.spef _func.sdc _shift.sdc)
	ls -l $(HANDOFF_BUILD)/$(1)/palila_nmpc*
endef

# Base revision: the timing ECO's database, netlist and merged GDS
$(eval $(call handoff_views,$(BASE_DESIGN),$(FLOW_RESULTS)/6_eco.odb,$(FLOW_RESULTS)/6_eco.v,$(FLOW_ECO_RESULTS)/6_final.gds,$(PROJECT_ROOT)/constraints))

# Revision B
# The sub-make gets the files on its command line, so that they reach the rules
# wherever they are set.
$(eval $(call handoff_views,$(ECO_DESIGN),$(HANDOFF_ECO_DB),$(HANDOFF_ECO_NETLIST),$(HANDOFF_ECO_GDS),$(HANDOFF_ECO_CONSTRAINTS)))

handoff-eco:
	test -n "$(HANDOFF_ECO_DB)" -a -n "$(HANDOFF_ECO_NETLIST)" -a -n "$(HANDOFF_ECO_GDS)" \
	  || { echo "revision B needs HANDOFF_ECO_DB, HANDOFF_ECO_NETLIST and HANDOFF_ECO_GDS"; exit 1; }
	$(MAKE) handoff-views-$(ECO_DESIGN) HANDOFF_ECO_DB=$(HANDOFF_ECO_DB) HANDOFF_ECO_NETLIST=$(HANDOFF_ECO_NETLIST) \
	  HANDOFF_ECO_GDS=$(HANDOFF_ECO_GDS) HANDOFF_ECO_CONSTRAINTS=$(HANDOFF_ECO_CONSTRAINTS)
