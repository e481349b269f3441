#!/usr/bin/env python3
"""Crete-SLL testbench cases"""

import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import crete_sll_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
MAX_WORDS = 16383
MM = 125
WAFER_RADIUS = 150 * MM
SWATH = 2 * MM


@dataclass
class Defect:
    x: float
    y: float
    strong: bool
    amplitude: int


def polar(x, y):
    radius = round(math.hypot(x, y))
    angle = round(math.atan2(y, x) / (2 * math.pi) * 65536) & 0xFFFF
    return radius, angle


def degrees(value):
    return round(value * 65536 / 360) & 0xFFFF


def amplitude(rng, strong):
    return rng.randint(140, 255) if strong else rng.randint(16, 120)


class Stream:
    def __init__(self):
        self.words = []

    def config(self, min_count=1, rho_shift=6, radius_shift=7, origin=(0, 0), reserved=0):
        self.words.append(model.config_word(min_count, rho_shift, radius_shift,
                                            round(origin[0]), round(origin[1]), reserved))

    def start(self, tag, reserved=0):
        self.words.append(model.zone_start_word(tag, reserved))

    def end(self, reserved=0):
        self.words.append(model.zone_end_word(reserved))

    def polar_event(self, radius, angle, strong, amp, reserved=0):
        if not 0 <= radius <= 0x7FFF:
            raise ValueError(f"radius {radius} out of range")
        self.words.append(model.event_word(strong, amp, angle, radius, reserved))

    def defect(self, item):
        radius, angle = polar(item.x, item.y)
        if radius > WAFER_RADIUS:
            raise ValueError(f"defect at ({item.x:.0f}, {item.y:.0f}) is off the wafer")
        self.polar_event(radius, angle, item.strong, item.amplitude)

    def defects(self, items):
        for item in items:
            self.defect(item)


# Geometry of defects, in LSB of 8 um

def on_wafer(x, y, margin=0):
    return math.hypot(x, y) <= WAFER_RADIUS - margin


def scratch_line(rng, centre, half_size, length, strong, weak, width=3.0):
    """Place a straight scratch of the given length inside a square zone region."""
    for _ in range(10000):
        direction = rng.uniform(0, math.pi)
        mid_x = centre[0] + rng.uniform(-half_size, half_size)
        mid_y = centre[1] + rng.uniform(-half_size, half_size)
        ends = [(mid_x + sign * length / 2 * math.cos(direction),
                 mid_y + sign * length / 2 * math.sin(direction)) for sign in (-1, 1)]
        if all(abs(x - centre[0]) <= half_size and abs(y - centre[1]) <= half_size
               and on_wafer(x, y, 10) for x, y in ends):
            return line_defects(rng, ends[0], ends[1], strong, weak, width)
    raise ValueError(f"no scratch of {length:.0f} LSB fits the region at {centre}")


def line_defects(rng, start, end, strong, weak, width=3.0):
    length = math.dist(start, end)
    unit = ((end[0] - start[0]) / length, (end[1] - start[1]) / length)
    items = []
    for index in range(strong + weak):
        along = rng.uniform(0, length)
        across = rng.gauss(0, width)
        x = start[0] + along * unit[0] - across * unit[1]
        y = start[1] + along * unit[1] + across * unit[0]
        is_strong = index < strong
        items.append(Defect(x, y, is_strong, amplitude(rng, is_strong)))
    return items


def arc_defects(rng, radius, centre_angle, half_width, strong, weak, width=3.0):
    items = []
    for index in range(strong + weak):
        angle = centre_angle + rng.uniform(-half_width, half_width)
        distance = radius + rng.gauss(0, width)
        is_strong = index < strong
        items.append(Defect(distance * math.cos(angle), distance * math.sin(angle),
                            is_strong, amplitude(rng, is_strong)))
    return items


def background(rng, centre, half_size, strong, weak):
    items = []
    for _ in range(100 * (strong + weak + 1)):
        if len(items) == strong + weak:
            return items
        x = centre[0] + rng.uniform(-half_size, half_size)
        y = centre[1] + rng.uniform(-half_size, half_size)
        if on_wafer(x, y, 10):
            is_strong = len(items) < strong
            items.append(Defect(x, y, is_strong, amplitude(rng, is_strong)))
    raise ValueError(f"the region at {centre} is mostly off the wafer")


def cluster(rng, x, y, count, strong=True, spread=1.0):
    return [Defect(x + rng.uniform(-spread, spread), y + rng.uniform(-spread, spread),
                   strong, amplitude(rng, strong)) for _ in range(count)]


def scan_order(items):
    """Sort defects as a serpentine raster scan in swaths along x."""
    def key(item):
        band = math.floor(item.y / SWATH)
        return band, item.x if band % 2 == 0 else -item.x
    return sorted(items, key=key)


def scratch_zone(rng, centre, half_size=20 * MM):
    """Build one zone of the scratch-dense mix: scratches, a concentric arc, background."""
    items = []
    for _ in range(3):
        length = rng.uniform(0.4, min(1.75, 35 * MM / half_size)) * half_size
        items += scratch_line(rng, centre, half_size - MM, length,
                              rng.randint(30, 55), rng.randint(8, 15))
    radius = math.hypot(*centre) + rng.uniform(-8, 8) * MM
    radius = max(radius, 8 * MM)
    half_width = min(math.pi, 0.8 * (half_size - 2 * MM) / radius)
    items += arc_defects(rng, radius, math.atan2(centre[1], centre[0]), half_width,
                         rng.randint(22, 28), rng.randint(8, 12))
    items += background(rng, centre, half_size, rng.randint(15, 25), rng.randint(20, 30))
    return scan_order(items)


# Case builders

WORKLOAD_CENTRES = [(0, 0), (60, 20), (-50, 55), (-70, -40), (20, -80), (90, -40), (30, 95)]


def case_workload():
    rng = random.Random(1001)
    stream = Stream()
    for index, (cx, cy) in enumerate(WORKLOAD_CENTRES):
        centre = (cx * MM, cy * MM)
        stream.config(min_count=5, rho_shift=7, radius_shift=7, origin=centre)
        stream.start(0x0100 + index)
        stream.defects(scratch_zone(rng, centre))
        stream.end()
    return stream.words


def random_event(rng, stream, config, line, previous):
    strong = rng.random() < 0.6
    amp = amplitude(rng, strong)
    reserved = rng.getrandbits(22) if rng.random() < 0.3 else 0
    mode = rng.random()
    if mode < 0.05:
        radius = rng.choice([0, 1, 2, 127, 128, WAFER_RADIUS, 0x7FFF, 0x7FFE])
        angle = rng.choice([0, 1, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000, 0xBFFF,
                            0xC000, 0xFFFF, rng.getrandbits(16)])
        stream.polar_event(radius, angle, strong, amp, reserved)
        return
    if mode < 0.15 and previous:
        stream.words.append(rng.choice(previous))
        return
    if mode < 0.45:
        reach = 32 << config["rho_shift"]
        x = config["origin"][0] + rng.uniform(-reach, reach)
        y = config["origin"][1] + rng.uniform(-reach, reach)
    elif mode < 0.7:
        x, y = rng.uniform(-WAFER_RADIUS, WAFER_RADIUS), rng.uniform(-WAFER_RADIUS, WAFER_RADIUS)
    else:
        along = rng.uniform(0, 1)
        x = line[0][0] + along * (line[1][0] - line[0][0]) + rng.gauss(0, 2)
        y = line[0][1] + along * (line[1][1] - line[0][1]) + rng.gauss(0, 2)
    radius, angle = polar(x, y)
    stream.polar_event(min(radius, 0x7FFF), angle, strong, amp, reserved)


def random_line(rng, config):
    reach = 24 << config["rho_shift"]
    ox, oy = config["origin"]
    return ((ox + rng.uniform(-reach, reach), oy + rng.uniform(-reach, reach)),
            (ox + rng.uniform(-reach, reach), oy + rng.uniform(-reach, reach)))


def case_random(seed, length):
    rng = random.Random(seed)
    stream = Stream()
    config = {"rho_shift": 6, "origin": (0, 0)}
    line = random_line(rng, config)
    open_zone = False
    previous = []
    while len(stream.words) < length:
        roll = rng.random()
        if roll < 0.02:
            config = {"min_count": rng.randint(1, 20), "rho_shift": rng.randint(3, 9),
                      "radius_shift": rng.randint(4, 8),
                      "origin": (rng.randint(-2000, 2000), rng.randint(-2000, 2000))}
            stream.config(reserved=rng.getrandbits(10), **config)
            line = random_line(rng, config)
        elif roll < (0.06 if open_zone else 0.35):
            stream.start(rng.getrandbits(16), reserved=rng.getrandbits(46))
            open_zone = True
        elif roll < (0.075 if open_zone else 0.37):
            stream.end(reserved=rng.getrandbits(62))
            open_zone = False
        else:
            if rng.random() < 0.05:
                line = random_line(rng, config)
            random_event(rng, stream, config, line, previous)
            previous = (previous + [stream.words[-1]])[-20:]
    if not open_zone:
        stream.start(rng.getrandbits(16))
        random_event(rng, stream, config, line, previous)
    stream.end()
    return stream.words


def case_hotbin():
    rng = random.Random(2002)
    stream = Stream()
    for zone_index, min_count in enumerate([3, 4, 2, 5]):
        centre = (rng.uniform(-60, 60) * MM, rng.uniform(-60, 60) * MM)
        stream.config(min_count=min_count, rho_shift=6, radius_shift=7, origin=centre)
        stream.start(0x0200 + zone_index)
        tracker = model.Zone(tag=0, config=model.decode_config(stream.words[-2]))

        def emit(x, y):
            stream.defect(Defect(x, y, True, amplitude(rng, True)))
            model.accept_event(tracker, model.decode_event(stream.words[-1]))

        # Raise 24 points by one vote a round, so that many bins cross the weakest entry
        # together and the bank queues fill
        points = [(centre[0] + rng.uniform(-12, 12) * MM, centre[1] + rng.uniform(-12, 12) * MM)
                  for _ in range(25)]
        hot = points.pop()

        # Send the hot point twice after every third point. The two copies load both lanes
        # of one sweep, and where the lanes have drifted apart, their updates of one bin
        # reach the bank in different cycles and meet in its queue.
        for _ in range(8):
            rng.shuffle(points)
            for index, point in enumerate(points):
                emit(*point)
                if index % 3 == 0:
                    emit(*hot)
                    emit(*hot)
        stream.defects(background(rng, centre, 12 * MM, 0, 10))
        stream.end()

        # The hot point's bins tie, and more of them than the list holds reach the weakest
        # entry, so they race for its last places until the zone ends
        x, y = model.cordic(*polar(*hot))
        config = tracker.config
        hot_bins = [model.line_bin(index, model.rho_bin(x, y, index, config.origin_x,
                                                       config.origin_y, config.rho_shift))
                    for index in range(model.THETA_STEPS)]
        ranked = model.rank_candidates(tracker.votes, min_count)
        weakest = ranked[-1][1]
        racing = sum(1 for target in hot_bins if tracker.votes.get(target, 0) >= weakest)
        assert racing > model.CANDIDATES, f"only {racing} hot bins reach the weakest entry"
    return stream.words


def case_strong():
    rng = random.Random(16016)
    stream = Stream()
    for zone_index in range(6):
        centre = (rng.uniform(-60, 60) * MM, rng.uniform(-60, 60) * MM)
        stream.config(min_count=2, rho_shift=7, radius_shift=7, origin=centre)
        stream.start(0x1000 + zone_index)

        # Spread the events over a disc that the 64 distance bins just cover, so that
        # their bins fall at random over the four banks
        reach = 30 << 7
        for _ in range(80):
            while True:
                x, y = rng.uniform(-reach, reach), rng.uniform(-reach, reach)
                if math.hypot(x, y) <= reach and on_wafer(centre[0] + x, centre[1] + y, 10):
                    break
            stream.defect(Defect(centre[0] + x, centre[1] + y, True, amplitude(rng, True)))
        stream.end()
    return stream.words


def order_zone(rng, centre):
    items = []
    for _ in range(2):
        items += scratch_line(rng, centre, 12 * MM, rng.uniform(6, 15) * MM, 20, 10, width=2.0)
    for _ in range(6):
        x = centre[0] + rng.uniform(-10, 10) * MM
        y = centre[1] + rng.uniform(-10, 10) * MM
        items += cluster(rng, x, y, 6, spread=0.0)
    items += background(rng, centre, 12 * MM, 10, 30)
    return items


def case_order():
    rng = random.Random(3003)
    zones = []
    for zone_index in range(3):
        centre = (rng.uniform(-70, 70) * MM, rng.uniform(-70, 70) * MM)
        zones.append((centre, order_zone(rng, centre)))

    streams = []
    for seed in (31, 32):
        order_rng = random.Random(seed)
        stream = Stream()
        for zone_index, (centre, items) in enumerate(zones):
            shuffled = list(items)
            order_rng.shuffle(shuffled)
            if seed == 32:
                shuffled.reverse()
            stream.config(min_count=3, rho_shift=6, radius_shift=7, origin=centre)
            stream.start(0x0300 + zone_index)
            stream.defects(shuffled)
            stream.end()
        streams.append(stream.words)
    return streams


RANK_END_SHIFT = 5
RANK_END_COUNT = 12


def arc_radius(rng, radius_index):
    """Return a radius inside the given radius bin at the rank_end radius shift."""
    width = 1 << RANK_END_SHIFT
    return radius_index * width + width // 2 + rng.randint(-4, 4)


def case_rank_end():
    rng = random.Random(14014)
    stream = Stream()
    stream.config(min_count=RANK_END_COUNT, rho_shift=8, radius_shift=RANK_END_SHIFT, origin=(0, 0))
    zone_index = 0
    for ahead in range(4, 13):
        for leader in (False, True):
            stream.start(0x0E00 + zone_index)
            tracker = model.Zone(tag=0, config=model.decode_config(stream.words[0]))

            def emit(radius, angle, strong):
                stream.polar_event(radius, angle & 0xFFFF, strong, amplitude(rng, strong))
                model.accept_event(tracker, model.decode_event(stream.words[-1]))

            # Tie the target arc with the arcs of lower radius bins, one vote short of its total
            arcs = [(100 + 10 * index, RANK_END_COUNT) for index in range(ahead + 1)]
            if leader:
                arcs.append((100 + 10 * (ahead + 1), RANK_END_COUNT + 3))
            target = arcs[ahead][0]
            votes = []
            for radius_index, count in arcs:
                phase = rng.randrange(65536)
                for step in range(count):
                    votes.append((arc_radius(rng, radius_index),
                                  phase + step * 65536 // count + rng.randint(-300, 300), True))
            votes += [(arc_radius(rng, rng.choice(arcs)[0]), rng.randrange(65536), False)
                      for _ in range(24)]
            rng.shuffle(votes)
            for vote in votes:
                emit(*vote)

            # End the zone with a filler event and the target's last vote, which lifts
            # the target from the back of the tie to rank 0 or 1
            emit(arc_radius(rng, 60), rng.randrange(65536), True)
            before = [target_bin for target_bin, _ in model.rank_candidates(tracker.votes, RANK_END_COUNT)]
            emit(arc_radius(rng, target), rng.randrange(65536), True)
            after = [target_bin for target_bin, _ in model.rank_candidates(tracker.votes, RANK_END_COUNT)]
            arc = model.arc_bin(target)
            assert before.index(arc) == ahead + leader and after.index(arc) == int(leader)
            assert all(target_bin >= model.ARC_BASE for target_bin in after)
            stream.end()
            zone_index += 1
    return stream.words


def halves_target(centre, theta_zero_bin, theta_ninety_bin):
    """Return a point whose rho bins at 0 and 90 degrees are the given bins (rho_shift 6)."""
    return (centre[0] + (theta_zero_bin - 32) * 64 + 32,
            centre[1] + (theta_ninety_bin - 32) * 64 + 32)


HALVES_PATTERNS = [
    [32, 36, 33, 34],
    [36, 32, 35, 33],
    [32, 40, 36, 35],
    [37, 41, 33, 34],
    [32, 40, 44, 36],
    [45, 33, 41, 37],
    [24, 28, 26, 27],
    [29, 25, 31, 30],
]


def case_halves():
    rng = random.Random(4004)
    stream = Stream()
    for zone_index in range(12):
        centre = (rng.uniform(-80, 80) * MM, rng.uniform(-80, 80) * MM)
        centre = (round(centre[0]), round(centre[1]))
        stream.config(min_count=2, rho_shift=6, radius_shift=7, origin=centre)
        stream.start(0x0400 + zone_index)
        for group in range(16):
            along_x = HALVES_PATTERNS[(group + zone_index) % len(HALVES_PATTERNS)]
            along_y = HALVES_PATTERNS[(3 * group + zone_index + 1) % len(HALVES_PATTERNS)]
            if group % 5 == 4:
                stream.defect(Defect(*halves_target(centre, 20, 50), True, 200))
            for lane in range(4):
                x, y = halves_target(centre, along_x[lane], along_y[lane])
                stream.defect(Defect(x, y, True, amplitude(rng, True)))
        stream.defects(background(rng, centre, 10 * MM, 0, 6))
        stream.end()
    check_halves(stream.words)
    return stream.words


def check_halves(words):
    """Check that every halves target lands in its intended bins after the CORDIC."""
    config = model.RESET_CONFIG
    for word in words:
        kind = word >> 62
        if kind == model.TYPE_CONFIG:
            config = model.decode_config(word)
        elif kind == model.TYPE_EVENT and (word >> 61) & 1:
            event = model.decode_event(word)
            x, y = model.cordic(event.radius, event.angle)
            for theta_index, offset in ((0, x - config.origin_x), (30, y - config.origin_y)):
                expected = min(63, max(0, (offset >> 6) + 32))
                actual = model.rho_bin(x, y, theta_index, config.origin_x, config.origin_y,
                                       config.rho_shift)
                assert actual == expected and offset % 64 not in (0, 63), (word, theta_index)


def drops_zone(rng, centre, strong, weak):
    items = []
    for _ in range(3):
        items += scratch_line(rng, centre, 15 * MM, rng.uniform(10, 25) * MM,
                              strong // 4, weak // 5)
    items += background(rng, centre, 15 * MM, strong - 3 * (strong // 4),
                        weak - 3 * (weak // 5))
    rng.shuffle(items)
    return items


def case_drops():
    rng = random.Random(5005)
    stream = Stream()
    for zone_index, (strong, weak) in enumerate([(60, 400), (40, 200), (80, 600)]):
        centre = (rng.uniform(-60, 60) * MM, rng.uniform(-60, 60) * MM)
        stream.config(min_count=4, rho_shift=7, radius_shift=7, origin=centre)
        stream.start(0x0500 + zone_index)
        stream.defects(drops_zone(rng, centre, strong, weak))
        stream.end()

    # Follow with short zones of 97 result words each, so that held results fill the
    # chain table and then stop the event stream
    for zone_index in range(3, 13):
        centre = (rng.uniform(-60, 60) * MM, rng.uniform(-60, 60) * MM)
        stream.config(min_count=3, rho_shift=7, radius_shift=7, origin=centre)
        stream.start(0x0500 + zone_index)
        stream.defects(drops_zone(rng, centre, 32, 12))
        stream.end()
    expected = model.run(stream.words)
    assert len(expected) == 13 * 97, f"drops gives {len(expected)} result words"
    return stream.words


def case_config():
    rng = random.Random(6006)
    stream = Stream()
    centres = [(rng.uniform(-50, 50) * MM, rng.uniform(-50, 50) * MM) for _ in range(5)]

    def zone_items(centre):
        return scratch_zone(rng, centre, half_size=14 * MM)

    # Configure before the first zone start
    stream.config(min_count=3, rho_shift=6, radius_shift=7, origin=centres[0])
    stream.start(0x0600)
    stream.defects(zone_items(centres[0]))
    stream.end()

    # Configure right after a zone end
    stream.config(min_count=6, rho_shift=5, radius_shift=6, origin=centres[1], reserved=0x3FF)
    stream.start(0x0601)
    items = zone_items(centres[1])
    half = len(items) // 2
    stream.defects(items[:half])

    # Reconfigure in mid-zone: applies from the next zone start
    stream.config(min_count=12, rho_shift=8, radius_shift=5, origin=centres[2])
    stream.defects(items[half:])
    stream.end()
    stream.start(0x0602)
    stream.defects(zone_items(centres[2]))
    stream.end()

    # Configure twice between zones, and once more right before the start
    stream.config(min_count=1, rho_shift=9, radius_shift=8, origin=(0, 0))
    stream.config(min_count=2, rho_shift=7, radius_shift=7, origin=centres[4])
    stream.start(0x0603)
    items = zone_items(centres[3])
    stream.defects(items[:40])
    stream.config(min_count=20, rho_shift=3, radius_shift=4, origin=(-2000, 2000))
    stream.defects(items[40:])
    stream.end()
    stream.config(min_count=4, rho_shift=7, radius_shift=7, origin=centres[4])
    stream.start(0x0604)
    stream.defects(zone_items(centres[4]))
    stream.end()

    check_mid_zone_config(stream.words)
    return stream.words


def check_mid_zone_config(words):
    """Check that applying a mid-zone configuration at once would change the results."""
    expected = model.run(words)
    in_zone = False
    for index, word in enumerate(words):
        kind = word >> 62
        if kind == model.TYPE_ZONE_START:
            in_zone = True
            start_index = index
        elif kind == model.TYPE_ZONE_END:
            in_zone = False
        elif kind == model.TYPE_CONFIG and in_zone:
            moved = words[:start_index] + [word] + words[start_index:index] + words[index + 1:]
            assert model.run(moved) != expected, f"mid-zone configuration at word {index} is inert"


def case_epoch():
    rng = random.Random(7007)
    stream = Stream()
    centre = (35 * MM, -25 * MM)
    points = [(centre[0] + rng.uniform(-8, 8) * MM, centre[1] + rng.uniform(-8, 8) * MM)
              for _ in range(5)]
    stream.config(min_count=1, rho_shift=6, radius_shift=7, origin=centre)
    for zone_index in range(40):
        stream.start(0x0700 + zone_index)
        items = []
        for point_index, (x, y) in enumerate(points):
            count = (zone_index * 7 + point_index * 3) % 6 + (1 if point_index else 0)
            items += cluster(rng, x, y, count, spread=0.0)
        items += cluster(rng, *points[0], 2, strong=False, spread=0.0)
        rng.shuffle(items)
        stream.defects(items)
        stream.end()
    return stream.words


def case_saturate():
    rng = random.Random(8008)
    stream = Stream()
    centre = (-30 * MM, 40 * MM)
    stream.config(min_count=10, rho_shift=6, radius_shift=7, origin=centre)
    stream.start(0x0800)
    point = (centre[0] + 3 * MM, centre[1] - 2 * MM)
    radius, angle = polar(*point)
    for _ in range(4200):
        stream.polar_event(radius, angle, True, 250)
    weak = line_defects(rng, (point[0] - 4 * MM, point[1]), (point[0] + 4 * MM, point[1]), 0, 16)
    stream.defects(weak)
    stream.end()

    stream.config(min_count=3, rho_shift=6, radius_shift=7, origin=centre)
    stream.start(0x0801)
    items = scratch_line(rng, centre, 12 * MM, 12 * MM, 30, 10)
    items += background(rng, centre, 12 * MM, 10, 10)
    stream.defects(scan_order(items))
    stream.end()
    return stream.words


ARCWRAP_ZONES = [
    ("around 0 degrees", 80 * MM, [358, 359, 1, 2, 357.5, 0.2]),
    ("around 180 degrees", 60 * MM, [178, 179, 181, 182, 180]),
    ("over 180 degrees in both cuts", 100 * MM, [10, 100, 200, 300, 250]),
    ("equal spans", 40 * MM, [0, 180]),
    ("both cut edges", 120 * MM, [359.999, 0]),
]


def case_arcwrap():
    rng = random.Random(9009)
    stream = Stream()
    stream.config(min_count=2, rho_shift=10, radius_shift=7, origin=(0, 0))
    expectations = []
    for zone_index, (_, radius, member_degrees) in enumerate(ARCWRAP_ZONES):
        stream.start(0x0900 + zone_index)
        radius = (radius // 128) * 128 + 64
        for step in range(24):
            angle = degrees(step * 15 + rng.uniform(-3, 3))
            stream.polar_event(radius + rng.randint(-20, 20), angle, True, amplitude(rng, True))
        members = [degrees(value) if value != 359.999 else 0xFFFF for value in member_degrees]
        for angle in members:
            stream.polar_event(radius + rng.randint(-20, 20), angle, False, amplitude(rng, False))
        for _ in range(8):
            stream.polar_event(radius + rng.choice([-1, 1]) * rng.randint(300, 3000),
                               rng.getrandbits(16), False, amplitude(rng, False))
        stream.end()
        expectations.append(model.arc_extent(members))

    # Combine the three main arcs in one zone
    stream.start(0x0910)
    for _, radius, member_degrees in ARCWRAP_ZONES[:3]:
        radius = (radius // 128) * 128 + 64
        for step in range(20):
            stream.polar_event(radius, degrees(step * 18 + 5), True, amplitude(rng, True))
        for value in member_degrees:
            stream.polar_event(radius, degrees(value), False, amplitude(rng, False))
    stream.end()

    check_arcwrap(stream.words, expectations)
    return stream.words


def check_arcwrap(words, expectations):
    """Check that each single-arc zone ranks its arc first with the intended cut."""
    results = [model.decode_result(word) for word in model.run(words)]
    zones = []
    current = []
    for fields in results:
        current.append(fields)
        if fields["type"] == model.RESULT_SUMMARY:
            zones.append(current)
            current = []
    for zone, (cut, start, end) in zip(zones, expectations):
        assert zone[0]["kind"] == 1, "arc not ranked first"
        chain_a = next(item for item in zone if item["type"] == model.RESULT_CHAIN_A)
        chain_b = next(item for item in zone if item["type"] == model.RESULT_CHAIN_B)
        assert (chain_a["flag"], chain_b["start_raw"], chain_b["end_raw"]) == (cut, start, end)


def case_mincount0():
    rng = random.Random(10010)
    stream = Stream()
    centre = (10 * MM, 5 * MM)
    stream.config(min_count=0, rho_shift=6, radius_shift=7, origin=centre)
    stream.start(0x0A00)
    stream.defects(background(rng, centre, 10 * MM, 0, 12))
    stream.end()
    stream.start(0x0A01)
    stream.defects(background(rng, centre, 10 * MM, 4, 6))
    stream.end()
    stream.start(0x0A02)
    stream.defects(background(rng, centre, 10 * MM, 1, 3))
    stream.end()
    return stream.words


def case_reset_a():
    rng = random.Random(11011)
    stream = Stream()
    for zone_index, (cx, cy) in enumerate([(40, 40), (-60, 10), (15, -70)]):
        centre = (cx * MM, cy * MM)
        stream.config(min_count=4, rho_shift=7, radius_shift=7, origin=centre)
        stream.start(0x0B00 + zone_index)
        stream.defects(scratch_zone(rng, centre, half_size=14 * MM))
        stream.end()
    stream.config(min_count=9, rho_shift=8, radius_shift=5, origin=(5000, -3000))
    stream.start(0x0B03)
    stream.defects(scratch_zone(rng, (40 * MM, -24 * MM), half_size=14 * MM))
    stream.end()
    return stream.words


def case_reset_b():
    rng = random.Random(12012)
    stream = Stream()

    # Run the first zone on the reset configuration
    stream.start(0x0C00)
    stream.defects(scratch_zone(rng, (0, 0), half_size=11 * MM))
    stream.end()
    centre = (-45 * MM, -45 * MM)
    stream.config(min_count=4, rho_shift=7, radius_shift=7, origin=centre)
    stream.start(0x0C01)
    stream.defects(scratch_zone(rng, centre, half_size=14 * MM))
    stream.end()
    return stream.words


def case_reset_c():
    rng = random.Random(15015)
    stream = Stream()
    centre = (-20 * MM, 35 * MM)
    stream.config(min_count=2, rho_shift=6, radius_shift=7, origin=centre)
    for zone_index in range(3):
        stream.start(0x0F00 + zone_index)
        stream.defects(background(rng, centre, 40 * MM, 12, 4))
        stream.end()

    # Open one more zone and leave it, so that its scrub walk runs while the bench resets
    stream.start(0x0F03)
    return stream.words


def case_zone_rules():
    rng = random.Random(13013)
    stream = Stream()
    centre = (20 * MM, 20 * MM)
    outside = background(rng, centre, 10 * MM, 6, 6)

    # Send events before any zone
    stream.defects(outside)
    stream.end()
    stream.config(min_count=2, rho_shift=6, radius_shift=7, origin=centre)
    stream.start(0x0D00)
    stream.defects(scratch_line(rng, centre, 10 * MM, 10 * MM, 20, 6))

    # Start again inside the open zone
    stream.start(0x0DFF)
    stream.defects(background(rng, centre, 10 * MM, 8, 4))
    stream.end()

    # End with no open zone, then send events between zones
    stream.end()
    stream.end()
    stream.defects(outside)

    # Send an empty zone and a weak-only zone
    stream.start(0x0D01)
    stream.end()
    stream.start(0x0D02)
    stream.defects(background(rng, centre, 10 * MM, 0, 5))
    stream.end()
    stream.start(0x0D03)
    stream.start(0x0D04)
    stream.defects(scratch_line(rng, centre, 10 * MM, 8 * MM, 15, 5))
    stream.end()
    stream.defects(outside[:3])
    return stream.words


def check_ties(results):
    """Check that every zone ranks equal-count candidates."""
    counts = []
    for word in results:
        fields = model.decode_result(word)
        if fields["type"] == model.RESULT_CANDIDATE:
            counts.append(fields["count"])
        elif fields["type"] == model.RESULT_SUMMARY:
            assert len(set(counts)) < len(counts), f"zone {fields['tag']:04x} has no tie"
            counts = []


# File output

def write_case(name, words, expected=None):
    if expected is None:
        expected = model.run(words)
    for suffix, content in (("in", words), ("exp", expected)):
        if len(content) > MAX_WORDS:
            raise ValueError(f"{name}.{suffix}.hex holds {len(content)} words, over {MAX_WORDS}")
        (CASES_DIR / f"{name}.{suffix}.hex").write_text(model.format_words(content))
    return expected


def event_mix(words):
    events = [model.decode_event(word) for word in words if word >> 62 == model.TYPE_EVENT]
    strong = sum(event.strong for event in events)
    return strong, len(events) - strong


def summaries(expected):
    return sum(1 for word in expected if word >> 62 == model.RESULT_SUMMARY)


def main(argv):
    if len(argv) > 1:
        print("usage: gen_cases.py (rewrites every case in tests/cases)")
        return 0 if argv[1] in ("-h", "--help") else 2
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    builders = {
        "workload": case_workload,
        "random_a": lambda: case_random(1, 2000),
        "random_b": lambda: case_random(2, 2400),
        "hotbin": case_hotbin,
        "strong": case_strong,
        "rank_end": case_rank_end,
        "halves": case_halves,
        "drops": case_drops,
        "config": case_config,
        "epoch": case_epoch,
        "saturate": case_saturate,
        "arcwrap": case_arcwrap,
        "mincount0": case_mincount0,
        "reset_a": case_reset_a,
        "reset_b": case_reset_b,
        "reset_c": case_reset_c,
        "zone_rules": case_zone_rules,
    }
    cases = {}
    for name, builder in builders.items():
        cases[name] = builder()

    # Reorder one multiset of events: both orders must give one result
    order_a, order_b = case_order()
    expected = model.run(order_a)
    if model.run(order_b) != expected:
        raise AssertionError("order_a and order_b give different results")
    check_ties(expected)
    cases["order_a"] = order_a
    cases["order_b"] = order_b

    for name, words in cases.items():
        expected = write_case(name, words)
        strong, weak = event_mix(words)
        print(f"case {name:<10} {len(words):6d} words in {len(expected):6d} words out "
              f"{summaries(expected):3d} zones {strong:5d} strong {weak:5d} weak")
    print(f"wrote {2 * len(cases)} files to {CASES_DIR.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
