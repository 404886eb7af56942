# HAND-OFF VIEWS
HANDOFF_STAGE := $(JTF_BUILD)/final
HANDOFF_DIR := $(JTF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_INPUT := $(HANDOFF_STAGE)/jtf.odb
HANDOFF_DEF := $(HANDOFF_STAGE)/jtf.def
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
STA ?= sta

# The bank has a typical view only, which stands in at every corner.
HANDOFF_SRAM_LIB = $(filter %/$(SRAM_MASTER).lib,$(SLOW_LIBS))
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_tt = $(foreach vt,LVT RVT SLVT,$(subst _SS_,_TT_,$(call slow_libs,$(vt)))) $(HANDOFF_SRAM_LIB)
HANDOFF_LIBS_ff = $(FAST_LIBS) $(HANDOFF_SRAM_LIB)

HANDOFF_FILES = $(HANDOFF_INPUT) $(HANDOFF_DEF) $(HANDOFF_STAGE)/jtf.gds $(HANDOFF_STAGE)/jtf.v \
  $(addprefix constraints/jtf_,$(addsuffix .sdc,$(HANDOFF_MODES))) $(wildcard flow/handoff*.tcl) handoff.mk
HANDOFF_VARS = DESIGN EXTRACTION_RULES $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),jtf_$(mode)_$(corner)))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/jtf,.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jtf_$(corner).lib $(HANDOFF_DIR)/jtf_$(corner).spef) \
  $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_DIR)/$(sdc).sdc)

.PHONY: handoff handoff-compare feed-points feed-points-check
handoff: $(HANDOFF_VIEWS) $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_WORK)/$(sdc).checked) feed-points-check
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/inputs.sha: $(HANDOFF_INPUT) FORCE
	@mkdir -p $(HANDOFF_WORK)
	@{ sha256sum $(HANDOFF_FILES); \
	   echo '$(foreach v,$(HANDOFF_VARS),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
$(HANDOFF_DIR)/jtf.gds: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_STAGE)/jtf.gds $@

$(HANDOFF_DIR)/jtf.v: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_STAGE)/jtf.v $@

# ABSTRACT
$(HANDOFF_DIR)/jtf.lef: $(HANDOFF_DIR)/inputs.sha
	@echo "hand-off abstract"
	@STAGE_INPUT=$(HANDOFF_INPUT) STAGE_DIR=$(HANDOFF_DIR) \
	  $(PNR) -exit -no_splash flow/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/lef.log; exit 1; }

# TIMING MODELS AND PARASITICS
# The timing model would count a port's driving cell into every arc of that port, so the model
# is written from the functional SDC without its driving cells.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_DIR)/inputs.sha
	grep -v '^set_driving_cell' constraints/jtf_func.sdc > $@

$(HANDOFF_DIR)/jtf_%.lib $(HANDOFF_DIR)/jtf_%.spef: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_WORK)/model.sdc
	@echo "hand-off timing model and parasitics, corner $*"
	@STAGE_INPUT=$(HANDOFF_INPUT) STAGE_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" \
	  MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	  $(PNR) -exit -no_splash flow/handoff.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/$*.log; exit 1; }

# CONSTRAINTS
# Each mode's SDC is read on the layout at one corner, as the sign-off command reads it, and
# written out with every port delay against its reference register, so that it sources nothing.
# The register nearest the mean clock arrival differs between corners, hence one file for each.
# These sessions run in plain OpenROAD from the DEF: the router's own session chose other
# reference registers, and its port slacks differed from the sign-off command's.
define handoff_sdc
$(HANDOFF_DIR)/jtf_$(1)_$(2).sdc $(HANDOFF_WORK)/jtf_$(1)_$(2).slacks &: $(HANDOFF_DIR)/inputs.sha $(HANDOFF_DIR)/jtf_$(2).spef
	@echo "hand-off constraints, mode $(1), corner $(2)"
	@FINAL_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/jtf_$(2).spef CORNER_LIBS="$(HANDOFF_LIBS_$(2))" \
	  MODE_SDC=constraints/jtf_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/jtf_$(1)_$(2).sdc PORT_SLACKS=$(HANDOFF_WORK)/jtf_$(1)_$(2).slacks \
	  $(OPENROAD) -exit -no_splash flow/handoff_sdc.tcl > $(HANDOFF_WORK)/jtf_$(1)_$(2).log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/jtf_$(1)_$(2).log; exit 1; }

# A fresh session with the hand-off views alone must read the SDC without a message and give
# every port the slacks of the project SDC.
$(HANDOFF_WORK)/jtf_$(1)_$(2).checked: $(HANDOFF_DIR)/jtf_$(1)_$(2).sdc $(HANDOFF_DIR)/jtf.v
	@HANDOFF_NETLIST=$(HANDOFF_DIR)/jtf.v HANDOFF_SPEF=$(HANDOFF_DIR)/jtf_$(2).spef \
	  CORNER_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_SDC=$(HANDOFF_DIR)/jtf_$(1)_$(2).sdc \
	  PORT_SLACKS=$(HANDOFF_WORK)/jtf_$(1)_$(2).slacks \
	  $(STA) -no_splash -exit flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/jtf_$(1)_$(2).check.log 2>&1; \
	  status=$$$$?; grep -A20 -E '^(pass|FAIL)' $(HANDOFF_WORK)/jtf_$(1)_$(2).check.log || \
	  tail -30 $(HANDOFF_WORK)/jtf_$(1)_$(2).check.log; \
	  [ $$$$status -eq 0 ] && grep -q '^pass' $(HANDOFF_WORK)/jtf_$(1)_$(2).check.log && touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# TIMING MODEL AGAINST FLAT TIMING
# The slow model is compared at its port groups with the block's own timing at SS, read flat
# with the project SDC. COMPARE_SPEF can name other parasitics, such as the sign-off run's.
COMPARE_SPEF ?= $(HANDOFF_DIR)/jtf_ss.spef
handoff-compare: $(HANDOFF_DIR)/jtf_ss.lib $(HANDOFF_DIR)/jtf.v
	@echo "flat timing at SS"
	@FINAL_DEF=$(HANDOFF_DEF) COMPARE_SPEF=$(COMPARE_SPEF) CORNER_LIBS="$(HANDOFF_LIBS_ss)" \
	  FLAT_FIGURES=$(HANDOFF_WORK)/flat_figures.txt \
	  $(OPENROAD) -exit -no_splash flow/handoff_flat.tcl > $(HANDOFF_WORK)/flat.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/flat.log; exit 1; }
	@echo "timing model at SS"
	@HANDOFF_NETLIST=$(HANDOFF_DIR)/jtf.v MODEL_LIB=$(HANDOFF_DIR)/jtf_ss.lib CORNER_LIBS="$(HANDOFF_LIBS_ss)" \
	  MODEL_WORK=$(HANDOFF_WORK) FLAT_FIGURES=$(HANDOFF_WORK)/flat_figures.txt \
	  $(STA) -no_splash -exit flow/handoff_model.tcl > $(HANDOFF_WORK)/model.log 2>&1 || \
	  { tail -30 $(HANDOFF_WORK)/model.log; exit 1; }
	@sed -n '/^clock pin arrival/,$$p' $(HANDOFF_WORK)/model.log | tee $(HANDOFF_WORK)/compare.txt

# FEED POINTS
# The IR-drop analysis takes its sources from the bump plan over the M9 straps of the layout.
FEED_POINTS = python3 scripts/feed_points.py --def $(HANDOFF_DEF) --toml signoff/jtf_common.toml
feed-points:
	$(FEED_POINTS)

feed-points-check:
	$(FEED_POINTS) --check
