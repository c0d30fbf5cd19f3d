#!/bin/bash
# Timing ECO on the routed database: slack from extracted wires, one mode
# and one corner a session, then delay cells and incremental routing
set -euo pipefail

eco_dir=$FLOW_DIR/eco
rm -rf "$eco_dir"
mkdir -p "$eco_dir"
openroad=(openroad -exit -no_init -threads "$NUM_CORES")

# Read nets at the macros' top edges routed straight first
"${openroad[@]}" flow/eco_dout.tcl
ECO_DB=dout_routed "${openroad[@]}" flow/eco_extract.tcl

for corner in fast slow; do
    for mode in g2 g1 shift; do
        ECO_CORNER=$corner ECO_MODE=$mode ECO_CHECK=hold "${openroad[@]}" flow/eco_slack.tcl
    done
done
cat "$eco_dir"/hold_*.txt | awk '{print $1}' | sort -u > "$eco_dir/candidates.txt"
for mode in g2 g1 shift; do
    ECO_CORNER=slow ECO_MODE=$mode ECO_CHECK=setup "${openroad[@]}" flow/eco_slack.tcl
done

ECO_ROUND=1 "${openroad[@]}" flow/eco.tcl

# Design rules once more on the first round's own routing
ECO_DB=eco_round1 "${openroad[@]}" flow/eco_extract.tcl
ECO_ROUND=2 "${openroad[@]}" flow/eco.tcl
