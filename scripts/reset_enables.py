#!/usr/bin/env python3
# Load enables that depend on an asynchronously asserted reset, against an allow list
#
# A flop's own reset is an asynchronously asserting signal that alone asserts its reset
# pin, or alone raises its enable and selects a reload free of the flop's output. Signals
# match through buffers and inverters only, and any other term of a reset pin is a load.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
INVERTERS = {"$not", "$logic_not"}
BUFFERS = {"$pos", "$buf"}
OR_CELLS = {"$or", "$logic_or", "$reduce_or", "$reduce_bool"}
AND_CELLS = {"$and", "$logic_and", "$reduce_and"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"RESET ENABLES FAIL: {message}")
    sys.exit(1)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    raise CheckError(f"parameter {name} of a {cell['type']} is {value!r}")


def run_yosys(files, out_dir):
    netlist = out_dir / "netlist.json"
    log = out_dir / "yosys.log"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, RTL_FILES=" ".join(files), NETLIST_JSON=str(netlist), TMPDIR="/tmp")
    environment.setdefault("FLOW_BUILD", str(out_dir))
    command = [os.environ.get("YOSYS") or "yosys", "-q", "-l", str(log), "-c",
               str(ROOT / "scripts" / "reset_enables_netlist.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.PIPE, text=True, timeout=300)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError("yosys ran past 300 s")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:] if log.exists() else []
        print("\n".join(tail + result.stderr.splitlines()[-5:]))
        raise CheckError(f"yosys exited with {result.returncode}, see {log}")
    if not netlist.exists():
        raise CheckError("yosys wrote no netlist")
    return netlist


class Netlist:
    def __init__(self, path, top, reset_ports):
        design = json.loads(path.read_text())
        if top not in design.get("modules", {}):
            raise CheckError(f"no module {top} in the netlist")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] in FLOPS}

        # Drivers of every bit
        self.driver = {}
        self.flop_output = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in MEMORIES:
                raise CheckError(f"memory cell {name} left in the netlist")
            if kind.startswith("$") and kind not in FLOPS and re.search(r"dff|latch|_sr_", kind.lower()):
                raise CheckError(f"unknown flop type {kind} ({name})")
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        if kind in FLOPS:
                            self.flop_output[bit] = name
                        else:
                            self.driver[bit] = (name, port, index)

        # Names of bits, registers first
        self.names = {}
        self.register_names = {}
        for name, net in module["netnames"].items():
            public = not net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = (name, index if len(net["bits"]) > 1 else None)
                if public:
                    self.names.setdefault(bit, []).append(label)
                if net["attributes"].get("register_bits"):
                    self.register_names.setdefault(bit, []).append(label)

        # Asynchronous sources, each with the value it asserts to (None: either)
        self.sources = {}
        for name, cell in self.flops.items():
            if cell["type"] not in ASYNC_FLOPS:
                continue
            value = parameter(cell, "ARST_VALUE", None) if "ARST" in cell["connections"] else None
            for index, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    self.sources[bit] = None if value is None else (value >> index) & 1
        ports = module["ports"]
        for port, active in reset_ports.items():
            if port not in ports or ports[port]["direction"] != "input":
                raise CheckError(f"reset input {port} is not an input of {top}")
            for bit in ports[port]["bits"]:
                self.sources[bit] = 1 if active == "high" else 0

        self.source_cache = {}

    # Input bits that an output bit of a combinational cell depends on
    def fan_in(self, bit):
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]

        def extended(operand):
            bits = connections.get(operand, [])
            if index < len(bits):
                return [bits[index]]
            if bits and parameter(cell, f"{operand}_SIGNED"):
                return [bits[-1]]
            return []

        if kind in BITWISE:
            result = extended("A") + (extended("B") if "B" in connections else [])
        elif kind == "$mux":
            result = [connections["A"][index], connections["B"][index]] + connections["S"]
        elif kind == "$bwmux":
            result = [connections["A"][index], connections["B"][index], connections["S"][index]]
        elif kind == "$pmux":
            width = len(connections["A"])
            result = [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        else:
            result = [b for p in inputs for b in connections[p]]
        return [b for b in result if isinstance(b, int)]

    def is_combinational(self, bit):
        if bit not in self.driver:
            return False
        return self.cells[self.driver[bit][0]]["type"].startswith("$")

    # Asynchronous sources in the combinational fan-in of a bit
    def sources_of(self, start):
        if start in self.source_cache:
            return self.source_cache[start]
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.source_cache:
                continue
            if bit in self.sources:
                self.source_cache[bit] = frozenset([bit])
                continue
            if not self.is_combinational(bit):
                self.source_cache[bit] = frozenset()
                continue
            inputs = self.fan_in(bit)
            if expanded:
                found = set()
                for other in inputs:
                    found |= self.source_cache.get(other, frozenset())
                self.source_cache[bit] = frozenset(found)
                active.discard(bit)
                continue
            if bit in active:
                raise CheckError(f"combinational loop through {self.bit_name(bit)}")
            active.add(bit)
            stack.append((bit, True))
            stack.extend((other, False) for other in inputs if other not in self.source_cache)
        return self.source_cache[start]

    # Source and asserted value of a bit that is a source through buffers and inverters only
    def pure_source(self, bit, value):
        for _ in range(64):
            if bit in self.sources:
                return bit, value
            if not self.is_combinational(bit):
                return None
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            operand = cell["connections"]["A"] if cell["type"] in INVERTERS | BUFFERS else None
            if operand is None or len(operand) != 1 or not isinstance(operand[0], int):
                return None
            if cell["type"] in INVERTERS:
                value = None if value is None else 1 - value
            bit = operand[0]
        return None

    # Terms of a pin's assertion: each (bit, value) alone asserts it
    def terms(self, bit, value, depth=0):
        if not isinstance(bit, int):
            return []
        if depth >= 32 or bit in self.sources or not self.is_combinational(bit):
            return [(bit, value)]
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in INVERTERS | BUFFERS and len(connections["A"]) == 1:
            flipped = 1 - value if kind in INVERTERS else value
            return self.terms(connections["A"][0], flipped, depth + 1)
        if kind in ("$eq", "$ne") and value == (kind == "$ne"):
            # a compare with a constant is asserted by any one bit that differs
            operands = [connections["A"], connections["B"]]
            constants = [o for o in operands if all(isinstance(b, str) for b in o)]
            signals = [o for o in operands if o not in constants]
            if len(constants) == 1 and len(signals) == 1 and len(signals[0]) == len(constants[0]):
                return [t for b, c in zip(signals[0], constants[0]) if c in "01"
                        for t in self.terms(b, 1 - int(c), depth + 1)]
            return [(bit, value)]
        if kind == "$logic_not" and value == 0:
            return [t for b in connections["A"] for t in self.terms(b, 1, depth + 1)]
        if (kind in OR_CELLS and value == 1) or (kind in AND_CELLS and value == 0):
            operands = [connections[p] for p in ("A", "B") if p in connections]
            if kind in ("$or", "$and"):
                operands = [operand[index:index + 1] for operand in operands]
            elif kind == "$logic_and" and any(len(operand) != 1 for operand in operands):
                # a wide operand is false only when every bit is clear
                return [(bit, value)]
            return [t for operand in operands for b in operand for t in self.terms(b, value, depth + 1)]
        return [(bit, value)]

    # Whether a bit's combinational fan-in reaches any of the given flop outputs
    def reaches(self, start, targets):
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in targets:
                return True
            if bit in seen or not self.is_combinational(bit):
                continue
            seen.add(bit)
            stack.extend(self.fan_in(bit))
        return False

    # Selects of the muxes that feed a flop's output back to its input
    def hold_selects(self, bit, q_bit, depth=0):
        if bit == q_bit:
            return True, set()
        if depth > 32 or not isinstance(bit, int) or not self.is_combinational(bit):
            return False, set()
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        connections = cell["connections"]
        if cell["type"] in ("$mux", "$pmux", "$bwmux"):
            width = len(connections["A"])
            data = [connections["A"][index]] + connections["B"][index::width]
            found = False
            selects = set()
            for operand in data:
                hit, inner = self.hold_selects(operand, q_bit, depth + 1)
                if hit:
                    found = True
                    selects |= inner
            if found:
                if cell["type"] == "$bwmux":
                    selects.add(connections["S"][index])
                else:
                    selects |= set(connections["S"])
                return True, {s for s in selects if isinstance(s, int)}
        return False, set()

    # Reload at a reset to a non-constant value: the reset selects a D input free of Q
    def reloads_at(self, cell, source, value):
        q_bits = {b for b in cell["connections"]["Q"] if isinstance(b, int)}
        for bit in cell["connections"]["D"]:
            if not isinstance(bit, int) or not self.is_combinational(bit):
                return False
            name, port, index = self.driver[bit]
            mux = self.cells[name]
            if mux["type"] != "$mux":
                return False
            select = self.pure_source(mux["connections"]["S"][0], 1)
            if select is None or select[0] != source or select[1] is None:
                return False
            chosen = "B" if select[1] == value else "A"
            if self.reaches(mux["connections"][chosen][index], q_bits):
                return False
        return True

    def asserted(self, source, value):
        expected = self.sources[source]
        return expected is None or value is None or expected == value

    def analyse(self, name):
        cell = self.flops[name]
        kind = cell["type"]
        connections = cell["connections"]
        own = set()
        load_bits = []

        # Reset pins
        pins = [("SRST", "SRST_POLARITY"), ("ARST", "ARST_POLARITY"), ("ALOAD", "ALOAD_POLARITY"),
                ("CLR", "CLR_POLARITY"), ("SET", "SET_POLARITY")]
        enable_terms = set()
        if "EN" in connections:
            polarity = parameter(cell, "EN_POLARITY", 1)
            enable_terms = {t for b in connections["EN"] for t in self.terms(b, polarity)}
        for pin, polarity_name in pins:
            if pin not in connections:
                continue
            polarity = parameter(cell, polarity_name, 1)
            for index, bit in enumerate(connections[pin]):
                sense = (polarity >> index) & 1 if pin in ("CLR", "SET") else polarity & 1
                for term_bit, term_value in self.terms(bit, sense):
                    source = self.pure_source(term_bit, term_value)
                    # a synchronous reset under the enable clears only with it
                    gated = kind == "$sdffce" and (term_bit, term_value) not in enable_terms
                    if source and self.asserted(*source) and not gated:
                        own.add(source[0])
                    else:
                        load_bits.append(term_bit)

        # Enable and hold muxes
        if "EN" in connections:
            load_bits.extend(b for b in connections["EN"] if isinstance(b, int))
            if "D" in connections:
                for term_bit, term_value in enable_terms:
                    source = self.pure_source(term_bit, term_value)
                    if source and self.asserted(*source) and self.reloads_at(cell, *source):
                        own.add(source[0])
        if "D" in connections:
            for d_bit, q_bit in zip(connections["D"], connections["Q"]):
                found, selects = self.hold_selects(d_bit, q_bit)
                if found:
                    load_bits.extend(selects)

        found = set()
        for bit in load_bits:
            found |= self.sources_of(bit)
        return found - own

    def bit_name(self, bit):
        labels = self.register_names.get(bit) or self.names.get(bit)
        if not labels:
            return None
        name, index = min(labels, key=lambda label: (label[0].startswith("$"), label[0].count("."), label[0]))
        return name if index is None else f"{name}[{index}]"

    def register_name(self, cell_name):
        for bit in self.flops[cell_name]["connections"]["Q"]:
            if isinstance(bit, int):
                labels = self.register_names.get(bit) or self.names.get(bit)
                if labels:
                    name = min(labels, key=lambda label: (label[0].startswith("$"), label[0].count("."),
                                                          label[0]))[0]
                    return re.sub(r"(\[\d+\])+$", "", name)
        return cell_name

    # Reset signal named after the synchronizer's output where there is one
    def source_name(self, source):
        candidates = []
        for bit, (name, port, index) in self.driver.items():
            cell = self.cells[name]
            if cell["type"] in INVERTERS | BUFFERS and cell["connections"]["A"] == [source]:
                candidates.extend(self.names.get(bit, []))
        candidates = candidates or self.names.get(source, [])
        if not candidates:
            return f"bit {source}"
        name, index = min(candidates, key=lambda label: (label[0].startswith("$"), label[0].count("."),
                                                          len(label[0]), label[0]))
        return name if index is None else f"{name}[{index}]"


def read_allow_list(path):
    entries = {}
    if not path.exists():
        raise CheckError(f"allow list {path} not found")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: {fields[0]} has no reason")
        if fields[0] in entries:
            raise CheckError(f"{path}:{number}: {fields[0]} is listed twice")
        entries[fields[0]] = fields[1]
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--rtl-dir", type=Path)
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    try:
        design = json.loads(arguments.design.read_text())
        top = design["top"]
        reset_ports = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
        allowed = read_allow_list(arguments.allow)

        # Another RTL folder is read whole, in the design file's order where it has one, so
        # that an earlier release without a newer file can be checked.
        files = arguments.files
        if arguments.rtl_dir:
            if not arguments.rtl_dir.is_dir():
                raise CheckError(f"RTL folder {arguments.rtl_dir} not found")
            present = sorted(p.name for p in arguments.rtl_dir.glob("*.sv"))
            listed = [Path(f).name for f in design["files"]]
            order = [n for n in listed if n in present] + [n for n in present if n not in listed]
            files = [str(arguments.rtl_dir / name) for name in order]
        if not files:
            raise CheckError("no RTL files")
        missing = [f for f in files if not Path(f).is_file()]
        if missing:
            raise CheckError(f"RTL file not found: {' '.join(missing)}")

        arguments.out.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(run_yosys(files, arguments.out), top, reset_ports)
        if not netlist.flops:
            raise CheckError("no flop in the netlist")
        flop_sources = [b for b in netlist.sources if b in netlist.flop_output]
        if not flop_sources:
            raise CheckError("no flop with an asynchronous reset in the netlist")

        # Hits by register
        registers = {}
        for name in sorted(netlist.flops):
            found = netlist.analyse(name)
            if found:
                register = registers.setdefault(netlist.register_name(name), [0, set()])
                register[0] += sum(isinstance(b, int) for b in netlist.flops[name]["connections"]["Q"])
                register[1] |= {netlist.source_name(s) for s in found}
    except CheckError as error:
        fail(str(error))
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{type(error).__name__}: {error}")

    source_names = sorted({netlist.source_name(b) for b in netlist.sources})
    flop_bits = sum(len(cell["connections"]["Q"]) for cell in netlist.flops.values())
    print(f"reset enables: {len(files)} files from {Path(files[0]).parent}, {flop_bits} flops, "
          f"asynchronous sources {', '.join(source_names)}")

    unlisted = []
    for register in sorted(registers):
        bits, sources = registers[register]
        verdict = "ALLOWED" if register in allowed else "FLAGGED"
        print(f"{verdict} {register} ({bits} flop{'s' if bits > 1 else ''}): {', '.join(sorted(sources))}")
        if register not in allowed:
            unlisted.append(register)
    stale = sorted(set(allowed) - set(registers))
    for register in stale:
        print(f"STALE {register}: listed in {arguments.allow} but not flagged")

    if unlisted or stale:
        problems = []
        if unlisted:
            problems.append(f"not allowed: {' '.join(unlisted)}")
        if stale:
            problems.append(f"stale entries: {' '.join(stale)}")
        print(f"RESET ENABLES FAIL: {'; '.join(problems)}")
        sys.exit(1)
    print(f"RESET ENABLES PASS: {len(registers)} registers flagged, all allowed")


if __name__ == "__main__":
    main()
