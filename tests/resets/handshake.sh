#!/bin/bash
# Handshakes across a core reset with a late block clock

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/rtl

# Read the arguments
if [ $# -gt 1 ]; then
    echo "usage: tests/resets/handshake.sh [RTL_FOLDER]"
    exit 2
fi
if [ $# -eq 1 ]; then
    source_dir=$(realpath -e "$1" 2>/dev/null || echo "$1")
fi

build=$root/build/resets_handshake
mkdir -p "$build"

# Take the design's files in the order of design.json, from the chosen folder
sources=()
for file in $(sed -n 's/^ *"rtl\/\([a-z0-9_]*\.sv\)".*/\1/p' "$root/design.json"); do
    if [ ! -s "$source_dir/$file" ]; then
        echo "handshake: $source_dir/$file is missing"
        echo "handshake: FAIL"
        exit 1
    fi
    sources+=("$source_dir/$file")
done

# Build with Verilator, which reads this RTL where Icarus does not
echo "handshake: building $source_dir with Verilator in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module handshake_tb \
    --Mdir "$build/obj" -o simulation \
    "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v" "$root/tests/trace/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "${sources[@]}" "$root/tests/resets/handshake_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 20 "$build/build.log"
    echo "handshake: FAIL, the build failed"
    exit 1
fi

# Run, printing progress and the first failures
echo "handshake: running, log in $build/simulation.log"
timeout 600 "$build/obj/simulation" > "$build/simulation.log" 2>&1
status=$?
grep -v "^FAIL\|^- " "$build/simulation.log"
grep "^FAIL" "$build/simulation.log" | head -n 20
failures=$(grep -c "^FAIL" "$build/simulation.log")
if [ $status -ne 0 ]; then
    echo "handshake: FAIL, the simulation ended with status $status"
    exit 1
fi
if [ "$failures" -ne 0 ] || ! grep -q "^handshake: PASS$" "$build/simulation.log"; then
    echo "handshake: FAIL, $failures failed checks"
    exit 1
fi
echo "handshake: PASS"
