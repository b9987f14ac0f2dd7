# Artifact subtractor: bench, flow and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp

DESIGN := artifact_subtractor
BUILD := build
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: all ci model sim bench lock signoff-quick early formal

all: ci

# MODEL
model:
	$(PYTHON) -m pytest -q model

# BENCH (local build; sign-off builds its own)
$(BUILD)/bench/Vbench: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -j 4 \
	  --top-module $(DESIGN)_tb --Mdir $(BUILD)/bench/obj -o ../Vbench \
	  $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES)

TEST ?= workload
sim: $(BUILD)/bench/Vbench
	$(BUILD)/bench/Vbench +test=$(TEST) +period_ns=8.47

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# SIGN-OFF GROUPS USED BY CI
lock:
	signoff lock

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/quick

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 8 --out $(BUILD)/signoff/early

# FORMAL (outside CI)
FORMAL_PROOFS := template_port lane

formal:
	mkdir -p $(BUILD)/formal
	for proof in $(FORMAL_PROOFS); do \
	  sby -f --prefix $(BUILD)/formal/$$proof tests/formal/$$proof.sby || exit 1; \
	done

-include flow/flow.mk
-include scripts/checks.mk

ci: model signoff-quick early floorplan-check
