#!/bin/bash
# Check the proof's stand-ins for the sky130_fd_sc_hd primitives (eco/revision_b/lec_cells.v)
#
# The multiplexer stand-ins must give the primitives' outputs on every 0/1 input, and every
# stand-in must list its ports in the primitive's order, since the cell models connect them
# by position. Prints one PASS or FAIL line a check and "N passed, N failed".

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
primitives=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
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

# Port order of each stand-in against its primitive
python3 - "$primitives" "$root/eco/revision_b/lec_cells.v" > "$work/ports.out" <<'EOF'
import re
import sys

def ports(path, keyword):
    text = open(path).read()
    found = {}
    for match in re.finditer(keyword + r"\s+(sky130_fd_sc_hd__udp_\S+)\s*\((.*?)\);", text, re.S):
        names = re.findall(r"(?:output|input)?\s*(\w+)\s*(?:,|$)", match.group(2).strip())
        found[match.group(1)] = [n for n in names if n not in ("output", "input")]
    return found

primitives = ports(sys.argv[1], "primitive")
stand_ins = ports(sys.argv[2], "module")
status = 0
for name, order in sorted(stand_ins.items()):
    if primitives.get(name) != order:
        print(f"FAIL {name}: ports {order}, primitive {primitives.get(name)}")
        status = 1
    else:
        print(f"PASS {name}: ports {' '.join(order)}")
sys.exit(status)
EOF
status=$?
cat "$work/ports.out"
record $status "stand-in ports in the primitives' order"

# Multiplexer functions on every input
sed 's/^module sky130_fd_sc_hd__udp_/module stand_in_/' "$root/eco/revision_b/lec_cells.v" > "$work/stand_ins.v"
cat > "$work/tb.v" <<'EOF'
module tb;
    reg [5:0] in;
    wire p2, s2, pn, sn, p4, s4;
    integer mismatches = 0;
    sky130_fd_sc_hd__udp_mux_2to1 u_p2 (p2, in[0], in[1], in[2]);
    stand_in_mux_2to1 u_s2 (s2, in[0], in[1], in[2]);
    sky130_fd_sc_hd__udp_mux_2to1_N u_pn (pn, in[0], in[1], in[2]);
    stand_in_mux_2to1_N u_sn (sn, in[0], in[1], in[2]);
    sky130_fd_sc_hd__udp_mux_4to2 u_p4 (p4, in[0], in[1], in[2], in[3], in[4], in[5]);
    stand_in_mux_4to2 u_s4 (s4, in[0], in[1], in[2], in[3], in[4], in[5]);
    initial begin
        for (integer i = 0; i < 64; i = i + 1) begin
            in = i;
            #1;
            if (p2 !== s2 || pn !== sn || p4 !== s4) begin
                mismatches = mismatches + 1;
                $display("input %b: mux_2to1 %b/%b, mux_2to1_N %b/%b, mux_4to2 %b/%b", in, p2, s2, pn, sn, p4, s4);
            end
        end
        $display("mismatches %0d", mismatches);
        $finish;
    end
endmodule
EOF
iverilog -g2012 -o "$work/tb.vvp" "$primitives" "$work/stand_ins.v" "$work/tb.v" > "$work/build.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    vvp -n "$work/tb.vvp" > "$work/run.log" 2>&1
    cat "$work/run.log"
    grep -q "^mismatches 0$" "$work/run.log"
    status=$?
else
    cat "$work/build.log"
fi
record $status "multiplexer stand-ins equal the primitives on all 64 inputs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
