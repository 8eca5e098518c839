# Implementation flow after placement

ifndef FLOW_BUILD
include flow/flow.mk
endif

BACK_SCRIPTS := flow/scripts
BACK_REPORT := $(BACK_SCRIPTS)/stage_report.tcl

# Run one back-end stage with its log
BACK_STAGE = mkdir -p $(FLOW_BUILD)/logs && echo "flow: $(1) started, log in $(FLOW_BUILD)/logs/$(1).log" && \
    bash -o pipefail -c '/usr/bin/time -f "flow: $(1) took %e s" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
    $(BACK_SCRIPTS)/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log | grep --line-buffered -E "^(flow|$(1)|global_route|gate clones|trunk|tree|balance|Error|\[ERROR)"'

.PHONY: cts route_balance route_global route clock_relay eco clock_fix slew_fix finish check_clock check_clock_path handoff

# Report the register clock pins' slew at the typical corner, failing over sign-off's 150 ps
CLOCK_SLEW = CLOCK_SLEW_DB=$(1) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(BACK_SCRIPTS)/clock_slew.tcl \
    > $(FLOW_BUILD)/logs/$(2)_clock_slew.log 2>&1; status=$$?; grep "^clock_slew" $(FLOW_BUILD)/logs/$(2)_clock_slew.log; \
    [ $$status -eq 0 ] && grep -q "^clock_slew: .* register clock pins" $(FLOW_BUILD)/logs/$(2)_clock_slew.log && \
    ! grep -q "^clock_slew: FAIL" $(FLOW_BUILD)/logs/$(2)_clock_slew.log

# Clock trunk, trees and timing repair
cts: $(FLOW_BUILD)/9_cts.odb
$(FLOW_BUILD)/sums/cts.sum: $(BACK_SCRIPTS)/cts.tcl $(BACK_SCRIPTS)/lite_leaves.tcl $(BACK_SCRIPTS)/gate_clones.tcl $(BACK_SCRIPTS)/trunk.tcl $(BACK_SCRIPTS)/tree.tcl \
    $(BACK_SCRIPTS)/balance.tcl $(BACK_SCRIPTS)/clock_slew.tcl $(BACK_REPORT) flow/scheduler_reserve.tcl $(FLOW_SESSION) \
    $(FLOW_BUILD)/8_detail_place.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/9_cts.odb: $(FLOW_BUILD)/sums/cts.sum
	@$(call BACK_STAGE,cts)
	@$(call CLOCK_SLEW,$(FLOW_BUILD)/9_cts.odb,cts) || { rm -f $@; exit 1; }

# Global routing and clock leaf balance
route_balance: $(FLOW_BUILD)/9_balance.odb
$(FLOW_BUILD)/sums/route_balance.sum: $(BACK_SCRIPTS)/route_balance.tcl $(BACK_SCRIPTS)/rebalance.tcl $(BACK_SCRIPTS)/overflow.tcl $(BACK_REPORT) \
    $(FLOW_SESSION) $(FLOW_BUILD)/9_cts.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/9_balance.odb: $(FLOW_BUILD)/sums/route_balance.sum
	@$(call BACK_STAGE,route_balance)

# Repair on the global routes, global routing again, antenna repair and decap
route_global: $(FLOW_BUILD)/10_global_route.odb
$(FLOW_BUILD)/sums/route_global.sum: $(BACK_SCRIPTS)/route_global.tcl $(BACK_SCRIPTS)/rebalance.tcl $(BACK_SCRIPTS)/route_fill.tcl $(BACK_SCRIPTS)/overflow.tcl $(BACK_REPORT) \
    $(FLOW_SESSION) $(FLOW_BUILD)/9_balance.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_global_route.odb: $(FLOW_BUILD)/sums/route_global.sum
	@$(call BACK_STAGE,route_global)

# Detailed routing
route: $(FLOW_BUILD)/10_route.odb
$(FLOW_BUILD)/sums/route.sum: $(BACK_SCRIPTS)/route.tcl $(BACK_SCRIPTS)/route_fill.tcl $(BACK_REPORT) $(FLOW_SESSION) \
    $(FLOW_BUILD)/10_global_route.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_route.odb: $(FLOW_BUILD)/sums/route.sum
	@$(call BACK_STAGE,route)

# Clock-path slew relays on the routed database, ahead of the ECO that balances and repairs after them
clock_relay: $(FLOW_BUILD)/10_relay.odb
$(FLOW_BUILD)/sums/clock_relay.sum: $(BACK_SCRIPTS)/clock_relay.tcl $(BACK_SCRIPTS)/clock_path_slew.tcl $(BACK_SCRIPTS)/guides.tcl \
    $(BACK_SCRIPTS)/route_fill.tcl $(BACK_SCRIPTS)/overflow.tcl $(BACK_SCRIPTS)/extract.tcl $(BACK_REPORT) $(FLOW_SESSION) \
    $(FLOW_BUILD)/10_route.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_relay.odb: $(FLOW_BUILD)/sums/clock_relay.sum
	@$(call BACK_STAGE,clock_relay)

# Timing and antenna ECO on the routed database
eco: $(FLOW_BUILD)/10_eco.odb
$(FLOW_BUILD)/sums/eco.sum: $(BACK_SCRIPTS)/eco.tcl $(BACK_SCRIPTS)/eco_round.tcl $(BACK_SCRIPTS)/rebalance.tcl $(BACK_SCRIPTS)/overflow.tcl $(BACK_SCRIPTS)/extract.tcl $(BACK_SCRIPTS)/route_fill.tcl $(BACK_REPORT) flow/scheduler_reserve.tcl \
    $(FLOW_SESSION) $(FLOW_BUILD)/10_relay.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/sums/eco.sum
	@$(call BACK_STAGE,eco)

# Clock pin slew repair on the routed database: sinks of a gate clone over the limit move to a sibling
# The stage also runs extract.tcl and overflow.tcl, which are the ECO stage's inputs and so reach it
# through 10_eco.odb; clock_slew.tcl is the tree stage's check, whose corner and rules this one keeps.
clock_fix: $(FLOW_BUILD)/10_clock.odb
$(FLOW_BUILD)/sums/clock_fix.sum: $(BACK_SCRIPTS)/clock_fix.tcl $(BACK_SCRIPTS)/guides.tcl $(BACK_SCRIPTS)/clock_slew.tcl $(BACK_REPORT) $(FLOW_SESSION) \
    $(FLOW_BUILD)/10_eco.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_clock.odb: $(FLOW_BUILD)/sums/clock_fix.sum
	@$(call BACK_STAGE,clock_fix)

# Slew and capacitance repair on the routed database: a buffer of its own for each load with a miss,
# and a relay for each clock net with a load near or over the constraints' clock-path slew limit
# The stage measures in sessions of its own, as clock_fix does.
slew_fix: $(FLOW_BUILD)/10_slew.odb
$(FLOW_BUILD)/sums/slew_fix.sum: $(BACK_SCRIPTS)/slew_fix.tcl $(BACK_SCRIPTS)/clock_path_slew.tcl $(BACK_SCRIPTS)/guides.tcl $(BACK_SCRIPTS)/route_fill.tcl $(BACK_SCRIPTS)/overflow.tcl \
    $(BACK_REPORT) $(FLOW_SESSION) \
    $(FLOW_BUILD)/10_clock.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/10_slew.odb: $(FLOW_BUILD)/sums/slew_fix.sum
	@$(call BACK_STAGE,slew_fix)

# Fill, final checks, final views and the GDS
finish: $(FLOW_BUILD)/11_final.gds
$(FLOW_BUILD)/sums/finish.sum: $(BACK_SCRIPTS)/finish.tcl $(BACK_SCRIPTS)/layout_image.py $(BACK_REPORT) $(FLOW_SESSION) \
    $(FLOW_BUILD)/10_slew.odb FLOW_FORCE
	@$(FLOW_SUM)
$(FLOW_BUILD)/11_final.gds: $(FLOW_BUILD)/sums/finish.sum
	@$(call BACK_STAGE,finish)

# Insertion delay and skew of the core clock
check_clock:
	tests/clock/check_clock_tree.sh --db $(FLOW_BUILD)/11_final.odb

# Slew at every clock pin against the constraints' clock-path limit, at the slow and typical corners
check_clock_path:
	tests/clock/check_clock_path.sh $(FLOW_BUILD)/11_final.odb

# Hand-off views: GDS, abstract, timing models, netlist, parasitics, constraints, pin order and grant trace
# $(1) is the folder of the final layout, $(2) the hand-off folder, $(3) the trace test's revision,
# $(4) the synthesized netlist.
HANDOFF_VIEWS = mkdir -p $(2) build/logs && \
    VIEW_SOURCE=$(1) VIEW_OUT=$(2) VIEW_CORNER=slow openroad -no_init -no_splash -exit $(BACK_SCRIPTS)/views.tcl > build/logs/views_$(3)_slow.log 2>&1 && \
    VIEW_SOURCE=$(1) VIEW_OUT=$(2) VIEW_CORNER=fast openroad -no_init -no_splash -exit $(BACK_SCRIPTS)/views.tcl > build/logs/views_$(3)_fast.log 2>&1 && \
    cp $(1)/11_final.gds $(2)/chip_eq.gds && \
    cp $(1)/11_final.v $(2)/chip_eq.v && \
    cp $(1)/11_final_slow.spef $(2)/chip_eq_slow.spef && \
    cp $(1)/11_final_fast.spef $(2)/chip_eq_fast.spef && \
    tests/trace/run.sh --revision $(3) --jobs 3 comparison $(4) $(1)/11_final.v $(2)/chip_eq_grant_trace.txt > build/logs/grant_trace_$(3).log 2>&1 && \
    for corner in slow fast; do \
        VIEW_OUT=$(2) VIEW_CORNER=$$corner VIEW_SRAM_LIB=build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
            sta -no_init -no_splash -exit $(BACK_SCRIPTS)/views_readback.tcl > build/logs/readback_$(3)_$$corner.log 2>&1 || \
            { echo "handoff: the $$corner views do not read back, log in build/logs/readback_$(3)_$$corner.log" >&2; exit 1; }; \
        grep "^readback:" build/logs/readback_$(3)_$$corner.log; \
    done > $(2)/chip_eq_readback.txt && cat $(2)/chip_eq_readback.txt && \
    for view in chip_eq.gds chip_eq.lef chip_eq_slow.lib chip_eq_fast.lib chip_eq.v chip_eq_slow.spef \
        chip_eq_fast.spef chip_eq_func.sdc chip_eq_shift.sdc chip_eq_common.sdc chip_eq_pins.csv chip_eq_grant_trace.txt \
        chip_eq_readback.txt; do \
        test -s $(2)/$$view || { echo "handoff: $(2)/$$view is missing or empty"; exit 1; }; \
    done && \
    echo "handoff: views written to $(2)"

HANDOFF := build/handoff
handoff: $(FLOW_BUILD)/11_final.gds
	@$(call HANDOFF_VIEWS,$(FLOW_BUILD),$(HANDOFF),base,$(FLOW_BUILD)/1_synth.v)
