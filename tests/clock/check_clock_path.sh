#!/usr/bin/env bash
# Clock-path slew check: every clock pin of a routed database against the constraints' clock-path
# limit, at the slow corner (ss 1.60 V 100 C, maximum RC rules) and the typical one (tt 1.80 V 25 C,
# nominal rules), on an extraction of the routes (flow/scripts/clock_path_slew.tcl). Fails when a
# pin is over the limit at either corner, or when a session gives no verdict.
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 DATABASE" >&2
    exit 2
fi
database=$1
if [ ! -f "$database" ]; then
    echo "clock_path: FAIL, no database $database" >&2
    exit 1
fi
scratch=build/back/clock_path/$(echo "$database" | tr / _)
mkdir -p "$scratch"
status=0
for corner in slow typical; do
    log=$scratch/$corner.log
    CLOCK_PATH_DB=$database CLOCK_PATH_CORNER=$corner CLOCK_PATH_OUT=$scratch/$corner.txt \
        openroad -no_init -no_splash -threads 8 -exit flow/scripts/clock_path_slew.tcl > "$log" 2>&1
    result=$?
    grep -E '^clock_path' "$log"
    verdict=$(grep -cE '^clock_path: [0-9]+ pins on [0-9]+ clock nets at the '"$corner"' corner \(extracted\), worst [0-9.]+ ns, 0 over' "$log")
    if [ "$result" -ne 0 ] || [ "$verdict" -ne 1 ]; then
        echo "clock_path: FAIL at the $corner corner on $database, log in $log"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "clock_path: PASS, every clock pin within the clock-path limit at the slow and typical corners on $database"
fi
exit $status
