#!/usr/bin/env bash
# SRAM views for the flow
set -euo pipefail

out=${1:-build/flow/views}
name=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# Add a gate area to every input pin
# The kit LEF has no antenna figures, so check_antennas would pass any net into the macro.
echo "macro views: antenna gate area on the inputs of $name.lef"
sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$kit/lef/$name.lef" > "$out/$name.lef"
inputs=$(grep -c 'DIRECTION INPUT ;' "$out/$name.lef")
marked=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/$name.lef")
if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$marked" ]; then
    echo "macro views: $marked of $inputs input pins marked" >&2
    exit 1
fi

# Drop the address and mask slew limit
# No cell meets 0.04 ns at the slow corner, so the limit moves to the SDC.
echo "macro views: address and mask slew limit out of ${name}_TT_1p8V_25C.lib"
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/$name.lib"
before=$(grep -c 'max_transition *: *0\.04' "$kit/lib/${name}_TT_1p8V_25C.lib")
after=$(grep -c 'max_transition *: *0\.04' "$out/$name.lib" || true)
if [ "$before" -ne 3 ] || [ "$after" -ne 0 ]; then
    echo "macro views: expected 3 limits to remove, found $before, left $after" >&2
    exit 1
fi

echo "macro views: $inputs pins marked, $before limits removed, written to $out"
