#!/usr/bin/env python3
"""Change of function mapped onto spare cells"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_changes import read_liberty  # noqa: E402

# Spare kinds that a change may map onto, by cell, with the output pin
SPARE_GATES = {
    "sg13g2_nand2_1": "Y",
    "sg13g2_nor2_1": "Y",
    "sg13g2_inv_1": "Y",
    "sg13g2_a21oi_1": "Y",
    "sg13g2_o21ai_1": "Y",
    "sg13g2_mux2_1": "X",
    "sg13g2_xor2_1": "X",
    "sg13g2_buf_4": "X",
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def read_changes(path):
    """Registers, gates and reconnections of a change list, in its order"""
    registers = {}
    gates = {}
    reconnects = []
    complements = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "add":
            target = registers if fields[3] == "register" else gates
            target[fields[1]] = {"master": fields[2], "inputs": {}, "outputs": {}, "clock": []}
        elif kind == "clock":
            registers[fields[1]]["clock"] = fields[3:]
        elif kind == "connect":
            cell = registers.get(fields[1]) or gates.get(fields[1])
            cell["inputs"][fields[2]] = (fields[3], fields[4])
        elif kind == "drive":
            cell = registers.get(fields[1]) or gates.get(fields[1])
            cell["outputs"][fields[2]] = fields[3]
        elif kind == "alias":
            pass
        elif kind == "complement":
            complements[fields[2]] = fields[1]
        elif kind == "reconnect":
            reconnects.append((fields[1], fields[2], (fields[3], fields[4]), fields[5:] == ["inverted"]))
        else:
            sys.exit(f"unread change line: {line}")
    return registers, gates, reconnects, complements


def port_name(source):
    """Verilog name of a net of the change: an existing net, a tie or a new net"""
    kind, value = source
    if kind == "tie":
        return f"1'b{value}"
    prefix = "db_" if kind == "net" else ""
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", value)


def verilog_function(function, pins):
    """A Liberty function as a Verilog expression of the pins' nets"""
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda m: pins[m.group(1)], text)


def write_module(args):
    """The change's logic as a module whose inputs are existing nets and register outputs"""
    library = read_liberty(args.liberty)
    registers, gates, reconnects, complements = read_changes(args.changes)
    inputs = {}
    outputs = {}
    lines = []

    # A read net that is the complement of another is taken as its inverse, so that the
    # mapping sees the relation
    def use(source):
        if source[0] == "net" and source[1] in complements:
            return f"~{use(('net', complements[source[1]]))}"
        name = port_name(source)
        if source[0] == "net":
            inputs[name] = source[1]
        return name

    # Copied gates, each as its Liberty function
    for cell, gate in gates.items():
        function = library[gate["master"]]["function"]
        pins = {pin: use(source) for pin, source in gate["inputs"].items()}
        for pin, net in gate["outputs"].items():
            lines.append(f"  assign {port_name(('new', net))} = {verilog_function(function[pin], pins)};")

    # Register outputs come in, register inputs and changed sink pins go out
    for cell, register in registers.items():
        for pin, net in register["outputs"].items():
            inputs[port_name(("new", net))] = f"{cell}/{pin}"
        for pin, source in register["inputs"].items():
            if pin == "D":
                outputs[f"d_{port_name(('new', cell))}"] = (f"{cell}/{pin}", use(source))
    for cell, pin, source, inverted in reconnects:
        outputs[f"d_{port_name(('new', cell))}_{pin}"] = (f"{cell}/{pin}", ("~" if inverted else "") + use(source))

    internal = sorted({line.split()[1] for line in lines} - set(inputs))
    text = [f"// Change of function, from {args.changes}", f"module {args.top} ("]
    ports = [f"  input  {name}" for name in sorted(inputs)] + [f"  output {name}" for name in sorted(outputs)]
    text.append(",\n".join(ports))
    text.append(");")
    text += [f"  wire {name};" for name in internal]
    text += lines
    text += [f"  assign {name} = {source};" for name, (pin, source) in sorted(outputs.items())]
    text.append("endmodule")
    Path(args.out).write_text("\n".join(text) + "\n")

    # Port map: module port, then the database net or the register pin that it stands for
    ports_map = [f"input {name} {net}" for name, net in sorted(inputs.items())]
    ports_map += [f"output {name} {pin}" for name, (pin, _) in sorted(outputs.items())]
    Path(args.ports).write_text("\n".join(ports_map) + "\n")
    print(f"change module {args.top}: {len(gates)} copied gates, {len(registers)} registers, "
          f"{len(inputs)} inputs, {len(outputs)} outputs")
    return 0


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def def_name(text):
    return text.replace("\\", "")


def read_layout(def_path, lef_path):
    """Cell centres, port places and the pins of every net of a DEF, in um"""
    sizes = {}
    macro = None
    for line in Path(lef_path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and len(fields) >= 4 and fields[0] == "SIZE":
            sizes[macro] = (float(fields[1]), float(fields[3]))
    cells = {}
    ports = {}
    nets = {}
    section = None
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS" and stripped.startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"unread component line: {stripped}")
                name, master, x, y, _ = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                cells[def_name(name)] = (master, int(x) / 1000 + width / 2, int(y) / 1000 + height / 2)
            elif section == "PINS":
                if stripped.startswith("-"):
                    current = def_name(stripped.split()[1])
                match = PIN_PLACE.search(stripped)
                if match and current:
                    ports[current] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
            elif section == "NETS":
                if stripped.startswith("-"):
                    current = def_name(stripped.split()[1])
                    nets[current] = []
                if current and (stripped.startswith("-") or stripped.startswith("(")):
                    head = stripped.split("+")[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[current].append((def_name(inst), def_name(pin)))
    return cells, ports, nets


def read_mapped(path):
    """Cells of the mapped change: name, master and pin to net"""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = {}
    for master, name, body in re.findall(r"(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name] = (master, {pin: net.strip() for pin, net in pins.items()})
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign(args):
    """Map every cell and register of the change onto a spare within the bounds"""
    cells, ports, nets = read_layout(args.def_file, args.lef)
    mapped = read_mapped(args.mapped)
    stands_for = {}
    for line in Path(args.ports).read_text().splitlines():
        direction, name, target = line.split()
        stands_for[name] = (direction, target)
    aliases = {}
    for line in Path(args.changes).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "alias":
            aliases.setdefault(fields[1], []).append(fields[2])
    registers = sorted({target.rsplit("/", 1)[0] for direction, target in stands_for.values()
                        if target.rsplit("/", 1)[-1] in ("D", "Q") and "$" in target})

    # Nets of the change: an existing net, a register's D or Q, a rewired pin or a new net
    def net_of(name):
        if name in ("1'b0", "1'h0"):
            return ("tie", "0")
        if name in ("1'b1", "1'h1"):
            return ("tie", "1")
        direction, target = stands_for.get(name, (None, None))
        if direction == "input" and "/" in target:
            return ("register", target.rsplit("/", 1)[0])
        if direction == "input":
            return ("net", target)
        if direction == "output":
            cell, pin = target.rsplit("/", 1)
            return ("register_d", cell) if cell in registers else ("rewire", target)
        return ("new", name)

    # Free spares by cell, with their places
    free = {}
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_") and "_tie_" not in name and "_clock" not in name:
            free.setdefault(master, []).append((name, (x, y)))
    units = {}
    for name, (master, pins) in mapped.items():
        if master not in SPARE_GATES:
            sys.exit(f"mapped cell {name} is {master}, which is no spare kind")
        units[name] = {"master": master, "pins": {pin: net_of(net) for pin, net in pins.items()}, "flop": False}
    for register in registers:
        units[register] = {"master": SPARE_FLOP, "pins": {"D": ("register_d", register), "Q": ("register", register)},
                           "flop": True}

    # An input port that nothing read before gets a spare buffer, as every other input
    # has its own buffer next to its pin
    port_paths = set()
    read_ports = sorted({key[1] for unit in units.values() for key in unit["pins"].values()
                         if key[0] == "net" and [inst for inst, pin in nets.get(key[1], [])] == ["PIN"]})
    for port in read_ports:
        buffered = ("new", f"input_{port}")
        port_paths.add(buffered)
        for unit in units.values():
            for pin, key in unit["pins"].items():
                if key == ("net", port):
                    unit["pins"][pin] = buffered
        units[f"input_buffer_of_{port}"] = {"master": "sg13g2_buf_4", "pins": {"A": ("net", port), "X": buffered},
                                            "flop": False, "input": True}

    # An existing net may be taken at any net of equal value with room for a load, such as
    # a branch of its buffer tree
    def loads(net):
        return sum(1 for inst, pin in nets.get(net, []) if inst == "PIN" or
                   not re.match(r"^(Y|X|Q|L_HI|L_LO)$", pin))

    def pins_of(net):
        return [ports[pin] if inst == "PIN" else cells[inst][1:] for inst, pin in nets.get(net, [])]

    held = set(Path(args.held_nets).read_text().split()) if args.held_nets else set()

    def choices(net):
        options = [net] + [other for other in aliases.get(net, []) if other in nets]
        return [option for option in options if loads(option) < args.max_fanout and option not in held] or [net]

    # Other pins of each net of the change, as places, and whether a flop is on it. An
    # existing net is measured to its own pins alone, a new net to the change's cells.
    def fixed_pins(key):
        kind, value = key
        places = []
        if kind == "net":
            places = pins_of(value)
        elif kind == "rewire":
            inst = value.rsplit("/", 1)[0]
            places.append(cells[inst][1:])
        return places

    members = {}
    for name, unit in units.items():
        for pin, key in unit["pins"].items():
            if key[0] != "tie":
                members.setdefault(key, []).append(name)

    # A port's net is judged by its timing: the source lies outside the block
    # The input buffer stands within the gate bound of its pin, and the net that it
    # drives belongs to the port's path, which is judged by its timing
    def bound_of(name, key):
        if key[0] == "net" and any(inst == "PIN" for inst, pin in nets.get(key[1], [])):
            return args.gate_bound if units[name].get("input") else float("inf")
        if key in port_paths:
            return float("inf")
        flop = units[name]["flop"] or any(units[other]["flop"] for other in members[key])
        return args.flop_bound if flop else args.gate_bound

    def net_distances(name, place, placed):
        result = []
        for pin, key in units[name]["pins"].items():
            if key[0] == "tie":
                continue
            if key[0] == "net":
                best = min((min(distance(place, other) for other in pins_of(option)), option)
                           for option in choices(key[1]))
                result.append((("net", best[1]), best[0], bound_of(name, key)))
                continue
            others = fixed_pins(key) + [placed[other] for other in members[key] if other != name and other in placed]
            if others:
                result.append((key, min(distance(place, other) for other in others), bound_of(name, key)))
        return result

    def cost(name, place, placed):
        return sum(0.0 if bound == float("inf") else d + 1000 * max(0.0, d - bound)
                   for key, d, bound in net_distances(name, place, placed))

    # Place the cells in turn, each on the cheapest free spare, then move each to a cheaper
    # free spare of its kind or swap it with a cell of its kind, until nothing improves.
    # Several orders are tried, from a fixed seed, and the cheapest result is kept.
    def total(placed):
        return sum(cost(name, placed[name], placed) for name in placed)

    def solve(order):
        placed = {}
        spare_of = {}
        taken = {}
        for name in order:
            master = units[name]["master"]
            options = [(cost(name, place, placed), spare, place) for spare, place in free[master] if spare not in taken]
            if not options:
                sys.exit(f"no free spare {master} for {name}")
            best = min(options)
            placed[name] = best[2]
            spare_of[name] = best[1]
            taken[best[1]] = name
        for _ in range(30):
            moved = False
            for name in order:
                master = units[name]["master"]
                current = total(placed)
                for spare, place in free[master]:
                    other = taken.get(spare)
                    if other == name:
                        continue
                    old = dict(placed)
                    if other is None:
                        placed[name] = place
                    else:
                        placed[name], placed[other] = place, placed[name]
                    new_total = total(placed)
                    if new_total < current - 1e-6:
                        if other is None:
                            del taken[spare_of[name]]
                        else:
                            taken[spare_of[name]] = other
                            spare_of[other] = spare_of[name]
                        taken[spare] = name
                        spare_of[name] = spare
                        current = new_total
                        moved = True
                    else:
                        placed.clear()
                        placed.update(old)
            if not moved:
                break
        return total(placed), placed, spare_of

    generator = random.Random(1)
    order = sorted(units, key=lambda name: -sum(len(fixed_pins(key)) > 0 for key in units[name]["pins"].values()))
    best = None
    for attempt in range(args.attempts):
        result = solve(order)
        if best is None or result[0] < best[0] - 1e-6:
            best = result
        order = list(order)
        generator.shuffle(order)
    _, placed, spare_of = best

    # Every net of a used spare must reach its nearest other pin within the bound
    report = []
    misses = []
    for name in sorted(units, key=lambda n: spare_of[n]):
        for key, d, bound in net_distances(name, placed[name], placed):
            limit = "port, judged by timing" if bound == float("inf") else f"bound {bound:.0f}"
            line = f"{spare_of[name]:22s} {units[name]['master']:18s} for {name:34s} net {key[0]} {key[1]}: {d:6.1f} um ({limit})"
            report.append(line)
            if d > bound:
                misses.append(line)
    print("\n".join(report))

    # Edit list: each spare pin and its net, the rewired pins, and the new nets
    new_names = {}

    def edit_net(key):
        kind, value = key
        if kind == "net":
            return f"net {value}"
        if kind == "tie":
            return f"tie {value}"
        if kind == "rewire":
            return f"new {new_names.setdefault(key, f'{args.prefix}{len(new_names)}')}"
        return f"new {new_names.setdefault(key, f'{args.prefix}{len(new_names)}')}"

    # Name each used spare by what it serves: its register, or the register or rewired
    # pin that its output reaches first
    def serves(name):
        if units[name]["flop"]:
            return name
        if units[name].get("input"):
            return name
        seen = {name}
        frontier = [name]
        while frontier:
            current = frontier.pop(0)
            for pin, key in units[current]["pins"].items():
                if SPARE_GATES.get(units[current]["master"]) != pin and not units[current]["flop"]:
                    continue
                if key[0] in ("register_d", "rewire"):
                    return f"logic_of_{key[1]}"
                for other in members.get(key, []):
                    if other not in seen and any(k == key and p != SPARE_GATES.get(units[other]["master"])
                                                 for p, k in units[other]["pins"].items()):
                        seen.add(other)
                        frontier.append(other)
        return name

    lines = []
    taps = {}
    for name in sorted(units, key=lambda n: spare_of[n]):
        lines.append(f"use {spare_of[name]} {units[name]['master']} {serves(name)}")
        for pin, key in sorted(units[name]["pins"].items()):
            if key[0] == "net":
                options = sorted((min(distance(placed[name], other) for other in pins_of(option)), option)
                                 for option in choices(key[1]))
                options = [option for d, option in options
                           if loads(option) + taps.get(option, 0) < args.max_fanout] or [key[1]]
                taps[options[0]] = taps.get(options[0], 0) + 1
                key = ("net", options[0])
            lines.append(f"connect {spare_of[name]} {pin} {edit_net(key)}")
    for key in sorted(members):
        if key[0] == "rewire":
            cell, pin = key[1].rsplit("/", 1)
            lines.append(f"rewire {cell} {pin} {edit_net(key)}")
    on_held = sorted({line.split()[4] for line in lines if line.split()[3] == "net" and line.split()[4] in held})
    if on_held:
        misses.append(f"nets on held layers that the change must route again: {' '.join(on_held)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    if misses:
        print("\n".join(["the change can't be made from spares within the bounds:"] + misses))
        return 1
    print(f"{len(units)} spares used, every net within its bound: {args.out}")
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    module = commands.add_parser("module", help="write the change's logic as a module to map")
    module.add_argument("--changes", required=True)
    module.add_argument("--liberty", action="append", required=True)
    module.add_argument("--top", default="spare_change")
    module.add_argument("--out", required=True)
    module.add_argument("--ports", required=True)
    mapping = commands.add_parser("assign", help="map the change's cells and registers onto spares")
    mapping.add_argument("--def", dest="def_file", required=True)
    mapping.add_argument("--lef", required=True)
    mapping.add_argument("--mapped", required=True, help="the change module mapped onto spare kinds")
    mapping.add_argument("--ports", required=True)
    mapping.add_argument("--gate-bound", type=float, required=True)
    mapping.add_argument("--flop-bound", type=float, required=True)
    mapping.add_argument("--changes", required=True, help="change list, for the nets of equal value")
    mapping.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    mapping.add_argument("--held-nets", help="nets routed on held layers, which the change leaves alone where it can")
    mapping.add_argument("--attempts", type=int, default=12, help="orders of placing the cells to try")
    mapping.add_argument("--prefix", default="strict_net_")
    mapping.add_argument("--out", required=True)
    mapping.add_argument("--report", required=True)
    args = parser.parse_args(argv)
    if args.command == "module":
        return write_module(args)
    if args.command == "assign":
        return assign(args)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
