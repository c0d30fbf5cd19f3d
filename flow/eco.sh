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

# Hold endpoints within the margin and their setup slack, on one database
slacks() {
    for corner in fast slow; do
        for mode in g2 g1 shift; do
            ECO_DB=$1 ECO_CORNER=$corner ECO_MODE=$mode ECO_CHECK=hold "${openroad[@]}" flow/eco_slack.tcl
        done
    done
    cat "$eco_dir/$1"/hold_*.txt | awk '{print $1}' | sort -u > "$eco_dir/$1/candidates.txt"
    for mode in g2 g1 shift; do
        ECO_DB=$1 ECO_CORNER=slow ECO_MODE=$mode ECO_CHECK=setup "${openroad[@]}" flow/eco_slack.tcl
    done
}
slacks dout_routed

ECO_ROUND=1 "${openroad[@]}" flow/eco.tcl

# Design rules and hold once more on the first round's own routing, since
# its edits and routes can take hold slack from endpoints that it did not
# plan for
ECO_DB=eco_round1 "${openroad[@]}" flow/eco_extract.tcl
slacks eco_round1
ECO_ROUND=2 "${openroad[@]}" flow/eco.tcl
