# Implementation flow through placement

FLOW_BUILD := build/flow
FLOW_THREADS := 8
# The flow's make runs its steps one at a time even under make -j, since two Yosys steps in one
# folder at once broke the memory dump's file.
FLOW_ORFS := env MAKEFLAGS= make -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS)
FLOW_ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/sky130hd/chip_eq/base
FLOW_VIEWS := $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_SESSION := flow/libraries.tcl flow/timing_setup.tcl $(FLOW_SDC) $(FLOW_VIEWS)

# Record a checksum of the inputs
# The sum file is rewritten only when its content changes, so a stage reruns only when an input did.
FLOW_SUM = mkdir -p $(@D) && { sha256sum $(sort $(filter-out FLOW_FORCE,$^)); echo "threads $(FLOW_THREADS)"; } > $@.new && \
    { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Run one OpenROAD stage with its log
FLOW_STAGE = mkdir -p $(FLOW_BUILD)/logs && echo "flow: $(1) started, log in $(FLOW_BUILD)/logs/$(1).log" && \
    bash -o pipefail -c '/usr/bin/time -f "flow: $(1) took %e s" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
    flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | { grep --line-buffered -E "^(flow|$(1)|worst slack|tns|Error|\[ERROR)" || true; }'

.PHONY: FLOW_FORCE flow_views synth floorplan pdn scan_swap global_place scan_stitch repair detail_place \
    place place_reports place_checksum check_floorplan
FLOW_FORCE:

# SRAM views
flow_views: $(FLOW_VIEWS)
$(FLOW_VIEWS) &: flow/macro_views.sh
	flow/macro_views.sh $(FLOW_BUILD)/views

# Synthesis in ORFS
synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/sums/synth.sum: flow/config.mk $(sort $(wildcard rtl/*.sv)) $(FLOW_VIEWS) FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/sums/synth.sum
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synth started, log in $(FLOW_BUILD)/logs/synth.log"
	$(FLOW_ORFS) clean_synth > $(FLOW_BUILD)/logs/synth.log 2>&1
	/usr/bin/time -f "flow: synth took %e s" $(FLOW_ORFS) synth >> $(FLOW_BUILD)/logs/synth.log 2>&1
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -A1 "Chip area for top module" $(FLOW_BUILD)/orfs/reports/sky130hd/chip_eq/base/synth_stat.txt || true

# Floorplan
floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/sums/floorplan.sum: flow/floorplan.tcl $(FLOW_SESSION) $(FLOW_BUILD)/1_synth.v FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/sums/floorplan.sum
	@$(call FLOW_STAGE,floorplan)

# Power grid
pdn: $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/sums/pdn.sum: flow/pdn.tcl $(FLOW_SESSION) $(FLOW_BUILD)/2_floorplan.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/sums/pdn.sum
	@$(call FLOW_STAGE,pdn)

# Scan flops
scan_swap: $(FLOW_BUILD)/4_scan_swap.odb
$(FLOW_BUILD)/sums/scan_swap.sum: flow/scan_swap.tcl $(FLOW_SESSION) $(FLOW_BUILD)/3_pdn.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/4_scan_swap.odb: $(FLOW_BUILD)/sums/scan_swap.sum
	@$(call FLOW_STAGE,scan_swap)

# Global placement
global_place: $(FLOW_BUILD)/5_global_place.odb
$(FLOW_BUILD)/sums/global_place.sum: flow/global_place.tcl $(FLOW_SESSION) $(FLOW_BUILD)/4_scan_swap.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/sums/global_place.sum
	@$(call FLOW_STAGE,global_place)

# Scan chains
scan_stitch: $(FLOW_BUILD)/6_scan_stitch.odb
$(FLOW_BUILD)/sums/scan_stitch.sum: flow/scan_stitch.tcl $(FLOW_SESSION) $(FLOW_BUILD)/5_global_place.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/6_scan_stitch.odb: $(FLOW_BUILD)/sums/scan_stitch.sum
	@$(call FLOW_STAGE,scan_stitch)

# Resizing and timing repair
repair: $(FLOW_BUILD)/7_repair.odb
$(FLOW_BUILD)/sums/repair.sum: flow/repair.tcl flow/reset_tree.tcl flow/scheduler_reserve.tcl $(FLOW_SESSION) $(FLOW_BUILD)/6_scan_stitch.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/7_repair.odb: $(FLOW_BUILD)/sums/repair.sum
	@$(call FLOW_STAGE,repair)

# Detailed placement
detail_place: $(FLOW_BUILD)/8_detail_place.odb
$(FLOW_BUILD)/sums/detail_place.sum: flow/detail_place.tcl flow/scheduler_reserve.tcl $(FLOW_SESSION) $(FLOW_BUILD)/7_repair.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/8_detail_place.odb: $(FLOW_BUILD)/sums/detail_place.sum
	@$(call FLOW_STAGE,detail_place)

# Placed timing, clock trunk estimate and layout picture
place: place_reports place_checksum

# Sum the placed cells, so that two runs of one netlist can be compared cell for cell
place_checksum: $(FLOW_BUILD)/8_detail_place.odb
	@mkdir -p $(FLOW_BUILD)/reports
	@CHECKSUM_DB=$(FLOW_BUILD)/8_detail_place.odb CHECKSUM_LIST=$(FLOW_BUILD)/reports/place_cells.txt \
	    openroad -no_init -no_splash -exit flow/scripts/place_checksum.tcl > $(FLOW_BUILD)/logs/place_checksum.log 2>&1; \
	    status=$$?; grep "^place_checksum" $(FLOW_BUILD)/logs/place_checksum.log; \
	    [ $$status -eq 0 ] && grep -q "^place_checksum: [0-9a-f]\{64\} over" $(FLOW_BUILD)/logs/place_checksum.log
place_reports: $(FLOW_BUILD)/reports/place_timing.rpt $(FLOW_BUILD)/reports/clock_estimate.rpt \
    $(FLOW_BUILD)/reports/layout_place.png
$(FLOW_BUILD)/sums/place_timing.sum: flow/place_timing.tcl $(FLOW_SESSION) $(FLOW_BUILD)/8_detail_place.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/reports/place_timing.rpt: $(FLOW_BUILD)/sums/place_timing.sum
	@$(call FLOW_STAGE,place_timing)
$(FLOW_BUILD)/sums/clock_estimate.sum: flow/clock_estimate.tcl flow/scripts/gate_clones.tcl flow/scripts/trunk.tcl \
    flow/scripts/tree.tcl flow/scripts/balance.tcl $(FLOW_SESSION) $(FLOW_BUILD)/8_detail_place.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/reports/clock_estimate.rpt: $(FLOW_BUILD)/sums/clock_estimate.sum
	@$(call FLOW_STAGE,clock_estimate)
$(FLOW_BUILD)/sums/layout_image.sum: flow/layout_image.tcl flow/layout_views.tcl $(FLOW_BUILD)/8_detail_place.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/reports/layout_place.png: $(FLOW_BUILD)/sums/layout_image.sum
	@export QT_QPA_PLATFORM=offscreen && $(call FLOW_STAGE,layout_image) && test -s $@

# Floorplan and scan check of the placed design, and of a damaged copy that must fail
check_floorplan: $(FLOW_BUILD)/6_scan_stitch.odb
	tests/floorplan/check_floorplan.sh
	tests/floorplan/check_floorplan.sh --damaged
