#!/usr/bin/env bash
# Clock tree check
set -euo pipefail

database=""
max_insertion=3.8
max_skew=0.6
worst=10
while [ $# -gt 0 ]; do
    case "$1" in
        --db) database=$2; shift 2 ;;
        --max-insertion) max_insertion=$2; shift 2 ;;
        --max-skew) max_skew=$2; shift 2 ;;
        --worst) worst=$2; shift 2 ;;
        *) echo "usage: $0 [--db FILE] [--max-insertion NS] [--max-skew NS] [--worst N]" >&2; exit 2 ;;
    esac
done

# Take the routed database, or the clock tree stage's before routing
if [ -z "$database" ]; then
    for candidate in build/flow/11_final.odb build/flow/10_route.odb build/flow/9_cts.odb; do
        if [ -f "$candidate" ]; then
            database=$candidate
            break
        fi
    done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "clock: FAIL, no clock tree database (${database:-build/flow/10_route.odb or build/flow/9_cts.odb})" >&2
    exit 1
fi

echo "clock: measuring $database against $max_insertion ns of insertion delay and $max_skew ns of skew"
CLOCK_DB=$database CLOCK_MAX_INSERTION=$max_insertion CLOCK_MAX_SKEW=$max_skew CLOCK_WORST=$worst \
    CLOCK_SCRATCH=build/back/clock \
    openroad -no_init -no_splash -exit tests/clock/clock_tree.tcl 2>&1 | grep --line-buffered -E '^(clock|\[ERROR|Error)'
