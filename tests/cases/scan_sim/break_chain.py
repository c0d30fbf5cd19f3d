#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken"""

import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_sim"))
import netlist as nl  # noqa: E402
import scan_sim  # noqa: E402


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text"""
    escaped = "\\" + instance + " "
    for name in (escaped, instance + " ", instance + "("):
        match = re.search(r"^\s*\S+\s+" + re.escape(name), text, re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    raise SystemExit(f"instance {instance} not found")


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"{instance} has no {pin} connection")
    return match.group(1)


def set_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                               lambda match: f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has no {pin} connection")
    return text[:start] + statement + text[end:]


def flop(chains, chain, position):
    elements = [element for element in chains[chain][0] if element[0] == "flop"]
    return elements[position][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["swap_chains", "cut", "scan_enable"])
    arguments = parser.parse_args()

    cell_ports = nl.read_cell_ports([nl.CELL_MODELS, nl.SRAM_STAND_INS])
    netlist = nl.Netlist(arguments.netlist, cell_ports)
    chains = [scan_sim.trace_chain(netlist, chain) for chain in range(scan_sim.CHAIN_COUNT)]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # SCD of the 100th flops of chains 2 and 5 exchanged
    if arguments.fault == "swap_chains":
        first = flop(chains, 2, 100)
        second = flop(chains, 5, 100)
        first_net = pin_text(text, first, "SCD")
        second_net = pin_text(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        print(f"SCD of {first} and {second} exchanged")

    # Link into the 200th flop of chain 3 cut
    elif arguments.fault == "cut":
        victim = flop(chains, 3, 200)
        text = set_pin(text, victim, "SCD", "1'b0")
        print(f"SCD of {victim} tied to 0")

    # The 300th flop of chain 6 never shifts
    else:
        victim = flop(chains, 6, 300)
        text = set_pin(text, victim, "SCE", "1'b0")
        print(f"SCE of {victim} tied to 0")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
