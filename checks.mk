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

CHECK_DB ?= $(JTF_BUILD)/$(CHECK_STAGE)/jtf.odb
$(CHECK_DEF): $(CHECK_DB) ;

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

# RTL, synthesis and bench of the checked design
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_SYNTH_DIR ?= $(SYNTH_DIR)
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)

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
	$(call xprop_run,rtl,$(CHECK_RTL_FILES) $(SEQ_MODEL) $(SRAM_MODEL),)
	$(call xprop_run,netlist,$(CELL_MODELS) $(SRAM_MODEL) $(NETLIST),$(SIM_GATE_OPTIONS))

# TESTBENCH IN THE SIMULATOR
# The bench runs with its SRAM model on the RTL or on a netlist of kit cells. A
# run passes when the simulator exits without error and the bench prints BENCH
# PASS. $(call bench_run,NAME,FILES,TESTS,OPTIONS,VERDICT) runs each test into
# $(BENCH_DIR)/NAME/TEST.log and prints its lines that match BENCH_SHOW. The
# shell test VERDICT then decides, with the count of failed runs in $$failed.
BENCH_DIR := $(CHECK_DIR)/bench
BENCH_SOURCES := tb/jtf_tb_log_pkg.sv tb/fakeram7_2048x39.sv tb/jtf_tb_model_pkg.sv tb/jtf_tb.sv
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SHOW := ^(BENCH|MISMATCH|ERROR)
BENCH_PLUSARGS ?=
RTL_SIM_FILES = $(CHECK_RTL_FILES) $(SEQ_MODEL)
NETLIST_SIM_FILES = $(CELL_MODELS) $(NETLIST)

define bench_run
	@rm -rf $(BENCH_DIR)/$(1)
	@mkdir -p $(BENCH_DIR)/$(1)
	@printf '%s\n' $(2) > $(BENCH_DIR)/$(1)/files.f
	@failed=0; for test in $(3); do \
	  log=$(BENCH_DIR)/$(1)/$$test.log; status=0; \
	  $(call sim_run,$(BENCH_DIR)/$(1)/files.f,jtf_tb,$(4) +test=$$test $(BENCH_PLUSARGS)) > $$log 2>&1 || status=$$?; \
	  echo "$(1) $$test (exit $$status)"; grep -E '$(BENCH_SHOW)' $$log | awk '/^(MISMATCH|ERROR)/ { shown++ } shown <= 20 || !/^(MISMATCH|ERROR| +Time:)/'; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	$(5)
endef

# LATENCY
# The workload run on the RTL and on the netlist prints the latency of every
# lane and slot from the bank read to the east port.
.PHONY: latency

latency: BENCH_SHOW := ^(BENCH|MISMATCH|ERROR|FIGURE latency|latency|  )
latency: $(NETLIST) $(VT_MODELS)
	$(call bench_run,latency-rtl,$(RTL_SIM_FILES) $(BENCH_SOURCES),workload,,test $$failed -eq 0)
	$(call bench_run,latency-netlist,$(NETLIST_SIM_FILES) $(BENCH_SOURCES),workload,$(SIM_GATE_OPTIONS),test $$failed -eq 0)

# SATURATION RUN
# The locked design list names version 1's runs, so the sign-off's bench and gate-level checks
# never run the saturation run; it runs here on the RTL and on the layout's netlist.
.PHONY: saturation

saturation: BENCH_SHOW := ^(BENCH|MISMATCH|ERROR|FIGURE)
saturation: $(NETLIST) $(VT_MODELS)
	$(call bench_run,saturation-rtl,$(RTL_SIM_FILES) $(BENCH_SOURCES),saturation,,test $$failed -eq 0)
	$(call bench_run,saturation-netlist,$(NETLIST_SIM_FILES) $(BENCH_SOURCES),saturation,$(SIM_GATE_OPTIONS),test $$failed -eq 0)

# COLUMN CLOCK GATES
# A monitor bound to the kit's clock gate cells and to the SRAM model checks
# every column's port, SRAM and station clock, and every copy of them that the
# layout made, against the SRAM accesses. It needs the gate cells as instances,
# which the RTL and the layout's netlist keep. The probe is bound to each gate
# cell that the netlist uses, since the layout sizes the gates and copies.
GATE_MONITOR := tests/clock_gates/jtf_gate_monitor.sv
GATE_RTL_BINDS := tests/clock_gates/jtf_gate_binds.sv
GATE_NETLIST_BINDS := $(BENCH_DIR)/gate_binds.sv

$(GATE_NETLIST_BINDS): $(NETLIST)
	@mkdir -p $(@D)
	grep -o -E '^ *ICG[A-Za-z0-9_]+' $(NETLIST) | sort -u | \
	  sed -E 's/^ *(.*)/bind \1 jtf_gate_probe u_gate_probe (.gated_clock(GCLK));/' > $@
	@test -s $@
GATE_RTL_TESTS ?= $(BENCH_TESTS)
GATE_NETLIST_TESTS ?= workload main_reset
GATE_VERDICT = test $$failed -eq 0 && ! grep -L -E '^clock gates: [1-9][0-9]* cycles checked, [0-9]+ at rest, 0 mismatches$$' \
  $(BENCH_DIR)/gates-$(1)/*.log | grep .

.PHONY: clock-gates

clock-gates: BENCH_SHOW := ^(BENCH|MISMATCH|ERROR|clock gates)
clock-gates: $(NETLIST) $(VT_MODELS) $(GATE_NETLIST_BINDS)
	$(call bench_run,gates-rtl,$(RTL_SIM_FILES) $(BENCH_SOURCES) $(GATE_MONITOR) $(GATE_RTL_BINDS),$(GATE_RTL_TESTS),,$(call GATE_VERDICT,rtl))
	$(call bench_run,gates-netlist,$(NETLIST_SIM_FILES) $(BENCH_SOURCES) $(GATE_MONITOR) $(GATE_NETLIST_BINDS),$(GATE_NETLIST_TESTS),$(SIM_GATE_OPTIONS),$(call GATE_VERDICT,netlist))

# RANDOM START
# The reset tests and the workload on the RTL from random two-state contents
# of every register and memory of the design, before the first reset.
RANDOM_START_TESTS ?= main_reset apb_reset workload
RANDOM_START_SEEDS ?= 1 2 3

.PHONY: random-start

random-start:
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
	  $(MAKE) --no-print-directory random-start-seed RANDOM_START_SEED=$$seed || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

.PHONY: random-start-seed
random-start-seed: BENCH_SHOW := ^(BENCH|MISMATCH|ERROR| +Time:)
random-start-seed:
	$(call bench_run,random-start-$(RANDOM_START_SEED),$(RTL_SIM_FILES) $(BENCH_SOURCES),$(RANDOM_START_TESTS),$(call sim_random_start,$(DESIGN),$(RANDOM_START_SEED)),test $$failed -eq 0)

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

# The equivalence checker pairs a register with its reference only through the same clock
# gate, so the layout's gate copies are folded into their gates first, on a copy of the
# netlist, once each copy is seen to take its gate's enable, test enable and clk through
# buffers and inverters alone. Sign-off's own equivalence check judges the netlist with them.
$(CHECK_DIR)/netlist/folded.v: $(NETLIST) scripts/fold_gate_copies.py
	@mkdir -p $(@D)
	python3 scripts/fold_gate_copies.py --netlist $(NETLIST) --output $@

equiv: $(CHECK_DIR)/netlist/folded.v $(CHECK_SYNTH_NETLIST)
	@echo "equivalence of $(NETLIST) with the RTL, gate copies folded"
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(CHECK_DIR)/netlist/folded.v EQUIV_TOP=$(DESIGN) EQUIV_LIBS="$(SLOW_LIBS)" \
	  EQUIV_CLOCKS="$(CHECK_CLOCKS)" EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
	  EQUIV_HINTS=$(CHECK_SYNTH_DIR)/stages $(EQUIV_RUN) $(CHECK_RTL_FILES)

# BUS LENGTHS
# Routed wire of every bus of the bus plan, by layer, with its longest bit.
BUS_DEF ?= $(JTF_BUILD)/final/jtf.def

.PHONY: bus-lengths
bus-lengths: $(BUS_DEF)
	python3 scripts/bus_lengths.py --def $(BUS_DEF) --lef $(CELL_LEFS) $(SRAM_LEF)

# TIMING EXCEPTIONS AND PORTS
# Both reports time a layout's DEF in OpenROAD, one session at a time. The clock gate's clock
# arc carries a condition on its enables, and OpenSTA passes no edge through it while shift
# holds scan_en, so the sequential libraries are read from copies without that condition.
TIMING_DEF ?= $(JTF_BUILD)/final/jtf.def
TIMING_SPEF ?= $(JTF_BUILD)/eco_second/jtf.spef
TIMING_DIR ?= $(CHECK_DIR)/timing
TIMING_LIB_DIR ?= $(CHECK_DIR)/liberty
EXCEPTION_SDCS ?= $(FUNC_SDC) $(SHIFT_SDC)
timing_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TIMING_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMING_SS_LIBS = $(call timing_libs,$(SLOW_LIBS))
TIMING_FF_LIBS = $(call timing_libs,$(FAST_LIBS)) $(filter %/$(SRAM_MASTER).lib,$(SLOW_LIBS))

$(TIMING_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# The destinations of the qualified crossings, registers of u_regs.
EXCEPTION_CROSSING_REGISTERS ?= cfg corrected uncorrected cycles saturated

.PHONY: exceptions ports
exceptions: $(TIMING_DEF) $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SS_LIBS))
	@mkdir -p $(TIMING_DIR)
	@status=0; for sdc in $(EXCEPTION_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  EXCEPTION_DEF=$(TIMING_DEF) EXCEPTION_SDC=$$sdc EXCEPTION_CROSSING_REGISTERS="$(EXCEPTION_CROSSING_REGISTERS)" EXCEPTION_LIBS="$(TIMING_SS_LIBS)" \
	    EXCEPTION_REPORT=$(TIMING_DIR)/$$name.exceptions.rpt \
	    $(OPENROAD) -exit -no_splash scripts/exception_report.tcl > $(TIMING_DIR)/$$name.exceptions.log 2>&1 || status=1; \
	  sed -n '/^exceptions of /,$$p' $(TIMING_DIR)/$$name.exceptions.log; \
	  grep -q '^exceptions: ' $(TIMING_DIR)/$$name.exceptions.log || { tail -5 $(TIMING_DIR)/$$name.exceptions.log; status=1; }; \
	done; exit $$status

define port_run
	@echo "port timing, $(1) at $(2)"
	@PORT_DEF=$(TIMING_DEF) PORT_SPEF=$(TIMING_SPEF) PORT_SDC=constraints/jtf_$(1).sdc PORT_MODE=$(1) \
	  PORT_CORNER=$(2) PORT_LIBS="$(TIMING_$(2)_LIBS)" PORT_TSV=$(TIMING_DIR)/ports.tsv \
	  $(OPENROAD) -exit -no_splash scripts/port_report.tcl > $(TIMING_DIR)/ports_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(TIMING_DIR)/ports_$(1)_$(2).log; exit 1; }
endef

ports: $(TIMING_DEF) $(TIMING_SPEF) $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SS_LIBS) $(TIMING_FF_LIBS))
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/ports.tsv
	$(call port_run,func,SS)
	$(call port_run,func,FF)
	$(call port_run,shift,SS)
	$(call port_run,shift,FF)
	@PORT_TABLE=$(TIMING_DIR)/ports.tsv PORT_REPORT=$(TIMING_DIR)/ports.rpt tclsh scripts/port_report.tcl

# CLOCK TREE
# The flow's clock report on a routed layout, one corner per session, with the figures of both
# corners then set side by side in clock.rpt and clock.tsv.
define clock_run
	@echo "clock report at $(1)"
	@CLOCK_DEF=$(TIMING_DEF) CLOCK_SPEF=$(TIMING_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_CORNER=$(1) \
	  CLOCK_LIBS="$(TIMING_$(1)_LIBS)" CLOCK_DIR=$(TIMING_DIR) \
	  $(OPENROAD) -exit -no_splash scripts/clock_report.tcl > $(TIMING_DIR)/clock_$(1).log 2>&1 || \
	  { tail -20 $(TIMING_DIR)/clock_$(1).log; exit 1; }
endef

.PHONY: clock-report clock-targets
clock-report: $(TIMING_DEF) $(TIMING_SPEF) $(filter $(TIMING_LIB_DIR)/%,$(TIMING_SS_LIBS) $(TIMING_FF_LIBS))
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/clock_SS.tsv $(TIMING_DIR)/clock_FF.tsv $(TIMING_DIR)/clock.tsv
	$(call clock_run,SS)
	$(call clock_run,FF)
	@CLOCK_TABLES="$(TIMING_DIR)/clock_SS.tsv $(TIMING_DIR)/clock_FF.tsv" CLOCK_DIR=$(TIMING_DIR) \
	  tclsh scripts/clock_report.tcl

# The targets read the reports of clock-report, ports, hold-buffers and clock-power on the
# same layout. The power is judged against that of the layout of release 1.1's scripts on the
# same RTL (run before-1).
CLOCK_POWER_REPORT ?= $(POWER_OUT)/clock_power.rpt
CLOCK_POWER_BEFORE_MW ?= 7.781
CLOCK_WEST_LEAD_SS ?= 0
CLOCK_WEST_LEAD_FF ?= 0
HOLD_REPORT ?= $(dir $(HOLD_DEF))hold_buffers.rpt

clock-targets:
	python3 scripts/clock_targets.py --clock $(TIMING_DIR)/clock.tsv --ports $(TIMING_DIR)/ports.tsv \
	  --hold $(HOLD_REPORT) --power "$(CLOCK_POWER_REPORT)" --power-before "$(CLOCK_POWER_BEFORE_MW)" \
	  --west-lead-ss $(CLOCK_WEST_LEAD_SS) --west-lead-ff $(CLOCK_WEST_LEAD_FF)

# CLOCK NETWORK POWER
# The workload run on the RTL gives the share of clk cycles in which each clock gate pulses, over
# the cycles that RUN_CYCLES counts. The power of the clk network of a routed layout is then
# found at TT with those duties.
POWER_DIR ?= build/power
POWER_ACTIVITY ?= $(POWER_DIR)/gate_activity.tsv
POWER_DEF ?= $(JTF_BUILD)/final/jtf.def
POWER_SPEF ?= $(JTF_BUILD)/eco_second/jtf.spef
POWER_OUT ?= $(POWER_DIR)/$(notdir $(JTF_BUILD))
POWER_LIBS = $(HANDOFF_LIBS_tt)
ACTIVITY_DIR := $(POWER_DIR)/activity
ACTIVITY_SOURCES = $(RTL_SIM_FILES) $(BENCH_SOURCES) tests/power/jtf_gate_activity.sv
ACTIVITY_CELL_LIBS = $(filter %.lib,$(call slow_libs,RVT)) $(filter %/$(SRAM_MASTER).lib,$(SLOW_LIBS))

.PHONY: gate-activity clock-power
gate-activity: $(POWER_DIR)/gate_activity.tsv

$(POWER_DIR)/gate_activity.tsv: $(ACTIVITY_SOURCES) scripts/gate_activity.py
	@rm -f $@
	@mkdir -p $(ACTIVITY_DIR)
	@printf '%s\n' $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/files.f
	@echo "gate activity of the workload run on the RTL"
	@status=0; \
	  $(call sim_run,$(ACTIVITY_DIR)/files.f,jtf_tb,+test=workload) > $(ACTIVITY_DIR)/workload.log 2>&1 || status=$$?; \
	  python3 scripts/gate_activity.py --log $(ACTIVITY_DIR)/workload.log --status $$status --rtl $(CHECK_RTL_FILES) \
	    --top $(DESIGN) --cell-libraries $(ACTIVITY_CELL_LIBS) --tsv $@

clock-power: $(POWER_DEF) $(POWER_SPEF) $(POWER_ACTIVITY)
	@mkdir -p $(POWER_OUT)
	@echo "clock network power of $(POWER_DEF)"
	@POWER_DEF=$(POWER_DEF) POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(FUNC_SDC) POWER_LIBS="$(POWER_LIBS)" \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_OUT) POWER_REPORT=$(POWER_OUT)/clock_power.rpt \
	  $(OPENROAD) -exit -no_splash scripts/clock_power.tcl > $(POWER_OUT)/clock_power.log 2>&1 || \
	  { grep -v '^\[WARNING STA-1212\]' $(POWER_OUT)/clock_power.log | tail -20; exit 1; }
	@cat $(POWER_OUT)/clock_power.rpt
