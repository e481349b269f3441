#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json
import sys
from pathlib import Path

PATCHED = ("rtl/", "tb/", "tests/", "model/")


def moved(path, source):
    return f"{source}/{path}" if path.startswith(PATCHED) else path


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the frozen sources")
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench-only", action="store_true",
                        help="point only the bench at the patched copy, which patches nothing else")
    parser.add_argument("--macro", action="append", default=[], metavar="OLD=NEW",
                        help="a memory master that the patched copy uses in place of another")
    args = parser.parse_args(argv)

    # Point the sources, the bench, its data and the model at the patched copy
    design = json.loads(Path(args.design).read_text())
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    if not args.bench_only:
        design["files"] = [moved(path, args.source) for path in design["files"]]
        design["bench"]["data"] = [moved(path, args.source) for path in design["bench"]["data"]]
        design["model"] = moved(design["model"], args.source)

    # Swap memory masters
    for swap in args.macro:
        old, new = swap.split("=")
        if old not in design["macros"]:
            sys.exit(f"error: {old} is not a memory of the design")
        design["macros"] = [new if macro == old else macro for macro in design["macros"]]
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
        if not Path(path).exists():
            sys.exit(f"error: {path} is missing from the patched copy")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design description of the patched copy: {args.out}")

    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
