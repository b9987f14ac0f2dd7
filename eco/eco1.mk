# FUNCTIONAL ECO 1
# Release 1.1's final database (flow variant base) is the start. The patched
# copy of the RTL, model and testbench stands in build/eco1 with a design.json
# of its own. Its synthesis (variant eco1_synth) is what the ECO's netlist is
# proved against, and the metal-only change on the database is variant eco1.
ECO1_COPY = build/eco1
ECO1_DESIGN = $(ECO1_COPY)/design.json
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.py tb/*.sv)
ECO1_CONFIG = eco/$(DESIGN)_eco1.toml
ECO1_PLATFORM_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/artifact_subtractor
ECO1_START = $(ECO1_PLATFORM_RESULTS)/base
ECO1_RESULTS = $(ECO1_PLATFORM_RESULTS)/eco1
ECO1_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/artifact_subtractor/eco1
ECO1_SYNTH = $(ECO1_PLATFORM_RESULTS)/eco1_synth/1_2_yosys.v
ECO1_FULL_LAYERS ?= Metal5
orfs_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_THREADS)

.PHONY: eco1-copy eco1-synth eco1 eco1-bench eco1-route-trial

# PATCHED COPY
$(ECO1_DESIGN): eco/eco1.patch eco/patched_design.py design.json $(ECO1_SOURCES)
	rm -rf $(ECO1_COPY)
	mkdir -p $(ECO1_COPY)
	cp -r rtl model tb $(ECO1_COPY)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_COPY) < eco/eco1.patch
	$(PYTHON) eco/patched_design.py --design design.json --copy $(ECO1_COPY) --output $@

eco1-copy: $(ECO1_DESIGN)

eco1-bench: $(ECO1_DESIGN)
	cd $(ECO1_COPY) && $(PYTHON) -m pytest -q model
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/eco1_quick

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_SYNTH): $(ECO1_DESIGN)
	$(call orfs_variant,eco1_synth) DESIGN_JSON=$(CURDIR)/$(ECO1_DESIGN) synth

eco1-synth: $(ECO1_SYNTH)

# METAL ECO
# The script writes 6_1_fill.odb of the variant, and the flow's report step
# then writes its final database, netlist, DEF and SPEF. The GDS is streamed,
# filled and compared with release 1.1's mask by mask. As in the flow, each
# step runs only when the content of an input or output differs from its
# stamp.
ECO1_OBJECTS = $(subst /results/,/objects/,$(ECO1_RESULTS))
ECO1_IMAGE = $(FLOW_WORK)/routed_eco1.png

eco1: final $(ECO1_SYNTH)
	mkdir -p $(ECO1_OBJECTS) $(ECO1_REPORTS)
	cp -r $(subst /results/,/objects/,$(ECO1_START))/macro_lib $(ECO1_OBJECTS)/
	$(STAMPED) --stamp $(ECO1_RESULTS)/6_1_fill.stamp \
	  --inputs $(ECO1_START)/6_final.odb eco/eco1.tcl flow/fastroute.tcl \
	  --outputs $(ECO1_RESULTS)/6_1_fill.odb \
	  -- $(call orfs_variant,eco1) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco1 \
	  ECO1_START_ODB=$(ECO1_START)/6_final.odb ECO1_FULL_LAYERS=$(ECO1_FULL_LAYERS)
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(STAMPED) --stamp $(ECO1_RESULTS)/6_final.stamp --inputs $(ECO1_RESULTS)/6_1_fill.odb \
	  --outputs $(addprefix $(ECO1_RESULTS)/6_final.,odb def v spef) \
	  -- $(call orfs_variant,eco1) do-6_report
	$(call orfs_variant,eco1) $(ECO1_OBJECTS)/klayout.lyt
	$(STAMPED) --stamp $(ECO1_RESULTS)/6_1_merged.stamp \
	  --inputs $(ECO1_RESULTS)/6_final.def $(ECO1_OBJECTS)/klayout.lyt \
	    $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  --outputs $(ECO1_RESULTS)/6_1_merged.gds \
	  -- $(call orfs_variant,eco1) do-gds-merged
	$(STAMPED) --stamp $(ECO1_RESULTS)/6_final.filled --inputs $(ECO1_RESULTS)/6_1_merged.gds flow/fill.py \
	  --outputs $(ECO1_RESULTS)/6_final.gds \
	  -- $(FLOW_PYTHON) flow/fill.py --input $(ECO1_RESULTS)/6_1_merged.gds --output $(ECO1_RESULTS)/6_final.gds \
	  --top artifact_subtractor --macro RM_IHPSG13_1P_512x64_c2_bm_bist "|" tee $(ECO1_REPORTS)/6_fill.txt
	$(STAMPED) --stamp $(ECO1_IMAGE).stamp --inputs $(ECO1_RESULTS)/6_final.odb flow/snapshot.tcl \
	  --outputs $(ECO1_IMAGE) \
	  -- $(call orfs_variant,eco1) run RUN_SCRIPT=$(CURDIR)/flow/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot \
	  SNAPSHOT_IMAGE=$(ECO1_IMAGE)
	$(STAMPED) --stamp $(ECO1_REPORTS)/eco1_masks.stamp \
	  --inputs $(ECO1_START)/6_final.gds $(ECO1_RESULTS)/6_final.gds eco/compare_masks.py \
	  --outputs $(ECO1_REPORTS)/eco1_masks.txt \
	  -- $(FLOW_PYTHON) eco/compare_masks.py --before $(ECO1_START)/6_final.gds --after $(ECO1_RESULTS)/6_final.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --output $(ECO1_REPORTS)/eco1_masks.txt

# CHANGED NETS AT THE SLOW CORNER
# An own check of the ECO's layout, on the views' slow SPEF.
.PHONY: check-eco1-nets
check-eco1-nets:
	mkdir -p $(CHECK_DIR)
	$(call orfs_variant,eco1) run RUN_SCRIPT=$(CURDIR)/eco/eco1_nets.tcl RUN_LOG_NAME_STEM=8_eco1_nets \
	  CORNERS=slow VIEWS_DIR=$(VIEWS_DIR) ECO1_NETS_REPORT=$(CURDIR)/$(CHECK_DIR)/eco1_nets.txt
	grep -q '^PASS eco1_nets' $(CHECK_DIR)/eco1_nets.txt

# ROUTE TRIAL
# The same connections, routed with every other net held (runs/functional_eco_1.rst).
ECO1_TRIAL = $(BUILD)/eco1_trial

eco1-route-trial: final
	mkdir -p $(ECO1_TRIAL)
	sed '/^# ROUTE$$/,$$d' eco/eco1.tcl > $(ECO1_TRIAL)/connect.tcl
	echo 'set out [open $(CURDIR)/$(ECO1_TRIAL)/changed.txt w]; foreach net $$changed { puts $$out [$$net getName] }; close $$out' \
	  >> $(ECO1_TRIAL)/connect.tcl
	set -o pipefail; ECO1_CONNECT_TCL=$(CURDIR)/$(ECO1_TRIAL)/connect.tcl ECO1_CHANGED=$(CURDIR)/$(ECO1_TRIAL)/changed.txt \
	  ECO1_TRIAL_ODB=$(CURDIR)/$(ECO1_TRIAL)/held.odb ECO1_START_ODB=$(ECO1_START)/6_final.odb \
	  REPORTS_DIR=$(CURDIR)/$(ECO1_TRIAL) FLOW_DIR=$(CURDIR)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  ECO1_FULL_LAYERS=$(ECO1_FULL_LAYERS) \
	  openroad -python -threads 4 -no_splash -exit eco/route_held.py 2>&1 | tee $(ECO1_TRIAL)/route_held.log
