#!/bin/bash
# Grant trace test

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
workloads=(sustained burst drop pair_retire)
usage="usage: tests/trace/run.sh [--revision base|eco] [--build DIR] [--jobs N]
       [rtl | netlist FILE | comparison SYNTHESIZED_NETLIST FINAL_NETLIST OUTPUT]"
revision=base
target=rtl
netlist=""
output=""
work=$root/build/model
jobs=1

# Read the arguments
while [ $# -gt 0 ]; do
    case $1 in
        --revision)
            revision=${2:-}
            shift 2 || break
            ;;
        --build)
            work=${2:-}
            shift 2 || break
            ;;
        --jobs)
            jobs=${2:-}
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
        comparison)
            target=comparison
            synthesized=$(realpath -e "${2:-}" 2>/dev/null || echo "${2:-}")
            final=$(realpath -e "${3:-}" 2>/dev/null || echo "${3:-}")
            output=${4:-}
            shift 4 || break
            ;;
        *)
            echo "$usage"
            exit 2
            ;;
    esac
done

# Refuse a missing value, since shift stops the loop without one
if [ $# -gt 0 ] || [[ ! $revision =~ ^(base|eco)$ ]] || [ -z "$work" ] || [[ ! $jobs =~ ^[1-9][0-9]*$ ]] \
    || { [ "$target" = netlist ] && [ -z "$netlist" ]; } || { [ "$target" = comparison ] && [ -z "$output" ]; }; then
    echo "$usage"
    exit 2
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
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

# Build one view's simulation in its folder, from the RTL when no netlist is given
build_view() {
    local view=$1
    local folder=$2
    local source_netlist=$3
    local simulator=${SIMULATOR:-verilator}
    local sources
    local defines=()
    local status

    mkdir -p "$folder"
    rm -rf "$folder/obj" "$folder/simulation.vvp" "$folder"/*.log
    if [ -n "$source_netlist" ]; then
        simulator=icarus
        sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$source_netlist")
        defines=(-DFUNCTIONAL "-DUNIT_DELAY=#0")
    else
        sources=("$rtl_folder"/*.sv "$root/tests/models/sky130_fd_sc_hd__sdlclkp_2.v")
    fi
    sources+=("$root/tests/trace/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tests/trace/tb_chip_eq.sv")
    echo "building $view ($revision) with $simulator in $folder"

    if [ -n "$source_netlist" ] && [ ! -s "$source_netlist" ]; then
        echo "ERROR netlist $source_netlist is missing or empty" > "$folder/build.log"
        status=1
    elif [ "$simulator" = verilator ]; then
        verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_chip_eq \
            --Mdir "$folder/obj" -o simulation "${sources[@]}" > "$folder/build.log" 2>&1
        status=$?
    else
        iverilog -g2012 "${defines[@]}" -s tb_chip_eq -o "$folder/simulation.vvp" "${sources[@]}" \
            > "$folder/build.log" 2>&1
        status=$?
    fi
    if [ $status -ne 0 ]; then
        tail -n 20 "$folder/build.log"
    fi
    echo "$simulator" > "$folder/simulator"
    return $status
}

# Run one workload of a built view and note the simulator's exit in its log
# A run that crashes or hangs leaves an ERROR line, which the comparison counts as a failure.
run_workload() {
    local folder=$1
    local workload=$2
    local log=$folder/$workload.log
    local status

    if [ "$(cat "$folder/simulator")" = verilator ]; then
        timeout "${TRACE_TIMEOUT:-7200}" "$folder/obj/simulation" "+vectors=$cases/$workload.vec" +trace_sram \
            > "$log" 2>&1
    else
        timeout "${TRACE_TIMEOUT:-7200}" vvp -n "$folder/simulation.vvp" "+vectors=$cases/$workload.vec" +trace_sram \
            > "$log" 2>&1
    fi
    status=$?
    if [ $status -eq 124 ]; then
        echo "ERROR the simulation timed out after ${TRACE_TIMEOUT:-7200} s" >> "$log"
    elif [ $status -ne 0 ]; then
        echo "ERROR the simulator exited with status $status" >> "$log"
    fi
    echo "finished $(basename "$folder") $workload, simulator exit $status"
}

# Start every run, at most jobs at once
run_views() {
    local folder
    local workload
    local running=0

    for folder in "$@"; do
        for workload in "${workloads[@]}"; do
            if [ ! -e "$folder/built" ]; then
                echo "ERROR the $(basename "$folder") simulation was not built" > "$folder/$workload.log"
                continue
            fi
            if [ $running -ge "$jobs" ]; then
                wait -n
                running=$((running - 1))
            fi
            echo "running $(basename "$folder") $workload"
            run_workload "$folder" "$workload" &
            running=$((running + 1))
        done
    done
    wait
}

# Plant a one-bit difference and expect the comparison to find it
planted_cycle=1234
check_planted() {
    local folder=$1
    local log=$2
    local planted_status

    echo "checking that a planted difference is found"
    python3 "$root/tests/trace/plant_difference.py" "$cases/sustained_${revision}.trace" "$folder/planted.trace" \
        $planted_cycle
    python3 "$root/tests/trace/compare.py" "$folder/planted.trace" "$log" > "$folder/planted.out"
    planted_status=$?
    cat "$folder/planted.out"
    if [ $planted_status -ne 0 ] && grep -q "first difference at cycle $planted_cycle\$" "$folder/planted.out"; then
        record 0 "planted difference found at cycle $planted_cycle"
        return 0
    fi
    record 1 "planted difference found at cycle $planted_cycle"
    return 1
}

# Test one view: the RTL or one netlist
if [ "$target" != comparison ]; then
    rtl_folder=$root/rtl
    build=$work/trace_${target}_${revision}
    if [ "$target" = netlist ]; then
        build=$work/trace_netlist_$(basename "$netlist" .v)_${revision}
    fi
    rm -f "$build/built"
    build_view "$target" "$build" "$netlist" && touch "$build/built"
    record $? "build"

    run_views "$build"
    for workload in "${workloads[@]}"; do
        python3 "$root/tests/trace/compare.py" "$cases/${workload}_${revision}.trace" "$build/$workload.log"
        record $? "$workload trace"
    done

    check_planted "$build" "$build/sustained.log"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# Compare the RTL and both netlists, and write the comparison file
build=$work/trace_comparison_${revision}
commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ "$commit" != unknown ] && ! git -C "$root" diff --quiet HEAD -- rtl tests eco 2>/dev/null; then
    commit="$commit with local changes"
fi
partial=$output.partial
mkdir -p "$build"
if ! : > "$partial"; then
    echo "FAIL cannot write $partial"
    exit 1
fi

# Patch revision B's scheduler into a copy of the RTL
rtl_folder=$root/rtl
rtl_source="rtl/*.sv"
rtl_ready=0
if [ "$revision" = eco ]; then
    rtl_folder=$build/patched/rtl
    rtl_source="rtl/*.sv with eco/revision_b/bank_scheduler.patch"
    rm -rf "$build/patched"
    mkdir -p "$build/patched"
    cp -r "$root/rtl" "$build/patched/"
    echo "applying bank_scheduler.patch in $build/patched"
    patch -p1 -d "$build/patched" --forward --batch --fuzz=0 --no-backup-if-mismatch \
        < "$root/eco/revision_b/bank_scheduler.patch"
    rtl_ready=$?
    record $rtl_ready "apply bank_scheduler.patch"
fi

views=(rtl synthesized final)
declare -A netlists=([rtl]="" [synthesized]=$synthesized [final]=$final)
for view in "${views[@]}"; do
    rm -f "$build/$view/built"
    if [ "$view" = rtl ] && [ $rtl_ready -ne 0 ]; then
        mkdir -p "$build/$view"
        echo "verilator" > "$build/$view/simulator"
        record 1 "build $view"
        continue
    fi
    build_view "$view" "$build/$view" "${netlists[$view]}" && touch "$build/$view/built"
    record $? "build $view"
done

run_views "${views[@]/#/$build/}"

# Write the header
describe_netlist() {
    if [ -s "$1" ]; then
        echo "$1 (sha256 $(sha256sum "$1" | cut -c1-16)), Icarus Verilog"
    else
        echo "$1, missing or empty"
    fi
}
revision_name="base revision"
if [ "$revision" = eco ]; then
    revision_name="revision B"
fi
{
    echo "chip_eq grant-trace comparison, $revision_name"
    echo
    echo "Written by tests/trace/run.sh --revision $revision comparison at commit $commit."
    echo "Each row compares csb1 and addr1 at the eight bank macros, cycle by cycle from cycle 0,"
    echo "with the reference model's trace tests/cases/WORKLOAD_$revision.trace. Grants are counted"
    echo "in the expected trace over the compared cycles, one grant to every two selected banks."
    echo
    echo "View          Source"
    echo "rtl           $rtl_source, Verilator"
    echo "synthesized   $(describe_netlist "$synthesized")"
    echo "final         $(describe_netlist "$final")"
    echo
    echo "View          Workload     Cycles Grants  Result First difference"
} >> "$partial"

# Compare every run in a fixed order
comparisons_passed=0
for view in "${views[@]}"; do
    for workload in "${workloads[@]}"; do
        echo "comparing $view $workload"
        python3 "$root/tests/trace/compare.py" "$cases/${workload}_${revision}.trace" "$build/$view/$workload.log" \
            --record "$partial" --view "$view" --workload "$workload"
        status=$?
        record $status "$view $workload trace"
        if [ $status -eq 0 ]; then
            comparisons_passed=$((comparisons_passed + 1))
        fi
    done
done

planted_result="found"
if ! check_planted "$build" "$build/rtl/sustained.log"; then
    planted_result="not found"
fi
{
    echo
    echo "A one-bit difference planted at cycle $planted_cycle of the sustained trace, compared with the rtl run: $planted_result."
    echo "$comparisons_passed of $((${#views[@]} * ${#workloads[@]})) comparisons pass."
} >> "$partial"
mv "$partial" "$output"
echo "comparison written to $output"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
