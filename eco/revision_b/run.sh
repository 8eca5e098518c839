#!/bin/bash
# Revision B checks

set -u

eco=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$eco/../.." && pwd)
mode=patched

# Read the arguments
case ${1:-} in
    "")
        ;;
    --planted)
        mode=planted
        ;;
    *)
        echo "usage: eco/revision_b/run.sh [--planted]"
        exit 2
        ;;
esac

work=$root/build/eco/revision_b
copy=$work/$mode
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

# Copy the design, its tests and the model
echo "copying rtl, tests and model to $copy"
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$root/tests" "$root/model" "$copy/"

# Lower the threshold to 2 in the planted mode, which the trace test must catch
scheduler_patch=$eco/bank_scheduler.patch
if [ "$mode" = planted ]; then
    scheduler_patch=$work/bank_scheduler_planted.patch
    sed "/^+ *anchor_first = /s/5'd3/5'd2/" "$eco/bank_scheduler.patch" > "$scheduler_patch"
    echo "planted a threshold of 2 in $scheduler_patch"
    cmp -s "$eco/bank_scheduler.patch" "$scheduler_patch"
    [ $? -eq 1 ]
    record $? "planted threshold differs from the patch"
fi

# Apply both patches, and stop if either fails
for patch_file in "$scheduler_patch" "$eco/bank_scheduler_rule.patch"; do
    echo "applying $(basename "$patch_file")"
    patch -p1 -d "$copy" --forward --batch --fuzz=0 --no-backup-if-mismatch < "$patch_file"
    status=$?
    record $status "apply $(basename "$patch_file")"
    if [ $status -ne 0 ]; then
        finish
    fi
done

# Compare the grant traces with the model's revision B traces
echo "running the grant-trace test on the patched copy"
"$copy/tests/trace/run.sh" --revision eco rtl 2>&1 | sed 's/^/    /'
record "${PIPESTATUS[0]}" "grant traces equal revision B on both workloads"

# Expect the burst trace to leave the base trace
echo "comparing the burst trace with the base trace"
python3 "$copy/tests/trace/compare.py" "$copy/tests/cases/burst_base.trace" \
    "$copy/build/model/trace_rtl_eco/burst.log" > "$copy/burst_against_base.out" 2>&1
status=$?
sed 's/^/    /' "$copy/burst_against_base.out"
if [ $status -ne 0 ] && grep -q "^first difference at cycle" "$copy/burst_against_base.out"; then
    record 0 "burst trace differs from the base trace"
else
    record 1 "burst trace differs from the base trace"
fi

# Check the equalizer latency against the model's revision B chips
echo "running the latency test on the patched copy"
"$copy/tests/latency/run.sh" --revision eco 2>&1 | sed 's/^/    /'
record "${PIPESTATUS[0]}" "latency equals revision B"

# Synthesize the base and the patched scheduler with one script
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
status=0
for revision in base eco; do
    source_file=$root/rtl/bank_scheduler.sv
    if [ $revision = eco ]; then
        source_file=$copy/rtl/bank_scheduler.sv
    fi
    echo "synthesizing the $revision scheduler"
    yosys -q -l "$copy/synth_$revision.log" -p "
        read_slang $source_file --top bank_scheduler
        synth -flatten -top bank_scheduler
        dfflibmap -dont_use *lpflow* -liberty $liberty
        abc -dont_use *lpflow* -liberty $liberty
        opt_clean
        tee -q -o $copy/cells_$revision.json stat -json -liberty $liberty
    " > /dev/null 2>&1
    if [ $? -ne 0 ]; then
        tail -n 5 "$copy/synth_$revision.log"
        status=1
    fi
done
record $status "synthesis of both schedulers"

# Count the added cells and flops
python3 - "$copy/cells_base.json" "$copy/cells_eco.json" <<'EOF'
import json
import re
import sys

counts = []
for path in sys.argv[1:]:
    try:
        with open(path) as report:
            module = next(iter(json.load(report)["modules"].values()))
    except (OSError, ValueError, StopIteration) as error:
        print(f"no cell report {path}: {error}")
        sys.exit(1)
    flops = sum(n for cell, n in module["num_cells_by_type"].items() if re.search(r"__(s|e)?df", cell))
    counts.append((module["num_cells"], flops, module["area"]))

(base_cells, base_flops, base_area), (eco_cells, eco_flops, eco_area) = counts
print(f"    base: {base_cells} cells, {base_flops} flops, {base_area:.1f} um2")
print(f"    eco:  {eco_cells} cells, {eco_flops} flops, {eco_area:.1f} um2")
print(f"    difference: {eco_cells - base_cells:+d} cells, {eco_flops - base_flops:+d} flops, {eco_area - base_area:+.1f} um2")
sys.exit(0 if eco_cells - base_cells < 300 and eco_flops == base_flops else 1)
EOF
record $? "fewer than 300 added cells and no new flop"

# Give the grant tasks to Z3. Yices did not finish their induction step on
# revision B in 25 minutes, and Z3 closes it in under a minute.
sby_file=$copy/tests/formal/bank_scheduler.sby
awk '/^\[/ { section = $0 }
    section == "[engines]" && !/^\[/ && NF {
        if (!done) {
            print "proof_grants: smtbmc z3"
            print "~proof_grants: " $0
        }
        done = 1
        next
    }
    { print }' "$sby_file" > "$copy/engines.sby"
mv "$copy/engines.sby" "$sby_file"
grep -A 2 "^\[engines\]" "$sby_file" | sed 's/^/    /'

# Prove the patched scheduler against the patched rule
echo "proving the scheduler against the rule with tests/formal/run_formal.tcl"
timeout 1500 tclsh "$copy/tests/formal/run_formal.tcl" 2>&1 | sed 's/^/    /'
record "${PIPESTATUS[0]}" "scheduler equals the rule"

finish
