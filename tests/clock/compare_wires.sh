#!/usr/bin/env bash
# Held clock wire check
set -euo pipefail

if [ $# -gt 2 ]; then
    echo "usage: $0 [BEFORE.odb [AFTER.odb]]" >&2
    exit 2
fi
before=${1:-build/flow/10_route.odb}
after=${2:-build/flow/11_final.odb}

echo "wires: comparing the held clock wires of $before and $after"
WIRES_BEFORE=$before WIRES_AFTER=$after \
    openroad -no_init -no_splash -exit tests/clock/compare_wires.tcl 2>&1 | grep --line-buffered -E '^(wires|\[ERROR|Error)'
