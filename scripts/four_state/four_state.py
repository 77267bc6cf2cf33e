#!/usr/bin/env python3
# Four-state reset simulation of a level's netlist in Icarus: control outputs must be known once reset has acted

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCAN = os.path.join(ROOT, "scripts/scan_shift")
sys.path.insert(0, SCAN)
import netlist  # noqa: E402

MEMORY_MODELS = [os.path.join(ROOT, "tb/models/fakeram_256x64.sv"), os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv")]

# Control outputs checked at each level
CHECKED = {
    "emt_top": r"^(link_[nesw]_out_(valid|head|credit|ready)|scan_out)$",
    "emt_tile": r"^(hold|res_valid|res_home|scan_out)$",
}

# Inputs that qualify a transfer are held at 0; data that they qualify, and scan_in, stay unknown
IDLE_ZERO = re.compile(r"(_valid|_credit|_ready)$|^scan_en$")


def show_input(path):
    if not os.path.isfile(path):
        sys.exit(f"FOUR STATE FAIL: missing input {path}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    print(f"  read {path} ({os.path.getsize(path)} bytes, {stamp})")


def run(command, log, timeout):
    print("  run", " ".join(command), f"> {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return code, time.time() - start


def root_module(reader):
    used = {instance.master for module in reader.modules.values() for instance in module.instances}
    roots = [module for module in reader.modules.values() if module.name not in used]
    if len(roots) != 1:
        sys.exit(f"FOUR STATE FAIL: expected one top module, found {[module.name for module in roots]}")
    return roots[0]


def output_flop(module, bit, library):
    """Follows an output port bit back through buffers, inverters and hierarchy to the flop that drives it."""
    connectivity = netlist.Connectivity(module, library)
    net = connectivity.find(bit)
    while True:
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance.master in library:
            return output_flop(library[instance.master], pin, library)
        if re.match(r"^(DFFHQN|SDFH)x", instance.master):
            return module, instance
        if not re.match(r"^(BUF|HB|INV|CKINV)", instance.master):
            return None
        net = connectivity.find(instance.pins["A"][0])


def drop_reset(files, readers, library, top, signal, build):
    """Writes a copy of the netlist in which the flop behind one output takes its own QN as D, with no reset."""
    bits = [bit for bit in top.port_bits(signal)]
    found = output_flop(top, bits[0], library)
    if found is None:
        sys.exit(f"FOUR STATE FAIL: {signal} is not driven by a flop through buffers alone")
    module, flop = found
    path = next(path for path in files if module.name in readers[path].modules)
    with open(path) as handle:
        text = handle.read()
    feedback = flop.pins["QN"][0]
    feedback = feedback if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", feedback) else f"\\{feedback} "
    block = text[flop.start:flop.end]
    changed, count = re.subn(r"\.D\s*\([^)]*\)", lambda _: f".D({feedback})", block)
    if count != 1:
        sys.exit(f"FOUR STATE FAIL: no single D connection in the text of {flop.name}")
    damaged = os.path.join(build, os.path.basename(os.path.splitext(path)[0]) + "_no_reset.v")
    with open(damaged, "w") as handle:
        handle.write(text[:flop.start] + changed + text[flop.end:])
    print(f"  corrupt: {flop.name} in {module.name}, which drives {bits[0]}, now loads its own QN and has no reset")
    print(f"  wrote {damaged}")
    return [damaged if item == path else item for item in files]


def dut_instance(top, checked):
    lines = []
    for port in top.ports:
        if top.directions.get(port) == "output":
            width = len(top.port_bits(port))
            lines.append(f"  wire [{width - 1}:0] {port};")
    lines.append(f"  localparam int CHECKED = {len(checked)};")
    lines.append("  wire [CHECKED-1:0] unknown;")
    lines.append("  int first_checked [CHECKED];")
    lines.append("")
    connections = []
    for port in top.ports:
        width = len(top.port_bits(port))
        direction = top.directions.get(port)
        if port in ("clk", "rst_n") or direction == "output":
            connections.append(f"    .{port}({port})")
        elif IDLE_ZERO.search(port):
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}({{{width}{{1'bx}}}})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for index, (label, expression, edge) in enumerate(checked):
        lines.append(f"  assign unknown[{index}] = (^{expression}) === 1'bx;")
    lines.append("")
    lines.append("  initial begin")
    for index, (label, expression, edge) in enumerate(checked):
        lines.append(f"    first_checked[{index}] = {edge};")
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic report_signals;")
    for index, (label, expression, edge) in enumerate(checked):
        lines.append(f"    report_signal(\"{label}\", {index});")
    lines.append("  endtask")
    return "\n".join(lines) + "\n"


def checked_items(top, ports, first_edge, later):
    """Labels, expressions and first edges of the checked outputs, with bit ranges split off where --edge names them."""
    ranges = {}
    for item in later:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]=(\d+)$", item)
        if not match or match.group(1) not in ports:
            sys.exit(f"FOUR STATE FAIL: --edge {item} names no checked output as PORT[HIGH:LOW]=EDGE")
        name, high, low, edge = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        ranges.setdefault(name, []).append((high, low, edge))
    items = []
    for port in ports:
        width = len(top.port_bits(port))
        if port not in ranges:
            items.append((port, port, first_edge))
            continue
        edges = [first_edge] * width
        groups = [-1] * width
        for group, (high, low, edge) in enumerate(ranges[port]):
            if high >= width or low > high:
                sys.exit(f"FOUR STATE FAIL: {port}[{high}:{low}] lies outside the port's {width} bits")
            for bit in range(low, high + 1):
                edges[bit] = edge
                groups[bit] = group
        start = 0
        for bit in range(1, width + 1):
            if bit == width or groups[bit] != groups[start]:
                label = f"{port}[{bit - 1}:{start}]"
                items.append((label, label, edges[start]))
                start = bit
    return items


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of one level in Icarus")
    parser.add_argument("--netlist", required=True, help="netlist of the level (synthesized, placed or routed)")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block it holds")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--drop-reset", metavar="OUTPUT", help="simulate a copy in which that output's flop has no reset")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the compile and for the run")
    parser.add_argument("--first-edge", type=int, default=2,
                        help="first edge after which the outputs are judged (the macro's reset acts from the third)")
    parser.add_argument("--edge", action="append", default=[], metavar="PORT[HIGH:LOW]=EDGE",
                        help="bits of an output judged from a later edge; the port's other bits keep --first-edge")
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    build = os.path.abspath(options.build)
    started = time.time()

    # Netlists
    print("Netlists")
    files = options.block_netlist + [options.netlist]
    readers = {}
    library = {}
    for path in files:
        show_input(path)
        readers[path] = netlist.read(path)
        library.update(readers[path].modules)
    top = root_module(readers[options.netlist])
    if top.name not in CHECKED:
        sys.exit(f"FOUR STATE FAIL: no list of checked outputs for {top.name}")
    ports = [port for port in top.ports if top.directions.get(port) == "output" and re.match(CHECKED[top.name], port)]
    checked = checked_items(top, ports, options.first_edge, options.edge)
    if options.drop_reset:
        files = drop_reset(files, readers, library, top, options.drop_reset, build)

    print(f"  checked outputs of {top.name}: " + ", ".join(f"{label} from edge {edge}" for label, _, edge in checked))
    zero = [port for port in top.ports if top.directions.get(port) == "input" and IDLE_ZERO.search(port)]
    unknown = [port for port in top.ports if top.directions.get(port) == "input" and port not in zero
               and port not in ("clk", "rst_n")]
    print(f"  inputs held at 0: {', '.join(zero)}")
    print(f"  inputs left unknown: {', '.join(unknown)}")
    with open(os.path.join(build, "four_state_dut.svh"), "w") as handle:
        handle.write(dut_instance(top, checked))

    # Simulation
    print("Simulation")
    cells = os.path.join(build, "cells.v")
    subprocess.run([sys.executable, os.path.join(SCAN, "cell_models.py"), "--out", cells]
                   + [argument for path in files for argument in ("--netlist", path)], check=True)
    for path in MEMORY_MODELS:
        show_input(path)
    bench = os.path.join(HERE, "four_state_tb.sv")
    show_input(bench)
    image = os.path.join(build, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-I", build, "-o", image, cells] + MEMORY_MODELS + files + [bench]
    code, compile_seconds = run(command, os.path.join(build, "iverilog.log"), options.timeout)
    print(f"  Icarus compile: {compile_seconds:.0f} s, exit {code}")
    failures = []
    results = {}
    run_seconds = 0
    if code != 0:
        failures.append(f"the Icarus compile failed (exit {code}, see {build}/iverilog.log)")
    else:
        log = os.path.join(build, "simulation.log")
        code, run_seconds = run(["vvp", "-n", image], log, options.timeout)
        print(f"  simulation: {run_seconds:.0f} s, exit {code}")
        with open(log) as handle:
            text = handle.read()
        power_up = re.search(r"^POWER-UP (\d+) of (\d+)", text, re.M)
        if power_up:
            print(f"  before the first edge {power_up.group(1)} of {power_up.group(2)} checked outputs are unknown")
        for match in re.finditer(r"^SIGNAL (\S+) (PASS|FAIL)(.*)$", text, re.M):
            results[match.group(1)] = (match.group(2), match.group(3).strip())
        if code != 0 or not re.search(r"^FOUR STATE DONE", text, re.M):
            failures.append(f"the simulation did not finish (exit {code}, see {log})")

    # Results
    print(f"Results for {top.name}: from the edges given above to edge 54, rst_n low for edges 1 to 4")
    passed = 0
    labels = [label for label, _, _ in checked]
    for label in labels:
        verdict, detail = results.get(label, ("FAIL", "no result"))
        print(f"  {label}: {verdict}" + (f" ({detail})" if detail else ""))
        if verdict == "PASS":
            passed += 1
        else:
            failures.append(label)
    for failure in failures:
        if failure not in labels:
            print(f"  {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"FOUR STATE {verdict}: {top.name}, {passed} of {len(checked)} control outputs known "
          f"(compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - started:.0f} s)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
