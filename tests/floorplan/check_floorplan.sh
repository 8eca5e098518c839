#!/usr/bin/env bash
# Floorplan and scan check of the placed design
set -euo pipefail
cd "$(dirname "$0")/../.."

damaged=0
if [ "${1:-}" = "--damaged" ]; then
    damaged=1
    shift
fi
export CHECK_DB="${1:-build/flow/6_scan_stitch.odb}"

# Show that a damaged copy fails
if [ "$damaged" = 1 ]; then
    echo "check: running on a damaged copy of $CHECK_DB, which must fail"
    if CHECK_DAMAGE=1 openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl; then
        echo "check: the damaged design passed, so the check is broken" >&2
        exit 1
    fi
    echo "check: the damaged design was refused as expected"
    exit 0
fi

openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl
