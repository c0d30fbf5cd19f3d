#!/bin/bash
# rx_payload_samples_per_kcycle must reach 2666 in test=rx_saturate and fall
# below it when m_axis_tready is high in only a quarter of the cycles
set -uo pipefail
cd "$(dirname "$0")/../../.."

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
work=${RX_THROUGHPUT_DIR:-build/rx-throughput}
goal=2666
mkdir -p "$work"

# Bench build with Verilator as sign-off builds it, on the kit's cell and SRAM
# models. The model classes are compiled at -O0, because at -O1 the 8 MB root
# class alone takes minutes, and a run still ends within a second.
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
rm -rf "$work/obj"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --top-module lokrum_dlc_tb -o bench -Itb $sources \
    -y "$kit/sky130_sram_macros/verilog" \
    -v "$kit/sky130_fd_sc_hd/verilog/primitives.v" -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1; then
    echo "FAIL: the bench did not build ($work/build.log)"
    exit 1
fi

# One run, its log in $work/$name.log and its figure in $figure
run_case() {
    local name=$1
    shift
    figure=""
    "$work/obj/bench" +verilator+seed+1 +test=rx_saturate "$@" +period_ns="$period" > "$work/$name.log" 2>&1
    if ! grep -Eq '^BENCH (PASS|FAIL)' "$work/$name.log" || grep -q 'watchdog' "$work/$name.log"; then
        echo "FAIL $name: the run did not finish ($work/$name.log)"
        return 1
    fi
    figure=$(grep -E '^FIGURE rx_payload_samples_per_kcycle ' "$work/$name.log" | awk '{print $3}')
    if ! [[ "$figure" =~ ^[0-9]+$ ]]; then
        echo "FAIL $name: no rx_payload_samples_per_kcycle figure ($work/$name.log)"
        return 1
    fi
}

status=0

if run_case line_rate; then
    if [ "$figure" -lt "$goal" ] || [ "$(grep -E '^BENCH' "$work/line_rate.log" | tail -1)" != "BENCH PASS" ]; then
        echo "FAIL line_rate: rx_payload_samples_per_kcycle $figure without m_axis_tready stalls ($work/line_rate.log)"
        status=1
    else
        echo "PASS line_rate: rx_payload_samples_per_kcycle $figure, BENCH PASS"
    fi
else
    status=1
fi

if run_case ready_25 +rx_ready_percent=25; then
    if [ "$figure" -ge "$goal" ]; then
        echo "FAIL ready_25: rx_payload_samples_per_kcycle $figure with m_axis_tready high in 25% of cycles ($work/ready_25.log)"
        status=1
    else
        echo "PASS ready_25: rx_payload_samples_per_kcycle $figure, below $goal"
    fi
else
    status=1
fi

exit $status
