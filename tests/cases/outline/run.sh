#!/bin/bash
# outline must pass a good database and fail a die off 2:1 and a missing netlist
set -uo pipefail

good=${1:-build/flow/final/6_final.odb}
netlist=${2:-${FLOW_DIR:-build/flow}/synth.v}
work=${3:-${FLOW_DIR:-build/flow}/outline_cases}
mkdir -p "$work"
status=0

outline() {
    OUTLINE_DB=$1 SYNTH_NETLIST=$2 openroad -exit -no_init -threads 1 scripts/outline.tcl > "$3" 2>&1
}

if ! outline "$good" "$netlist" "$work/good.log"; then
    echo "FAIL the good database $good does not pass"
    grep '^FAIL' "$work/good.log"
    status=1
fi

check() {
    local case=$1 expected=$2 log=$work/$1.log
    if [ "$3" -eq 0 ]; then
        echo "FAIL $case: outline passed"
        status=1
    elif ! grep -q "^FAIL.*$expected" "$log"; then
        echo "FAIL $case: outline failed without '$expected'"
        status=1
    else
        echo "PASS $case: $(grep -m1 "^FAIL.*$expected" "$log")"
    fi
}

# Die 100 um wider than 2:1
bad=$work/wide_die.odb
if ! GOOD_DB=$good BAD_DB=$bad openroad -exit -no_init tests/cases/outline/wide_die.tcl > "$work/wide_die.make.log" 2>&1; then
    echo "FAIL wide_die: the database could not be made"
    status=1
else
    outline "$bad" "$netlist" "$work/wide_die.log"
    check wide_die "not 2:1" $?
    rm -f "$bad"
fi

# No synthesized netlist, so the starting utilization can't be found
outline "$good" "$work/missing.v" "$work/no_netlist.log"
check no_netlist "no synthesized netlist" $?
exit $status
