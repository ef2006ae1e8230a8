#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : changed logic cones between two synthesized netlists
# =============================================================================

import argparse
import collections
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
LAYOUT_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
SIZE = re.compile(r"_\d+$")
REGISTER_CLASS = re.compile(r"\$_[A-Z0-9_]+_$")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = re.sub(r"\[\d+\]$", "", match.group(1))
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path, directions):
    ports = {}
    cells = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    current = None
    for line in lines:
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    ports[f"{name}[{index}]"] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module",):
            current = {"type": match.group(1), "pins": {}}
            cells[net_name(match.group(2))] = current
            continue
        if current is None:
            continue
        match = CONNECTION.match(line)
        if match:
            pin, text = match.groups()
            text = text.strip()
            if text.startswith("{"):
                items = [net_name(item) for item in re.findall(r"\\\S+|[^\s{},]+", text.strip("{} "))]
                for offset, item in enumerate(items):
                    current["pins"][f"{pin}[{len(items) - 1 - offset}]"] = item
            elif text:
                current["pins"][pin] = net_name(text)
            continue
        if line.strip() == ");":
            current = None

    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, cell in cells.items():
        pins = directions.get(cell["type"])
        if pins is None:
            raise NetlistError(f"{path}: no Liberty cell {cell['type']}")
        for pin, net in cell["pins"].items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if base not in pins:
                raise NetlistError(f"{path}: {cell['type']} has no pin {pin}")
            if pins[base] == "output":
                if net in drivers:
                    raise NetlistError(f"{path}: {net} has two drivers")
                drivers[net] = ("cell", name, pin)
            else:
                loads[net].append(("cell", name, pin))
    return ports, cells, drivers, loads


# -----------------------------------------------------------------------------
# Structural hashes
# -----------------------------------------------------------------------------

# Registers, clock gates, latches and macros bound the cones. Buffers are
# looked through, because the layout adds and removes them.
def is_boundary(cell_type):
    return (cell_type.startswith("RM_") or "df" in cell_type or "dll" in cell_type
            or "lgcp" in cell_type or "sighold" in cell_type)


def is_buffer(cell_type):
    return re.match(r"sg13g2_buf_\d+$", cell_type) is not None


def register_key(name):
    return REGISTER_CLASS.sub("", name)


class Hasher:
    def __init__(self, cells, drivers, directions):
        self.cells = cells
        self.drivers = drivers
        self.directions = directions
        self.hashes = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                raise NetlistError(f"{current} has no driver")
            if driver[0] == "port":
                self.hashes[current] = self.digest("port", current)
                stack.pop()
                continue
            _, name, pin = driver
            cell = self.cells[name]
            cell_type = cell["type"]
            if cell_type in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.hashes[current] = self.digest("constant", cell_type)
                stack.pop()
                continue
            if is_boundary(cell_type):
                self.hashes[current] = self.digest("output", register_key(name), pin)
                stack.pop()
                continue
            inputs = self.inputs(cell)
            missing = [item for _, item in inputs if item not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            if is_buffer(cell_type):
                self.hashes[current] = self.hashes[inputs[0][1]]
            else:
                self.hashes[current] = self.digest(SIZE.sub("", cell_type), pin,
                                                   *[f"{p}={self.hashes[item]}" for p, item in inputs])
            stack.pop()
        return self.hashes[net]

    def inputs(self, cell):
        pins = self.directions[cell["type"]]
        return sorted((pin, net) for pin, net in cell["pins"].items()
                      if pins[re.sub(r"\[\d+\]$", "", pin)] != "output")

    @staticmethod
    def digest(*parts):
        return hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]


# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

def endpoints(ports, cells, directions):
    found = {}
    for name, direction in ports.items():
        if direction == "output":
            found[("port", name)] = name
    for name, cell in cells.items():
        if not is_boundary(cell["type"]):
            continue
        pins = directions[cell["type"]]
        for pin, net in cell["pins"].items():
            if pins[re.sub(r"\[\d+\]$", "", pin)] != "output":
                found[("pin", register_key(name), pin)] = net
    return found


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--layout-netlist", required=True, help="netlist of the start database")
    parser.add_argument("--differences", required=True, help="equivalence report between the two netlists")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="edit list for the layout")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lib)
        start = read_netlist(arguments.start, directions)
        patched = read_netlist(arguments.patched, directions)
    except (NetlistError, OSError) as error:
        print(f"FAILED eco cones: {error}")
        return 1

    # Only registers, clock gates, macros, ports and ties are taken from the
    # start database. Timing repair there has rebuilt logic cells under their
    # old names, so a logic cell's name does not give its function, and the
    # cones are copied back to the registers.
    layout_types = {}
    with open(arguments.layout_netlist) as handle:
        for line in handle:
            match = LAYOUT_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                layout_types[net_name(match.group(2))] = match.group(1)
    if len(layout_types) < len(start[1]) // 2:
        print(f"FAILED eco cones: {arguments.layout_netlist} holds only {len(layout_types)} instances")
        return 1

    start_ports, start_cells, start_drivers, _ = start
    patched_ports, patched_cells, patched_drivers, _ = patched
    if start_ports != patched_ports:
        print("FAILED eco cones: the ports differ")
        return 1

    start_hash = Hasher(start_cells, start_drivers, directions)
    patched_hash = Hasher(patched_cells, patched_drivers, directions)
    start_endpoints = endpoints(*start[:2], directions)
    patched_endpoints = endpoints(*patched[:2], directions)
    if set(start_endpoints) != set(patched_endpoints):
        extra = sorted(set(start_endpoints) ^ set(patched_endpoints))[:10]
        print(f"FAILED eco cones: registers or macro pins differ: {extra}")
        return 1

    # Every register, port and macro output of the start netlist
    known = {}
    for net, driver in start_drivers.items():
        if driver[0] == "cell" and start_cells[driver[1]]["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        digest = start_hash.of(net)
        if driver[0] == "cell":
            if not is_boundary(start_cells[driver[1]]["type"]):
                continue
            if driver[1] not in layout_types:
                print(f"FAILED eco cones: the start database has no {driver[1]}")
                return 1
        buffered = driver[0] == "cell" and is_buffer(start_cells[driver[1]]["type"])
        if digest not in known or (known[digest][1] and not buffered):
            known[digest] = (driver, buffered)

    # The endpoints whose function changed are those where the equivalence
    # check of the two netlists found a difference.
    try:
        with open(arguments.differences) as handle:
            report = json.load(handle)
        comparison = report["comparison"]
        if comparison["differences_truncated"] or comparison["compare_points_compared"] != \
                comparison["compare_points_comparable"]:
            raise NetlistError("the equivalence report does not list every difference")
        changed = []
        for difference in comparison["differences"]:
            point = difference["candidate"]
            name, _, what = point.rpartition(":")
            if what == "data" and name:
                key = ("pin", register_key(name), "D")
            elif not name and point in patched_ports:
                key = ("port", point)
            else:
                raise NetlistError(f"unread difference {point}")
            if key not in patched_endpoints:
                raise NetlistError(f"difference {point} is no endpoint")
            changed.append(key)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAILED eco cones: {error}")
        return 1
    if not changed:
        print("FAILED eco cones: the netlists do not differ")
        return 1

    # Cells of the patched netlist whose function the start netlist lacks,
    # walked back from each changed endpoint.
    copied = {}
    new_nets = {}
    references = {}
    aliases = {}
    pending = [patched_endpoints[key] for key in changed]
    while pending:
        net = pending.pop()
        if net in new_nets or net in references or net in aliases:
            continue
        digest = patched_hash.of(net)
        driver = patched_drivers[net]
        if driver[0] == "cell" and patched_cells[driver[1]]["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            references[net] = ("tie", "1" if patched_cells[driver[1]]["type"] == "sg13g2_tiehi" else "0")
            continue
        if digest in known:
            source, _ = known[digest]
            if source[0] == "port":
                references[net] = ("port", source[1])
            else:
                references[net] = ("pin", source[1], source[2])
            continue
        if driver[0] == "cell" and is_buffer(patched_cells[driver[1]]["type"]):
            aliases[net] = patched_hash.inputs(patched_cells[driver[1]])[0][1]
            pending.append(aliases[net])
            continue
        if driver[0] != "cell" or is_boundary(patched_cells[driver[1]]["type"]):
            print(f"FAILED eco cones: {net} is new and is driven by {driver}")
            return 1
        cell = patched_cells[driver[1]]
        new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
        copied[driver[1]] = cell
        pending.extend(item for _, item in patched_hash.inputs(cell))

    # Edit list: new cells and their pins, then the endpoints to move
    def reference(net):
        while net in aliases:
            net = aliases[net]
        if net in new_nets:
            return f"new {new_nets[net]}"
        kind = references[net]
        if kind[0] == "pin":
            return f"pin {odb_name(kind[1])} {kind[2]}"
        return f"{kind[0]} {odb_name(kind[1]) if kind[0] == 'port' else kind[1]}"

    lines = []
    names = {}
    for index, (name, cell) in enumerate(sorted(copied.items())):
        names[name] = f"{arguments.prefix}_cell_{index}"
        lines.append(f"cell {names[name]} {cell['type']}")
    for name, cell in sorted(copied.items()):
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"connect {names[name]} {pin} {reference(net)}")
    endpoint_names = {}
    for key in changed:
        net = patched_endpoints[key]
        if key[0] == "port":
            lines.append(f"endpoint port {odb_name(key[1])} - {reference(net)}")
            endpoint_names[key] = key[1]
            continue
        instance = next(name for name in patched_cells if register_key(name) == key[1])
        start_instance = next(name for name in start_cells if register_key(name) == key[1])
        if instance != start_instance:
            print(f"FAILED eco cones: {start_instance} would need a new name {instance}")
            return 1
        lines.append(f"endpoint pin {odb_name(instance)} {key[2]} {reference(net)}")
        endpoint_names[key] = f"{instance}/{key[2]}"

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    types = collections.Counter(cell["type"] for cell in copied.values())
    summary = [f"changed endpoints {len(changed)}"]
    summary += [f"  {endpoint_names[key]}" for key in changed]
    summary += [f"copied cells {len(copied)}", f"new nets {len(new_nets)}",
                f"reused nets {len(references)}"]
    summary += [f"  {count:4d} {cell_type}" for cell_type, count in sorted(types.items())]
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
