#!/bin/sh
# The rate-switch check must fail on a netlist whose clk_g2 enable register
# is transparent, with a phase cut short at a switch at every corner, and
# must stop when an arc on the clock's path through the link mux has no
# delay in the SDF session: there the output NAND's clock input is
# disabled, as a hard-coded pin name did once the RTL's pin order changed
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

zero=build/rate-switch/case_zero_arc
mkdir -p "$zero"
cat > "$zero/disable_clock_arc.tcl" <<'TCL'
set_disable_timing -from A -to Y [get_cells u_link_clock/u_test_mux/u_out_nand]
TCL
if RATE_SWITCH_EXTRA_TCL="$zero/disable_clock_arc.tcl" python3 scripts/rate_switch/run.py --odb "$odb" \
    --views "$views" --out "$zero" --corners tt --scope cone > "$zero/check.log" 2>&1; then
    echo "FAIL: the check passed with the output NAND's clock arc disabled ($zero/check.log)"
    exit 1
fi
if ! grep -q "u_out_nand/Y on the clock's path has no delay" "$zero/views_tt.log" 2>/dev/null; then
    echo "FAIL: the check failed, but not on the output NAND's arc ($zero/check.log)"
    exit 1
fi
grep "has no delay" "$zero/views_tt.log"
echo "PASS: the check stops on an arc without delay"
