#!/usr/bin/env python3
# Makes a bad copy of a netlist for the scan port check's own tests, with one scan path joined to logic

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_ports  # noqa: E402

SPOILS = {
    "scan_in_to_data": "the last net of a scan_in path also drives the D pin of another scan flop",
    "scan_in_to_gate": "the last net of a scan_in path also drives pin A of the first NAND2",
    "enable_from_gate": "the SE pin of the flop at the end of a scan_in path takes the first NAND2's output",
    "scan_out_through_nand": "a new NAND2 sits between a scan_out path and its flop, with the first NAND2's output "
                             "on its other input",
    "scan_out_from_gate": "the flop end of a scan_out path takes the first NAND2's output instead",
}
NAND = "NAND2x1_ASAP7_75t_R"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog(key):
    name, _, index = key.partition(" [")
    written = name if SIMPLE_NAME.match(name) else f"\\{name} "
    return f"{written}[{index}" if index else written


def scan_in_end(module, key):
    """Follows a scan_in port through buffers and inverters to the first scan flop or module pin."""
    net = module.find(key)
    for _ in range(len(module.instances)):
        following = None
        for item, pin in module.connections.get(net, ()):
            cell = item.cell
            if cell.directions[pin] != "input":
                continue
            if (cell.kind == "scan_flop" and pin == cell.scan) or cell.kind == "module":
                return net, item
            if cell.kind in ("buffer", "inverter"):
                following = item.pins[cell.output]
        if following is None:
            break
        net = following
    sys.exit(f"spoil: {scan_ports.shown(key)} reaches no scan flop or module pin inside {module.name}")


def scan_out_end(module, key):
    """Follows a scan_out port back to the buffer or inverter next to its flop or module pin."""
    net = module.find(key)
    last = None
    for _ in range(len(module.instances)):
        found = scan_ports.drivers(module, net)
        if len(found) != 1 or found[0][0] == "port":
            break
        item, pin = found[0]
        if item.cell.kind not in ("buffer", "inverter"):
            if last is None:
                break
            return last
        last = item
        net = item.pins[item.cell.input]
    sys.exit(f"spoil: {scan_ports.shown(key)} has no buffer or inverter before its source inside {module.name}")


def reconnect(text, item, pin, net):
    statement = text[item.start:item.end]
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin))
    if len(pattern.findall(statement)) != 1:
        sys.exit(f"spoil: cannot find pin {pin} of {item.name}")
    return item.start, item.end, pattern.sub(lambda match: f".{pin}({verilog(net)})", statement)


def main():
    parser = argparse.ArgumentParser(description="Bad netlist copies for scan_ports.py: " +
                                     "; ".join(f"{name}: {text}" for name, text in SPOILS.items()))
    parser.add_argument("--netlist", required=True, help="netlist to copy")
    parser.add_argument("--module", required=True, help="module to edit")
    parser.add_argument("--port", required=True, help="scan port bit whose path is spoiled, such as scan_in[0]")
    parser.add_argument("--spoil", required=True, choices=sorted(SPOILS))
    parser.add_argument("--out", required=True, help="bad copy to write")
    parser.add_argument("--tile", help="netlist that defines the modules the edited one places")
    parser.add_argument("--liberty", default=scan_ports.LIBERTY_DEFAULT, help="folder of the Liberty files")
    arguments = parser.parse_args()

    modules = {}
    try:
        text = scan_ports.read_netlist(arguments.netlist, modules)
        if arguments.tile:
            scan_ports.read_netlist(arguments.tile, modules)
        cells, _ = scan_ports.read_libraries(arguments.liberty, "TT")
        for module in modules.values():
            cells[module.name] = scan_ports.module_cell(module)
        for module in modules.values():
            scan_ports.link(module, cells, {})
    except scan_ports.ReadError as error:
        sys.exit(f"spoil: {error}")
    module = modules.get(arguments.module)
    if module is None or module.path != arguments.netlist:
        sys.exit(f"spoil: no module {arguments.module} in {arguments.netlist}")
    name, _, index = arguments.port.rstrip("]").partition("[")
    key = scan_ports.bit_key(name, int(index)) if index else name

    # Functional gate to join
    gates = [item for item in module.instances if item.master.startswith("NAND2x")]
    if not gates:
        sys.exit(f"spoil: {module.name} has no NAND2")
    gate = gates[0]
    gate_output = next(net for pin, net in gate.pins.items() if gate.cell.directions[pin] == "output")

    # Edits
    edits = []
    if arguments.spoil.startswith("scan_in") or arguments.spoil == "enable_from_gate":
        net, end = scan_in_end(module, key)
        if arguments.spoil == "scan_in_to_data":
            victim = next(item for item in module.instances
                          if item.cell is not None and item.cell.kind == "scan_flop" and item is not end)
            edits.append(reconnect(text, victim, victim.cell.data, net))
            target = f"{victim.name} pin {victim.cell.data}"
        elif arguments.spoil == "scan_in_to_gate":
            edits.append(reconnect(text, gate, "A", net))
            target = f"{gate.name} pin A"
        else:
            if end.cell.kind != "scan_flop":
                sys.exit(f"spoil: {arguments.port} leaves {module.name} through {end.name}, which has no SE pin")
            net = gate_output
            edits.append(reconnect(text, end, end.cell.enable, net))
            target = f"{end.name} pin {end.cell.enable}"
    else:
        last = scan_out_end(module, key)
        if arguments.spoil == "scan_out_from_gate":
            net = gate_output
        else:
            source = last.pins[last.cell.input]
            net = "spoil_nand_out"
            if net in module.ranges:
                sys.exit(f"spoil: {module.name} already has a net {net}")
            edits.append((module.header_end, module.header_end, f"wire {net};\n "))
            edits.append((module.end, module.end, f" {NAND} spoil_nand (.A({verilog(source)}),\n"
                                                  f"    .B({verilog(gate_output)}),\n    .Y({net}));\n"))
        edits.append(reconnect(text, last, last.cell.input, net))
        target = f"{last.name} pin {last.cell.input}"

    # Copy
    for begin, finish, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:begin] + replacement + text[finish:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"spoil: {arguments.spoil} on {arguments.port} of {module.name}: net {scan_ports.shown(net)} "
          f"now reaches {target}")
    print(f"spoil: wrote {arguments.out}")


if __name__ == "__main__":
    main()
