# DESIGN
export DESIGN_NAME = artifact_subtractor
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
design_list = $(if $(1),$(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['$(1)'] or []))"))
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(call design_list,files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(call design_list,inc))

# The flow SDC sources constraints/common.sdc by a path from the project's root,
# so every tool of the flow runs there.
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which
# stops the resizer (RSZ-0169). The flow reads run-time copies with 0.064 pF.
macro_libs = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/macro_lib
export ADDITIONAL_LIBS = $(macro_libs)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(macro_libs)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(macro_libs)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(macro_libs)/$(SRAM)_fast_1p32V_m55C.lib
$(macro_libs)/%.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/\(max_capacitance *: *\)"6.4e-14"/\10.064/' $< > $@

# Timing runs at both corners in every stage. Synthesis maps against the slow
# corner, where the period is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The stock metrics reports time paths from every input, which never ends where
# scan_mode selects the clock ahead of a port's reference pin.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# ABC sees no wires, scan muxes, OCV or uncertainty, so it maps for 6 ns.
# At the full period it trades adders back into ripple chains.
export ABC_CLOCK_PERIOD_IN_PS = 6000

# FLOORPLAN
# The core holds standard cells and the 14 macros at 52% utilization, 1.8 times
# as wide as it is tall. CELL_AREA_UM2 is the placed cell area (scan flops,
# buffers and repair included) and fixes the outline; it is set at RTL freeze.
export CELL_AREA_UM2 ?= 1039936
export MACRO_COUNT = 14
export MACRO_WIDTH = 784.48
export MACRO_HEIGHT = 191.34
export TARGET_UTILIZATION = 0.52
export TARGET_ASPECT = 1.8
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
core_size := $(shell /usr/bin/python3 -c "import math; \
  area = ($(CELL_AREA_UM2) + $(MACRO_COUNT) * $(MACRO_WIDTH) * $(MACRO_HEIGHT)) / $(TARGET_UTILIZATION); \
  width = math.sqrt(area * $(TARGET_ASPECT)); \
  print('%.2f %.2f' % (round(width / 0.48) * 0.48, round(width / $(TARGET_ASPECT) / 3.78) * 3.78))")
export CORE_WIDTH := $(word 1,$(core_size))
export CORE_HEIGHT := $(word 2,$(core_size))
export CORE_AREA := $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell /usr/bin/python3 -c "print('%.2f %.2f' % ($(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT)))")
export DIE_AREA := 0 0 \
  $(shell /usr/bin/python3 -c "print('%.2f %.2f' % (2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT)))")

# Every stage from the floorplan on estimates wires with the fitted wire
# model and times reset recovery (parasitics.tcl).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO_UM = 4
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt

# Flops become scan flops before the grid is built, because scan_replace crashes
# on IHP once the grid exists.
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_finish.tcl

# PLACEMENT
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export PLACE_DENSITY = 0.60
# Ties of one type whose loads stand in one 40 um square share a tie cell, up
# to the library's default fanout limit (tie_share.tcl).
export TIE_SHARE_BIN_UM = 40
export TIE_SHARE_FANOUT = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Slew and load limits are repaired with 10% to spare, since the macros' input
# pins allow only 0.6 ns.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# Setup repair may remove buffers, and took out the port buffers of seven scan
# ports in the second clean run, which sign-off requires.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the tree too.
export CTS_CLUSTER_SIZE = 8
# Buffers 200 um apart on the upper levels took 0.5 ns off the latency of a
# tree at 100 um, for about the same skew.
export CTS_BUF_DISTANCE = 200
# Port budgets follow the tree, so timing is repaired in the hook after the SDC
# has been read again with propagated clocks. The flow unsets SDC_FILE by then.
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# ROUTING
# Global routing ends with what overflow is left after five iterations, the
# hook after it lists it (route_check.tcl), and detailed routing, which sees
# the reserved tracks too, decides. Past five iterations the router pushed
# other nets aside in search of room for the waveform bus.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl
# Timing is repaired on placement wires in the hook ahead of global routing
# and again on the global routes. The incremental routes after each repair ran
# for over 25 minutes while the waveform bus overflowed; the bus is now kept
# out of global routing (global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
# Antennas are repaired on the global routes, and again on the detailed
# routes in the ECO of the fill-cell step (eco.tcl), which routes once more
# after its own changes.
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router stops after 20 passes at most, so that make signoff ends inside a
# working day; what it leaves is counted by sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION ?= 20
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Timing, slew, load, fanout and antennas are repaired once more on the
# extracted routes in the fill-cell step, ahead of the plain fill (eco.tcl).
# Decap goes into the empty rows after that step's last route
# (decap_routed.tcl): with decap in the rows the router ran five times slower.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
# The repairs judge new and changed nets on Steiner estimates, scaled to the
# wire that routes add (eco.tcl). On the third clean run's routes, the worst
# path came out of the route 0.16 ns below the slack that the sizing on the
# extracted wires left it (+0.072 to -0.091 ns) and 0.19 ns below the repair on
# estimates (+0.095 ns), so the repairs aimed 0.3 ns above the clock. In the
# fourth clean run the route took back 0.25 ns of the repair's +0.275 ns
# (+0.024 ns after it), so they aim 0.4 ns above it. Most of that loss was
# the repairs' own view, not the route (runs/eco_trial.rst, eighth to tenth
# trials): pin swaps judged on re-estimated nets, and slow edges on which a
# few femtofarads of estimate error are worth tenths of a nanosecond.
export ECO_SETUP_MARGIN ?= 0.4
# A net that takes antenna diodes in the ECO is routed again with a branch to
# each: a buffer's net went from 88% of its load limit on the routed
# database's global route estimate to 104% after the ECO (fourth clean run), so its driver is upsized above 80% (eco.tcl).
export ECO_DIODE_LOAD_SHARE ?= 0.8
# A gate pin that is still over an antenna ratio after the third route takes
# a larger cell with this many times the gate area that the ratio needs
# (eco.tcl): the limit is read to within 20%.
export ECO_ANTENNA_GATE_SPARE ?= 1.2
# Drivers above this share of their load limit on the extracted wires at slow
# take the next drive strength before any repair (eco.tcl). In the fifth clean
# run a net whose route the ECO kept went from 83% to 100.4% of its limit when
# a neighbour was routed again beside it; on that run's routed database, 54
# drivers stand above 80%, 16 above 90%.
export ECO_LOAD_SHARE ?= 0.8
# Drivers with a slew over ECO_SLEW_MOST ns at slow on the extracted wires, on
# paths within ECO_SLEW_SLACK ns of their clock, take the next drive strength
# before any repair (eco.tcl). On the ninth ECO trial's routes 170 drivers
# stand there, 32 of them over 1.5 ns.
export ECO_SLEW_MOST ?= 1.0
export ECO_SLEW_SLACK ?= 1.0
export ECO_WIRE_SCALE ?= 1.35
export ECO_HOLD_MARGIN ?= 0.1
export ECO_ROUNDS ?= 1
# The stage balances the clock again on the extracted wires (eco.tcl): a macro
# leading its read registers by more than ECO_LEAD_MOST ns takes the cell in
# front of its clock buffer that brings the lead nearest ECO_LEAD_AIM ns, and
# registers before the densest ECO_SKEW_WINDOW ns of register clock arrivals
# take one at their clock pins. All are read on late arrivals at slow, which
# carry the constraints' 5% late derate and so read 5% above the own check
# clock_skew's midway arrivals: 0.45, 0.42 and 0.38 here are 0.429, 0.40 and
# 0.362 ns there, against the specification's lead of 0.3 to 0.5 ns and skew
# of at most 0.40 ns. The margins are for the wires that the stage's own
# route changes, which moved leads by up to 0.044 ns in the tenth clean
# run and the eleventh run: in the tenth, with 0.5 here, capture bank 0 read
# 0.487 ns before the stage, took no cell, and read 0.506 ns in the own
# check after the stage's routes.
export ECO_LEAD_MOST ?= 0.45
export ECO_LEAD_AIM ?= 0.42
export ECO_SKEW_WINDOW ?= 0.38

# FINISH
# The spare cells' supply pins are tied after routing (finish.tcl).
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/finish.tcl

# STAGE INPUTS
# Rebuild a stage when one of its own scripts changes. A change of the outline
# above needs 'make clean_floorplan' through ORFS first.
stage_results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
$(stage_results)/1_1_yosys_canonicalize.rtlil: $(DESIGN_JSON) $(ADDITIONAL_TYP_LIBS) $(ADDITIONAL_FAST_LIBS)
$(stage_results)/2_1_floorplan.odb: $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/rc.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pin_order.txt \
  $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl $(DESIGN_JSON) $(PROJECT_ROOT)/constraints/common.sdc
$(stage_results)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/grid_finish.tcl
$(stage_results)/3_5_place_dp.odb: $(FLOW_DIR)/place_repair.tcl
$(stage_results)/3_3_place_gp.odb: $(FLOW_DIR)/place_guides.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/after_global_place.tcl \
  $(FLOW_DIR)/tie_share.tcl $(FLOW_DIR)/scan_stitch.tcl \
  $(FLOW_DIR)/spares.tcl
$(stage_results)/4_1_cts.odb: $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl \
  $(FLOW_DIR)/clock_points.tcl $(PROJECT_ROOT)/constraints/flow.sdc
$(stage_results)/5_1_grt.odb: $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/route_check.tcl \
  $(FLOW_DIR)/bus_guides.tcl $(FLOW_DIR)/clock_points.tcl
$(stage_results)/5_3_fillcell.odb: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/clock_points.tcl \
  $(FLOW_DIR)/decap_routed.tcl $(PROJECT_ROOT)/constraints/shift.sdc $(PROJECT_ROOT)/constraints/common.sdc
$(stage_results)/6_1_fill.odb: $(FLOW_DIR)/finish.tcl
