# chip_eq build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/chip_eq.toml
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
RTL := $(shell sed -n 's/^ *"\(rtl\/[a-z0-9_]*\.sv\)".*/\1/p' design.json)
KIT_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

include flow/flow.mk
-include flow/backend.mk

.PHONY: help tools lint doc model bench function formal trace latency test ci early signoff base_signoff own_checks eco_rtl floorplan_ci \
    eco_synth eco_edit eco_proof eco_proof_planted eco_layout eco_close eco_rerouted eco_handoff eco_signoff eco_readers

help:
	@echo "make test       checks that CI runs (function, proofs, traces, flow through global placement)"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off runs and the own checks (make -j 3 signoff runs those three side by side)"
	@echo "make place      the flow through detailed placement, with its reports"

# Check the installed tools
tools:
	@for tool in signoff verilator iverilog yosys sby openroad klayout python3 tclsh; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	    echo "tools: $$tool found"; \
	done
	@test -d "$(PDK_ROOT)/sky130A" || { echo "tools: PDK_ROOT does not hold sky130A"; exit 1; }
	@test -d "$(FLOW_HOME)" || { echo "tools: FLOW_HOME is not set"; exit 1; }

# The ECO's report readers on a known report and on bad ones
eco_readers:
	tclsh tests/eco/check_report_readers.tcl
	tests/eco/check_readers.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall --top-module chip_eq tests/lint.vlt \
	    $(RTL) tests/models/sky130_fd_sc_hd__sdlclkp_2.v $(KIT_SRAM_MODEL)

# Build the documents
doc:
	@mkdir -p build/doc
	@for file in doc/*.rst; do \
	    python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	    echo "doc: $$file built"; \
	done

# Check the model and that the committed cases are its output
model:
	python3 model/chip_eq_model.py --self-test
	rm -rf build/model/cases
	python3 model/gen_workloads.py --seed 1 --output build/model/cases
	diff -r tests/cases build/model/cases
	@echo "model: tests/cases equals the generator's output"

# Run the sign-off bench and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Prove the scheduler against the rule
formal:
	tclsh tests/formal/run_formal.tcl

# Compare grant traces and equalizer latency with the model
trace:
	tests/trace/run.sh rtl

latency:
	tests/latency/run.sh

# Count register write applies across short resets, then judge handshakes and applies under clock skew
# Every test runs even when an earlier one fails, so that each miss is reported.
.PHONY: resets
resets:
	@status=0; \
	tests/resets/run.sh || status=1; \
	tests/resets/handshake.sh || status=1; \
	tests/resets/apply.sh || status=1; \
	exit $$status

# Judge the placed design's constraints and taps
early: $(FLOW_BUILD)/6_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_scan_stitch.odb --out build/signoff/early

# Hold the placed design to the floorplan and scan targets, and show that a damaged copy fails
floorplan_ci: $(FLOW_BUILD)/6_scan_stitch.odb
	tests/floorplan/check_floorplan.sh
	tests/floorplan/check_floorplan.sh --damaged

# Run what CI runs
test: tools lint doc model function formal trace latency resets eco_readers early floorplan_ci
	@echo "test: every check passed"

ci: test

# Check revision B on a patched copy
eco_rtl:
	eco/revision_b/run.sh

# Synthesize revision B from its patched copy with the base settings
# The flow's make runs its steps one at a time: under make -j 3 signoff it took the job server and
# ran two Yosys steps in one folder at once, which broke the memory dump's file.
ECO_BUILD := build/eco/revision_b
eco_synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/sums/synth.sum: flow/config.mk $(sort $(wildcard rtl/*.sv)) eco/revision_b/bank_scheduler.patch \
    eco/revision_b/bank_scheduler_rule.patch $(FLOW_VIEWS) FLOW_FORCE
	@$(FLOW_SUM)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/sums/synth.sum
	eco/revision_b/run.sh
	rm -rf $(ECO_BUILD)/orfs
	env MAKEFLAGS= make -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_BUILD)/orfs \
	    NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_BUILD)/patched/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth \
	    > $(ECO_BUILD)/synth.log 2>&1
	cp $(ECO_BUILD)/orfs/results/sky130hd/chip_eq/base/1_2_yosys.v $@

# Make revision B's netlist edit on the base's final database, placing and routing nothing
# ECO_SOURCE_DB names another base database (flow-8's, say); ECO_EDIT_VARIANT=anchor_swapped makes
# the wrong edit that eco_proof must reject. Each variant has its own folder.
ECO_PROOF := build/eco/revision_b_proof
ECO_SOURCE_DB ?= $(FLOW_BUILD)/11_final.odb
ECO_EDIT_VARIANT ?= patch
ECO_EDIT := $(ECO_PROOF)/$(ECO_EDIT_VARIANT)
ECO_PROOF_TIMEOUT ?= 1800
ECO_EDIT_SCRIPTS := eco/revision_b/edit.tcl eco/revision_b/plan.py eco/revision_b/patch_rule.v
ECO_PROVE_SCRIPTS := eco/revision_b/prove.py eco/revision_b/lec_cells.v tests/eco/check_lec_cells.sh
eco_edit: $(ECO_EDIT)/eco_edit.v
$(ECO_EDIT)/sums/edit.sum: $(ECO_EDIT_SCRIPTS) \
    $(if $(filter $(FLOW_BUILD)/11_final.odb,$(ECO_SOURCE_DB)),$(FLOW_BUILD)/11_final.gds,$(ECO_SOURCE_DB)) FLOW_FORCE
	@$(FLOW_SUM)
$(ECO_EDIT)/eco_edit.v: $(ECO_EDIT)/sums/edit.sum
	@mkdir -p $(ECO_EDIT)
	@rm -f $@
	@echo "eco: editing $(ECO_SOURCE_DB) ($(ECO_EDIT_VARIANT)), log in $(ECO_EDIT)/edit.log"
	@ECO_SOURCE_DB=$(ECO_SOURCE_DB) ECO_EDIT_DIR=$(ECO_EDIT) ECO_EDIT_VARIANT=$(ECO_EDIT_VARIANT) \
	    openroad -no_init -no_splash -threads 1 -exit eco/revision_b/edit.tcl > $(ECO_EDIT)/edit.log 2>&1 && test -s $@ \
	    || { tail -20 $(ECO_EDIT)/edit.log; exit 1; }
	@grep -E "^(eco|plan):" $(ECO_EDIT)/edit.log

# Prove the edited netlist equal to revision B's synthesized netlist and to its patched RTL
# Every register and output is a compare point, scan_en and test_mode are held at 0, and a point
# that differs or is left undecided, or a run past ECO_PROOF_TIMEOUT seconds, fails the proof.
eco_proof: $(ECO_EDIT)/proof.ok
$(ECO_EDIT)/proof.ok: $(ECO_EDIT)/eco_edit.v $(ECO_BUILD)/1_synth.v $(ECO_PROVE_SCRIPTS)
	@rm -f $@
	tests/eco/check_lec_cells.sh > $(ECO_EDIT)/lec_cells.log 2>&1 || { cat $(ECO_EDIT)/lec_cells.log; exit 1; }
	python3 eco/revision_b/prove.py --gold-netlist $(ECO_BUILD)/1_synth.v --gate $(ECO_EDIT)/eco_edit.v \
	    --out $(ECO_EDIT)/proof_synth --timeout $(ECO_PROOF_TIMEOUT)
	python3 eco/revision_b/prove.py --gold-rtl $(ECO_BUILD)/patched/rtl --gate $(ECO_EDIT)/eco_edit.v \
	    --out $(ECO_EDIT)/proof_rtl --timeout $(ECO_PROOF_TIMEOUT)
	@touch $@

# Show that the proof rejects a wrong edit: passes only when eco_proof fails on anchor_first swapped
eco_proof_planted:
	@if $(MAKE) --no-print-directory eco_proof ECO_EDIT_VARIANT=anchor_swapped; then \
	    echo "eco_proof_planted: the proof passed a wrong edit"; exit 1; \
	else echo "eco_proof_planted: the proof rejected the edit with anchor_first swapped"; fi

# Place and route the proved edit on the base layout
eco_layout: $(ECO_BUILD)/layout/11_final.gds
$(ECO_BUILD)/sums/layout.sum: eco/revision_b/layout.tcl flow/scripts/guides.tcl flow/scripts/eco_round.tcl $(FLOW_SESSION) $(ECO_EDIT)/proof.ok $(ECO_EDIT)/eco_edit.v FLOW_FORCE
	@$(FLOW_SUM)
$(ECO_BUILD)/layout/11_final.gds: $(ECO_BUILD)/sums/layout.sum
	@mkdir -p $(ECO_BUILD)/layout
	@rm -f $(ECO_BUILD)/layout/access_nets_*.txt $(ECO_BUILD)/layout/routed.odb $(ECO_BUILD)/layout/added_cells.txt $@
	@antenna=0; sizing=0; kind=; route=0; for attempt in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15; do \
	    log=$(ECO_BUILD)/layout/layout_0$$(test "$$kind" = antenna && echo _antenna_$$antenna)$$(test "$$kind" = sizing && echo _sizing_$$sizing).log; \
	    echo "eco: layout, attempt $$attempt, session $${kind:-0} $$(test "$$kind" = antenna && echo $$antenna)$$(test "$$kind" = sizing && echo $$sizing), log in $$log"; \
	    if ECO_EDITED_DB=$(ECO_EDIT)/eco_edit.odb \
	        ECO_ANTENNA_SESSION=$$(test "$$kind" = antenna && echo $$antenna || echo 0) \
	        ECO_SIZING_SESSION=$$(test "$$kind" = sizing && echo $$sizing || echo 0) ECO_SIZING_GLOBAL_ROUTE=$$route \
	        openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/revision_b/layout.tcl > $$log 2>&1; then \
	        grep "^eco:" $$log; \
	        route=0; \
	        if grep -q "sizing session next" $$log; then sizing=$$((sizing + 1)); kind=sizing; continue; fi; \
	        if grep -q "diodes in antenna session" $$log; then antenna=$$((antenna + 1)); kind=antenna; continue; fi; \
	        test -s $@ && exit 0; echo "eco: session ended without $@"; exit 1; fi; \
	    grep -E "^eco:|ERROR|^Error|^Signal" $$log; \
	    if test "$$kind" = sizing && test $$route = 0 && grep -q "^Signal 11 received" $$log; then \
	        mv $$log $$log.crashed; route=1; echo "eco: sizing session stopped by a segmentation fault, run again with the incremental global route started"; continue; fi; \
	    grep -q "named for the next session" $$log || exit 1; \
	done; exit 1

# Close revision B on its layout's final database: base cells back at their base place, drivers
# sized or buffered on the extraction of the routes (eco/revision_b/close.tcl), in four passes:
# the first on the layout's final database into closed_1, each later one on the previous pass's
# (closed_2, closed_3), the fourth into closed, whose folder holds the files that sign-off reads.
# A pin without an access point names its net for the next attempt of the same pass, as in the
# layout's sessions.
ECO_FINAL := $(ECO_BUILD)/closed
eco_close: $(ECO_FINAL)/11_final.gds
$(ECO_BUILD)/sums/close.sum: eco/revision_b/close.tcl eco/revision_b/move_driver_spef.py eco/revision_b/layout.tcl \
    flow/scripts/eco_round.tcl $(FLOW_SESSION) \
    $(FLOW_BUILD)/11_final.gds $(ECO_BUILD)/layout/11_final.gds FLOW_FORCE
	@$(FLOW_SUM)
$(ECO_FINAL)/11_final.gds: $(ECO_BUILD)/sums/close.sum
	@rm -rf $(ECO_BUILD)/closed_1 $(ECO_BUILD)/closed_2 $(ECO_BUILD)/closed_3 $(ECO_FINAL)
	@for pass in 1 2 3 4; do \
	    work=$$(test $$pass = 4 && echo $(ECO_FINAL) || echo $(ECO_BUILD)/closed_$$pass); \
	    source=$$(test $$pass = 1 && echo $(ECO_BUILD)/layout || echo $(ECO_BUILD)/closed_$$((pass - 1))); \
	    mkdir -p $$work; \
	    for attempt in 1 2 3 4; do \
	        log=$$work/close_$$attempt.log; \
	        echo "eco: closing pass $$pass, attempt $$attempt, log in $$log"; \
	        if ECO_CLOSE_PASS=$$pass ECO_LAYOUT=$$source ECO_CLOSE_WORK=$$work \
	            openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit eco/revision_b/close.tcl > $$log 2>&1; then \
	            grep "^eco:" $$log; test -s $$work/11_final.gds && continue 2; echo "eco: closing pass $$pass ended without its GDS"; exit 1; fi; \
	        grep -E "^eco:|ERROR|^Error|^Signal" $$log; \
	        grep -q "named for the next session" $$log || exit 1; \
	    done; exit 1; \
	done

# Count the nets whose wires revision B's layout changed against the base's final layout
eco_rerouted: $(ECO_FINAL)/11_final.gds
	python3 tests/eco/count_rerouted.py $(FLOW_BUILD)/11_final.def $(ECO_FINAL)/11_final.def \
	    $(ECO_FINAL)/rerouted.txt

# Hand-off views of revision B
eco_handoff: $(ECO_FINAL)/11_final.gds $(ECO_BUILD)/1_synth.v
	@$(call HANDOFF_VIEWS,$(ECO_FINAL),build/handoff/revision_b,eco,$(ECO_BUILD)/1_synth.v)

# Sign off revision B
eco_signoff: eco_synth eco_close
	signoff run signoff/chip_eq_b.toml -j 8 --out build/signoff/chip_eq_b; echo "signoff exit $$?" > build/signoff/chip_eq_b.exit

# Sign off the routed design and revision B, run the project's own netlist checks and write both hand-offs
# The three are independent once both layouts exist: make -j 3 signoff runs them side by side.
signoff: base_signoff eco_signoff own_checks handoff eco_handoff

base_signoff: finish
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/chip_eq; echo "signoff exit $$?" > build/signoff/chip_eq.exit

OWN_CHECKS := "tests/clock/check_clock_tree.sh --db $(FLOW_BUILD)/11_final.odb" \
    "tests/clock/check_clock_path.sh $(FLOW_BUILD)/11_final.odb" \
    "tests/clock/compare_wires.sh $(FLOW_BUILD)/10_route.odb $(FLOW_BUILD)/11_final.odb" \
    "tests/scan/run.sh $(FLOW_BUILD)/11_final.odb" \
    "tests/xcheck/run.sh $(FLOW_BUILD)/11_final.odb" \
    "tests/trace/run.sh --jobs 4 netlist $(FLOW_BUILD)/1_synth.v" \
    "tests/trace/run.sh --jobs 4 netlist $(FLOW_BUILD)/11_final.v" \
    "tests/floorplan/check_floorplan.sh" \
    "eco/revision_b/run.sh" \
    "tests/clock/check_clock_tree.sh --db $(ECO_FINAL)/11_final.odb" \
    "tests/clock/check_clock_path.sh $(ECO_FINAL)/11_final.odb" \
    "tests/clock/compare_wires.sh $(FLOW_BUILD)/10_route.odb $(ECO_FINAL)/11_final.odb" \
    "tests/scan/run.sh $(ECO_FINAL)/11_final.odb" \
    "tests/xcheck/run.sh $(ECO_FINAL)/11_final.odb" \
    "tests/floorplan/check_floorplan.sh $(ECO_FINAL)/11_final.odb" \
    "tests/trace/run.sh --jobs 4 --revision eco netlist $(ECO_BUILD)/1_synth.v" \
    "tests/trace/run.sh --jobs 4 --revision eco netlist $(ECO_FINAL)/11_final.v"

own_checks: finish eco_synth eco_close
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own check: $$check"; \
	    log=build/own_checks/$$(echo $$check | tr ' /' '__').log; mkdir -p build/own_checks; \
	    if $$check > $$log 2>&1; then passed=$$((passed + 1)); echo "PASS $$check"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check, log in $$log"; tail -5 $$log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
