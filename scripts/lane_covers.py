#!/usr/bin/env python3
"""Crete-SLL four-lane cover points, from the bench's run logs.

The four-lane derivative's crossbar prints a line 'COVER crossbar NAME: ...' at the first
hit of each of its cover points (specification, section Four-lane derivative). This
check reads the logs of the bench runs, lists the runs that hit each point, and fails
when a point is hit by no run, when no log is given or found, or when a log has no
BENCH PASS line.
"""

import argparse
import glob
import os
import re
import sys

POINTS = ["merge_of_four", "four_bins_one_bank", "lane2_wins", "lane3_wins"]
COVER = re.compile(r"^COVER crossbar (\w+): (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", nargs="+", required=True,
                        help="bench run logs, or folders whose run.*.log files are read")
    args = parser.parse_args()

    logs = []
    for item in args.logs:
        if os.path.isdir(item):
            logs.extend(sorted(glob.glob(os.path.join(item, "run.*.log"))))
        elif os.path.isfile(item):
            logs.append(item)
        else:
            print(f"FAIL  no such log or folder: {item}")
            return 1
    if not logs:
        print("FAIL  no bench run log found")
        return 1

    hits = {point: [] for point in POINTS}
    failed = False
    for log in logs:
        run = os.path.basename(log)
        passed = False
        with open(log, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line == "BENCH PASS":
                    passed = True
                match = COVER.match(line)
                if match:
                    if match.group(1) not in hits:
                        print(f"FAIL  {run}: unknown cover point {match.group(1)}")
                        failed = True
                        continue
                    hits[match.group(1)].append(f"{run} ({match.group(2)})")
        if not passed:
            print(f"FAIL  {run}: no BENCH PASS line")
            failed = True

    print(f"Read {len(logs)} bench run logs")
    for point in POINTS:
        if hits[point]:
            print(f"PASS  {point}: hit in {len(hits[point])} runs, first {hits[point][0]}")
        else:
            print(f"FAIL  {point}: hit in no run")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
