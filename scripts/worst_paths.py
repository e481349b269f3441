#!/usr/bin/env python3
"""Crete-SLL worst paths by group, from sign-off's timing tables."""

import argparse
import os
import re
import sys

SRAM_OUTPUT = re.compile(r"u_macro/[AB]_DOUT")
SRAM_PIN = re.compile(r"u_macro/[AB]_")
GATE_ENABLE = re.compile(r"\.u_cell/GATE$")
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def is_port(name):
    return "/" not in name


def setup_group(end, start):
    """Return the group of a setup path by its ends."""
    if GATE_ENABLE.search(end):
        return "clock-gate enables"
    if SRAM_OUTPUT.search(start):
        return "SRAM read data"
    if is_port(start) or is_port(end):
        return "port budgets"
    if start.startswith("bist_bus.") or end.startswith("bist_bus."):
        return "BIST"
    if re.match(r"g_bank\[\d\]\.bank\.", end) and re.match(r"g_bank\[\d\]\.bank\.", start) \
            and ("update_" in end or "merge_" in end):
        return "accumulate loop"
    if end.startswith("peak_extractor."):
        return "peak extractor"
    if end.startswith("linker."):
        return "linker"
    return "other logic"


def hold_group(end, start):
    """Return the group of a hold path by its ends."""
    if GATE_ENABLE.search(end):
        return "clock-gate enables"
    if SRAM_PIN.search(end):
        return "into the SRAMs"
    if is_port(start) or is_port(end):
        return "at the ports"
    return "between registers"


def read_slacks(path, kind):
    """Return (slack, end, start) of every path of one kind in a timing table."""
    if not os.path.exists(path):
        sys.exit(f"{path}: no timing table")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in (kind, "output " + kind):
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {kind} slack rows")
    return rows


PORT_GROUPS = [
    ("evt_valid, evt_data (in)", r"evt_(valid|data)", "start"),
    ("evt_ready (out)", r"evt_ready", "end"),
    ("res_ready (in)", r"res_ready", "start"),
    ("res_valid, res_data, res_last (out)", r"res_(valid|data|last)", "end"),
    ("rst_n (in)", r"rst_n", "start"),
    ("scan_en (in)", r"scan_en", "start"),
    ("scan_in (in)", r"scan_in", "start"),
    ("scan_out (out)", r"scan_out", "end"),
    ("bist_* inputs", r"bist_(?!dout)", "start"),
    ("bist_dout (out)", r"bist_dout", "end"),
]


def port_slacks(rows):
    """Return the worst slack of each port group, over the paths that start or end at
    one of its ports."""
    worst = {}
    for slack, end, start in rows:
        for name, pattern, side in PORT_GROUPS:
            port = start if side == "start" else end
            if is_port(port) and re.match(pattern, port):
                worst[name] = min(slack, worst.get(name, slack))
    return worst


def report(title, rows, grouping, order):
    """Print the worst path of each group."""
    worst = {}
    counts = {}
    for slack, end, start in rows:
        group = grouping(end, start)
        counts[group] = counts.get(group, 0) + 1
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, end, start)
    print(f"\n{title}")
    print(f"{'group':22s} {'ends':>6s} {'slack ns':>9s}  worst path")
    for group in order:
        if group not in worst:
            print(f"{group:22s} {0:6d} {'-':>9s}")
            continue
        slack, end, start = worst[group]
        print(f"{group:22s} {counts[group]:6d} {slack:9.3f}  {start} -> {end}")


def endpoint_slacks(path, kind):
    """Return the slack of each endpoint in a fill timing file"""
    if not os.path.exists(path):
        sys.exit(f"{path}: no fill timing file")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "endpoint" and fields[1] == kind:
                slacks[fields[3]] = float(fields[2])
    if not slacks:
        sys.exit(f"{path}: no endpoint {kind} rows")
    return slacks


def fill_groups(folder, slow, fast):
    """Worst slack of each group without and with the fill, setup at the slow corner and
    hold at the fast corner"""
    for title, table, kind, grouping, corner, side in (
            ("Setup, slow corner, mode func, without / with the fill", slow, "setup", setup_group,
             "slow_1p08V_125C", "max"),
            ("Hold, fast corner, mode func, without / with the fill", fast, "hold", hold_group,
             "fast_1p32V_m40C", "min")):
        group_of = {}
        for slack, end, start in sorted(read_slacks(table, kind), reverse=True):
            group_of[end] = grouping(end, start)
        print(f"\n{title}")
        worst = {}
        for state in ("bare", "filled"):
            slacks = endpoint_slacks(os.path.join(folder, f"{state}_{corner}_func.slack"), side)
            for end, slack in slacks.items():
                group = group_of.get(end, "not in sign-off's table")
                key = (group, state)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, end)
        for group in sorted({group for group, _ in worst}):
            bare = worst.get((group, "bare"), (float("nan"), ""))
            filled = worst.get((group, "filled"), (float("nan"), ""))
            print(f"{group:26s} {bare[0]:8.3f} {filled[0]:8.3f}  {filled[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--ports", action="store_true", help="also the slack of each port group")
    parser.add_argument("--fill", metavar="DIR",
                        help="also the worst slack of each group with and without the fill, from the fill "
                             "timing folder, each endpoint in the group of its worst path in sign-off")
    parser.add_argument("--both-corners", action="store_true",
                        help="also setup at the fast corner and hold at the slow corner, by group")
    args = parser.parse_args()

    # Setup at the slow corner and hold at the fast one, functional mode
    slow = os.path.join(args.timing, "func", "slow_1p08V_125C", "sta.tsv")
    fast = os.path.join(args.timing, "func", "fast_1p32V_m40C", "sta.tsv")
    print(f"reading {slow} and {fast}")
    report("Setup, slow corner, mode func", read_slacks(slow, "setup"), setup_group,
           ["SRAM read data", "accumulate loop", "peak extractor", "linker", "port budgets", "BIST",
            "clock-gate enables", "other logic"])
    report("Hold, fast corner, mode func", read_slacks(fast, "hold"), hold_group,
           ["into the SRAMs", "at the ports", "clock-gate enables", "between registers"])
    if args.fill:
        fill_groups(args.fill, slow, fast)
    if args.both_corners:
        report("Setup, fast corner, mode func", read_slacks(fast, "setup"), setup_group,
               ["SRAM read data", "accumulate loop", "peak extractor", "linker", "port budgets", "BIST",
                "clock-gate enables", "other logic"])
        report("Hold, slow corner, mode func", read_slacks(slow, "hold"), hold_group,
               ["into the SRAMs", "at the ports", "clock-gate enables", "between registers"])

    # Port groups: setup at the slow corner in both modes, hold at the fast corner
    if args.ports:
        tables = {
            "setup func": read_slacks(slow, "setup"),
            "setup shift": read_slacks(os.path.join(args.timing, "shift", "slow_1p08V_125C", "sta.tsv"), "setup"),
            "hold func": read_slacks(fast, "hold"),
            "hold shift": read_slacks(os.path.join(args.timing, "shift", "fast_1p32V_m40C", "sta.tsv"), "hold"),
        }
        worst = {name: port_slacks(rows) for name, rows in tables.items()}
        print("\nPorts, worst slack in ns: setup at the slow corner, hold at the fast corner")
        print(f"{'ports':36s} " + " ".join(f"{name:>11s}" for name in tables))
        for name, pattern, side in PORT_GROUPS:
            cells = [f"{worst[table][name]:11.3f}" if name in worst[table] else f"{'-':>11s}" for table in tables]
            print(f"{name:36s} " + " ".join(cells))

    # Clock-gating checks at every corner, both modes
    print(f"\nClock-gating checks at the gates' enables")
    print(f"{'mode':6s} {'corner':16s} {'gates':>6s} {'setup ns':>9s} {'hold ns':>8s}  worst setup path")
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            table = os.path.join(args.timing, mode, corner, "sta.tsv")
            setup = [row for row in read_slacks(table, "setup") if GATE_ENABLE.search(row[1])]
            hold = [row for row in read_slacks(table, "hold") if GATE_ENABLE.search(row[1])]
            if not setup or not hold:
                sys.exit(f"{table}: no clock-gating checks")
            worst_setup = min(setup)
            worst_hold = min(hold)
            print(f"{mode:6s} {corner:16s} {len(setup):6d} {worst_setup[0]:9.3f} {worst_hold[0]:8.3f}  "
                  f"{worst_setup[2]} -> {worst_setup[1]}")


if __name__ == "__main__":
    main()
