#!/bin/bash
# Equalizer latency test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
revision=base

# Read the arguments
while [ $# -gt 0 ]; do
    case $1 in
        --revision)
            revision=${2:-}
            shift 2 || break
            ;;
        *)
            echo "usage: tests/latency/run.sh [--revision base|eco]"
            exit 2
            ;;
    esac
done

if [ "$revision" != base ] && [ "$revision" != eco ]; then
    echo "usage: tests/latency/run.sh [--revision base|eco]"
    exit 2
fi

build=$root/build/model/latency_${revision}
mkdir -p "$build"
passed=0
failed=0

record() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Build the simulation
simulator=${SIMULATOR:-verilator}
echo "building rtl ($revision) with $simulator in $build"
sources=("$root"/rtl/*.sv "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v"
    "$root/tests/trace/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tests/trace/tb_chip_eq.sv"
    "$root/tests/latency/tb_latency.sv")
if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_latency \
        --Mdir "$build/obj" -o simulation "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    simulation=("$build/obj/simulation")
else
    iverilog -g2012 -s tb_latency -o "$build/simulation.vvp" "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    simulation=(vvp -n "$build/simulation.vvp")
fi
if [ $status -ne 0 ]; then
    tail -n 20 "$build/build.log"
fi
record $status "build"

# Run each case against the model, with the latency it must show
run_case() {
    local name=$1
    shift
    local log=$build/$name.log
    echo "running $name"
    rm -f "$log"
    if [ $status -eq 0 ]; then
        "${simulation[@]}" "+vectors=$cases/$name.vec" > "$log" 2>&1
    fi
    python3 "$root/tests/latency/check_chips.py" "$cases/${name}_${revision}.chips" "$log" \
        --vectors "$cases/$name.vec" "$@"
    record $? "$name"
}

run_case latency_uncontended --latency 14
run_case latency_collision --above 14
# DELAY 2, 0, 1 and 3 hold each window back by 20 cycles per chip
run_case latency_delay --latency 54,14,34,74
run_case latency_dual_retire --two-in-one-cycle
run_case sustained
run_case burst
run_case drop
run_case pair_retire

# Change one known chip by one and expect the comparison to find it
echo "checking that a planted difference is found"
awk '!/^#/ && $5 != "x" && !done { $5 = $5 + 1; done = 1; print "planted at cycle " $1 > "/dev/stderr" } { print }' \
    "$cases/sustained_${revision}.chips" > "$build/planted.chips"
python3 "$root/tests/latency/check_chips.py" "$build/planted.chips" "$build/sustained.log" > "$build/planted.out"
planted_status=$?
cat "$build/planted.out"
if [ $planted_status -ne 0 ] && grep -q "^first difference at chip" "$build/planted.out"; then
    record 0 "planted chip difference found"
else
    record 1 "planted chip difference found"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
