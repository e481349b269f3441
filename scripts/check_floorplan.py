#!/usr/bin/env python3
"""Crete-SLL floorplan and scan check."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MANUFACTURING_GRID = 0.005


class Result:
    def __init__(self):
        self.misses = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pin_order(path):
    edges = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                edge, pin = line.split()
                edges[edge].append(pin)
    return edges


def read_lef(paths):
    sizes = {}
    blocks = set()
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return sizes, blocks, directions


def statements(text):
    """Split a DEF section into its '- ... ;' statements."""
    for chunk in re.split(r";\s*\n", text):
        chunk = " ".join(chunk.split())
        if chunk.startswith("- "):
            yield chunk[2:]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.split()
        name, master = words[0], words[1]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(section(text, "PINS")):
        words = entry.split()
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        box = None
        if placed and layers:
            x, y = int(placed.group(1)), int(placed.group(2))
            rects = [tuple(int(value) for value in layer[1:]) for layer in layers]
            box = (x + min(r[0] for r in rects), y + min(r[1] for r in rects),
                   x + max(r[2] for r in rects), y + max(r[3] for r in rects))
        pins[words[0]] = {
            "net": re.search(r"\+ NET (\S+)", entry).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "box": box,
        }
    design["pins"] = pins

    nets = {}
    for entry in statements(section(text, "NETS")):
        name = entry.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        nets[name] = {"connections": connections, "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))}
    design["nets"] = nets

    special = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special))
    return design


def check_outline(design, settings, result):
    """The die's shape against the core's width over height, and its area against a ceiling if one is set."""
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["core_aspect"])
    ratio = width / height
    ok = abs(ratio - aspect) <= 0.005 * aspect
    detail = f"die {width:.2f} x {height:.2f} um, width over height {ratio:.4f} (expected {aspect:g} within 0.5%)"
    if "max_die_area" in settings:
        ceiling = float(settings["max_die_area"])
        ok = ok and width * height <= ceiling
        detail += f", area {width * height:.0f} um2 (at most {ceiling:.0f})"
    else:
        detail += f", area {width * height:.0f} um2"
    result.item(ok, "outline", detail)


def check_utilization(design, sizes, blocks, settings, result):
    dbu = design["dbu"]
    margin_x, margin_y = (float(value) for value in settings["core_margin"].split())
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    core_area = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"] in blocks:
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += width * height
    target = 100 * float(settings["target_utilization"])
    utilization = 100 * (cell_area + macro_area) / core_area
    result.item(abs(utilization - target) <= 3.0, "utilization",
                f"{utilization:.1f}% (cells {cell_area:.0f} um2 + macros {macro_area:.0f} um2 over core {core_area:.0f} um2),"
                f" target {target:.0f} +-3%")


def box_of(component, sizes, dbu):
    """Outline in database units."""
    width, height = (round(value * dbu) for value in sizes[component["master"]])
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, sizes, blocks, settings, result):
    dbu = design["dbu"]
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in design["components"].items() if c["master"] in blocks}
    result.item(len(macros) == 6, "macro count", f"{len(macros)} SRAMs (expected 6)")

    bad_orientation = [f"{n} {ORIENTATIONS.get(c['orient'], c['orient'])}" for n, c in macros.items()
                       if c["orient"] not in ("N", "FS")]
    result.item(not bad_orientation, "macro orientation",
                "all R0 or MX" if not bad_orientation else "not R0 or MX: " + ", ".join(bad_orientation))

    grid = round(MANUFACTURING_GRID * dbu)
    off_grid = [n for n, c in macros.items() if c["x"] is None or c["x"] % grid or c["y"] % grid]
    result.item(not off_grid, "macro grid", "all on the manufacturing grid" if not off_grid else "off grid: " + ", ".join(off_grid))

    small_halo = [n for n, c in macros.items() if c["halo"] is None or min(c["halo"]) < halo * dbu]
    result.item(not small_halo, "macro halo", f"every halo at least {halo:g} um" if not small_halo
                else f"halo under {halo:g} um: " + ", ".join(small_halo))

    boxes = {name: box_of(c, sizes, dbu) for name, c in macros.items()}
    die = design["die"]
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    names = sorted(boxes)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    result.item(not clashes and not outside, "macro overlap",
                "no macro overlaps another or leaves the die" if not clashes and not outside
                else "; ".join(clashes + [f"{n} outside the die" for n in outside]))

    reach = round(halo * dbu)
    kept_out = {name: (b[0] - reach, b[1] - reach, b[2] + reach, b[3] + reach) for name, b in boxes.items()}
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in blocks or component["x"] is None:
            continue
        box = box_of(component, sizes, dbu)
        for macro, zone in kept_out.items():
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    result.item(not intruders, "macro keep-out", "no cell inside a macro keep-out" if not intruders
                else f"{len(intruders)} cells, such as {intruders[0]}")


def check_pins(design, pin_order, settings, result):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in pins.items() if pin["box"] is None]
    result.item(not unplaced, "pins placed", "every signal pin is placed" if not unplaced else "unplaced: " + ", ".join(unplaced))

    def edge_of(pin):
        box = pin["box"]
        if box[3] >= die[3]:
            return "north"
        if box[1] <= die[1]:
            return "south"
        if box[0] <= die[0]:
            return "west"
        if box[2] >= die[2]:
            return "east"
        return "inside"

    placed = {name: pin for name, pin in pins.items() if pin["box"] is not None}
    for edge in ("north", "south"):
        expected = pin_order[edge]
        found = sorted((pin["box"][0], name) for name, pin in placed.items() if edge_of(pin) == edge)
        names = [name.replace("\\", "") for _, name in found]
        ok = names == expected
        detail = f"{len(names)} pins west to east in the committed order" if ok else \
            f"{len(names)} pins, expected {len(expected)} in the committed order; first difference at " \
            f"{next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))}"
        result.item(ok, f"{edge} pins", detail)
    result.item(len(pin_order["north"]) == 135, "north pin count", f"{len(pin_order['north'])} in the pin order file (expected 135)")
    stray = [name for name, pin in placed.items() if edge_of(pin) not in ("north", "south")]
    result.item(not stray, "other edges", "no signal pin on the east or west edge or inside" if not stray
                else "misplaced: " + ", ".join(stray))


def check_layers(design, settings, result):
    top = settings["signal_layers"].split("-")[1]
    result.item(SIGNAL_LAYERS.index(top) <= SIGNAL_LAYERS.index("Metal5") if top in SIGNAL_LAYERS else False,
                "signal layer setting", f"signals routed up to {top} (at most Metal5)")
    pin_layer = settings.get("pin_layer", "")
    result.item(pin_layer in SIGNAL_LAYERS[1:], "pin layer setting", f"pins on {pin_layer} (Metal2 to Metal5)")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    result.item(not high_pins, "signal pin layers", "every signal pin on Metal1 to Metal5" if not high_pins
                else "above Metal5: " + ", ".join(high_pins))
    high_wires = [name for name, net in design["nets"].items() if any(layer not in SIGNAL_LAYERS for layer in net["layers"])]
    result.item(not high_wires, "signal wire layers", "no signal wire above Metal5" if not high_wires
                else f"{len(high_wires)} nets above Metal5, such as {high_wires[0]}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    used = set(design["special_layers"]) | supply_layers | {l for p in design["pins"].values() for l in p["layers"]}
    result.item("TopMetal2" not in used, "TopMetal2", "unused" if "TopMetal2" not in used else "used by the layout")
    result.item(supply_layers == {"TopMetal1"}, "supply pins", f"on {', '.join(sorted(supply_layers)) or 'no layer'} (expected TopMetal1)")


def check_scan(design, directions, settings, result, unstitched_ok):
    components = design["components"]
    flops = {name for name, c in components.items() if "SCD" in directions.get(c["master"], {})}
    plain = [name for name, c in components.items()
             if re.match(r"sg13g2_dfr", c["master"]) or re.match(r"sg13g2_dl[hl]", c["master"])]
    result.item(not plain, "scan flops", f"{len(flops)} scan flops, no plain flop" if not plain
                else f"{len(plain)} flops without scan, such as {plain[0]}")

    net_of = {}
    loads = defaultdict(list)
    port_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = name
                continue
            net_of[(inst, pin)] = name
            if directions.get(components[inst]["master"], {}).get(pin) == "INPUT":
                loads[name].append((inst, pin))
    stitched = sum(1 for flop in flops if (flop, "SCD") in net_of)
    if stitched == 0 and unstitched_ok:
        result.item(True, "scan chains", "not stitched yet")
        return

    # Find the reset pipeline: flops behind rst_n through buffers and inverters, three stages deep
    def flops_behind(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "D" and inst in flops:
                    found.append(inst)
                elif re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                    output = net_of.get((inst, "Y" if "inv" in master else "X"))
                    if output:
                        frontier.append(output)
        return found

    reset_stages = set()
    stage = flops_behind(port_net["rst_n"]) if "rst_n" in port_net else []
    for _ in range(3):
        reset_stages.update(stage)
        stage = [flop for inst in stage if net_of.get((inst, "Q")) for flop in flops_behind(net_of[(inst, "Q")])]

    count = int(settings["scan_chain_count"])
    ends = []
    lengths = []
    on_chain = set()
    faults = []
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        end_net = port_net.get(f"scan_out[{chain}]")
        length = 0
        inversions = 0
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            frontier = [(net, 0)]
            found = []
            reached_out = False
            seen = set()
            while frontier:
                current, flips = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end_net:
                    reached_out = True
                for inst, pin in loads.get(current, []):
                    master = components[inst]["master"]
                    if pin == "SCD" and inst in flops:
                        found.append((inst, flips))
                    elif re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                        output = net_of.get((inst, "Y" if "inv" in master else "X"))
                        if output:
                            frontier.append((output, flips + ("inv" in master)))
            if len(found) > 1:
                faults.append(f"chain {chain} forks at net {net}")
                break
            if not found:
                if not reached_out:
                    faults.append(f"chain {chain} ends at net {net} without reaching scan_out[{chain}]")
                break
            flop, flips = found[0]
            inversions += flips
            if flop in on_chain:
                faults.append(f"{flop} is on two chains")
                break
            on_chain.add(flop)
            if length == 0:
                ends.append(flop)
            last = flop
            length += 1
            net = net_of.get((flop, "Q"))
        lengths.append(length)
        if length:
            ends.append(last)
        if inversions % 2:
            faults.append(f"chain {chain} inverts between its flops")
    result.item(not faults, "scan chain tracing", f"{count} chains from scan_in[i] to scan_out[i]" if not faults
                else "; ".join(faults[:4]))
    balanced = lengths and max(lengths) - min(lengths) <= 1
    result.item(balanced and len(lengths) == count, "scan chain balance",
                f"lengths {', '.join(str(n) for n in lengths)} (within one flop)")
    on_ends = [flop for flop in ends if flop in reset_stages]
    result.item(bool(reset_stages) and not on_ends, "scan chain ends",
                f"no chain starts or ends on one of the {len(reset_stages)} reset pipeline flops" if reset_stages and not on_ends
                else "reset pipeline not found from rst_n" if not reset_stages else "reset flops at chain ends: " + ", ".join(on_ends))
    missing = flops - on_chain
    result.item(not missing, "scan coverage", f"all {len(flops)} scan flops on a chain" if not missing
                else f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings.tcl, then any outline's own settings, which override it")
    parser.add_argument("--pin-order", required=True, help="the committed pin order file")
    parser.add_argument("--unstitched-ok", action="store_true", help="accept a layout whose chains are not stitched yet")
    parser.add_argument("--chains-simulated", action="store_true",
                        help="leave chain tracing to the scan shift simulation (routed layouts, whose chains carry repair buffers)")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    masters = [settings[key] for key in ("bank_master", "event_buffer_master", "chain_table_master")]
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in masters]
    sizes, blocks, directions = read_lef(lefs)
    pin_order = read_pin_order(args.pin_order)

    print(f"Checking {args.def_file}")
    design = read_def(args.def_file)
    result = Result()
    check_outline(design, settings, result)
    check_utilization(design, sizes, blocks, settings, result)
    check_macros(design, sizes, blocks, settings, result)
    check_pins(design, pin_order, settings, result)
    check_layers(design, settings, result)
    if args.chains_simulated:
        print("SKIP  scan chains: repair buffers on the chains stop the trace here; the scan shift simulation of the final netlist checks them")
    else:
        check_scan(design, directions, settings, result, args.unstitched_ok)
    print(f"{result.misses} misses")
    return 1 if result.misses else 0


if __name__ == "__main__":
    sys.exit(main())
