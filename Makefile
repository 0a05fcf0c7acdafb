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
# The command judges the base variant's final database while the own
# scripts run on that database, its netlist and the views' extraction. Each
# prints one line, and the target fails when the command or any script does.
# After a change that moves the main figures, SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, which the record check compares with.
FINAL = $(FLOW_RESULTS)/6_final
OWN = $(BUILD)/signoff/own
SIGNOFF_JOBS = 10
SIGNOFF_FLAGS ?=
OWN_CHECKS = chain_report scan_shift bist_netlist xcheck sram_clock_lead hold_buffers clock_report views views_fail
own_chain_report = python3 scripts/chain_report.py $(FINAL).odb --output runs/chain_report.txt
own_scan_shift = bash scripts/scan_shift.sh --netlist $(FINAL).v --report runs/chain_report.txt --out $(OWN)/scan
own_bist_netlist = bash scripts/bist_netlist.sh --netlist $(FINAL).v --out $(OWN)/bist
own_xcheck = bash scripts/xcheck.sh --netlist $(FINAL).v --out $(OWN)/xcheck
own_sram_clock_lead = python3 scripts/sram_clock_offset.py $(FINAL).odb --spef $(FLOW_VIEWS)/nunatak_fw_slow.spef $(FLOW_VIEWS)/nunatak_fw_fast.spef --report $(OWN)/sram_clock_lead.txt
own_hold_buffers = python3 scripts/hold_buffers.py $(FINAL).odb
own_clock_report = python3 scripts/clock_report.py $(FINAL).odb --spef $(FLOW_VIEWS)/nunatak_fw_slow.spef $(FLOW_VIEWS)/nunatak_fw_typ.spef $(FLOW_VIEWS)/nunatak_fw_fast.spef
own_views = bash scripts/check_views.sh --views $(FLOW_VIEWS) --out $(OWN)/views
own_views_fail = bash scripts/check_views_fails.sh --views $(FLOW_VIEWS)

# FINAL-NETLIST TESTS
.PHONY: chain-report test-final
chain-report: flow-final
	$(own_chain_report)

test-final: chain-report flow-final
	$(own_scan_shift)
	$(own_bist_netlist)

define own_check
if $(own_$(1)) > $(OWN)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; echo "$$verdict  $(1): $$(tail -n 1 $(OWN)/$(1).log)";
endef

signoff: flow-final flow-views
	@rm -rf $(OWN) && mkdir -p $(OWN)
	@signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full > $(OWN)/signoff.log 2>&1 & command=$$!; \
	status=0; \
	$(foreach check,$(OWN_CHECKS),$(call own_check,$(check))) \
	if wait $$command; then verdict=pass; else verdict=FAIL; status=1; fi; \
	echo "$$verdict  signoff: $$(tail -n 1 $(OWN)/signoff.log)"; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/bench $(BUILD)/views_check
