#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the resynthesized netlist, as an edit list."""

import argparse
import gzip
import json
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHLx", "DLLx")
MACROS = ("fakeram_", "fakeregfile_")
TIES = ("TIEHI", "TIELO")


def matches(name, pattern):
    """Only * is a wildcard, so that bit indices match as written."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', block).group(1)
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if function and re.search(r"direction\s*:\s*output", body):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(name, {})[pin] = expression
    return functions


def kind_of(cell_type):
    if cell_type.startswith(MACROS):
        return "macro"
    if cell_type.startswith(SEQUENTIAL):
        return "flop"
    if cell_type.startswith(TIES):
        return "tie"
    return "logic"


def load(path, top):
    module = json.load(open(path))["modules"][top]
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name if width == 1 else f"{name}[{index}]")
    return module["cells"], drivers


def walk(cells, drivers, registers, stop=()):
    """Logic cells of the registers' D cones, and the sources where they start."""
    cone = {}
    sources = {}
    pending = []
    for register in registers:
        cell = cells[register]
        if kind_of(cell["type"]) != "flop" or "D" not in cell["connections"]:
            sys.exit(f"cone.py: {register} ({cell['type']}) is no flop with a D input")
        pending.extend(cell["connections"]["D"])
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit in stop:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            sys.exit(f"cone.py: constant '{bit}' in a cone; the netlist should hold tie cells")
        if bit not in drivers:
            sys.exit(f"cone.py: bit {bit} has no driver")
        name, pin = drivers[bit]
        if name == "port":
            sources[bit] = ("port", pin, "-")
            continue
        cell = cells[name]
        kind = kind_of(cell["type"])
        if kind == "logic":
            cone[name] = cell
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    pending.extend(bits)
        elif kind == "tie":
            sources[bit] = ("tie", cell["type"], pin)
        elif cell["type"].startswith("ICG"):
            sys.exit(f"cone.py: clock gate {name} in a cone")
        else:
            sources[bit] = (kind, name, pin)
    return cone, sources


def signatures(cells, drivers, cone, sources, functions, values, width):
    """Value of every bit of a cone over the same random values at its sources."""
    mask = (1 << width) - 1
    result = {}
    for bit, source in sources.items():
        if source[0] == "tie":
            result[bit] = mask if source[1].startswith("TIEHI") else 0
        else:
            result[bit] = values.setdefault(source, random.getrandbits(width))

    def value(bit):
        if bit in result:
            return result[bit]
        name, pin = drivers[bit]
        cell = cells[name]
        if cell["type"] not in functions or pin not in functions[cell["type"]]:
            sys.exit(f"cone.py: no Liberty function for {cell['type']} pin {pin}")
        inputs = {}
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                inputs[input_pin] = value(bits[0])
        result[bit] = eval(functions[cell["type"]][pin], {}, inputs) & mask
        return result[bit]

    for name, cell in cone.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                value(bits[0])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON of the synthesized netlist")
    parser.add_argument("--top", default="elara_mc")
    parser.add_argument("--registers", required=True, nargs="+", help="register cells, * allowed")
    parser.add_argument("--prefix", default="eco_ack_timer_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reference", help="yosys JSON of the netlist in the database, whose nets are reused")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, drivers = load(args.netlist, args.top)

    registers = sorted(name for name in cells
                       if any(matches(name, pattern) for pattern in args.registers))
    if not registers:
        sys.exit(f"cone.py: no register matches {args.registers}")
    for pattern in args.registers:
        if not any(matches(name, pattern) for name in registers):
            sys.exit(f"cone.py: no register matches {pattern}")

    cone, sources = walk(cells, drivers, registers)

    # Reuse of the database's logic
    # A bit of the new cones whose value over 4,096 random source patterns
    # equals that of a net in the same registers' cones of the database's
    # netlist is taken from that net, and the walk stops there. The final
    # netlist is proved equal to the new synthesis at sign-off, so a false
    # match cannot pass unseen.
    reused = {}
    unchanged = set()
    if args.reference:
        random.seed(args.seed)
        functions = liberty_functions(args.liberty)
        old_cells, old_drivers = load(args.reference, args.top)
        for register in registers:
            if register not in old_cells:
                sys.exit(f"cone.py: {register} is not in {args.reference}")
        old_cone, old_sources = walk(old_cells, old_drivers, registers)
        values = {}
        old_values = signatures(old_cells, old_drivers, old_cone, old_sources, functions, values, 4096)
        new_values = signatures(cells, drivers, cone, sources, functions, values, 4096)
        by_value = {}
        for bit, value in old_values.items():
            if bit in old_drivers and old_drivers[bit][0] in old_cone:
                by_value.setdefault(value, old_drivers[bit])
        for bit, value in new_values.items():
            if bit in drivers and drivers[bit][0] in cone and value in by_value:
                reused[bit] = ("cell",) + by_value[value]
        for register in registers:
            bit = cells[register]["connections"]["D"][0]
            old_bit = old_cells[register]["connections"]["D"][0]
            if new_values[bit] == old_values[old_bit]:
                unchanged.add(register)
        registers = [register for register in registers if register not in unchanged]
        if not registers:
            sys.exit("cone.py: no register changes its function")
        cone, sources = walk(cells, drivers, registers, stop=reused)
        used = {bit for cell in cone.values() for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input" for bit in bits}
        used.update(cells[register]["connections"]["D"][0] for register in registers)
        for bit, source in reused.items():
            if bit in used:
                sources[bit] = source
        print(f"cone.py: {len(unchanged)} registers keep their function, "
              f"{sum(1 for bit in reused if bit in used)} nets of the database reused")

    # New nets for the bits that cone cells drive
    net_names = {}
    for name in sorted(cone):
        for pin, bits in sorted(cone[name]["connections"].items()):
            if cone[name]["port_directions"][pin] == "output":
                for bit in bits:
                    net_names[bit] = f"{args.prefix}net_{len(net_names)}"

    def signal(bit):
        if bit in net_names:
            return ["net", net_names[bit]]
        return list(sources[bit])

    # Edit list
    cell_names = {name: f"{args.prefix}{index}" for index, name in enumerate(sorted(cone))}
    with open(args.output, "w") as out:
        out.write(f"# Generated by eco/ack_timer/cone.py from {args.netlist}; do not edit\n")
        for bit, net in net_names.items():
            out.write(f"net {net}\n")
        for name in sorted(cone):
            cell = cone[name]
            out.write(f"cell {cell_names[name]} {cell['type']} {{{name}}}\n")
            for pin, bits in sorted(cell["connections"].items()):
                if len(bits) != 1:
                    sys.exit(f"cone.py: pin {name}/{pin} has {len(bits)} bits")
                out.write(f"pin {cell_names[name]} {pin} {' '.join(signal(bits[0]))}\n")
        for register in registers:
            bit = cells[register]["connections"]["D"][0]
            out.write(f"register {{{register}}} D {' '.join(signal(bit))}\n")

    kinds = {}
    for kind, *_ in sources.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"cone.py: {len(registers)} registers, {len(cone)} cells, {len(net_names)} nets, "
          f"sources {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")


if __name__ == "__main__":
    main()
