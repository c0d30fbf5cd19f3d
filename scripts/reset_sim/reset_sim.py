#!/usr/bin/env python3
"""Four-state reset simulation of a netlist in Icarus"""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_sim"))
import netlist as nl  # noqa: E402

TESTBENCH = os.path.join(HERE, "reset_tb.sv")


def source_of(netlist, port):
    """The cell that drives an output port, behind buffers and inverters"""
    net = port
    path = []
    for _ in range(50):
        driver = netlist.driver(net)
        if driver is None:
            return "no single driver"
        name, pin = driver
        if name == "<port>":
            return f"input port {pin}"
        path.append(name)
        if netlist.kind(name) not in ("buffer", "inverter"):
            cell = netlist.cell(name)
            pins = netlist.instances[name][1]
            reset = next((f"{pin}={pins[pin]}" for pin in ("RESET_B", "SET_B") if pin in pins), "no reset pin")
            return f"{nl.base_name(cell)} {name} ({reset})"
        net = netlist.pin_net(name, "A")
    return "too deep"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/sims/reset")
    arguments = parser.parse_args()
    started = time.time()

    if not os.path.isfile(arguments.netlist):
        print(f"RESET FAIL netlist {arguments.netlist} not found")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    cell_ports = nl.read_cell_ports([nl.CELL_MODELS, nl.SRAM_STAND_INS])
    netlist = nl.Netlist(arguments.netlist, cell_ports)
    if netlist.unknown_cells:
        print(f"RESET FAIL no model for {' '.join(sorted(netlist.unknown_cells))}")
        return 1
    logic_netlist = os.path.join(arguments.work, "netlist.v")
    removed = nl.copy_without_physical(arguments.netlist, logic_netlist)
    print(f"Simulated netlist: {removed} filler, tap, decap and diode cells left out")

    image = os.path.join(arguments.work, "reset_tb.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_tb", "-o", image,
        TESTBENCH, logic_netlist, nl.PRIMITIVES, nl.CELL_MODELS, nl.SRAM_STAND_INS,
    ]
    log_path = os.path.join(arguments.work, "reset_sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        compiled = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            print(f"RESET FAIL iverilog stopped, see {log_path}")
            return 1
        compile_done = time.time()
        run_command = ["vvp", "-n", image]
        log.write(" ".join(run_command) + "\n")
        log.flush()
        result = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)

    lines = [line for line in result.stdout.splitlines() if line.startswith("RESET")]
    for line in lines:
        print(line)
        match = re.match(r"RESET FAIL control output (\S+)", line)
        if match:
            port = match.group(1)
            bits = sorted(bit for bit in netlist.ports if bit == port or bit.startswith(port + "["))
            for bit in bits[:4]:
                print(f"           {bit} comes from {source_of(netlist, bit)}")
    print(f"Times: compile {compile_done - started:.0f} s, simulation {time.time() - compile_done:.0f} s")
    verdict = [line for line in lines if line == "RESET PASS" or line.startswith("RESET FAIL")]
    if not verdict:
        print(f"RESET FAIL the simulation ended without a verdict, see {log_path}")
        return 1
    return 0 if result.returncode == 0 and verdict == ["RESET PASS"] else 1


if __name__ == "__main__":
    sys.exit(main())
