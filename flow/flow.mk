# PLATFORM
export DESIGN ?= jtf
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export PLACE_SITE = asap7sc7p5t
export SRAM_MASTER = fakeram7_2048x39
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
VT_TAGS = L R SL
export CELL_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
slow_libs = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt))) \
  $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
fast_libs = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
export FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(call fast_libs,$(vt)))
typical_libs = $(subst _SS_,_TT_,$(call slow_libs,$(1)))
export TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(call typical_libs,$(vt)))
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export FLOW_THREADS ?= 8

# INPUTS
JTF_BUILD ?= build/jtf
SYNTH_NETLIST ?= $(JTF_BUILD)/synth/jtf.v
export FLOW_SDC ?= constraints/jtf_func.sdc
LOAD_FILES = flow/load.tcl $(FLOW_SDC)
LOAD_VARS = DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_MASTER SLOW_LIBS DONT_USE_CELLS \
  PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER
OPENROAD ?= openroad

# FLOORPLAN
# The core side gives 63% utilization with the synthesized cells and the
# banks, as derived in the physical design notes.
export CORE_SIDE = 434.16
export CORE_MARGIN = 2.16
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 1.08
export CHANNEL_DENSITY = 30
export SIDE_PIN_LAYER = M4
export SIDE_PIN_PITCH = 0.48
export TOP_PIN_LAYER = M5
export TOP_PIN_PITCH = 0.192
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
FLOORPLAN_VARS = CORE_SIDE CORE_MARGIN \
  SIDE_PIN_LAYER SIDE_PIN_PITCH TOP_PIN_LAYER TOP_PIN_PITCH SCAN_CHAINS

# SCAN
export SCAN_CHAINS = 16
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_SWAP_VARS = SCAN_FLOP_MAP
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
SCAN_STITCH_VARS = SCAN_CHAINS SCAN_OUT_BUFFER

# TAPS
export TAP_DISTANCE = 25
export TAP_CELL = TAPCELL_ASAP7_75t_R
TAPS_VARS = TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y

# POWER GRID
POWER_GRID_VARS = MACRO_HALO_X MACRO_HALO_Y

# PLACEMENT
export PLACE_DENSITY = 0.60
export WRITE_STATION_CELLS = u_west.write_*
export WEST_INPUT_CELLS = u_west.input_data*
export WEST_INPUT_OFFSET = 10
export EAST_OUTPUT_CELLS = u_east.u_beat_fifo.out_data* u_east.u_beat_fifo.out_valid* \
  u_east.u_result_fifo.out_data* u_east.u_result_fifo.out_valid*
export EAST_OUTPUT_OFFSET = 10
GLOBAL_PLACE_VARS = PLACE_DENSITY CHANNEL_DENSITY MACRO_HALO_X WRITE_STATION_CELLS \
  WEST_INPUT_CELLS WEST_INPUT_OFFSET EAST_OUTPUT_CELLS EAST_OUTPUT_OFFSET
export PLACE_SETUP_MARGIN = 0
# Repair keeps wires shorter than the bus plan's repeater spacing of 150 um, with room for
# legalization.
export REPEATER_SPACING = 120
# Stations of every bus of the bus plan, whose nets to the next register get a placed repeater
# wherever a load lies farther than the plan's spacing after repair and legalization.
export BUS_STATION_CELLS = u_west.input_data* u_west.encode_* u_west.first_station_* u_west.write_* \
  u_seq.request_* u_xbar.read_address* u_xbar.gen_column*.column_read* u_xbar.gen_column*.north_capture* \
  u_xbar.gen_column*.south_capture* u_xbar.gen_column*.column_data* u_xbar.gen_column*.band_station* \
  u_xbar.lane_code* gen_lane*.u_lane.out_sample* gen_lane*.u_lane.tag_q* gen_lane*.u_lane.valid_q* \
  u_east.station_* u_east.u_beat_fifo.out_* u_east.u_result_fifo.out_*
export BUS_REPEATER_SPACING = 150
export BUS_REPEATER_CELL = BUFx4f_ASAP7_75t_L
DETAIL_PLACE_VARS = PLACE_SETUP_MARGIN REPEATER_SPACING WEST_INPUT_CELLS EAST_OUTPUT_CELLS MACRO_HALO_X \
  BUS_STATION_CELLS BUS_REPEATER_SPACING BUS_REPEATER_CELL

# CLOCK TREE
export CLOCK_WIRE_LAYER = M5
export CLOCK_LAYER_RC = M4 0.018277 0.15534 M5 0.01737 0.14071 M6 0.010676 0.14444 M7 0.011278 0.12056
export CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_SPINE_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_ROOT_BUFFER = BUFx8_ASAP7_75t_L
# Distribution and level buffers drive one to a few of the builder's cells nearby, so they
# are small: the clock network's power goes mostly into cells below the gates.
export CLOCK_DIST_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_LEVEL_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_LEAF_LEVELS = 3
export CLOCK_BANK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_BANK_GATE = ICGx8DC_ASAP7_75t_L
export CLOCK_TAP_FANOUT = 12
export CLOCK_GROUP_MIN = 48
export CLOCK_GROUP_MAX = 1024
export CLOCK_CHANNEL_REPEATERS = 1
export CLOCK_BANK_REPEATERS = 1
export CLOCK_FOOT_LEVELS = 2
export CLOCK_TRUNK_REPEATERS = 1
export CLOCK_WIDE_LINES =
export NORTH_LINE_COLUMNS = 2 5
# Bank paths aim at a lead over the mean register arrival at SS that keeps the bank input hold
# at FF and the read capture hold at SS (doc/physical.rst, bank window).
export BANK_LEAD = 125
export BANK_LEAD_TOLERANCE = 10
export BANK_PIN_DRIVER = BUFx6f_ASAP7_75t_L
export BANK_DELAY_CELL = HB2xp67_ASAP7_75t_L
export BANK_DELAY_ROUNDS = 8
export RESET_SYNC_PORT = rst_n
export RESET_SYNC_CELLS = u_regs.u_rst_n_sync.*
# Balancing steps, weakest first, and the tolerance of each net below a tap against the mean.
export CLOCK_BALANCE_BUFFERS = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_BALANCE_GATES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 6
# Nets that clock the port registers of the clk port groups keep to a tolerance of their own,
# so that each group stands at the clock's mean and not merely each of its nets within 6 ps.
export CLOCK_PORT_BALANCE = tie_valid tie_data* ftie_valid ftie_data* win_valid win_data* ftie_ready win_ready
export CLOCK_PORT_TOLERANCE = 2
export CLOCK_BALANCE_ROUNDS = 12
export WEST_INPUT_GATE = u_west.u_input_gate.u_cell
export WEST_INPUT_LEAD = 0
# Gate and copy sizes by the registers that they serve: up to 64, 256, and more.
export CLOCK_GATE_SIZES = 64 ICGx1_ASAP7_75t_L 256 ICGx2_ASAP7_75t_L 100000 ICGx3_ASAP7_75t_L
export CLOCK_TREE_ARGS ?=
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export SRAM_CLOCK_PIN = clk
export CTS_SETUP_MARGIN = 0
# Hold aims at sign-off's 5 ps plus the gap between the flow's extraction and sign-off's on
# register-to-register paths, up to 2.8 ps at FF (run tree-17a: +4.2 ps at sign-off after
# repair to 7 ps).
export HOLD_MARGIN = 8
CLOCK_TREE_VARS = FAST_LIBS TYPICAL_LIBS PORT_BUFFER CLOCK_WIRE_LAYER CLOCK_LAYER_RC CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SPINE_BUFFER \
  CLOCK_TAP_BUFFER CLOCK_LEAF_ROOT_BUFFER CLOCK_DIST_BUFFER CLOCK_LEVEL_BUFFER CLOCK_LEAF_LEVELS CLOCK_BANK_BUFFER CLOCK_BANK_GATE CLOCK_TAP_FANOUT CLOCK_GROUP_MIN CLOCK_GROUP_MAX CLOCK_CHANNEL_REPEATERS CLOCK_BANK_REPEATERS CLOCK_FOOT_LEVELS CLOCK_TRUNK_REPEATERS CLOCK_WIDE_LINES NORTH_LINE_COLUMNS \
  BANK_LEAD BANK_LEAD_TOLERANCE BANK_PIN_DRIVER BANK_DELAY_CELL BANK_DELAY_ROUNDS RESET_SYNC_PORT RESET_SYNC_CELLS CLOCK_BALANCE_BUFFERS \
  CLOCK_BALANCE_GATES CLOCK_BALANCE_TOLERANCE CLOCK_PORT_BALANCE CLOCK_PORT_TOLERANCE CLOCK_BALANCE_ROUNDS WEST_INPUT_GATE WEST_INPUT_LEAD CLOCK_GATE_SIZES CLOCK_TREE_ARGS SRAM_CLOCK_PIN CTS_SETUP_MARGIN HOLD_MARGIN HOLD_REPAIR_ARGS SCAN_CHAINS
ROUTE_FILES = flow/scenes.tcl flow/summary.tcl scripts/clock_report.tcl
SCAN_ORDER_FILES = flow/scan_common.tcl flow/scan_order.tcl

# GLOBAL ROUTE
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_ADJUSTMENT_LOWEST = 0.5
# Setup repair at global route keeps 15 ps in hand: 20 ps cost 0.1 mW of upsized cells for
# setup that sign-off did not need, 10 ps left setup at +15.5 ps at sign-off (runs tree-19, 19b).
export ROUTE_SETUP_MARGIN = 15
GLOBAL_ROUTE_VARS = FAST_LIBS TYPICAL_LIBS CLOCK_LAYER_RC ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_LOWEST ROUTE_SETUP_MARGIN ROUTE_SETUP_REPAIR_ARGS HOLD_MARGIN HOLD_REPAIR_ARGS

# DETAILED ROUTE AND ECO
export ROUTE_GUIDES = $(JTF_BUILD)/global_route/jtf.guide
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ECO_SETUP_MARGIN = 20
export ECO_BALANCE_ROUNDS = 6
DETAIL_ROUTE_VARS = FAST_LIBS TYPICAL_LIBS ROUTE_GUIDES EXTRACTION_RULES
# Sign-off reads hold at two endpoint classes below the flow: the bank inputs, whose clock
# comes down long lines, and the registers behind input ports, whose budget counts from the
# mean arrival that each extraction gives. Timed with the same constraints on the flow's
# extraction and on sign-off's (trial e3 of run tree-3), bank input hold read up to 3.6 ps
# and scan input hold 4.7 ps lower on sign-off's. Hold repair in the ECO stages counts those
# gaps at the bank clock pins and at the clock pins of the registers behind input ports.
export BANK_HOLD_GAP = 4
export PORT_HOLD_GAP = 5
ECO_VARS = FAST_LIBS TYPICAL_LIBS EXTRACTION_RULES ECO_SETUP_MARGIN ECO_BALANCE_ROUNDS CLOCK_BUFFERS CLOCK_BALANCE_BUFFERS \
  CLOCK_BALANCE_GATES CLOCK_BALANCE_TOLERANCE CLOCK_PORT_BALANCE CLOCK_PORT_TOLERANCE WEST_INPUT_GATE WEST_INPUT_LEAD HOLD_MARGIN HOLD_REPAIR_ARGS PORT_BUFFER \
  BANK_HOLD_GAP PORT_HOLD_GAP SRAM_CLOCK_PIN

# FINAL
# Each threshold flavour has its own fillers, so that the implant runs on beside its cells.
export FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,\
  $(cell)_ASAP7_75t_$(vt)))
export PHYSICAL_CELLS = TAPCELL_ASAP7_75t_R $(FILL_CELLS)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export PYTHON_EXE ?= python3
FINAL_VARS = FILL_CELLS PHYSICAL_CELLS KLAYOUT_TECH CELL_GDS

# STAGES
# A stage's inputs.sha holds a hash of its files and settings, and is
# rewritten only when that hash changes, so a stage reruns on content alone.
define flow_stage
$(JTF_BUILD)/$(1)/inputs.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(LOAD_FILES) flow/$(1).tcl; \
	   echo '$$(foreach v,$(LOAD_VARS) $(4),$$(v)=$$($$(v)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(JTF_BUILD)/$(1)/jtf.odb: $(JTF_BUILD)/$(1)/inputs.sha
	@echo "stage $(1)"
	@STAGE_INPUT=$(2) STAGE_DIR=$(JTF_BUILD)/$(1) \
	  $(PNR) -exit -no_splash flow/$(1).tcl > $(JTF_BUILD)/$(1)/$(1).log 2>&1 || \
	  { tail -30 $(JTF_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,$(SYNTH_NETLIST),$(SYNTH_NETLIST),$(FLOORPLAN_VARS)))
$(eval $(call flow_stage,scan_swap,$(JTF_BUILD)/floorplan/jtf.odb,$(JTF_BUILD)/floorplan/jtf.def,$(SCAN_SWAP_VARS)))
$(eval $(call flow_stage,taps,$(JTF_BUILD)/scan_swap/jtf.odb,$(JTF_BUILD)/scan_swap/jtf.def,$(TAPS_VARS)))
$(eval $(call flow_stage,power_grid,$(JTF_BUILD)/taps/jtf.odb,$(JTF_BUILD)/taps/jtf.def,$(POWER_GRID_VARS)))
$(eval $(call flow_stage,global_place,$(JTF_BUILD)/power_grid/jtf.odb,$(JTF_BUILD)/power_grid/jtf.def,$(GLOBAL_PLACE_VARS)))
$(eval $(call flow_stage,scan_stitch,$(JTF_BUILD)/global_place/jtf.odb,$(JTF_BUILD)/global_place/jtf.def flow/scan_common.tcl,$(SCAN_STITCH_VARS)))
$(eval $(call flow_stage,detail_place,$(JTF_BUILD)/scan_stitch/jtf.odb,$(JTF_BUILD)/scan_stitch/jtf.def flow/bus_repeaters.tcl,$(DETAIL_PLACE_VARS)))
$(eval $(call flow_stage,clock_tree,$(JTF_BUILD)/detail_place/jtf.odb,$(JTF_BUILD)/detail_place/jtf.def $(ROUTE_FILES) $(SCAN_ORDER_FILES) flow/port_buffers.tcl flow/clock_balance.tcl flow/clock_rc.tcl,$(CLOCK_TREE_VARS)))
$(eval $(call flow_stage,global_route,$(JTF_BUILD)/clock_tree/jtf.odb,$(JTF_BUILD)/clock_tree/jtf.def $(ROUTE_FILES) flow/clock_rc.tcl,$(GLOBAL_ROUTE_VARS)))
$(eval $(call flow_stage,detail_route,$(JTF_BUILD)/global_route/jtf.odb,$(JTF_BUILD)/global_route/jtf.def $(ROUTE_GUIDES) $(ROUTE_FILES),$(DETAIL_ROUTE_VARS)))
$(eval $(call flow_stage,eco,$(JTF_BUILD)/detail_route/jtf.odb,$(JTF_BUILD)/detail_route/jtf.def $(JTF_BUILD)/detail_route/jtf.spef $(ROUTE_FILES) flow/port_buffers.tcl flow/clock_balance.tcl,$(ECO_VARS)))
$(eval $(call flow_stage,eco_second,$(JTF_BUILD)/eco/jtf.odb,$(JTF_BUILD)/eco/jtf.def $(JTF_BUILD)/eco/jtf.spef flow/eco.tcl $(ROUTE_FILES) flow/port_buffers.tcl flow/clock_balance.tcl,$(ECO_VARS)))
$(eval $(call flow_stage,final,$(JTF_BUILD)/eco_second/jtf.odb,$(JTF_BUILD)/eco_second/jtf.def flow/stream_gds.py,$(FINAL_VARS)))

PLACED_DEF = $(JTF_BUILD)/detail_place/jtf.def

.PHONY: floorplan place placed-timing check-floorplan placed-picture route final routed-picture \
  congestion-picture clock-picture FORCE
FORCE:

floorplan: $(JTF_BUILD)/power_grid/jtf.odb
place: $(JTF_BUILD)/detail_place/jtf.odb
route: $(JTF_BUILD)/detail_route/jtf.odb
final: $(JTF_BUILD)/final/jtf.odb

placed-timing: $(JTF_BUILD)/detail_place/jtf.odb
	STAGE_INPUT=$< STAGE_DIR=$(JTF_BUILD)/detail_place \
	  $(PNR) -exit -no_splash flow/report_placed.tcl > $(JTF_BUILD)/detail_place/timing.log 2>&1
	@cat $(JTF_BUILD)/detail_place/timing.rpt

check-floorplan: $(JTF_BUILD)/detail_place/jtf.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(JTF_BUILD)/floorplan/jtf.def \
	  --lef $(CELL_LEFS) $(SRAM_LEF) --flow flow/flow.mk --limits signoff/jtf.limits.toml

routed-picture: $(JTF_BUILD)/final/jtf.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(JTF_BUILD)/final/jtf.def ROUTED_PICTURE=$(CURDIR)/doc/jtf_routed.png \
	  PICTURE_RESOLUTION=0.8 $(OPENROAD) -exit -no_splash flow/route_pictures.tcl > $(JTF_BUILD)/final/picture.log 2>&1

clock-picture: $(JTF_BUILD)/final/jtf.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(JTF_BUILD)/final/jtf.def CLOCK_PICTURE=$(CURDIR)/doc/jtf_clock.png \
	  PICTURE_RESOLUTION=0.8 $(OPENROAD) -exit -no_splash flow/route_pictures.tcl > $(JTF_BUILD)/final/clock_picture.log 2>&1

congestion-picture: $(JTF_BUILD)/global_route/jtf.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(JTF_BUILD)/global_route/jtf.def \
	  CONGESTION_PICTURE=$(CURDIR)/doc/jtf_congestion.png PICTURE_RESOLUTION=0.8 \
	  $(OPENROAD) -exit -no_splash flow/route_pictures.tcl > $(JTF_BUILD)/global_route/picture.log 2>&1

placed-picture: $(JTF_BUILD)/detail_place/jtf.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$(CURDIR)/doc/jtf_placed.png \
	  PICTURE_RESOLUTION=0.8 $(OPENROAD) -exit -no_splash flow/picture.tcl > $(JTF_BUILD)/detail_place/picture.log 2>&1

# HOLD BUFFERS BY CLASS
HOLD_DEF ?= $(JTF_BUILD)/final/jtf.def
.PHONY: hold-buffers
hold-buffers:
	HOLD_DEF=$(HOLD_DEF) $(OPENROAD) -exit -no_splash scripts/hold_buffers.tcl 2>&1 | \
	  sed -n '/^class /,/^all hold buffers/p' | tee $(dir $(HOLD_DEF))hold_buffers.rpt | grep -q '^all hold buffers'
	@cat $(dir $(HOLD_DEF))hold_buffers.rpt
