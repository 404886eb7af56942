include tools/sim.mk
include tools/equiv/equiv.mk

.PHONY: scan-check xprop vt-share equiv check-netlist

CHECK_DIR := build/checks

# CHECKED LAYOUT
# The checks take the netlist written from a layout stage's DEF. Set
# CHECK_STAGE to the last stage that the flow has run, or NETLIST to any flat
# netlist of the kit's cells.
CHECK_STAGE ?= final
CHECK_DEF ?= $(JTF_BUILD)/$(CHECK_STAGE)/jtf.def
NETLIST ?= $(CHECK_DIR)/netlist/$(CHECK_STAGE).v

$(CHECK_DEF): $(JTF_BUILD)/$(CHECK_STAGE)/jtf.odb ;

$(CHECK_DIR)/netlist/$(CHECK_STAGE).v: $(CHECK_DEF) scripts/netlist_from_def.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$< NETLIST=$@ $(PNR) -exit -no_splash scripts/netlist_from_def.tcl > $(@:.v=.log) 2>&1 || \
	  { tail -20 $(@:.v=.log); exit 1; }

check-netlist: $(NETLIST)

# CELL MODELS
# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells do the same, so their models are copies under the other names.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SEQ_MODEL := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
VT_MODELS := $(foreach vt,L SL,$(addprefix $(CHECK_DIR)/cells/$(vt)/,$(notdir $(RVT_MODELS))))
CELL_MODELS := $(RVT_MODELS) $(VT_MODELS)
SRAM_MODEL := $(PLATFORM_DIR)/verilog/$(SRAM_MASTER).v

$(CHECK_DIR)/cells/L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan

scan-check: $(NETLIST) $(VT_MODELS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan chains of $(NETLIST)"
	@python3 scripts/scan_chains.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(SRAM_LEF) --chains $(SCAN_CHAINS) \
	  --plusargs $(SCAN_DIR)/chains.f
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(NETLIST) tests/scan/jtf_scan_tb.sv > $(SCAN_DIR)/files.f
	@status=0; \
	  $(call sim_run,$(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f,jtf_scan_tb,$(SIM_GATE_OPTIONS)) \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	  grep -E '^(chain |scan: |FATAL)' $(SCAN_DIR)/sim.log; \
	  test $$status -eq 0 && grep -qx 'scan: $(SCAN_CHAINS) passed, 0 failed' $(SCAN_DIR)/sim.log

# FOUR-STATE RESET
# The RTL instantiates the kit's clock gate, so it needs the sequential cell
# models too.
XPROP_DIR := $(CHECK_DIR)/xprop

define xprop_run
	@printf '%s\n' $(2) tests/xprop/jtf_xprop_tb.sv > $(XPROP_DIR)/$(1).f
	@echo "four-state run on the $(1)"
	@status=0; \
	  $(call sim_run,$(XPROP_DIR)/$(1).f,jtf_xprop_tb,$(3)) > $(XPROP_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -E '(unknown|xprop: |FATAL|ERROR|error:)' $(XPROP_DIR)/$(1).log | head -40; \
	  test $$status -eq 0 && grep -qx 'xprop: 7 passed, 0 failed' $(XPROP_DIR)/$(1).log
endef

xprop: $(NETLIST) $(VT_MODELS)
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,rtl,$(RTL_FILES) $(SEQ_MODEL) $(SRAM_MODEL),)
	$(call xprop_run,netlist,$(CELL_MODELS) $(SRAM_MODEL) $(NETLIST),$(SIM_GATE_OPTIONS))

# THRESHOLD MIX
# The SLVT limit of the specification, as a share of the logic cells.
SLVT_MAX_PCT := 35
VT_DESIGN ?= $(CHECK_DEF)

vt-share: $(VT_DESIGN)
	python3 scripts/vt_share.py $(VT_DESIGN) --lef $(CELL_LEFS) $(SRAM_LEF) --max-slvt-pct $(SLVT_MAX_PCT)

# EQUIVALENCE
# Scan is held off and the chain outputs are left out on both sides. Every
# clock of the design is listed.
EQUIV_DIR := $(CHECK_DIR)/equiv
CHECK_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

equiv: $(NETLIST) $(SYNTH_NETLIST)
	@echo "equivalence of $(NETLIST) with the RTL"
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(NETLIST) EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(SLOW_LIBS)" \
	  EQUIV_CLOCKS="$(CHECK_CLOCKS)" EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
	  EQUIV_HINTS=$(SYNTH_DIR)/stages $(EQUIV_RUN) $(RTL_FILES)
