# OWN CHECKS
# The targets that sign-off does not measure. Each check writes
# build/checks/NAME.txt, whose first line is 'FIGURE NAME VALUE', and exits
# non-zero on a miss or when it can't run.
FINAL_RESULTS ?= build/flow/results/ihp-sg13g2/artifact_subtractor/base
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
CHECK_PLACED_ODB ?= $(FINAL_RESULTS)/3_place.odb
PIN_ORDER_FILE ?= flow/pin_order.txt
CHECK_DIR ?= build/checks
CHECK_PYTHON ?= python3
CHECK_DESIGN ?= design.json
CHECK_REFERENCE ?= $(patsubst ./%,%,$(dir $(CHECK_DESIGN))tb/artifact_reference_pkg.sv)

export CHECK_DIR

OWN_CHECKS := scan-shift reset-x bist-netlist memory-fault-rtl memory-fault utilization \
  spare-distance decap-share clock-slew topmetal2-spacing waveform-stages ir-drop-bist pin-order

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Every check runs even after a miss, and the target fails if any missed. The
# IR check reads the activity that the BIST check writes, so it comes after it.
# It also reads the figure of sign-off's own IR check from SIGNOFF_REPORT, so
# make signoff runs it once the sign-off run has ended.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	cat $(patsubst %,$(CHECK_DIR)/%.txt,$(subst -,_,$(OWN_CHECKS))) 2>/dev/null | grep -E '^(FIGURE|netlist SHA-256)'; \
	if [ -n "$$failed" ]; then echo "own checks missed:$$failed"; exit 1; fi

check-scan-shift:
	$(CHECK_PYTHON) scripts/check_scan_shift.py --netlist $(FINAL_NETLIST)

check-reset-x:
	$(CHECK_PYTHON) scripts/check_reset_x.py --design $(CHECK_DESIGN)

check-bist-netlist:
	$(CHECK_PYTHON) scripts/check_bist_netlist.py --netlist $(FINAL_NETLIST)

check-memory-fault-rtl:
	$(CHECK_PYTHON) scripts/check_memory_fault.py --design $(CHECK_DESIGN) --reference $(CHECK_REFERENCE)

check-memory-fault:
	$(CHECK_PYTHON) scripts/check_memory_fault.py --netlist $(FINAL_NETLIST) --reference $(CHECK_REFERENCE)

check-utilization:
	$(CHECK_PYTHON) scripts/check_utilization.py --odb $(FINAL_ODB)

check-spare-distance:
	$(CHECK_PYTHON) scripts/check_spare_distance.py --odb $(FINAL_ODB)

check-decap-share:
	$(CHECK_PYTHON) scripts/check_decap_share.py --placed-odb $(CHECK_PLACED_ODB) --final-odb $(FINAL_ODB)

check-clock-slew:
	$(CHECK_PYTHON) scripts/check_clock_slew.py --odb $(FINAL_ODB)

check-topmetal2-spacing:
	$(CHECK_PYTHON) scripts/check_topmetal2_spacing.py --gds $(FINAL_GDS)

check-waveform-stages:
	$(CHECK_PYTHON) scripts/check_waveform_stages.py --netlist $(FINAL_NETLIST)

SIGNOFF_REPORT ?= build/signoff/full/report.json

check-ir-drop-bist:
	$(CHECK_PYTHON) scripts/check_ir_bist.py --odb $(FINAL_ODB) --saif $(CHECK_DIR)/bist_netlist/bist.saif \
	  --signoff-report $(SIGNOFF_REPORT)

check-pin-order:
	$(CHECK_PYTHON) scripts/check_pin_order.py --pins $(PIN_ORDER_FILE) --odb $(FINAL_ODB)

# The SRAM's slow view is the flow's copy with the capacitance limit fixed.
OWN_CHECKS += clock-skew
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CHECK_MACRO_SLOW_LIB ?= $(subst /results/,/objects/,$(FINAL_RESULTS))/macro_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: check-clock-skew

check-clock-skew:
	$(CHECK_PYTHON) scripts/check_clock_skew.py --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --macro-lib $(CHECK_MACRO_SLOW_LIB)
