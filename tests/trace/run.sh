#!/bin/bash
# Grant trace test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
revision=base
target=rtl
netlist=""

# Read the arguments
while [ $# -gt 0 ]; do
    case $1 in
        --revision)
            revision=${2:-}
            shift 2 || break
            ;;
        rtl)
            target=rtl
            shift
            ;;
        netlist)
            target=netlist
            netlist=$(realpath -e "${2:-}" 2>/dev/null || echo "${2:-}")
            shift 2 || break
            ;;
        *)
            echo "usage: tests/trace/run.sh [--revision base|eco] [rtl | netlist FILE]"
            exit 2
            ;;
    esac
done

if [ "$revision" != base ] && [ "$revision" != eco ]; then
    echo "usage: tests/trace/run.sh [--revision base|eco] [rtl | netlist FILE]"
    exit 2
fi

build=$root/build/model/trace_${target}_${revision}
if [ "$target" = netlist ]; then
    build=$root/build/model/trace_netlist_$(basename "$netlist" .v)_${revision}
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

# Build the simulation
simulator=${SIMULATOR:-verilator}
if [ "$target" = netlist ]; then
    simulator=icarus
fi
echo "building $target ($revision) with $simulator in $build"
if [ "$target" = netlist ]; then
    sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist")
    defines=(-DFUNCTIONAL "-DUNIT_DELAY=#0")
else
    sources=("$root"/rtl/*.sv "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v")
    defines=()
fi
sources+=("$root/tests/trace/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tests/trace/tb_chip_eq.sv")

if [ "$simulator" = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_chip_eq \
        --Mdir "$build/obj" -o simulation "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    simulation=("$build/obj/simulation")
else
    iverilog -g2012 "${defines[@]}" -s tb_chip_eq -o "$build/simulation.vvp" "${sources[@]}" > "$build/build.log" 2>&1
    status=$?
    simulation=(vvp -n "$build/simulation.vvp")
fi
if [ $status -ne 0 ]; then
    tail -n 20 "$build/build.log"
fi
record $status "build"

# Run each workload and compare its trace
for workload in sustained burst drop pair_retire; do
    log=$build/$workload.log
    echo "running $workload"
    rm -f "$log"
    if [ $status -eq 0 ]; then
        "${simulation[@]}" "+vectors=$cases/$workload.vec" +trace_sram > "$log" 2>&1
    fi
    python3 "$root/tests/trace/compare.py" "$cases/${workload}_${revision}.trace" "$log"
    record $? "$workload trace"
done

# Plant a one-bit difference and expect the comparison to find it
echo "checking that a planted difference is found"
planted_cycle=1234
python3 "$root/tests/trace/plant_difference.py" "$cases/sustained_${revision}.trace" "$build/planted.trace" $planted_cycle
python3 "$root/tests/trace/compare.py" "$build/planted.trace" "$build/sustained.log" > "$build/planted.out"
planted_status=$?
cat "$build/planted.out"
if [ $planted_status -ne 0 ] && grep -q "first difference at cycle $planted_cycle\$" "$build/planted.out"; then
    record 0 "planted difference found at cycle $planted_cycle"
else
    record 1 "planted difference found at cycle $planted_cycle"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
