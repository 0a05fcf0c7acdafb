CONFIG := signoff/nunatak_fw.toml
BUILD := build
PYTHON ?= python3

.PHONY: all model bench lint ci ci-function ci-flow early check-floorplan check-views signoff clean

all: flow-final

# FLOW STAGES
include flow/flow.mk

# PROTOCOL MODELS
model:
	$(MAKE) -C formal

# TESTBENCH
bench:
	bash tb/run_bench.sh

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module nunatak_fw $(shell $(PYTHON) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# CONTINUOUS INTEGRATION
ci: ci-function ci-flow early check-floorplan flow-check-fails

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_function

ci-flow: place

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j 8 --out $(BUILD)/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

# HAND-OFF VIEWS
check-views: views
	bash scripts/check_views.sh --views $(FLOW_VIEWS) --out $(BUILD)/views_check
	bash scripts/check_views_fails.sh --views $(FLOW_VIEWS)

# SIGN-OFF
signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/bench $(BUILD)/views_check
