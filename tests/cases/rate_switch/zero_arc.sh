#!/bin/sh
# The rate-switch check must stop when an arc on the clock's path through
# the link mux has no delay in the SDF session: here the output NAND's
# clock input is disabled, as a hard-coded pin name did once the RTL's pin
# order changed
set -u
cd "$(dirname "$0")/../../.."

flow_dir=${FLOW_DIR:-build/flow}
odb=${RATE_SWITCH_ODB:-$flow_dir/final/6_final.odb}
views=${RATE_SWITCH_VIEWS:-$flow_dir/views}
out=build/rate-switch/case_zero_arc
mkdir -p "$out"

cat > "$out/disable_clock_arc.tcl" <<'TCL'
set_disable_timing -from A -to Y [get_cells u_link_clock/u_test_mux/u_out_nand]
TCL

if RATE_SWITCH_EXTRA_TCL="$out/disable_clock_arc.tcl" python3 scripts/rate_switch/run.py --odb "$odb" \
    --views "$views" --out "$out" --corners tt --scope cone > "$out/check.log" 2>&1; then
    echo "FAIL: the check passed with the output NAND's clock arc disabled ($out/check.log)"
    exit 1
fi
if ! grep -q "u_out_nand/Y on the clock's path has no delay" "$out/views_tt.log" 2>/dev/null; then
    echo "FAIL: the check failed, but not on the output NAND's arc ($out/check.log)"
    exit 1
fi
grep "has no delay" "$out/views_tt.log"
echo "PASS: the check stops on an arc without delay"
