#!/bin/bash
# clock_report must fail on a tightened limit and on a slowed clk_link leaf.
# A case counts only if its failure is absent from the good database's report.
set -uo pipefail

good=${1:-build/flow/final/6_final.odb}
work=${2:-${FLOW_DIR:-build/flow}/clock_report_cases}
threads=4
mkdir -p "$work"
status=0

report() {
    local log=$1
    shift
    env NUM_CORES=$threads CLOCK_MODE=g2 CLOCK_LIMITS= SPEF= "$@" openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
}

report "$work/good.log" CLOCK_DB="$good"
if ! grep -q '^clock ' "$work/good.log"; then
    echo "FAIL the good database $good gave no table"
    tail -5 "$work/good.log"
    exit 1
fi

check() {
    local case=$1 expected=$2
    local log=$work/$case.log
    if ! grep -q '^FAIL' "$log" && tail -1 "$log" | grep -q '^PASS'; then
        echo "FAIL $case: clock_report passed"
        status=1
    elif grep -q "^FAIL $expected" "$work/good.log"; then
        echo "FAIL $case: the good database already fails with '$expected', so the case shows nothing"
        status=1
    elif ! grep -q "^FAIL $expected" "$log"; then
        echo "FAIL $case: clock_report failed without '$expected'"
        status=1
    else
        echo "PASS $case: $(grep -m1 "^FAIL $expected" "$log")"
    fi
}

# Insertion limit of hclk cut to 1.0 ns
report "$work/tight_limit.log" CLOCK_DB="$good" CLOCK_LIMITS="hclk {1.0 0.6}"
check tight_limit "hclk: insertion .* over the limit of 1.0 ns"

# The clk_link leaf with the most registers on clkbuf_1
bad=$work/slow_buffer.odb
if ! GOOD_DB=$good BAD_DB=$bad openroad -exit -no_init tests/cases/clock_report/slow_buffer.tcl > "$work/slow_buffer.make.log" 2>&1; then
    echo "FAIL slow_buffer: the database could not be made"
    status=1
else
    report "$work/slow_buffer.log" CLOCK_DB="$bad"
    check slow_buffer "clk_link: skew"
    rm -f "$bad"
fi
exit $status
