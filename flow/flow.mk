# FLOW SETTINGS
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/nunatak_fw/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/nunatak_fw/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/nunatak_fw/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_SCRIPTS = $(CURDIR)/flow/scripts
FLOW_MODES = func shift capture bist

# Runs are repeatable only at a fixed thread count, so every stage runs with
# fourteen threads, whatever the command line says.
override FLOW_CORES := 14
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

# An SDC name that matches nothing is only a warning in OpenSTA, so a stage
# fails when its log holds one.
define flow_stage
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)
	@if grep -n "STA-036[0-9]" $(FLOW_LOGS)/$(2).log; then echo "$(2): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and of the previous stage's
# stamp. It is rewritten only when that hash changes, so a stage is redone
# when the content of its inputs changes, not their dates. Paths are hashed
# relative to the checkout, so a checkout at another path keeps its stamps.
define flow_stamp
$(FLOW_STAMPS)/$(1).hash: $(3) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(2) $(patsubst $(CURDIR)/%,%,$(3)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc) constraints/clocks_and_ports.tcl
FLOW_COMMON = flow/config.mk flow/scripts/stage.tcl $(FLOW_CONSTRAINTS)

$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/config.mk flow/scripts/synth_bank_registers.tcl constraints/flow.sdc,))
$(eval $(call flow_stamp,floorplan,flow/scripts/floorplan.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/synth.hash))
$(eval $(call flow_stamp,scan,flow/scripts/scan_replace.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/floorplan.hash))
$(eval $(call flow_stamp,power_grid,flow/scripts/power_grid.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/scan.hash))
$(eval $(call flow_stamp,global_place,flow/scripts/global_place.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/power_grid.hash))
$(eval $(call flow_stamp,detail_place,flow/scripts/detail_place.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/global_place.hash))
$(eval $(call flow_stamp,scan_stitch,flow/scripts/scan_stitch.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/detail_place.hash))
$(eval $(call flow_stamp,timing,flow/scripts/report_timing.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/detail_place.hash))
$(eval $(call flow_stamp,clock_tree,flow/scripts/clock_tree.tcl scripts/sram_clock_offset.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/scan_stitch.hash))
$(eval $(call flow_stamp,global_route,flow/scripts/global_route.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/clock_tree.hash))
$(eval $(call flow_stamp,global_route_repair,flow/scripts/global_route_repair.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/global_route.hash))
$(eval $(call flow_stamp,detail_route,flow/scripts/detail_route.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/global_route_repair.hash))
$(eval $(call flow_stamp,antenna,flow/scripts/antenna.tcl flow/scripts/diode_pass.tcl flow/scripts/eco_steps.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl flow/scripts/judge.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/detail_route.hash))
$(eval $(call flow_stamp,eco,flow/scripts/eco.tcl flow/scripts/eco_round.tcl flow/scripts/diode_pass.tcl flow/scripts/eco_steps.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/antenna.hash))
$(eval $(call flow_stamp,close,flow/scripts/eco_close.tcl flow/scripts/eco_round.tcl flow/scripts/diode_pass.tcl flow/scripts/eco_steps.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/eco.hash))
$(eval $(call flow_stamp,lead,flow/scripts/eco_lead.tcl flow/scripts/eco_round.tcl flow/scripts/diode_pass.tcl flow/scripts/eco_steps.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl scripts/sram_clock_offset.tcl scripts/sram_clock_offset.py $(FLOW_COMMON),$(FLOW_STAMPS)/close.hash))
$(eval $(call flow_stamp,mend,flow/scripts/eco_mend.tcl flow/scripts/eco_round.tcl flow/scripts/diode_pass.tcl flow/scripts/eco_steps.tcl flow/scripts/eco_common.tcl flow/scripts/extract_spef.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/lead.hash))
$(eval $(call flow_stamp,finish,flow/scripts/finish.tcl flow/scripts/stream_gds.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/mend.hash))
$(eval $(call flow_stamp,views,flow/scripts/write_views.tcl $(FLOW_COMMON),$(FLOW_STAMPS)/finish.hash))

# SYNTHESIS
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.hash
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys

# FLOORPLAN, SCAN AND POWER GRID
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash | $(FLOW_RESULTS)/1_2_yosys.v
	$(call flow_stage,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_scan.odb: $(FLOW_STAMPS)/scan.hash | $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call flow_stage,scan_replace,2_2_scan)

$(FLOW_RESULTS)/2_3_power_grid.odb: $(FLOW_STAMPS)/power_grid.hash | $(FLOW_RESULTS)/2_2_scan.odb
	$(call flow_stage,power_grid,2_3_power_grid)

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global_place.hash | $(FLOW_RESULTS)/2_3_power_grid.odb
	$(call flow_stage,global_place,3_3_place_gp)

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_STAMPS)/detail_place.hash | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_stage,detail_place,3_5_place_dp)

# SCAN CHAINS
$(FLOW_RESULTS)/3_6_scan_stitch.odb: $(FLOW_STAMPS)/scan_stitch.hash | $(FLOW_RESULTS)/3_5_place_dp.odb
	$(call flow_stage,scan_stitch,3_6_scan_stitch)



# CLOCK TREE
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_STAMPS)/clock_tree.hash | $(FLOW_RESULTS)/3_6_scan_stitch.odb
	$(call flow_stage,clock_tree,4_1_cts)

# ROUTING
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/global_route.hash | $(FLOW_RESULTS)/4_1_cts.odb
	$(call flow_stage,global_route,5_1_grt)

$(FLOW_RESULTS)/5_1_grt_repair.odb: $(FLOW_STAMPS)/global_route_repair.hash | $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_stage,global_route_repair,5_1_grt_repair)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/detail_route.hash | $(FLOW_RESULTS)/5_1_grt_repair.odb
	$(call flow_stage,detail_route,5_2_route)

# ANTENNA DIODES
$(FLOW_RESULTS)/5_3_antenna.odb: $(FLOW_STAMPS)/antenna.hash | $(FLOW_RESULTS)/5_2_route.odb
	$(call flow_stage,antenna,5_3_antenna)

# ECO ON THE ROUTED DATABASE
# After the diodes, so that its repair sees their load on the wires.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.hash | $(FLOW_RESULTS)/5_3_antenna.odb
	$(call flow_stage,eco,5_4_eco)

# CLOSING ECO
# One more round on the ECO's result for what it still misses once extracted.
$(FLOW_RESULTS)/5_5_close.odb: $(FLOW_STAMPS)/close.hash | $(FLOW_RESULTS)/5_4_eco.odb
	$(call flow_stage,eco_close,5_5_close)

# SRAM CLOCK LEAD
# The SRAM clock lead set on the extraction of the closing stage's result.
$(FLOW_RESULTS)/5_6_lead.odb: $(FLOW_STAMPS)/lead.hash | $(FLOW_RESULTS)/5_5_close.odb
	$(call flow_stage,eco_lead,5_6_lead)

# ROUTE MEND
# The nets of router markers that the stages before leave get guides off
# the SRAMs by rule and are routed again.
$(FLOW_RESULTS)/5_7_mend.odb: $(FLOW_STAMPS)/mend.hash | $(FLOW_RESULTS)/5_6_lead.odb
	$(call flow_stage,eco_mend,5_7_mend)

# FILL, FINAL NETLIST AND GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/finish.hash | $(FLOW_RESULTS)/5_7_mend.odb
	QT_QPA_PLATFORM=offscreen $(call flow_stage,finish,6_final)

# HAND-OFF VIEWS
# Each SPEF, timing view and mode SDC has an openroad session of its own, so
# that one corner is loaded at a time. The timing views and SDCs of a corner
# read its SPEF.
FLOW_VIEWS = $(FLOW_RESULTS)/views
FLOW_VIEW_CORNERS = slow typ fast
FLOW_VIEW_FILES = nunatak_fw.gds nunatak_fw.v nunatak_fw.lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),nunatak_fw_$(corner).spef \
    $(foreach mode,$(FLOW_MODES),nunatak_fw_$(mode)_$(corner).lib nunatak_fw_$(mode)_$(corner).sdc))

$(FLOW_VIEWS)/nunatak_fw.gds $(FLOW_VIEWS)/nunatak_fw.v: $(FLOW_VIEWS)/nunatak_fw.%: $(FLOW_STAMPS)/views.hash | $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.$* $@

$(FLOW_VIEWS)/nunatak_fw.lef: $(FLOW_STAMPS)/views.hash | $(FLOW_RESULTS)/6_final.odb
	$(call flow_stage,write_views,6_views_lef,VIEW=lef)

$(FLOW_VIEWS)/nunatak_fw_%.spef: $(FLOW_STAMPS)/views.hash | $(FLOW_RESULTS)/6_final.odb
	$(call flow_stage,write_views,6_views_spef_$*,VIEW=spef VIEW_CORNER=$*)

define flow_mode_views
$(FLOW_VIEWS)/nunatak_fw_$(1)_$(2).lib: $(FLOW_STAMPS)/views.hash $(FLOW_VIEWS)/nunatak_fw_$(2).spef | $(FLOW_RESULTS)/6_final.odb
	$$(call flow_stage,write_views,6_views_$(1)_$(2),VIEW=liberty VIEW_MODE=$(1) VIEW_CORNER=$(2))

$(FLOW_VIEWS)/nunatak_fw_$(1)_$(2).sdc: $(FLOW_STAMPS)/views.hash $(FLOW_VIEWS)/nunatak_fw_$(2).spef | $(FLOW_RESULTS)/6_final.odb
	$$(call flow_stage,write_views,6_views_sdc_$(1)_$(2),VIEW=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef
$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_VIEW_CORNERS),$(eval $(call flow_mode_views,$(mode),$(corner)))))

# PLACED TIMING
$(FLOW_REPORTS)/3_5_place_dp_%.summary: $(FLOW_STAMPS)/timing.hash | $(FLOW_RESULTS)/3_5_place_dp.odb
	$(call flow_stage,report_timing,3_timing_$*,TIMING_MODE=$* TIMING_DATABASE=3_5_place_dp.odb)

# PICTURE
# The picture is cut to a 32-colour palette, so it stays small enough to commit.
$(FLOW_WORK)/placed.png: $(FLOW_STAMPS)/detail_place.hash flow/scripts/save_image.tcl | $(FLOW_RESULTS)/3_5_place_dp.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/save_image.tcl RUN_LOG_NAME_STEM=3_image IMAGE_FILE=$@ IMAGE_DATABASE=3_5_place_dp.odb
	convert $@ -colors 32 +dither PNG8:$@

$(FLOW_WORK)/routed.png: $(FLOW_STAMPS)/finish.hash flow/scripts/save_image.tcl | $(FLOW_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/save_image.tcl RUN_LOG_NAME_STEM=6_image IMAGE_FILE=$@ IMAGE_DATABASE=6_final.odb
	convert $@ -colors 32 +dither PNG8:$@

# TARGETS
.PHONY: flow-synth flow-floorplan flow-scan flow-power-grid flow-global-place flow-place flow-cts flow-grt flow-grt-repair flow-route flow-antenna flow-eco flow-close flow-lead flow-mend flow-final flow-views flow-image flow-routed-image flow-timing flow-check-fails flow-force
flow-synth: $(FLOW_RESULTS)/1_2_yosys.v
flow-floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
flow-scan: $(FLOW_RESULTS)/2_2_scan.odb
flow-power-grid: $(FLOW_RESULTS)/2_3_power_grid.odb
flow-global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place: $(FLOW_RESULTS)/3_5_place_dp.odb
flow-cts: $(FLOW_RESULTS)/4_1_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-grt-repair: $(FLOW_RESULTS)/5_1_grt_repair.odb
flow-route: $(FLOW_RESULTS)/5_2_route.odb
flow-antenna: $(FLOW_RESULTS)/5_3_antenna.odb
flow-eco: $(FLOW_RESULTS)/5_4_eco.odb
flow-close: $(FLOW_RESULTS)/5_5_close.odb
flow-lead: $(FLOW_RESULTS)/5_6_lead.odb
flow-mend: $(FLOW_RESULTS)/5_7_mend.odb
flow-final: $(FLOW_RESULTS)/6_final.odb
flow-views: $(addprefix $(FLOW_VIEWS)/,$(FLOW_VIEW_FILES))
flow-image: $(FLOW_WORK)/placed.png
flow-routed-image: $(FLOW_WORK)/routed.png
flow-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/3_5_place_dp_$(mode).summary)
	@cat $^
flow-force:

# The floorplan check must fail on settings that break one of its rules.
flow-check-fails: $(FLOW_RESULTS)/3_5_place_dp.odb
	@if python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_5_place_dp.odb \
	    --config flow/config.mk --config tests/cases/check_floorplan_metal1.mk; then \
	  echo "check_floorplan.py passed settings with signals on Metal1"; exit 1; \
	else echo "check_floorplan.py failed on signals allowed on Metal1, as it must"; fi

# PROJECT TARGETS
PLACED_ODB := $(FLOW_RESULTS)/3_6_scan_stitch.odb
.PHONY: place views
place: flow-place $(FLOW_RESULTS)/3_6_scan_stitch.odb
views: flow-views
