#!/usr/bin/env python3
"""Link ports of a netlist in Yosys JSON: only buffers between each link pin and its register."""
import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(\$_BUF_|BUF|HB)")
# A generic flop has Q, while the kit's flops have only QN, so a generic netlist shows the QN as Q and one inverter.
GENERIC_FLOP = {"$_DFF_P_"}
KIT_FLOP = re.compile(r"^(DFFHQN|SDFH)")
INVERTER = {"$_NOT_"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened top")
    parser.add_argument("--top", default="emt_top")
    parser.add_argument("--ports", default=r"^link_[nesw]_(in|out)_")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    # bit -> (cell, pin) for drivers and sinks
    # A pin of unknown direction (a macro read without its view) counts as a load and as a driver, so a link net
    # that reaches one fails.
    drivers = {}
    sinks = {}
    unknown = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction is None:
                    unknown.setdefault(bit, []).append((name, pin))
                elif direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    sinks.setdefault(bit, []).append((name, pin))

    def output_pin(cell):
        pins = [pin for pin, direction in cells[cell]["port_directions"].items() if direction == "output"]
        return cells[cell]["connections"][pins[0]][0]

    def input_pin(cell):
        pins = [pin for pin, direction in cells[cell]["port_directions"].items() if direction == "input"]
        return cells[cell]["connections"][pins[0]][0]

    pattern = re.compile(args.ports)
    checked = 0
    failures = []
    for port, entry in sorted(module["ports"].items()):
        if not pattern.search(port):
            continue
        for index, bit in enumerate(entry["bits"]):
            label = f"{port}[{index}]" if len(entry["bits"]) > 1 else port
            checked += 1
            if isinstance(bit, str):
                failures.append(f"{label}: tied to {bit}")
                continue
            if entry["direction"] == "input":
                # forward through buffers; every load must be a flop's D
                flops = 0
                frontier = [bit]
                seen = set()
                while frontier:
                    net = frontier.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    for cell, pin in unknown.get(net, []):
                        failures.append(f"{label}: {cells[cell]['type']} {cell} pin {pin} of unknown direction")
                    for cell, pin in sinks.get(net, []):
                        kind = cells[cell]["type"]
                        if BUFFER.match(kind):
                            frontier.append(output_pin(cell))
                        elif (kind in GENERIC_FLOP or KIT_FLOP.match(kind)) and pin == "D":
                            flops += 1
                        else:
                            failures.append(f"{label}: {kind} {cell} pin {pin}")
                if flops == 0:
                    failures.append(f"{label}: reaches no flop")
            else:
                # back through buffers to a flop's QN, or a generic flop's Q and one inverter
                net = bit
                while net in drivers and BUFFER.match(cells[drivers[net][0]]["type"]):
                    net = input_pin(drivers[net][0])
                if net in unknown:
                    cell, pin = unknown[net][0]
                    failures.append(f"{label}: {cells[cell]['type']} {cell} pin {pin} of unknown direction")
                    continue
                cell, pin = drivers.get(net, (None, None))
                kind = cells[cell]["type"] if cell else None
                if kind and KIT_FLOP.match(kind) and pin == "QN":
                    continue
                if kind in INVERTER:
                    inner = drivers.get(input_pin(cell))
                    if inner and cells[inner[0]]["type"] in GENERIC_FLOP and inner[1] == "Q":
                        continue
                    failures.append(f"{label}: inverter {cell} not driven by a flop alone")
                    continue
                failures.append(f"{label}: driven by {kind or 'nothing'} {cell or ''} {pin or ''}".rstrip())

    for failure in failures:
        print(f"link ports: FAIL {failure}")
    if checked == 0:
        print("link ports: FAIL no link port found")
        return 1
    failed_bits = len({failure.split(":")[0] for failure in failures})
    print(f"link ports: {'FAIL' if failures else 'PASS'} {checked} link port bits, {failed_bits} with other cells "
          f"than buffers between pin and register")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
