#!/bin/bash
# scan_sim must fail on each netlist copy with a broken chain
set -uo pipefail

good=${1:-build/flow/final/6_final.v}
work=build/sims/scan_cases
mkdir -p "$work"
status=0

while read -r fault expected; do
    bad=$work/$fault.v
    if ! python3 tests/cases/scan_sim/break_chain.py --netlist "$good" --out "$bad" --fault "$fault" > "$work/$fault.make.log" 2>&1; then
        echo "FAIL $fault: the broken copy could not be made"
        cat "$work/$fault.make.log"
        status=1
        continue
    fi
    if python3 scripts/scan_sim/scan_sim.py --netlist "$bad" --work "$work/$fault" > "$work/$fault.log" 2>&1; then
        echo "FAIL $fault: scan_sim passed ($(cat "$work/$fault.make.log"))"
        status=1
    elif ! grep -Eq "^SCAN FAIL.*$expected" "$work/$fault.log"; then
        echo "FAIL $fault: scan_sim failed without '$expected'"
        grep '^SCAN FAIL' "$work/$fault.log"
        status=1
    else
        echo "PASS $fault: $(cat "$work/$fault.make.log"); $(grep -m1 -E "^SCAN FAIL.*$expected" "$work/$fault.log")"
    fi
    rm -f "$bad"
done < tests/cases/scan_sim/faults.txt
exit $status
