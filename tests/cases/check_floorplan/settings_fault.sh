#!/bin/bash
# One deliberate fault (FAULT) in a copy of the flow's scripts, written to the folder DIR
set -euo pipefail

fault=$1
dir=$2
rm -rf "$dir"
cp -r flow "$dir"

case $fault in
    grt_met5)
        file=global_route.tcl
        sed -i 's/^set_routing_layers -signal met1-met4/set_routing_layers -signal met1-met5/' "$dir/$file"
        ;;
    drt_top_met5)
        file=detail_route.tcl
        sed -i '0,/^detailed_route \\$/s//detailed_route -top_routing_layer met5 \\/' "$dir/$file"
        ;;
    eco_no_layers)
        file=eco.tcl
        sed -i '/^set_routing_layers/d' "$dir/$file"
        ;;
    layers_unread)
        file=detail_route.tcl
        sed -i 's/^set_routing_layers .*/set_routing_layers {*}$layers/' "$dir/$file"
        ;;
    seven_chains)
        file=scan_stitch.tcl
        sed -i 's/^set chain_count 8$/set chain_count 7/' "$dir/$file"
        ;;
    *)
        echo "unknown fault $fault"
        exit 1
        ;;
esac

# The fault must have changed the copy
if cmp -s "flow/$file" "$dir/$file"; then
    echo "$fault left $file as it was"
    exit 1
fi
