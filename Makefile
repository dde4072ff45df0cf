# Palila-NMPC engine: model checks, unit tests, sign-off, flow and hand-off views.
# Tool commands live in tools/; build output goes to build/.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
CONFIG = signoff/$(BASE_DESIGN).toml
PYTHON ?= python3
UNITS = fp lane port qp model_eval condense

include tools/tools.mk
include tools/sim.mk
include tools/handoff.mk
include tools/eco.mk

# Revision B's views come from the functional ECO's layout
HANDOFF_ECO_DB = $(FUNCTIONAL_RESULTS)/6_eco.odb
HANDOFF_ECO_NETLIST = $(FUNCTIONAL_RESULTS)/6_eco.v
HANDOFF_ECO_GDS = $(FUNCTIONAL_RESULTS)/6_final.gds

.PHONY: test xprop check-model vectors unit bench early check-floorplan signoff lock handoff cmd-trace

# Reference model
check-model:
	cd model && $(PYTHON) check_model.py

# Regenerate every generated test input; CI then checks that nothing changed
vectors:
	cd model && $(PYTHON) gen_fp_cases.py && $(PYTHON) gen_lane_cases.py && $(PYTHON) gen_qp_cases.py
	cd model && for script in gen_model_eval_cases.py gen_condense_cases.py gen_bench_vectors.py; do \
	  test ! -f $$script || $(PYTHON) $$script || exit 1; done

# Unit testbenches
unit: $(addprefix unit-,$(UNITS)) unit-port-random

# Bench, design and lock through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_bench

lock:
	$(SIGNOFF) lock

# Proofs that mutants of the QP stage's load enables change no result. Each
# copy must take its edit exactly once, or the proof would compare equal files.
FORMAL_BUILD = build/formal

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	cp rtl/fp_add.sv rtl/fp_mul.sv tests/formal/*.sv tests/formal/stage_load.sby $(FORMAL_BUILD)/
	while read module copy script; do \
	  sed -e "s/^module $$module #(/module $${module}_mutant #(/" -e "$$script" rtl/$$module.sv > $(FORMAL_BUILD)/$$copy.sv; \
	  test "$$(diff rtl/$$module.sv $(FORMAL_BUILD)/$$copy.sv | grep -c '^>')" = 2 || { echo "edit not applied: $$copy"; exit 1; }; \
	done < tests/formal/mutants.txt
	cd $(FORMAL_BUILD) && sby -f stage_load.sby

# Early sign-off on the placed design
early: $(FLOW_BUILD)/palila_nmpc.placed.def
	$(SIGNOFF) run $(CONFIG) --early $<

check-floorplan: floorplan-def placed-def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/palila_nmpc.floorplan.def \
	  --placed $(FLOW_BUILD)/palila_nmpc.placed.def --settings flow/config.mk --settings flow/outline_$(OUTLINE).mk \
	  $(if $(SPARE_PROVISION),--spares $(SPARE_PROVISION))

# Revision B must match the base on every layer below Metal1. The rule builds
# neither GDS, so that a comparison never starts a layout run.
XOR_BASE_GDS ?= $(FLOW_ECO_RESULTS)/6_final.gds
XOR_REVISION_GDS ?= $(FUNCTIONAL_RESULTS)/6_final.gds
XOR_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: base-layer-xor
base-layer-xor:
	$(XOR_PYTHON) scripts/xor_base_layers.py --threads 4 $(XOR_BASE_GDS) $(XOR_REVISION_GDS)

# Full sign-off of both revisions from a clean build, with the project's own
# checks and the hand-off views. Every step runs, and the target fails if any
# of them failed.
ECO_CONFIG = signoff/$(ECO_DESIGN)$(if $(filter placement,$(ECO_STYLE)),_placement).toml

# Both outlines: the release outline's two revisions, then the compact
# derivative's. The layouts of the two outlines are built side by side. Then
# the project's own checks of both outlines run beside the four sign-off runs,
# which go one at a time, and the hand-off views follow.
OUTLINES = release compact

signoff:
	$(MAKE) $(addprefix layout-,$(OUTLINES)) -j 2
	status=0; \
	$(MAKE) release-defs || { echo "FAILED: release-defs"; status=1; }; \
	$(MAKE) own-checks signoff-runs -j 2 || status=1; \
	for outline in $(OUTLINES); do \
	  $(MAKE) handoff handoff-eco OUTLINE=$$outline || { echo "FAILED: hand-off views of $$outline"; status=1; }; done; \
	exit $$status

.PHONY: $(addprefix layout-,$(OUTLINES)) own-checks own-checks-outline signoff-runs signoff-runs-outline release-defs

$(addprefix layout-,$(OUTLINES)): layout-%:
	$(MAKE) eco functional-eco-synth functional-eco-layout OUTLINE=$*

# The routed DEFs of release 1.4 (run r25), of both revisions on both
# outlines, must be rebuilt bit for bit. The sums of earlier releases stay in
# runs/ and hold for the commits that built them.
release-defs:
	sha256sum -c runs/release_1_4_defs.sha256

own-checks:
	status=0; $(MAKE) mutant-proofs || { echo "FAILED: mutant-proofs"; status=1; }; \
	for outline in $(OUTLINES); do $(MAKE) own-checks-outline OUTLINE=$$outline || status=1; done; exit $$status

own-checks-outline: eco
	status=0; \
	for check in xprop scan-shift clock-insertion check-floorplan equivalence cmd-trace cmd-trace-release functional-eco \
	  $(if $(filter metal,$(ECO_STYLE)),base-layer-xor); do \
	  $(MAKE) $$check || { echo "FAILED: $$check ($(OUTLINE) outline)"; status=1; }; done; \
	exit $$status

signoff-runs:
	status=0; for outline in $(OUTLINES); do $(MAKE) signoff-runs-outline OUTLINE=$$outline || status=1; done; exit $$status

# SIGNOFF_RUN_FLAGS = --release holds every run to the release bars.
SIGNOFF_RUN_FLAGS ?=

signoff-runs-outline:
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RUN_FLAGS) || { echo "FAILED: sign-off of $(BASE_DESIGN)"; status=1; }; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RUN_FLAGS) || { echo "FAILED: sign-off of $(ECO_DESIGN)"; status=1; }; \
	exit $$status

# The kit's full DRC deck on both revisions' GDS, with the extra rules that the
# sign-off configurations leave out above 10,000 cells. Each configuration is
# written from the revision's own and differs from it only in [decks]. The two
# runs go side by side and take over an hour.
DRC_FULL = $(BUILD_DIR)/drc_full
DRC_CONFIGS = $(BASE_DESIGN) $(basename $(notdir $(ECO_CONFIG)))

.PHONY: drc-full
drc-full:
	mkdir -p $(DRC_FULL)
	for config in $(DRC_CONFIGS); do \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$config.toml > $(DRC_FULL)/$${config}_drc.toml; \
	  test "$$(diff signoff/$$config.toml $(DRC_FULL)/$${config}_drc.toml | grep -c '^[<>]')" = 2 || exit 1; \
	done
	status=0; pids=""; for config in $(DRC_CONFIGS); do \
	  $(SIGNOFF) run $(DRC_FULL)/$${config}_drc.toml --only drc --out $(DRC_FULL)/$$config > $(DRC_FULL)/$$config.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(DRC_CONFIGS); do tail -3 $(DRC_FULL)/$$config.log; done; exit $$status

# What CI runs (.ci/run installs the tools' packages and calls this): the
# layout checks of the release outline, then those of the compact derivative
test: check-model unit xprop bench mutant-proofs layout-checks
	$(MAKE) layout-checks OUTLINE=compact

# The flow at full size through routing and the timing ECO, then the checks
# that judge it: early sign-off on the placed design, the floorplan and scan
# targets, the clock targets, the scan shift, equivalence with the RTL, and
# sign-off's routing, slack and crossing checks on the routed layout.
layout-checks: eco placed-def
	$(MAKE) early check-floorplan clock-insertion scan-shift equivalence
	$(SIGNOFF) run $(CONFIG) --only routing,slack,crossings --out $(BUILD_DIR)/signoff_layout_checks

# Microprogram tables of the model evaluator
microprogram:
	cd model/microprogram && $(PYTHON) svgen.py ../../rtl

# Hand-off views of the base revision under build/handoff/BASE_DESIGN; handoff-eco
# writes those of revision B under build/handoff/ECO_DESIGN
handoff: handoff-views-$(BASE_DESIGN)
