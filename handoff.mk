# HAND-OFF VIEWS
HANDOFF_DIR := $(JTF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_INPUT := $(JTF_BUILD)/final/jtf.odb
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The bank has a typical view only, which stands in at every corner.
HANDOFF_SRAM_LIB = $(filter %/$(SRAM_MASTER).lib,$(SLOW_LIBS))
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_tt = $(foreach vt,LVT RVT SLVT,$(subst _SS_,_TT_,$(call slow_libs,$(vt)))) $(HANDOFF_SRAM_LIB)
HANDOFF_LIBS_ff = $(FAST_LIBS) $(HANDOFF_SRAM_LIB)

HANDOFF_FILES = $(HANDOFF_INPUT) $(JTF_BUILD)/final/jtf.gds $(JTF_BUILD)/final/jtf.v \
  $(addprefix constraints/jtf_,$(addsuffix .sdc,$(HANDOFF_MODES))) flow/handoff.tcl flow/handoff_lef.tcl handoff.mk
HANDOFF_VARS = DESIGN EXTRACTION_RULES $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/jtf,.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jtf_$(corner).lib $(HANDOFF_DIR)/jtf_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jtf_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/inputs.sha: $(HANDOFF_INPUT) FORCE
	@mkdir -p $(HANDOFF_WORK)
	@{ sha256sum $(HANDOFF_FILES); \
	   echo '$(foreach v,$(HANDOFF_VARS),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
$(HANDOFF_DIR)/jtf.gds: $(HANDOFF_DIR)/inputs.sha
	cp $(JTF_BUILD)/final/jtf.gds $@

$(HANDOFF_DIR)/jtf.v: $(HANDOFF_DIR)/inputs.sha
	cp $(JTF_BUILD)/final/jtf.v $@

$(HANDOFF_DIR)/jtf_%.sdc: $(HANDOFF_DIR)/inputs.sha
	cp constraints/jtf_$*.sdc $@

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
