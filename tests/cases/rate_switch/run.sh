#!/bin/sh
# The rate-switch check must fail on a netlist whose clk_g2 enable register
# is transparent, with a phase cut short at a switch at every corner
set -u
cd "$(dirname "$0")/../../.."

flow_dir=${FLOW_DIR:-build/flow}
odb=${RATE_SWITCH_ODB:-$flow_dir/final/6_final.odb}
views=${RATE_SWITCH_VIEWS:-$flow_dir/views}
out=build/rate-switch/case

python3 scripts/rate_switch/run.py --odb "$odb" --views "$views" --out "$out" --corners tt --netlist-only || exit 1
python3 tests/cases/rate_switch/break_handover.py "$out/netlist.raw.v" "$out/broken.v" || exit 1

if python3 scripts/rate_switch/run.py --odb "$odb" --views "$views" --out "$out" --netlist "$out/broken.v" \
    --scope cone > "$out/check.log" 2>&1; then
    echo "FAIL: the check passed on the broken netlist ($out/check.log)"
    exit 1
fi

missing=""
for corner in ss tt ff; do
    grep -q "RESULT irregular phase" "$out/sim_cone_$corner.log" 2>/dev/null || missing="$missing $corner"
done
if [ -n "$missing" ]; then
    echo "FAIL: the check failed, but without a phase cut short at a switch at:$missing ($out/check.log)"
    exit 1
fi

grep "RESULT irregular phase" "$out"/sim_cone_*.log | head -6
echo "PASS: the check fails on the broken netlist"
