#!/bin/bash
# check_floorplan passes a good stitched database and fails each deliberate
# fault: in a copy of the database, in a copy of the flow's scripts, a
# missing reference and a database without chains. Four cases run at a time.
set -uo pipefail

good=${1:-build/flow/stitched.odb}
placed=${2:-build/flow/placed.odb}
work=${FLOW_DIR:-build/flow}/check_floorplan_cases
cases=tests/cases/check_floorplan
rm -rf "$work"
mkdir -p "$work"

check_floorplan() {
    local log=$1
    shift
    env "$@" openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
}

# The case's line, written to its own file so that the lines come out in order
expect_failure() {
    local fault=$1 expected=$2 result=$3 log=$work/$1.log
    if [ "$result" -eq 0 ]; then
        echo "FAIL $fault: check_floorplan passed"
    elif ! grep '^FAIL' "$log" | grep -qF -- "$expected"; then
        echo "FAIL $fault: check_floorplan failed without '$expected'"
    else
        echo "PASS $fault: $(grep '^FAIL' "$log" | grep -m1 -F -- "$expected")"
    fi > "$work/$fault.result"
}

database_fault() {
    local fault=$1 expected=$2 bad=$work/$1.odb
    if ! GOOD_DB=$good BAD_DB=$bad FAULT=$fault openroad -exit -no_init $cases/fault.tcl > "$work/$fault.make.log" 2>&1; then
        echo "FAIL $fault: the fault could not be made" > "$work/$fault.result"
        return
    fi
    check_floorplan "$work/$fault.log" FLOORPLAN_DB="$bad"
    expect_failure "$fault" "$expected" $?
    rm -f "$bad"
}

settings_fault() {
    local fault=$1 expected=$2 copy=$work/$1.flow
    if ! $cases/settings_fault.sh "$fault" "$copy" > "$work/$fault.make.log" 2>&1; then
        echo "FAIL $fault: the fault could not be made" > "$work/$fault.result"
        return
    fi
    check_floorplan "$work/$fault.log" FLOORPLAN_DB="$good" FLOORPLAN_FLOW="$copy"
    expect_failure "$fault" "$expected" $?
    rm -rf "$copy"
}

good_database() {
    if check_floorplan "$work/good.log" FLOORPLAN_DB="$good"; then
        echo "PASS good: $(grep -m1 '^PASS' "$work/good.log")"
    else
        echo "FAIL the good database $good does not pass"
        grep '^FAIL' "$work/good.log"
    fi > "$work/good.result"
}

no_reference() {
    check_floorplan "$work/no_reference.log" FLOORPLAN_DB="$good" FLOORPLAN_REFERENCE="$work/missing.txt"
    expect_failure no_reference "no released floorplan reference" $?
}

unstitched() {
    check_floorplan "$work/unstitched.log" FLOORPLAN_DB="$placed"
    expect_failure unstitched "scan chain 0 ends at scan_in[0] after 0 flops" $?
}

# Cases
kinds=(good_database no_reference unstitched)
names=(good no_reference unstitched)
expects=("" "" "")
while read -r fault expected; do
    kinds+=(database_fault)
    names+=("$fault")
    expects+=("$expected")
done < $cases/faults.txt
while read -r fault expected; do
    kinds+=(settings_fault)
    names+=("$fault")
    expects+=("$expected")
done < $cases/settings_faults.txt

running=0
for index in "${!names[@]}"; do
    if [ $running -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
    "${kinds[$index]}" "${names[$index]}" "${expects[$index]}" &
    running=$((running + 1))
done
wait

status=0
for name in "${names[@]}"; do
    if [ -s "$work/$name.result" ]; then
        cat "$work/$name.result"
        grep -q '^PASS' "$work/$name.result" || status=1
    else
        echo "FAIL $name: the case gave no result"
        status=1
    fi
done
exit $status
