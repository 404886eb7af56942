# RELEASE 1.1 ECO
# The patches in eco/ apply, in order, to a copy of the release's RTL, bench, model and cases
# in the build folder. The copy is synthesized as the release is, and the ECO stage moves the
# difference into the routed database of release 1.0.
ECO_BUILD := build/jtf_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl tb model tests
ECO_CONFIG := signoff/jtf_eco.toml
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-src eco-synth eco-function

$(ECO_SRC).sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC).sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "patched copy: $(ECO_PATCHES)" | tee $@

eco-src: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED COPY
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/jtf.v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(CELL_LEFS) \
	  $(TECH_LEF) $(SRAM_LEF),$(SYNTH_VERSION) $(SYNTH_THREADS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "synthesis of the patched copy"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@$(SYNTH) $(ECO_SYNTH_DIR) $(FUNC_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# SIGN-OFF
# The ECO has a sign-off of its own, on its layout and its patched copy, with the release's
# flags (make signoff SIGNOFF_RUN_FLAGS=--release).
.PHONY: eco-signoff-run
eco-signoff-run: $(ECO_BUILD)/eco_final/jtf.odb $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RUN_FLAGS) --out $(ECO_BUILD)/signoff-full

# FUNCTION OF THE PATCHED COPY
eco-function: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out $(ECO_BUILD)/signoff-function

# CONES TO PATCH
# Endpoints whose function differs between the two syntheses, and the cones that the patched
# synthesis gives them.
ECO_CONES_DIR := $(ECO_BUILD)/cones
ECO_PATCH := $(ECO_CONES_DIR)/patch.tcl
ECO_PATTERNS := 65536
ECO_CONES_INPUTS = $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py $(CELL_LEFS) $(SRAM_LEF) $(SLOW_LIBS)

$(ECO_CONES_DIR)/inputs.sha: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_CONES_INPUTS),$(ECO_PATTERNS))

$(ECO_PATCH): $(ECO_CONES_DIR)/inputs.sha
	python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  --lef $(CELL_LEFS) $(SRAM_LEF) --liberty $(filter-out %/$(SRAM_MASTER).lib,$(SLOW_LIBS)) \
	  --patterns $(ECO_PATTERNS) --patch $(ECO_CONES_DIR)/patch.json --report $(ECO_CONES_DIR)/cones.rpt

.PHONY: eco-cones
eco-cones: $(ECO_PATCH)

# LAYOUT STAGES
# The patch stage starts from the release's final database, as the unchanged scripts build it.
export ECO_PATCH
ECO_LOAD_VARS = $(LOAD_VARS) ECO_PATCH FILL_CELLS SCAN_FLOP_MAP EXTRACTION_RULES
define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(LOAD_FILES) flow/eco_common.tcl flow/$(1).tcl; \
	   echo '$$(foreach v,$(ECO_LOAD_VARS) $(4),$$(v)=$$($$(v)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/jtf.odb: $(ECO_BUILD)/$(1)/inputs.sha
	@echo "ECO stage $(1)"
	@STAGE_INPUT=$(2) STAGE_DIR=$(ECO_BUILD)/$(1) \
	  $(PNR) -exit -no_splash flow/$(1).tcl > $(ECO_BUILD)/$(1)/$(1).log 2>&1 || \
	  { tail -30 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,eco_patch,$(JTF_BUILD)/final/jtf.odb,$(JTF_BUILD)/final/jtf.def $(ECO_PATCH) flow/scan_common.tcl,))
$(ECO_BUILD)/eco_patch/inputs.sha: $(ECO_PATCH)

# A script of one's own on a stage's database, with the flow's settings:
# make pnr-session SCRIPT=path SESSION_DB=build/.../jtf.odb
.PHONY: pnr-session
pnr-session:
	STAGE_INPUT=$(SESSION_DB) STAGE_DIR=$(dir $(SESSION_DB)) $(PNR) -exit -no_splash $(SCRIPT)

export ECO_ROUTED_SPEF = $(ECO_BUILD)/eco_patch/jtf.spef
export ECO_PATCH_CHANGES = $(ECO_BUILD)/eco_patch/changes.tsv
$(eval $(call eco_stage,eco_repair,$(ECO_BUILD)/eco_patch/jtf.odb,$(ECO_BUILD)/eco_patch/jtf.def $(ECO_ROUTED_SPEF) $(ECO_PATCH_CHANGES) flow/scenes.tcl flow/summary.tcl,FAST_LIBS ECO_SETUP_MARGIN HOLD_MARGIN HOLD_REPAIR_ARGS))

export ECO_CHANGE_LISTS = $(ECO_BUILD)/eco_patch/changes.tsv $(ECO_BUILD)/eco_repair/changes.tsv
export ECO_FILLERS = $(ECO_BUILD)/eco_patch/fillers.tsv
$(eval $(call eco_stage,eco_final,$(ECO_BUILD)/eco_repair/jtf.odb,$(ECO_BUILD)/eco_repair/jtf.def $(ECO_CHANGE_LISTS) $(ECO_FILLERS) flow/stream_gds.py,$(FINAL_VARS)))

.PHONY: eco-final
eco-final: $(ECO_BUILD)/eco_final/jtf.odb

# OWN CHECKS ON THE ECO LAYOUT
# The release's checks, each in its own make call, on the ECO's routed netlist, its patched RTL,
# bench and synthesis. ECO_CHECKS lists them; every one runs, and the last line counts them.
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
ECO_CHECKS ?= check-routed-eco eco-except eco-hold-buffers scan-check xprop vt-share equiv latency clock-gates \
  random-start exceptions ports hold-buffers
ECO_CHECK_ARGS = CHECK_DIR=$(ECO_BUILD)/checks CHECK_DEF=$(ECO_BUILD)/eco_final/jtf.def \
  CHECK_DB=$(ECO_BUILD)/eco_final/jtf.odb CHECK_RTL_FILES="$(ECO_RTL_FILES)" BENCH_SOURCES="$(ECO_BENCH_FILES)" \
  BENCH_TESTS="$(ECO_BENCH_TESTS)" CHECK_SYNTH_DIR=$(ECO_SYNTH_DIR) CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
  TIMING_DEF=$(ECO_BUILD)/eco_final/jtf.def TIMING_SPEF=$(ECO_BUILD)/eco_repair/jtf.spef \
  HOLD_DEF=$(ECO_BUILD)/eco_final/jtf.def BUS_DEF=$(ECO_BUILD)/eco_final/jtf.def \
  EXCEPTION_CROSSING_REGISTERS="cfg corrected uncorrected cycles saturated" \
  RANDOM_START_TESTS="main_reset apb_reset workload saturation"

.PHONY: eco-checks check-routed-eco
eco-checks: $(ECO_BUILD)/eco_final/jtf.odb
	@passed=0; failed=0; failures=""; for step in $(ECO_CHECKS); do \
	  echo "=== eco $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_ARGS); then passed=$$((passed + 1)); \
	    echo "=== eco $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; \
	    echo "=== eco $$step FAILED after $$(( $$(date +%s) - start )) s"; fi; \
	done; \
	[ $$failed -eq 0 ] || echo "failed steps:$$failures"; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Router violations, unrouted nets, unconnected supplies and negative slack on the ECO layout.
check-routed-eco: $(ECO_BUILD)/eco_final/jtf.odb
	ROUTED_DB=$(ECO_BUILD)/eco_final/jtf.odb \
	  ROUTE_DRC="$(ECO_BUILD)/eco_patch/route_drc.rpt $(ECO_BUILD)/eco_repair/route_drc.rpt" \
	  ROUTED_SUMMARY=$(ECO_BUILD)/eco_repair/summary.rpt \
	  $(PNR) -exit -no_splash scripts/check_routed.tcl > $(ECO_BUILD)/eco_final/check_routed.log 2>&1; \
	  status=$$?; grep -E '^(pass|open|FAIL| {6})|routed design' $(ECO_BUILD)/eco_final/check_routed.log; exit $$status

# HOLD BUFFERS OF THE ECO
# The ECO's timing repair may add at most this many hold buffers: up to one for every second new
# register.
ECO_HOLD_BUFFERS_MAX := 20

.PHONY: eco-hold-buffers eco-except
eco-hold-buffers: $(ECO_BUILD)/eco_final/jtf.odb
	@count=$$(awk -F'\t' '$$1 == "added" && $$2 ~ /^hold/' $(ECO_CHANGE_LISTS) | wc -l); \
	  echo "hold buffers added by the ECO: $$count (at most $(ECO_HOLD_BUFFERS_MAX))"; \
	  test $$count -le $(ECO_HOLD_BUFFERS_MAX)

# The [frozen] table of the ECO sign-off names every start cell that the stages' change lists
# remove or resize: make eco-except checks it, make eco-except-write writes it.
ECO_EXCEPT = python3 scripts/eco_except.py --changes $(ECO_CHANGE_LISTS) --toml signoff/jtf_eco.frozen.toml
eco-except: $(ECO_BUILD)/eco_final/jtf.odb
	$(ECO_EXCEPT) --check

eco-except-write: $(ECO_BUILD)/eco_final/jtf.odb
	$(ECO_EXCEPT)

# CONTINUOUS INTEGRATION OF THE ECO
# CI runs the patched model's tests, the function checks on the patched copy, the ECO stages and
# the own checks below; make signoff runs every own check and both sign-offs.
ECO_CI_CHECKS := check-routed-eco eco-except eco-hold-buffers scan-check xprop vt-share equiv latency clock-gates \
  exceptions

.PHONY: model-test-eco eco-checks-ci
model-test-eco: $(ECO_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

eco-checks-ci:
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS="$(ECO_CI_CHECKS)"

# PICTURE
# The ECO's added cells over the placed design: doc/jtf_eco_cells.png.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_final/jtf.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/eco_final/jtf.def ECO_PICTURE=$(CURDIR)/doc/jtf_eco_cells.png \
	  PICTURE_RESOLUTION=0.8 $(OPENROAD) -exit -no_splash flow/eco_picture.tcl > $(ECO_BUILD)/eco_final/picture.log 2>&1
