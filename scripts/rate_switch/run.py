#!/usr/bin/env python3
"""Netlist rate-switch simulation of clk_link at ss, tt and ff"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time

import link_cone

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LIBS = os.path.join(KIT, "sky130_fd_sc_hd", "lib")
CELL_MODELS = os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")
PRIMITIVES = os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v")
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

# Testbench top and sources of each scope
BENCHES = {
    "full": ("rate_switch_tb", ["rate_switch_tb.sv", "link_phase_monitor.sv"]),
    "cone": ("link_cone_tb", ["link_cone_tb.sv", "link_phase_monitor.sv"]),
}


def log(message):
    print(f"rate-switch: {message}", flush=True)


def run(command, log_path, env=None):
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    return result.returncode


def write_views(odb, views, corner, out, netlist=None):
    """The corner's SDF, and the netlist if asked, from a session with that corner alone"""
    env = dict(os.environ)
    env.update({
        "RATE_SWITCH_ODB": odb,
        "RATE_SWITCH_CORNER": corner,
        "RATE_SWITCH_LIBERTY": os.path.join(CELL_LIBS, CORNERS[corner]),
        "RATE_SWITCH_VIEWS": views,
        "RATE_SWITCH_SDF": os.path.join(out, f"{corner}.raw.sdf"),
    })
    spef = os.environ.get(f"SPEF_{corner}", "")
    env["RATE_SWITCH_SPEF"] = spef
    if netlist:
        env["RATE_SWITCH_NETLIST"] = netlist
    log_path = os.path.join(out, f"views_{corner}.log")
    code = run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(HERE, "write_views.tcl")], log_path, env)
    with open(log_path) as handle:
        text = handle.read()
    if code or not os.path.exists(env["RATE_SWITCH_SDF"]):
        raise RuntimeError(f"OpenROAD failed for {corner}, see {log_path}")
    source = f"SPEF {spef}" if spef else "estimated from placement (no SPEF given)"
    return source, re.findall(r"^RATE-SWITCH: arc .*$", text, re.M)


# Icarus splits SDF instance paths at dots, escaped or not, so dots in the
# flattened names become underscores in the netlist and the SDF alike.
def undot_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\\(\S+)", lambda match: "\\" + match.group(1).replace(".", "_"), text)
    with open(target, "w") as handle:
        handle.write(text)


# Two kinds of entry are left out, and counted. The kit's SRAM models have no
# specify paths, and Icarus's SDF parser stops at their bus-bit IOPATH ports
# and leaves every later cell without delays. Icarus also can't place an
# INTERCONNECT delay on a bit of a top-level bus port, so the wires between
# bus ports and their port buffers lose their few tenths of a nanosecond.
def sdf_for_icarus(source, target):
    with open(source) as handle:
        text = handle.read().replace("\\.", "_").rstrip()
    head, body = text[:-1].split("\n (CELL", 1)
    blocks = []
    srams = 0
    port_bits = 0
    for block in body.split("\n (CELL"):
        if 'CELLTYPE "sky130_sram_' in block:
            srams += 1
            continue
        lines = []
        for line in block.split("\n"):
            match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", line)
            if match and any("/" not in end and re.search(r"(^|[^\\])\[", end) for end in match.groups()):
                port_bits += 1
                continue
            lines.append(line)
        blocks.append("\n".join(lines))
    with open(target, "w") as handle:
        handle.write(head + "".join("\n (CELL" + block for block in blocks).rstrip() + "\n)\n")
    return srams, port_bits


# Icarus can't elaborate the kit's SRAM models, which use their memory before
# declaring it. Run-time copies declare it first and print nothing.
def sram_models(out):
    paths = []
    for sram in SRAMS:
        with open(os.path.join(KIT, "sky130_sram_macros", "verilog", f"{sram}.v")) as handle:
            text = handle.read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        text = text[:declaration.start()] + text[declaration.end():]
        text = re.sub(r"(parameter T_HOLD[^\n]*\n)", lambda match: match.group(1) + declaration.group(0), text, count=1)
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        path = os.path.join(out, f"{sram}.v")
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n" + text)
        paths.append(path)
    return paths


def compile_bench(scope, netlist, models, out):
    top, sources = BENCHES[scope]
    image = os.path.join(out, f"{scope}.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-Tmax", "-s", top, "-o", image]
    command += [os.path.join(HERE, source) for source in sources]
    command += [netlist] + models + [PRIMITIVES, CELL_MODELS]
    log_path = os.path.join(out, f"compile_{scope}.log")
    if run(command, log_path):
        raise RuntimeError(f"iverilog failed for the {scope} netlist, see {log_path}")
    return image


def simulate(image, sdf, log_path, result):
    """One corner, timing the annotation and the run apart"""
    start = time.time()
    annotated = None
    lines = []
    with open(log_path, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", image, f"+sdf={sdf}"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            if annotated is None and line.startswith("SDF ") and line.rstrip().endswith("annotated"):
                annotated = time.time()
                log(f"{os.path.basename(log_path)}: SDF annotated after {annotated - start:.0f} s")
        process.wait()
    finish = time.time()
    result["code"] = process.returncode
    result["annotate_s"] = (annotated or finish) - start
    result["run_s"] = finish - (annotated or finish)
    result["lines"] = lines


def parse(lines):
    text = "".join(lines)
    figures = {}
    match = re.search(r"RESULT shortest high ([\d.]+) ns", text)
    figures["high"] = float(match.group(1)) if match else None
    match = re.search(r"RESULT shortest low ([\d.]+) ns", text)
    figures["low"] = float(match.group(1)) if match else None
    match = re.search(r"RESULT rates (.*), (\d+) switch periods", text)
    figures["rates"] = match.group(1) if match else "none"
    match = re.search(r"RESULT phases (\d+) over (\d+) cycles, (\d+) under [\d.]+ ns, (\d+) unknown", text)
    figures["phases"], figures["short"], figures["unknown"] = (
        (int(match.group(1)), int(match.group(3)), int(match.group(4))) if match else (0, 0, 0))
    figures["irregular"] = [float(value) for value in re.findall(r"RESULT irregular phase of ([\d.]+) ns", text)]
    figures["verdict"] = "PASS" if "RESULT PASS" in text else "FAIL"
    figures["sdf_errors"] = [line.rstrip() for line in lines if line.startswith("SDF ERROR") or "VPI error" in line]
    figures["sdf_warnings"] = [line.rstrip() for line in lines
                               if line.startswith("SDF WARNING") and "TIMINGCHECK not supported" not in line]
    match = re.search(r"RESULT payload words at G1 (\d+), G2 (\d+), G1 again (\d+)", text)
    figures["payload"] = "/".join(match.groups()) if match else None
    figures["errors"] = [line.rstrip() for line in lines if " ERROR " in line and not line.startswith("SDF")]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "final", "6_final.odb"))
    parser.add_argument("--views", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "views"))
    parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
    parser.add_argument("--out", default="build/rate-switch/run")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--scope", default="full,cone", help="full netlist, link mux cone, or both")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist and stop")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    corners = args.corners.split(",")
    scopes = args.scope.split(",")
    out = os.path.abspath(os.path.join(ROOT, args.out))
    odb = os.path.abspath(os.path.join(ROOT, args.odb))
    views = os.path.abspath(os.path.join(ROOT, args.views))
    for corner in corners:
        if corner not in CORNERS:
            raise SystemExit(f"rate-switch: unknown corner {corner}")
    for scope in scopes:
        if scope not in BENCHES:
            raise SystemExit(f"rate-switch: unknown scope {scope}")
    for path in [odb, views, CELL_MODELS]:
        if not os.path.exists(path):
            log(f"FAIL {path} is missing")
            return 1
    os.makedirs(out, exist_ok=True)
    started = time.time()

    # SDF per corner, netlist from the first session
    written = os.path.join(out, "netlist.raw.v")
    sources = {}
    arcs = {}
    failed = {}
    for index, corner in enumerate(corners):
        step = time.time()
        try:
            sources[corner], arcs[corner] = write_views(odb, views, corner, out,
                                                        written if index == 0 and not args.netlist else None)
        except RuntimeError as error:
            failed[corner] = str(error)
            continue
        log(f"{corner}: SDF written in {time.time() - step:.0f} s, parasitics {sources[corner]}")
        if args.netlist_only:
            break
    netlist_source = os.path.abspath(args.netlist) if args.netlist else written
    if not os.path.exists(netlist_source):
        log(f"FAIL no netlist ({netlist_source})")
        return 1
    if args.netlist_only:
        log(f"netlist written to {netlist_source}")
        return 0
    netlist = os.path.join(out, "netlist.v")
    undot_netlist(netlist_source, netlist)
    for corner in sources:
        srams, port_bits = sdf_for_icarus(os.path.join(out, f"{corner}.raw.sdf"), os.path.join(out, f"{corner}.sdf"))
        log(f"{corner}: SDF for Icarus without {srams} SRAM cells and {port_bits} wires on bus port bits")

    # Images
    images = {}
    sdfs = {}
    for scope in scopes:
        step = time.time()
        try:
            if scope == "full":
                images[scope] = compile_bench(scope, netlist, sram_models(out), out)
                sdfs[scope] = {corner: os.path.join(out, f"{corner}.sdf") for corner in sources}
            else:
                directions = link_cone.read_directions()
                with open(netlist) as handle:
                    flat = link_cone.Netlist(handle.read(), directions)
                cells, ports, cuts = link_cone.cone(flat)
                cone_netlist = os.path.join(out, "cone.v")
                cut_net = link_cone.write_cone(flat, cells, ports, cuts, cone_netlist, "link_select_g2")
                log(f"cone: {len(cells)} cells, ports {', '.join(sorted(ports))}, cut at net {cut_net}")
                sdfs[scope] = {}
                for corner in sources:
                    path = os.path.join(out, f"cone_{corner}.sdf")
                    link_cone.filter_sdf(os.path.join(out, f"{corner}.sdf"), path, cells, ports)
                    sdfs[scope][corner] = path
                images[scope] = compile_bench(scope, cone_netlist, [], out)
        except (RuntimeError, SystemExit) as error:
            for corner in corners:
                failed.setdefault(corner, str(error))
            log(f"FAIL {error}")
            continue
        log(f"{scope}: compiled in {time.time() - step:.0f} s")

    # Simulations, a few at a time, the short cone runs first
    results = {}
    threads = []
    for scope in sorted(images, key=lambda name: name != "cone"):
        for corner in sdfs[scope]:
            result = results.setdefault((scope, corner), {})
            log_path = os.path.join(out, f"sim_{scope}_{corner}.log")
            threads.append(threading.Thread(target=simulate, args=(images[scope], sdfs[scope][corner], log_path, result)))
    running = []
    for thread in threads:
        while len([item for item in running if item.is_alive()]) >= args.jobs:
            time.sleep(1)
        thread.start()
        running.append(thread)
    for thread in running:
        thread.join()

    # Summary
    passed = not failed
    rows = []
    for corner in corners:
        if corner in failed and corner not in sources:
            rows.append((corner, "-", "-", "-", "-", "-", "FAIL", failed[corner]))
            passed = False
            continue
        for scope in scopes:
            result = results.get((scope, corner))
            if result is None:
                rows.append((corner, scope, "-", "-", "-", "-", "FAIL", failed.get(corner, "not run")))
                passed = False
                continue
            figures = parse(result["lines"])
            verdict = figures["verdict"]
            notes = []
            if result["code"]:
                notes.append(f"vvp exit {result['code']}")
                verdict = "FAIL"
            if figures["high"] is None:
                notes.append("no result")
                verdict = "FAIL"
            if figures["sdf_errors"]:
                notes.append(f"{len(figures['sdf_errors'])} SDF errors")
                verdict = "FAIL"
            if figures["sdf_warnings"]:
                notes.append(f"{len(figures['sdf_warnings'])} SDF warnings")
            if figures["payload"]:
                notes.append(f"payload words {figures['payload']}")
            if figures["unknown"]:
                notes.append(f"{figures['unknown']} unknown")
            if figures["irregular"]:
                notes.append("irregular " + " ".join(f"{value:.3f}" for value in figures["irregular"][:4]))
            notes.append(f"annotate {result['annotate_s']:.0f} s, run {result['run_s']:.0f} s")
            passed = passed and verdict == "PASS"
            rows.append((corner, scope, f"{figures['high']:.3f}" if figures["high"] is not None else "-",
                         f"{figures['low']:.3f}" if figures["low"] is not None else "-",
                         str(figures["short"]), figures["rates"] if scope == "full" else f"{figures['rates'].count('G2')} round trips",
                         verdict, ", ".join(notes)))
            for line in figures["errors"][:5] + figures["sdf_errors"][:5]:
                log(f"{corner} {scope}: {line}")

    lines = []
    for corner in corners:
        for line in arcs.get(corner, []):
            lines.append(f"{corner} {line.replace('RATE-SWITCH: ', '')}")
    lines.append("")
    lines.append("corner  parasitics")
    for corner in corners:
        lines.append(f"{corner:6}  {sources.get(corner, 'not written')}")
    lines.append("")
    header = ("corner", "scope", "high (ns)", "low (ns)", "short", "rates", "result", "notes")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    lines.append("")
    lines.append(f"shortest phase allowed 8.000 ns, total time {time.time() - started:.0f} s")
    lines.append(f"RATE-SWITCH {'PASS' if passed else 'FAIL'}")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
