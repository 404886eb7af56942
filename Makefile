include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth early FORCE
FORCE:

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/jtf_func.sdc
SHIFT_SDC := constraints/jtf_shift.sdc
SIGNOFF_CONFIG := signoff/jtf.toml
SIGNOFF_THREADS := 4

# CONTENT STAMPS
# $(call stamp,FILES,SETTINGS) rewrites $@ only when the hash of the files and settings changes,
# so a target that depends on the stamp reruns on content and never on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_DIR := $(JTF_BUILD)/synth
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(CELL_LEFS) \
  $(TECH_LEF) $(SRAM_LEF)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTH) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# EARLY SIGN-OFF
# Constraints are judged on the placed design once the layout flow places it, else on the netlist.
ifneq ($(wildcard flow/detail_place.tcl),)
EARLY_INPUT := $(PLACED_DEF)
EARLY_PREREQUISITE := $(JTF_BUILD)/detail_place/jtf.odb
else
EARLY_INPUT := $(SYNTH_NETLIST)
EARLY_PREREQUISITE := $(SYNTH_NETLIST)
endif
EARLY_DIR := $(JTF_BUILD)/early

EARLY_INPUTS = $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) signoff/jtf_common.toml signoff/jtf.limits.toml design.json \
  $(wildcard signoff/pending)

$(EARLY_DIR)/inputs.sha: $(EARLY_PREREQUISITE) FORCE
	$(call stamp,$(EARLY_INPUTS),$(EARLY_INPUT))

$(EARLY_DIR)/report.json: $(EARLY_DIR)/inputs.sha
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(EARLY_INPUT) --out $(EARLY_DIR)/signoff
	@cp $(EARLY_DIR)/signoff/report.json $@

early: $(EARLY_DIR)/report.json

# MODEL AND FUNCTION
.PHONY: model-test function ci
model-test:
	python3 -m pytest -q -p no:cacheprovider model

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out $(JTF_BUILD)/signoff-function

# CONTINUOUS INTEGRATION
CI_STEPS ?= model-test function random-start synth place check-floorplan early final check-routed scan-check xprop \
  vt-share equiv latency saturation clock-gates exceptions
ci:
	scripts/ci_steps.sh $(CI_STEPS)

include checks.mk

# ROUTED DESIGN
# Router violations, unrouted nets, unconnected supplies and negative slack fail, unless
# signoff/pending lists them.
.PHONY: check-routed
check-routed: $(JTF_BUILD)/final/jtf.odb
	ROUTED_DB=$(JTF_BUILD)/final/jtf.odb \
	  ROUTE_DRC="$(JTF_BUILD)/detail_route/route_drc.rpt $(wildcard $(JTF_BUILD)/eco/route_drc.rpt) \
	    $(wildcard $(JTF_BUILD)/eco_second/route_drc.rpt)" \
	  ROUTED_SUMMARY=$(JTF_BUILD)/eco_second/summary.rpt \
	  $(PNR) -exit -no_splash scripts/check_routed.tcl > $(JTF_BUILD)/final/check_routed.log 2>&1; \
	  status=$$?; grep -E '^(pass|open|FAIL| {6})|routed design' $(JTF_BUILD)/final/check_routed.log; exit $$status

# SIGN-OFF
# Every stage is rebuilt where its inputs changed, the sign-off command judges the GDS, and the
# project's own checks run on the final netlist.
SIGNOFF_DIR := $(JTF_BUILD)/signoff-full
.PHONY: signoff signoff-run
signoff:
	scripts/ci_steps.sh final check-routed signoff-run scan-check xprop vt-share equiv latency saturation clock-gates \
	  random-start exceptions ports hold-buffers bus-lengths clock-report clock-power clock-targets

# The whole run records its figures in runs/signoff.csv, which is committed with the layout's
# scripts that made them. A release run compares its figures with that file instead:
# make signoff SIGNOFF_RUN_FLAGS=--release.
SIGNOFF_RUN_FLAGS ?= --record
signoff-run: $(JTF_BUILD)/final/jtf.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_DIR)
include handoff.mk

# LAYOUT SESSION
# make pnr-session SCRIPT=path SESSION_DB=build/.../jtf.odb
.PHONY: pnr-session
pnr-session:
	STAGE_INPUT=$(SESSION_DB) STAGE_DIR=$(dir $(SESSION_DB)) $(PNR) -exit -no_splash $(SCRIPT)
