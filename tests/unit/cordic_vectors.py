#!/usr/bin/env python3
"""Event position CORDIC vectors"""

import argparse
import math
import random
import sys
from pathlib import Path


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


ATAN = [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]
GAIN = 1.0
for step in range(16):
    GAIN /= math.sqrt(1 + 2.0 ** (-2 * step))
KINV = round_half_away(2 ** 16 * GAIN)


def cordic(radius, angle):
    start = 4 * radius
    x, y = ((start, 0), (0, start), (-start, 0), (0, -start))[angle >> 14]
    z = (angle & 0x3FFF) << 4
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
    result = []
    for value in (x, y):
        rounded = (value * KINV + (1 << 17)) >> 18
        result.append(min(32767, max(-32768, rounded)))
    return tuple(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil one expected value, so that the bench must fail")
    args = parser.parse_args()
    generator = random.Random(args.seed)

    # Check the constants against the fixed table
    assert ATAN[:4] == [131072, 77376, 40884, 20753] and KINV == 39797, (ATAN, KINV)

    # Cross-check with the reference model where it is present
    model = None
    model_path = Path(__file__).resolve().parents[2] / "model"
    if (model_path / "crete_sll_model.py").exists():
        sys.path.insert(0, str(model_path))
        import crete_sll_model as model

    # Collect edge, sweep and random inputs
    radii = [0, 1, 2, 3, 4, 5, 7, 8191, 16383, 16384, 32766, 32767]
    angles = [0, 1, 2, 0x1FFF, 0x2000, 0x2001, 0x3FFF, 0x4000, 0x4001, 0x6000, 0x7FFF,
              0x8000, 0x8001, 0xA000, 0xBFFF, 0xC000, 0xC001, 0xE000, 0xFFFF]
    inputs = [(r, a) for r in radii for a in angles]
    inputs += [(32767, a) for a in range(65536)]
    inputs += [(generator.randrange(1 << 15), generator.randrange(1 << 16))
               for _ in range(args.random)]

    # Write one line per event
    clamped = 0
    lines = []
    for radius, angle in inputs:
        x, y = cordic(radius, angle)
        if model is not None and (x, y) != tuple(model.cordic(radius, angle)):
            sys.exit(f"FAIL: model differs at r={radius} a={angle}")
        clamped += 32767 in (x, y) or -32768 in (x, y)
        strong = generator.randrange(2)
        amplitude = generator.randrange(256)
        radius_bin = generator.randrange(256)
        lines.append(f"{radius:04x} {angle:04x} {strong:x} {amplitude:02x} {radius_bin:02x} "
                     f"{x & 0xFFFF:04x} {y & 0xFFFF:04x}\n")
    if args.corrupt:
        spoiled = lines[len(lines) // 2].split()
        spoiled[5] = f"{int(spoiled[5], 16) ^ 1:04x}"
        lines[len(lines) // 2] = " ".join(spoiled) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"cordic vectors: {len(lines)} events, {clamped} at the 16-bit limit, "
          f"model cross-check {'done' if model else 'not run (no model)'}")


if __name__ == "__main__":
    main()
