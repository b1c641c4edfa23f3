#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_paths.py
# Combinational reach of asynchronous reset flip-flops
# ----------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque


def fail(message):
    print(f"reset_paths: {message}", file=sys.stderr)
    sys.exit(2)


# ============================================================================
# Liberty cells
# ============================================================================

def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if kind == "cell":
                cell = {"name": name, "storage": None, "async": set(), "data": set(),
                        "clock": set(), "outputs": {}, "gating": False}
                cells[name] = cell
                cell_depth = depth + 1
            elif cell and kind in ("ff", "latch", "statetable"):
                cell["storage"] = kind
                group = kind
                group_depth = depth + 1
            elif cell and kind == "pin" and depth == cell_depth:
                pin = name
                pin_depth = depth + 1
        elif cell:
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                key, value = attribute.groups()
                if group and depth == group_depth:
                    if key in ("clear", "preset"):
                        cell["async"] |= pin_names(value)
                    elif key in ("next_state", "data_in"):
                        cell["data"] |= pin_names(value)
                    elif key in ("clocked_on", "enable"):
                        cell["clock"] |= pin_names(value)
                elif key == "clock_gating_integrated_cell":
                    cell["gating"] = True
                elif pin and depth == pin_depth and key == "direction" and value == "output":
                    cell["outputs"].setdefault(pin, None)
                elif pin and depth == pin_depth and key == "function":
                    cell["outputs"][pin] = value
        depth += line.count("{") - line.count("}")
        if group and depth < group_depth:
            group = None
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    return cells


# ============================================================================
# Netlist
# ============================================================================

def port_bits(connections, directions, direction):
    return [bit for port, bits in connections.items() if directions.get(port) == direction
            for bit in bits if isinstance(bit, int)]


# Yosys gate-level storage cells and the role of each input pin
def yosys_storage(kind):
    if kind.startswith("$_SDFF"):
        return {"C": "clock", "D": "data", "E": "enable", "R": "synchronous reset"}
    if kind.startswith(("$_DFF_", "$_DFFE_")):
        return {"C": "clock", "D": "data", "E": "enable", "R": "async"}
    if kind.startswith(("$_DFFSR_", "$_DFFSRE_")):
        return {"C": "clock", "D": "data", "E": "enable", "R": "async", "S": "async"}
    if kind.startswith(("$_ALDFF_", "$_ALDFFE_")):
        return {"C": "clock", "D": "data", "E": "enable", "AD": "async", "L": "async"}
    if kind.startswith(("$_DLATCH_", "$_DLATCHSR_")):
        return {"E": "enable", "D": "data", "R": "async", "S": "async"}
    if kind.startswith("$_SR_"):
        return {"R": "async", "S": "async"}
    return None


class Netlist:
    def __init__(self, path, top, libraries):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            fail(f"no module {top} in {path}")
        module = design["modules"][top]

        # A bit takes its public name nearest the top
        self.names = {}
        for name, net in module["netnames"].items():
            rank = (name.startswith("$"), name.count("."), len(name))
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                if bit in self.names and self.names[bit][1] <= rank:
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit] = (label, rank)

        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("output", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.outputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        # Every cell input is a load: combinational, or an end point with a role
        self.gates = defaultdict(list)
        self.loads = defaultdict(list)
        self.sources = []
        self.storage_count = 0
        self.cell_count = len(module["cells"])
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            roles = yosys_storage(kind)
            liberty = libraries.get(kind)

            if roles is not None:
                self.add_storage(cell_name, connections, roles, ["Q"])
            elif liberty is not None and liberty["storage"]:
                roles = {}
                for port in connections:
                    if directions.get(port) != "input":
                        continue
                    if port in liberty["async"]:
                        roles[port] = "async"
                    elif port in liberty["data"]:
                        roles[port] = "data"
                    elif port in liberty["clock"]:
                        roles[port] = "clock"
                    else:
                        roles[port] = "input"
                self.add_storage(cell_name, connections, roles, list(liberty["outputs"]))
            elif kind.startswith("$") or self.combinational(liberty):
                if not directions:
                    fail(f"cell {cell_name} of type {kind} has no port directions")
                if kind.startswith("$") and not kind.startswith("$_"):
                    fail(f"cell {cell_name} of type {kind} is not mapped to gates")
                outputs = port_bits(connections, directions, "output")
                for bit in port_bits(connections, directions, "input"):
                    self.gates[bit].extend(outputs)
            else:
                # Macros, clock gates and black boxes end every path.
                if not directions:
                    fail(f"cell {cell_name} of type {kind} has no port directions")
                for port, bits in connections.items():
                    if directions.get(port) != "input":
                        continue
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            pin = port if len(bits) == 1 else f"{port}[{index}]"
                            self.loads[bit].append(("instance", cell_name, kind, pin, None))

    @staticmethod
    def combinational(liberty):
        if liberty is None or liberty["gating"] or not liberty["outputs"]:
            return False
        return all(function for function in liberty["outputs"].values())

    def bit_name(self, bit):
        return self.names.get(bit, (f"net {bit}", False))[0]

    def clock_name(self, record):
        return ",".join(sorted(self.bit_name(bit) for bit in record["clock"])) or "no clock"

    def add_storage(self, cell_name, connections, roles, output_ports):
        self.storage_count += 1
        output = [bit for port in output_ports for bit in connections.get(port, [])
                  if isinstance(bit, int)]
        label = cell_name if not cell_name.startswith("$") else \
            (self.bit_name(output[0]) if output else cell_name)
        asynchronous = frozenset(bit for port, role in roles.items() if role == "async"
                                 for bit in connections.get(port, []) if isinstance(bit, int))
        clock = frozenset(bit for port, role in roles.items() if role == "clock"
                          for bit in connections.get(port, []) if isinstance(bit, int))
        record = {"label": label, "async": asynchronous, "clock": clock, "output": output}
        for port, role in roles.items():
            for bit in connections.get(port, []):
                if isinstance(bit, int):
                    self.loads[bit].append(("storage", label, role, port, record))
        if asynchronous and output:
            self.sources.append(record)


# ============================================================================
# Reach
# ============================================================================

def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


def reach(netlist, source):
    # Breadth first, so the depth of a bit is its shortest logic depth.
    depth = {bit: 0 for bit in source["output"]}
    queue = deque(source["output"])
    violations = defaultdict(lambda: [0, 99])
    while queue:
        bit = queue.popleft()
        level = depth[bit]

        if bit in netlist.outputs:
            key = (f"output port {strip_index(netlist.outputs[bit])}", "")
            violations[key][0] += 1
            violations[key][1] = min(violations[key][1], level)

        for load in netlist.loads.get(bit, ()):
            kind, label, role, pin, record = load
            if kind == "storage":
                direct = role == "data" and pin == "D" and level == 0
                if role == "async":
                    continue

                # First stage of a retiming or synchronizing register, or the
                # next stage of the same reset synchronizer, on the
                # synchronizer's own clock
                allowed = direct and (not record["async"] or record["async"] & source["async"])
                if allowed and record["clock"] == source["clock"]:
                    continue
                if allowed:
                    key = (strip_index(label), f"{role} pin {pin} clocked by "
                           f"{netlist.clock_name(record)}, not {netlist.clock_name(source)}")
                else:
                    key = (strip_index(label), f"{role} pin {pin}")
            else:
                key = (f"{label} ({role})", f"pin {strip_index(pin)}")
            violations[key][0] += 1
            violations[key][1] = min(violations[key][1], level)

        for target in netlist.gates.get(bit, ()):
            if target not in depth:
                depth[target] = level + 1
                queue.append(target)
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()

    libraries = {}
    for path in arguments.liberty:
        libraries.update(read_liberty(path))

    netlist = Netlist(arguments.netlist, arguments.top, libraries)
    print(f"NETLIST cells={netlist.cell_count} storage={netlist.storage_count} "
          f"reset_flops={len(netlist.sources)}")

    total = 0
    for source in sorted(netlist.sources, key=lambda record: record["label"]):
        violations = reach(netlist, source)
        print(f"SOURCE {source['label']}")
        for (end, pin), (bits, level) in sorted(violations.items()):
            total += 1
            where = f"{end} {pin}".strip()
            print(f"VIOLATION {source['label']} -> {where} ({bits} bits, {level} gates)")

    print(f"RESULT sources={len(netlist.sources)} violations={total}")


if __name__ == "__main__":
    main()
