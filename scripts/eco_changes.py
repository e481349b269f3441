#!/usr/bin/env python3
"""ECO changes between a routed database and a patched netlist"""

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|sdf)")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
TRANSPARENT = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# A net is matched by its values alone only where at least this share of the patterns
# gives each value, so that rarely active conditions are copied and never matched
MIN_SHARE = 0.005


def read_liberty(paths):
    """Pin directions and output functions of every cell"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"direction": {}, "function": {}})
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                cells[cell]["direction"][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                cells[cell]["function"][pin] = match.group(1)
    return cells


def split_top_level(text):
    """Split a connection list at commas outside parentheses and braces"""
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    """A flat structural netlist: cells with pin connections, and the top's ports"""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self._read_statement(statement)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def direction(self, master, pin):
        direction = self.library[master]["direction"].get(pin.split("[")[0])
        if direction is None:
            raise SystemExit(f"{self.path}: no direction for {master}/{pin}")
        return direction

    def _read_statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            kind, bus, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if bus:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{index}]"] = kind
                else:
                    self.ports[name] = kind
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            raise SystemExit(f"{self.path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{self.path}: unread statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = net_name(name)
        if master not in self.library:
            raise SystemExit(f"{self.path}: cell {name} of unknown master {master}")
        pins = {}
        for connection in split_top_level(connections):
            connection = connection.strip()
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                raise SystemExit(f"{self.path}: unread connection {connection[:80]} of {name}")
            pin, value = pin_match.groups()
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in split_top_level(value[1:-1])]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif value == "":
                pins[pin] = None
            elif "'b" in value:
                raise SystemExit(f"{self.path}: constant {value} on {name}/{pin}")
            else:
                pins[pin] = net_name(value)
        self.cells[name] = (master, pins)

    def is_boundary(self, name):
        """Registers, clock gates and macros keep their names and bound every cone"""
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if net is not None and self.direction(master, pin) != "output"}


def compile_function(text):
    """A Liberty function as a Python expression over pattern words"""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression.strip(), text, "eval")


class Simulator:
    """Values of every net over random patterns of the named boundary: ports, and the
    outputs of registers, clock gates and macros, seeded by name so that both netlists
    see the same pattern at the same name. scan_en is held at 0."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.values = {}
        self.functions = {}

    def boundary(self, key):
        if key == "port:scan_en":
            return 0
        return random.Random(f"{self.seed}:{key}").getrandbits(PATTERNS)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                raise SystemExit(f"{self.netlist.path}: net {current} has no driver")
            cell, pin = driver
            if cell is None:
                self.values[current] = self.boundary(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if self.netlist.is_boundary(cell):
                self.values[current] = self.boundary(f"cell:{cell}/{pin}")
                stack.pop()
                continue
            inputs = self.netlist.inputs(cell)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 500000:
                    raise SystemExit(f"{self.netlist.path}: combinational loop near {current}")
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.netlist.library[master]["function"][pin])
            scope = {p: self.values[n] for p, n in inputs.items()}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def informative(value):
    ones = bin(value).count("1")
    return MIN_SHARE * PATTERNS <= ones <= (1 - MIN_SHARE) * PATTERNS


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_", help="name prefix of copied gates and new nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--out", required=True, help="change list for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rectify", action="store_true",
                        help="rewire a changed sink's existing cone where that copies fewer gates")
    parser.add_argument("--relations", action="store_true",
                        help="list the existing nets that the change reads and that equal another's complement")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of database cells that the patched netlist lacks by design, such as spares")
    args = parser.parse_args(argv)

    library = read_liberty(args.liberty)
    print(f"reading {args.database}")
    database = Netlist(args.database, library)
    print(f"reading {args.patched}")
    patched = Netlist(args.patched, library)
    database_values = Simulator(database, args.seed)
    patched_values = Simulator(patched, args.seed)

    # Simulate both netlists and index the database's nets by value
    print(f"simulating {PATTERNS} patterns")
    by_value = {}
    for net in sorted(database.drivers):
        by_value.setdefault(database_values.net(net), []).append(net)

    # Compare every sink pin of a named cell, and every output port
    new_cells = sorted(n for n in patched.cells if patched.is_boundary(n) and n not in database.cells)
    lost_cells = sorted(n for n in database.cells if database.is_boundary(n) and n not in patched.cells
                        and database.cells[n][0].startswith("sg13g2_")
                        and not any(fnmatch.fnmatchcase(n, pattern) for pattern in args.ignore))
    if lost_cells:
        raise SystemExit(f"registers or gates of the database missing from the patched netlist: {lost_cells[:10]}")
    compared = 0
    changed = []
    for name in sorted(patched.cells):
        if not patched.is_boundary(name) or name not in database.cells:
            continue
        for pin, net in sorted(patched.inputs(name).items()):
            if pin == "CLK" or pin.endswith("_CLK"):
                continue
            database_net = database.cells[name][1].get(pin)
            if database_net is None:
                raise SystemExit(f"{name}/{pin} is unconnected in the database")
            compared += 1
            if database_values.net(database_net) != patched_values.net(net):
                changed.append((name, pin, net))
    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            compared += 1
            if database_values.net(port) != patched_values.net(port):
                changed.append((None, port, port))

    # Resolve a net of the patched netlist to the database: a port, a named cell's output,
    # a database net of equal values, or else a copy of its driver with resolved inputs
    lines = []
    added = []
    resolved = {}
    reused = []

    def database_net(candidates):
        """The net that drives the value with room for one more load, its root first"""
        ranked = []
        for net in candidates:
            cell, pin = database.drivers[net]
            buffered = cell is not None and bool(TRANSPARENT.match(database.cells[cell][0]))
            full = len(database.loads.get(net, [])) >= args.max_fanout
            ranked.append((full, buffered, net))
        return sorted(ranked)[0][2]

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            cell, pin = patched.drivers[current]
            if cell is None:
                resolved[current] = ("net", current)
                stack.pop()
                continue
            master, pins = patched.cells[cell]
            if patched.is_boundary(cell):
                if cell in database.cells:
                    resolved[current] = ("net", database.cells[cell][1][pin])
                else:
                    resolved[current] = ("new", current)
                stack.pop()
                continue
            if master in TIES:
                resolved[current] = ("tie", str(TIES[master]))
                stack.pop()
                continue
            value = patched_values.net(current)
            if informative(value) and value in by_value:
                resolved[current] = ("net", database_net(by_value[value]))
                reused.append((current, resolved[current][1]))
                stack.pop()
                continue
            inputs = patched.inputs(cell)
            if TRANSPARENT.match(master):
                source = next(iter(inputs.values()))
                if source not in resolved:
                    stack.append(source)
                    continue
                resolved[current] = resolved[source]
                stack.pop()
                continue
            missing = [n for n in inputs.values() if n not in resolved]
            if missing:
                stack.extend(missing)
                continue
            added.append(cell)
            resolved[current] = ("new", current)
            stack.pop()
        return resolved[net]

    # Cost of a patched net: the gates that resolving it would copy
    def copy_cost(net, seen=None):
        seen = set() if seen is None else seen
        if net in resolved or net in seen:
            return 0
        seen.add(net)
        cell, pin = patched.drivers[net]
        if cell is None or patched.is_boundary(cell) or patched.cells[cell][0] in TIES:
            return 0
        value = patched_values.net(net)
        if informative(value) and value in by_value:
            return 0
        master = patched.cells[cell][0]
        inputs = patched.inputs(cell).values()
        own = 0 if TRANSPARENT.match(master) else 1
        return own + sum(copy_cost(source, seen) for source in inputs)

    # Rectify a changed sink pin deeper in its existing cone: rewire one gate input of
    # that cone to a patched net, or its inverse, where simulation gives the sink's new
    # value, and the rewired net's copy is smaller than the whole new cone
    def rectify(sink_cell, sink_pin, target_net, depth=4):
        target = patched_values.net(target_net)
        start = database.cells[sink_cell][1][sink_pin]
        cone = []
        frontier = [(start, 0)]
        seen = set()
        while frontier:
            net, level = frontier.pop()
            if net in seen or level >= depth:
                continue
            seen.add(net)
            cell, pin = database.drivers[net]
            if cell is None or database.is_boundary(cell) or database.cells[cell][0] in TIES:
                continue
            cone.append(cell)
            for source in database.inputs(cell).values():
                frontier.append((source, level + 1))
        candidates = []
        frontier = [(target_net, 0)]
        seen = set()
        while frontier:
            net, level = frontier.pop()
            if net in seen or level > depth:
                continue
            seen.add(net)
            candidates.append(net)
            cell, pin = patched.drivers[net]
            if cell is None or patched.is_boundary(cell):
                continue
            for source in patched.inputs(cell).values():
                frontier.append((source, level + 1))
        order = []

        def visit(cell, done=set()):
            if cell in done:
                return
            done.add(cell)
            for source in database.inputs(cell).values():
                driver = database.drivers[source][0]
                if driver in cone:
                    visit(driver)
            order.append(cell)

        for cell in cone:
            visit(cell)
        best = None
        for cell in order:
            for pin, net in sorted(database.inputs(cell).items()):
                for candidate in candidates:
                    value = patched_values.net(candidate)
                    for inverted in (False, True):
                        values = {}
                        for current in order:
                            master, pins = database.cells[current]
                            scope = {}
                            for input_pin, source in database.inputs(current).items():
                                if current == cell and input_pin == pin:
                                    scope[input_pin] = value ^ MASK if inverted else value
                                else:
                                    scope[input_pin] = values.get(source, database_values.net(source))
                            scope["MASK"] = MASK
                            for output_pin, output in pins.items():
                                if output is not None and database.direction(master, output_pin) == "output":
                                    function = compile_function(database.library[master]["function"][output_pin])
                                    values[output] = eval(function, {}, scope) & MASK
                        if values.get(start, database_values.net(start)) == target:
                            cost = copy_cost(candidate) + int(inverted)
                            if best is None or cost < best[0]:
                                best = (cost, cell, pin, candidate, inverted)
        return best

    rectified = []
    if args.rectify:
        for index, (name, pin, net) in enumerate(changed):
            if name is None:
                continue
            whole = copy_cost(net)
            best = rectify(name, pin, net)
            if best is not None and best[0] < whole:
                cost, cell, cell_pin, candidate, inverted = best
                rectified.append((name, pin, cell, cell_pin, candidate, inverted, cost, whole))
                changed[index] = (cell, cell_pin, candidate, inverted)
    changed = [entry if len(entry) == 4 else entry + (False,) for entry in changed]

    for name in new_cells:
        for pin, net in patched.inputs(name).items():
            if pin != "CLK":
                resolve(net)
    for name, pin, net, inverted in changed:
        resolve(net)

    # Name each copy in the unit of its patched gate, or of the first load of a gate at
    # the top level, so that counts and pictures by unit place it
    def unit_of(cell):
        if "." in cell:
            return cell.split(".")[0]
        for pin, net in patched.cells[cell][1].items():
            if net is not None and patched.direction(patched.cells[cell][0], pin) == "output":
                for load, _ in patched.loads.get(net, []):
                    if load is not None and "." in load:
                        return load.split(".")[0]
        return None

    names = {}
    for index, cell in enumerate(added):
        unit = unit_of(cell)
        names[cell] = f"{unit}.{args.prefix}{index}" if unit else f"{args.prefix}{index}"
    for name in new_cells:
        names[name] = name

    def source(net):
        kind, value = resolved[net]
        if kind == "new":
            return f"new {args.prefix}net_{sorted(new_nets).index(value)}"
        return f"{kind} {value}"

    new_nets = {value for kind, value in resolved.values() if kind == "new"}

    # New named cells: the database takes the scan version of a new register
    for name in new_cells:
        master = patched.cells[name][0]
        if not re.match(r"sg13g2_dfrbpq_\d$", master):
            raise SystemExit(f"new cell {name} of {master}: only registers are handled")
        scan_master = master.replace("dfrbpq", "sdfrbpq")
        lines.append(f"add {names[name]} {scan_master} register")
        clock = patched.cells[name][1]["CLK"]
        alike = sorted(n for n, (m, p) in patched.cells.items()
                       if n in database.cells and SEQUENTIAL.match(m) and p.get("CLK") == clock
                       and not m.startswith("sg13g2_slgcp"))
        unit = name.split(".")[0]
        alike = [n for n in alike if n.split(".")[0] == unit] or alike
        alike = alike[:40]
        if not alike:
            raise SystemExit(f"no register of the database shares the clock {clock} of {name}")
        lines.append(f"clock {names[name]} CLK {' '.join(alike)}")
        for pin, net in sorted(patched.inputs(name).items()):
            if pin != "CLK":
                lines.append(f"connect {names[name]} {pin} {source(net)}")
        for pin, net in sorted(patched.cells[name][1].items()):
            if net is not None and patched.direction(patched.cells[name][0], pin) == "output" and net in new_nets:
                lines.append(f"drive {names[name]} {pin} {source(net).split()[1]}")
    for cell in added:
        master = patched.cells[cell][0]
        lines.append(f"add {names[cell]} {master} gate")
        for pin, net in sorted(patched.inputs(cell).items()):
            lines.append(f"connect {names[cell]} {pin} {source(net)}")
        for pin, net in sorted(patched.cells[cell][1].items()):
            if net is not None and patched.direction(master, pin) == "output":
                lines.append(f"drive {names[cell]} {pin} {source(net).split()[1]}")
    for name, pin, net, inverted in changed:
        target = name if name is not None else "port"
        lines.append(f"reconnect {target} {pin} {source(net)}" + (" inverted" if inverted else ""))

    # Existing nets that the change reads in pairs of complements, so that a mapping can
    # take one for the other's inverse
    relations = []
    if args.relations:
        used = sorted({value for kind, value in resolved.values() if kind == "net"})
        for index, first in enumerate(used):
            for second in used[index + 1:]:
                if database_values.net(first) == database_values.net(second) ^ MASK:
                    relations.append((first, second))
        lines += [f"complement {first} {second}" for first, second in relations]
        for net in used:
            lines += [f"alias {net} {other}" for other in by_value.get(database_values.net(net), []) if other != net]

    report = [
        f"database netlist {args.database}: {len(database.cells)} cells",
        f"patched netlist  {args.patched}: {len(patched.cells)} cells",
        f"sink pins and output ports compared over {PATTERNS} patterns: {compared}",
        f"changed sink pins: {len(changed)}",
    ]
    report += [f"  {name or 'port'}/{pin}" + (" (inverted)" if inverted else "") for name, pin, net, inverted in changed]
    if args.rectify:
        report.append(f"changed sink pins rectified deeper in their cone: {len(rectified)}")
        report += [f"  {name}/{pin} by {cell}/{cell_pin} from {'~' if inverted else ''}{candidate}, "
                   f"{cost} gates to copy against {whole}"
                   for name, pin, cell, cell_pin, candidate, inverted, cost, whole in rectified]
    report.append(f"new registers: {len(new_cells)}")
    report += [f"  {name} ({patched.cells[name][0]})" for name in new_cells]
    report.append(f"copied gates: {len(added)}")
    report += [f"  {names[cell]} {patched.cells[cell][0]} (patched {cell})" for cell in added]
    report.append(f"nets matched to the database by value: {len(reused)}")
    report += [f"  {net} -> {target}" for net, target in reused]
    if args.relations:
        report.append(f"read nets that are complements of each other: {len(relations)}")
        report += [f"  {first} = ~{second}" for first, second in relations]
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
