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

.PHONY: help tools lint doc model bench function formal trace latency test ci early signoff

help:
	@echo "make test       checks that CI runs (function, proofs, traces, flow through global placement)"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off run and the own checks"
	@echo "make place      the flow through detailed placement, with its reports"

# Check the installed tools
tools:
	@for tool in signoff verilator iverilog yosys sby openroad klayout python3; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	    echo "tools: $$tool found"; \
	done
	@test -d "$(PDK_ROOT)/sky130A" || { echo "tools: PDK_ROOT does not hold sky130A"; exit 1; }
	@test -d "$(FLOW_HOME)" || { echo "tools: FLOW_HOME is not set"; exit 1; }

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

# Judge the placed design's constraints and taps
early: $(FLOW_BUILD)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_global_place.odb --out build/signoff/early

# Run what CI runs
test: tools lint doc model function formal trace latency global_place early check_floorplan
	@echo "test: every check passed"

ci: test
