#!/usr/bin/env bash
# Report readers on known, missing and garbled input
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failed=0

# Expect a command to pass or to fail
expect() {
    local wanted=$1 name=$2
    shift 2
    "$@" > "$scratch/$name.out" 2>&1
    local status=$?
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "PASS: $name, expected to $wanted ($(tail -n 1 "$scratch/$name.out"))"
    else
        echo "FAIL: $name should ${wanted} and exited $status"
        cat "$scratch/$name.out"
        failed=$((failed + 1))
    fi
}

# Write a grant trace log of one cycle
printf 'ff 0000000000000000\n' > "$scratch/expected.trace"
{
    echo "CYCLE0 10"
    for bank in 0 1 2 3 4 5 6 7; do
        echo "SRAM 20 tb.dut.u_bank_$bank.u_sram 1 00"
    done
    echo "END 30 after 1 cycles, 0 errors"
} > "$scratch/good.log"
sed 's/^SRAM 20 tb.dut.u_bank_3.u_sram 1 00$/SRAM 20 tb.dut.u_bank_3.u_sram 1/' "$scratch/good.log" > "$scratch/garbled.log"

# Compare grant traces
echo "readers: tests/trace/compare.py"
expect pass trace_known python3 tests/trace/compare.py "$scratch/expected.trace" "$scratch/good.log"
expect fail trace_missing python3 tests/trace/compare.py "$scratch/expected.trace" "$scratch/missing.log"
expect fail trace_garbled python3 tests/trace/compare.py "$scratch/expected.trace" "$scratch/garbled.log"

# Read shift logs
echo "readers: tests/scan/chains.py compare"
echo '{"cycles": 2, "chains": [], "patterns": []}' > "$scratch/chains.json"
printf 'SHIFT 0 00000000\nSHIFT 1 00000000\n' > "$scratch/shift.log"
printf 'SHIFT 0 00000000\nSHIFT one 00000000\n' > "$scratch/shift_garbled.log"
expect pass shift_known python3 -B tests/scan/chains.py compare "$scratch" "$scratch/shift.log"
expect fail shift_missing python3 -B tests/scan/chains.py compare "$scratch" "$scratch/missing.log"
expect fail shift_garbled python3 -B tests/scan/chains.py compare "$scratch" "$scratch/shift_garbled.log"

# Count the scan steps' logs with run.sh's own functions
echo "readers: tests/scan/run.sh count"
sed -n '/^record() {/,/^}/p;/^count() {/,/^}/p' tests/scan/run.sh > "$scratch/count.sh"
printf 'PASS chain 0 traced\nchains: 1 passed, 0 failed\n' > "$scratch/trace.log"
printf 'Traceback (most recent call last):\nValueError: one\n' > "$scratch/compare.log"
count_logs() {
    local passed=0 failed=0
    source "$scratch/count.sh"
    for log in "$@"; do
        count "$log"
    done
    echo "$passed passed, $failed failed"
    [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
}
expect pass count_known count_logs "$scratch/trace.log"
expect fail count_missing count_logs "$scratch/trace.log" "$scratch/absent.log"
expect fail count_crashed count_logs "$scratch/trace.log" "$scratch/compare.log"

# Filter a SPEF for revision B's sizing sessions
echo "readers: eco/revision_b/filter_spef.py"
cat > "$scratch/good.spef" << 'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "chip_eq"

*NAME_MAP
*1 net_a
*2 u_x/net\[1\]
*3 u_y

*D_NET *1 0.001
*CONN
*I *3:A I
*END

*D_NET *2 0.002
*CONN
*I *3:B I
*END
SPEF
printf 'u_x/net[1]\n' > "$scratch/split.txt"
head -n 16 "$scratch/good.spef" > "$scratch/cut.spef"
expect pass spef_known python3 eco/revision_b/filter_spef.py "$scratch/good.spef" "$scratch/split.txt" "$scratch/kept.spef"
expect pass spef_left_out grep -q "^\*D_NET \*1 " "$scratch/kept.spef"
expect fail spef_dropped grep -q "^\*D_NET \*2 " "$scratch/kept.spef"
expect fail spef_missing python3 eco/revision_b/filter_spef.py "$scratch/absent.spef" "$scratch/split.txt" "$scratch/kept2.spef"
expect fail spef_cut python3 eco/revision_b/filter_spef.py "$scratch/cut.spef" "$scratch/split.txt" "$scratch/kept3.spef"
expect fail spef_no_map python3 eco/revision_b/filter_spef.py "$scratch/split.txt" "$scratch/split.txt" "$scratch/kept4.spef"

# Move a net's driver to a buffer in a SPEF for revision B's closing stage
echo "readers: eco/revision_b/move_driver_spef.py"
cat > "$scratch/driven.spef" << 'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "chip_eq"

*NAME_MAP
*1 net_a
*2 u_x/net\[1\]
*3 u_y
*4 u_z

*D_NET *1 0.001
*CONN
*I *3:A I *D sky130_fd_sc_hd__nand2_1
*I *4:Y O *D sky130_fd_sc_hd__inv_1
*CAP
1 *4:Y 0.0005
2 *3:A 0.0005
*RES
1 *4:Y *3:A 10.0
*END

*D_NET *2 0.002
*CONN
*I *3:B I
*END
SPEF
printf 'net_a u_z Y eco_b_close_buffer_0 X sky130_fd_sc_hd__buf_8\n' > "$scratch/moves.txt"
printf 'net_a u_y Y eco_b_close_buffer_0 X sky130_fd_sc_hd__buf_8\n' > "$scratch/moves_wrong_pin.txt"
printf 'net_b u_z Y eco_b_close_buffer_0 X sky130_fd_sc_hd__buf_8\n' > "$scratch/moves_no_net.txt"
printf 'net_a u_z Y\n' > "$scratch/moves_garbled.txt"
expect pass move_known python3 eco/revision_b/move_driver_spef.py "$scratch/driven.spef" "$scratch/moves.txt" "$scratch/moved.spef"
expect pass move_named grep -q "^\*5 eco_b_close_buffer_0$" "$scratch/moved.spef"
expect pass move_connection grep -q "^\*I \*5:X O \*D sky130_fd_sc_hd__buf_8$" "$scratch/moved.spef"
expect pass move_resistor grep -q "^1 \*5:X \*3:A 10.0$" "$scratch/moved.spef"
expect fail move_old_driver grep -q "\*4:Y" "$scratch/moved.spef"
expect fail move_wrong_pin python3 eco/revision_b/move_driver_spef.py "$scratch/driven.spef" "$scratch/moves_wrong_pin.txt" "$scratch/moved2.spef"
expect fail move_no_net python3 eco/revision_b/move_driver_spef.py "$scratch/driven.spef" "$scratch/moves_no_net.txt" "$scratch/moved3.spef"
expect fail move_garbled python3 eco/revision_b/move_driver_spef.py "$scratch/driven.spef" "$scratch/moves_garbled.txt" "$scratch/moved4.spef"
expect fail move_cut python3 eco/revision_b/move_driver_spef.py "$scratch/cut.spef" "$scratch/moves.txt" "$scratch/moved5.spef"
expect fail move_no_map python3 eco/revision_b/move_driver_spef.py "$scratch/moves.txt" "$scratch/moves.txt" "$scratch/moved6.spef"

echo "readers: $failed failed"
[ $failed -eq 0 ]
