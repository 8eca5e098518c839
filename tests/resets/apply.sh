#!/bin/bash
# Register applies across resets with clock skew

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/rtl

# Read the arguments
if [ $# -gt 1 ]; then
    echo "usage: tests/resets/apply.sh [RTL_FOLDER]"
    exit 2
fi
if [ $# -eq 1 ]; then
    source_dir=$(realpath -e "$1" 2>/dev/null || echo "$1")
fi

build=$root/build/resets_apply
rm -rf "$build"
mkdir -p "$build"

for tool in yosys tclsh iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "apply: FAIL, $tool is missing"
        exit 1
    fi
done

# Take the design's files in the order of design.json, from the chosen folder
sources=()
for file in $(sed -n 's/^ *"rtl\/\([a-z0-9_]*\.sv\)".*/\1/p' "$root/design.json"); do
    if [ ! -s "$source_dir/$file" ]; then
        echo "apply: $source_dir/$file is missing"
        echo "apply: FAIL"
        exit 1
    fi
    sources+=("$source_dir/$file")
done

# Map every register to a single-bit cell, keeping the word-level logic
# The SRAM macros and clock gates stay as cells, so that the gates take the skewed model.
echo "apply: mapping $source_dir to registers with Yosys in $build"
yosys -q -l "$build/yosys.log" -p "
    read_slang --top chip_eq $root/tests/resets/apply_blackboxes.v ${sources[*]}
    hierarchy -top chip_eq
    proc
    flatten
    opt_clean
    opt_dff -nodffe -nosdff
    bwmuxmap
    simplemap t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$dlatch t:\$adlatch
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
    opt_clean
    chtype -map \$_DFF_P_ skew_flop -map \$_DFF_PN0_ skew_flop_clear -map \$_DFF_PN1_ skew_flop_set
    select -assert-none t:\$_*
    write_verilog -noattr $build/registers.v
" > /dev/null 2>&1
if [ $? -ne 0 ]; then
    grep -i "error" "$build/yosys.log" | head -n 10
    echo "apply: FAIL, Yosys stopped"
    exit 1
fi

# Spread the registers over the clock trees
tclsh "$root/tests/resets/apply_skew.tcl" "$build/registers.v" "$build/skewed.v" || {
    echo "apply: FAIL, the skew could not be added"
    exit 1
}

# Build with Icarus, which runs the transport delays of the cell models
echo "apply: building the netlist with Icarus"
iverilog -g2012 -o "$build/simulation" -s apply_tb \
    "$root/tests/resets/apply_cells.v" "$root/tests/trace/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$build/skewed.v" "$root/tests/resets/apply_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 20 "$build/build.log"
    echo "apply: FAIL, the build failed"
    exit 1
fi

# Run the three writes side by side, printing progress and the first failures
echo "apply: running, logs in $build"
pids=()
for kind in 0 1 2; do
    timeout 900 vvp -n "$build/simulation" +kind=$kind > "$build/simulation_$kind.log" 2>&1 &
    pids+=($!)
done
status=0
for kind in 0 1 2; do
    wait "${pids[$kind]}"
    code=$?
    if [ $code -ne 0 ]; then
        echo "apply: the run of write $kind ended with status $code"
        status=1
    fi
done
cat "$build"/simulation_[012].log > "$build/simulation.log"
grep -v "^FAIL\|^VCD\|finish called" "$build/simulation.log"
grep "^FAIL" "$build/simulation.log" | head -n 20
failures=$(grep -c "^FAIL" "$build/simulation.log")
passes=$(grep -c "^apply: PASS$" "$build/simulation.log")
if [ $status -ne 0 ]; then
    echo "apply: FAIL, a simulation did not finish"
    exit 1
fi
if [ "$failures" -ne 0 ] || [ "$passes" -ne 3 ]; then
    echo "apply: FAIL, $failures failed checks"
    exit 1
fi
echo "apply: PASS"
