#!/bin/bash
# Four-state reset check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
plant=0

# Read the arguments
if [ "${1:-}" = --plant ]; then
    plant=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: tests/xcheck/run.sh [--plant] NETLIST|DATABASE"
    exit 2
fi
netlist=$(realpath -s "$1" 2>/dev/null || echo "$1")

build=$root/build/netcheck/xcheck
if [ $plant -eq 1 ]; then
    build=$root/build/netcheck/xcheck_planted
fi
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

# Tie off the reset of the stream valid register in a copy
if [ $plant -eq 1 ]; then
    echo "planting a reset fault in a copy of $netlist"
    python3 -B "$root/tests/xcheck/plant_fault.py" "$netlist" "$build/planted.v"
    status=$?
    record $status "reset fault planted"
    [ $status -eq 0 ] || finish
    netlist=$build/planted.v
fi

# Build the simulation
# Flops get one unit of clock-to-output delay, so the testbench and the SRAM models never race the clock edge.
echo "building $netlist with Icarus in $build"
iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1" -s xcheck_tb -o "$build/simulation.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" \
    "$root/tests/models/sram_four_state.v" "$root/tests/xcheck/xcheck_tb.sv" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$build/build.log"
fi
record $status "build"
[ $status -eq 0 ] || finish

# Run it, checking from four core cycles into the reset
echo "running the simulation, log in $build/simulation.log"
vvp -n "$build/simulation.vvp" +xcheck_from=52.083 2>&1 | tee "$build/simulation.log" | grep --line-buffered -v "^PASS"
status=${PIPESTATUS[0]}
record $status "simulation finished"

if [ $plant -eq 1 ]; then
    # Expect the planted fault to be seen on the port
    grep "^FAIL m_axis_tvalid unknown" "$build/simulation.log"
    record $? "planted fault seen on m_axis_tvalid"
    finish
fi

# Count the results of the testbench and of every SRAM macro
summary=$(grep -c "^testbench: [0-9]* passed" "$build/simulation.log")
record $((summary != 1)) "testbench summary printed"
pins=$(grep -cE "^(PASS|FAIL) .* (csb0|web0|csb1) " "$build/simulation.log")
record $((pins != 24)) "$pins SRAM control pins reported, 24 expected"
passed=$((passed + $(grep -c "^PASS" "$build/simulation.log")))
failed=$((failed + $(grep -c "^FAIL" "$build/simulation.log")))
finish
