#!/bin/bash
# Scan shift check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
plant=""

# Read the arguments
if [ "${1:-}" = --plant ]; then
    plant=${2:-}
    shift 2
fi
if [ $# -ne 1 ] || { [ -n "$plant" ] && [ "$plant" != swap ] && [ "$plant" != enable ]; }; then
    echo "usage: tests/scan/run.sh [--plant swap|enable] NETLIST|DATABASE"
    exit 2
fi
netlist=$(realpath -s "$1" 2>/dev/null || echo "$1")

build=$root/build/netcheck/scan${plant:+_$plant}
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

finish() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

# Count the result lines of one step
# A step that stopped before its summary line, or left no log, counts as a failure of its own.
count() {
    if [ -f "$1" ] && grep -q "^chains: [0-9]* passed, [0-9]* failed$" "$1"; then
        passed=$((passed + $(grep -c "^PASS" "$1")))
        failed=$((failed + $(grep -c "^FAIL" "$1")))
    else
        [ -f "$1" ] && tail -n 5 "$1"
        record 1 "$(basename "$1" .log) step ran to its summary"
    fi
}

# Refuse a missing netlist
if [ ! -s "$netlist" ]; then
    record 1 "netlist $netlist exists"
    finish
fi

# Write a netlist from a database
if [[ $netlist == *.odb ]]; then
    echo "writing a netlist from $netlist"
    NETCHECK_DATABASE=$netlist NETCHECK_NETLIST=$build/netlist.v openroad -no_init -no_splash -exit \
        "$root/tests/scan/write_netlist.tcl" > "$build/write_netlist.log" 2>&1
    status=$?
    record $status "netlist written from the database"
    [ $status -eq 0 ] || finish
    netlist=$build/netlist.v
fi

# Plant a fault in a copy
if [ -n "$plant" ]; then
    echo "planting a $plant fault in a copy of $netlist"
    python3 -B "$root/tests/scan/plant_fault.py" "$plant" "$netlist" "$build/planted.v"
    status=$?
    [ $status -eq 0 ] || { record 1 "$plant fault planted"; finish; }
    netlist=$build/planted.v
fi

# Trace the chains and write the patterns
echo "tracing the chains of $netlist"
python3 -B "$root/tests/scan/chains.py" trace "$netlist" "$build" > "$build/trace.log" 2>&1
trace_status=$?
grep -v "^PASS" "$build/trace.log"
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$build/chains.json" 2>/dev/null)

# Build and run the shift simulation
# Flops get one unit of clock-to-output delay, so the chains shift without hold races in a zero-delay clock tree.
# A swap is left to the trace, because the simulation follows the traced chains.
sim_status=1
if [ "$plant" = swap ]; then
    echo "leaving out the shift simulation"
elif [ -n "$cycles" ]; then
    echo "building the shift simulation in $build"
    rm -f "$build/simulation.log" "$build/compare.log"
    iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1" -s scan_tb -o "$build/simulation.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" \
        "$root/tests/models/sram_four_state.v" "$root/tests/scan/scan_tb.sv" > "$build/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        tail -n 20 "$build/build.log"
    fi
    record $status "build"
    if [ $status -eq 0 ]; then
        echo "shifting $cycles cycles, log in $build/simulation.log"
        vvp -n "$build/simulation.vvp" "+patterns=$build/patterns.mem" "+cycles=$cycles" 2>&1 \
            | tee "$build/simulation.log" | grep --line-buffered "^testbench"
        status=${PIPESTATUS[0]}
        record $status "simulation finished"
        python3 -B "$root/tests/scan/chains.py" compare "$build" "$build/simulation.log" > "$build/compare.log" 2>&1
        sim_status=$?
        cat "$build/compare.log"
    fi
else
    record 1 "patterns written"
fi

# Expect a planted fault to be found by the step that should see it
if [ -n "$plant" ]; then
    if [ "$plant" = swap ]; then
        record $((trace_status == 0)) "swapped scan inputs found by the trace"
    else
        record $((sim_status == 0)) "held scan enable found by the shift simulation"
    fi
    finish
fi

count "$build/trace.log"
count "$build/compare.log"
finish
