# PHYSICAL FLOW
# ORFS runs from the project's root with its outputs under build/flow. Threads
# are pinned so that runs repeat.
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/artifact_subtractor/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/artifact_subtractor/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)

PLACE_REPORT = $(FLOW_REPORTS)/3_place_func.rpt

.PHONY: synth floorplan place floorplan-check

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PLACE_REPORT)

# Placed timing in func at the slow corner, and a picture of the placement.
$(PLACE_REPORT): $(PLACED_ODB) flow/report_place.tcl constraints/func.sdc constraints/common.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place \
	  PLACED_IMAGE=$(FLOW_WORK)/placed.png

floorplan-check: place
	python3 scripts/check_floorplan.py --config flow/config.mk \
	  --odb $(PLACED_ODB) --report $(FLOW_REPORTS)/floorplan_check.txt

# CLOCK TREE, ROUTING AND FINISH
.PHONY: cts grt route final views view-files pin-table signoff signoff-run release

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# The final database is streamed to 6_1_merged.gds. Metal, Activ and GatPoly
# fill are added to that stream, and the result is the final GDS.
# Each step from here on runs only when the content of an input or output
# differs from the checksums that its stamp recorded (scripts/stamped_step.py),
# so a second run does nothing. The flow's own final target is not used,
# because it streams the GDS again on every call.
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/artifact_subtractor/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
STAMPED = $(FLOW_PYTHON) scripts/stamped_step.py
MERGED_GDS = $(FLOW_RESULTS)/6_1_merged.gds
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FILL_STAMP = $(FLOW_RESULTS)/6_final.filled
ROUTED_IMAGE = $(FLOW_WORK)/routed.png

final:
	$(ORFS) route
	$(STAMPED) --stamp $(FLOW_RESULTS)/6_final.stamp \
	  --inputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/finish.tcl $(FLOW_PLATFORM)/fill.json \
	  --outputs $(addprefix $(FLOW_RESULTS)/6_final.,odb def v sdc spef) \
	  -- $(ORFS) do-finish
	$(ORFS) $(FLOW_OBJECTS)/klayout.lyt
	$(STAMPED) --stamp $(FLOW_RESULTS)/6_1_merged.stamp \
	  --inputs $(FLOW_RESULTS)/6_final.def $(FLOW_OBJECTS)/klayout.lyt \
	    $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  --outputs $(MERGED_GDS) \
	  -- $(ORFS) do-gds-merged
	$(STAMPED) --stamp $(FILL_STAMP) --inputs $(MERGED_GDS) flow/fill.py --outputs $(FINAL_GDS) \
	  -- $(FLOW_PYTHON) flow/fill.py --input $(MERGED_GDS) --output $(FINAL_GDS) \
	  --top artifact_subtractor --macro RM_IHPSG13_1P_512x64_c2_bm_bist "|" tee $(FLOW_REPORTS)/6_fill.txt
	$(STAMPED) --stamp $(ROUTED_IMAGE).stamp --inputs $(FLOW_RESULTS)/6_final.odb flow/snapshot.tcl \
	  --outputs $(ROUTED_IMAGE) \
	  -- $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot SNAPSHOT_IMAGE=$(ROUTED_IMAGE)

# HAND-OFF VIEWS
# The final database is extracted as sign-off extracts it, at nominal RC with
# the kit's OpenRCX rules, in a session of its own (eco_extract.tcl). Each
# corner's SPEF scales that capacitance by sign-off's factor. Each Liberty view
# is written in a session that loads only its own corner, and each mode's SDC
# in a session of its own at the slow corner. The manifest records what was
# built, from which commit and which run.
VIEWS_DIR = $(CURDIR)/build/views
VIEWS_NOMINAL_SPEF = $(FLOW_RESULTS)/views/nominal.spef
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CORNERS = slow:1.12 typ:1 fast:0.88
VIEWS_MODES = func shift bist
VIEWS = artifact_subtractor.gds artifact_subtractor.lef artifact_subtractor.v artifact_subtractor.pg.v \
  $(foreach corner,slow typ fast,artifact_subtractor_$(corner).spef artifact_subtractor_func_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),artifact_subtractor_$(mode).sdc)

views: final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-files

view-files:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(dir $(VIEWS_NOMINAL_SPEF))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_views_extract \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb ECO_RCX_RULES=$(VIEWS_RCX_RULES) ECO_SPEF=$(VIEWS_NOMINAL_SPEF)
	for entry in $(VIEWS_CORNERS); do \
	  corner=$${entry%%:*}; \
	  $(FLOW_PYTHON) scripts/scale_spef.py --input $(VIEWS_NOMINAL_SPEF) --scale $${entry#*:} \
	    --output $(VIEWS_DIR)/artifact_subtractor_$$corner.spef || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$mode \
	    CORNERS=slow VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/artifact_subtractor.gds
	$(FLOW_PYTHON) scripts/views_manifest.py --views $(VIEWS_DIR) --expect $(VIEWS) \
	  --results $(FLOW_RESULTS_PATH) --variant $(FLOW_VARIANT) --output $(VIEWS_DIR)/manifest.json

# PIN TABLE
# Rewrites the pin table of the integration notes from the final database.
# PIN_TABLE_LAYOUT names the run that made it, for the notes.
PIN_TABLE_ODB ?= $(FLOW_RESULTS)/6_final.odb

pin-table:
	test -n "$(PIN_TABLE_LAYOUT)" || { echo "pin-table: set PIN_TABLE_LAYOUT to the run that made $(PIN_TABLE_ODB)"; exit 1; }
	python3 scripts/pin_table.py --odb $(PIN_TABLE_ODB) --layout "$(PIN_TABLE_LAYOUT)" --doc doc/integration.rst

# SIGN-OFF
# make signoff rebuilds every stage that is missing or stale, writes the
# layout's views and runs the sign-off command and the project's own checks
# side by side. Both run to their end even when the other fails; the own
# checks' output goes to $(CHECK_DIR)/own_checks.log. The run writes its
# figures to runs/signoff.csv (--record), for the record check of the next run
# to compare against once committed. Only one sign-off runs at a time: two side
# by side need more than 48 GB.
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_FLAGS ?= -j 8 --record
FLOW_RESULTS_PATH = $(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))

signoff: final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run FLOW_VARIANT=base

# Each flow step's time comes from its log, and the sign-off step's from the
# clock, in $(STAGE_TIMES).
STAGE_LOGS ?= $(FLOW_WORK)/logs/ihp-sg13g2/artifact_subtractor/$(FLOW_VARIANT)
STAGE_TIMES = $(BUILD)/stage_times.txt

signoff-run: view-files
	mkdir -p $(CHECK_DIR)
	for logs in $(STAGE_LOGS); do \
	  echo "$$logs"; $(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $$logs; \
	done > $(STAGE_TIMES)
	status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks \
	  OWN_CHECKS="$(filter-out ir-drop-bist,$(OWN_CHECKS))" \
	  FINAL_RESULTS=$(FLOW_RESULTS_PATH) > $(CHECK_DIR)/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D results=$(FLOW_RESULTS_PATH) --out $(SIGNOFF_OUT) || status=1; \
	echo "signoff_run_s $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	wait $$checks || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-ir-drop-bist \
	  FINAL_RESULTS=$(FLOW_RESULTS_PATH) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  >> $(CHECK_DIR)/own_checks.log 2>&1 || { status=1; echo "own checks missed: ir-drop-bist" >> $(CHECK_DIR)/own_checks.log; }; \
	echo "own_checks_s $$(( $$(date +%s) - start ))" >> $(STAGE_TIMES); \
	cat $(CHECK_DIR)/own_checks.log $(STAGE_TIMES); \
	exit $$status

# RELEASE
# The same runs with sign-off's release bars in place of --record: nothing may
# be open, and the record check compares the run's figures with the committed
# runs/signoff.csv, which the clean run that preceded the release wrote.
release:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff \
	  SIGNOFF_FLAGS="-j 8 --release" SIGNOFF_OUT=$(BUILD)/signoff/release
