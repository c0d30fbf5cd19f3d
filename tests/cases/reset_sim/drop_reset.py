#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one output port loses its reset"""

import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_sim"))
import netlist as nl  # noqa: E402


def driving_flop(netlist, net):
    for _ in range(50):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "<port>":
            break
        name = driver[0]
        if netlist.kind(name) not in ("buffer", "inverter"):
            pins = netlist.instances[name][1]
            for pin in ("RESET_B", "SET_B"):
                if pin in pins:
                    return name, pin
            break
        net = netlist.pin_net(name, "A")
    raise SystemExit(f"{net} is not driven by a flop with a reset pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--net", help="a net inside the port's fan-in, else the port")
    arguments = parser.parse_args()

    netlist = nl.Netlist(arguments.netlist, nl.read_cell_ports([nl.CELL_MODELS, nl.SRAM_STAND_INS]))
    flop, pin = driving_flop(netlist, arguments.net or arguments.port)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # The flop's reset pin tied inactive
    name = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\b"
    match = re.search(r"^\s*\S+\s+" + name, text, re.M)
    if not match:
        raise SystemExit(f"instance {flop} not found")
    end = text.index(";", match.end()) + 1
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{pin}(1'b1)",
                               text[match.start():end])
    if count != 1:
        raise SystemExit(f"{flop} has no {pin} connection")
    with open(arguments.out, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
    print(f"{pin} of {flop}, which feeds {arguments.port}, tied to 1")


if __name__ == "__main__":
    main()
