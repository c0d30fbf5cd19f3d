#!/usr/bin/env python3
"""Copy of a netlist in which the clk_g2 enable register of the link mux is transparent"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "rate_switch"))
import link_cone  # noqa: E402

GATE = "u_link_clock/u_gate_g2"


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    directions = link_cone.read_directions()
    netlist = link_cone.Netlist(text, directions)

    # Register behind the gate's enable pin, through any buffers
    net = netlist.pins[GATE]["B"]
    register = None
    while register is None:
        driver, _ = netlist.drivers[net]
        if link_cone.is_register(netlist.cells[driver]):
            register = driver
        else:
            inputs = netlist.inputs_of(driver)
            if len(inputs) != 1:
                raise SystemExit(f"break_handover: {driver} between {GATE}/B and its register is not a buffer")
            net = inputs[0][1]

    # The register becomes a buffer from D to Q, so the enable follows its
    # synchronizers at once instead of waiting for the falling edge
    pins = netlist.pins[register]
    instance = re.compile(r"^\s*sky130_\w+\s+" + re.escape(link_cone.escaped(register)) + r"\s*\(.*?\);", re.M | re.S)
    buffer = (f" sky130_fd_sc_hd__buf_1 {link_cone.escaped(register + '_transparent')} "
              f"(.A({link_cone.escaped(pins['D'])}),\n    .X({link_cone.escaped(pins['Q'])}));")
    text, count = instance.subn(lambda match: buffer, text)
    if count != 1:
        raise SystemExit(f"break_handover: found {count} instances named {register}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"break_handover: {register} ({netlist.cells[register]}) replaced by a buffer from {pins['D']} to {pins['Q']}")


if __name__ == "__main__":
    main(*sys.argv[1:])
