#!/usr/bin/env python3
"""Crete-SLL reference model"""

import math
import sys
from dataclasses import dataclass, field

WORD_MASK = (1 << 64) - 1

TYPE_EVENT = 0
TYPE_CONFIG = 1
TYPE_ZONE_START = 2
TYPE_ZONE_END = 3

RESULT_CANDIDATE = 0
RESULT_CHAIN_A = 1
RESULT_CHAIN_B = 2
RESULT_SUMMARY = 3

CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 20
THETA_STEPS = 60
RHO_BINS = 64
RADIUS_BINS = 256
ARC_BASE = THETA_STEPS * RHO_BINS
COUNT_MAX = 4095
CANDIDATES = 32
EVENT_BUFFER_ENTRIES = 512
COUNTER_MAX = 65535


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# CORDIC constants
ATAN = tuple(round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20)
             for i in range(CORDIC_ITERATIONS))

KINV = round_half_away(2 ** 16 * math.prod(1 / math.sqrt(1 + 2.0 ** (-2 * i))
                                           for i in range(CORDIC_ITERATIONS)))


def _check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits signed")


def cordic_rotate(radius, angle):
    """Return the rotated (x, y, z) in 1/4 LSB and 2^-20 turn, before gain correction."""
    if not 0 <= radius < (1 << 15):
        raise ValueError(f"radius {radius} out of range")
    angle &= 0xFFFF

    # Pre-rotate by quadrant
    start = 4 * radius
    x, y = ((start, 0), (0, start), (-start, 0), (0, -start))[angle >> 14]
    z = (angle & 0x3FFF) << 4

    # Rotate towards zero residual angle
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        _check_width(x, CORDIC_WIDTH, "cordic x")
        _check_width(y, CORDIC_WIDTH, "cordic y")
    return x, y, z


def cordic_output(value):
    """Correct the gain of a rotated coordinate, round half up and clamp to 16 bits."""
    return clamp((value * KINV + (1 << 17)) >> 18, -32768, 32767)


def cordic(radius, angle):
    """Convert radius (8 um LSB) and angle (65536 per turn) to signed 16-bit X, Y."""
    x, y, _ = cordic_rotate(radius, angle)
    return cordic_output(x), cordic_output(y)


def theta_table():
    """Return (COS, SIN): 60 coefficients each, scaled by 4096, at i * 3 degrees."""
    cos_table = []
    sin_table = []
    for i in range(THETA_STEPS):
        theta = math.radians(3 * i)
        cos_table.append(round_half_away(4096 * math.cos(theta)))
        sin_table.append(round_half_away(4096 * math.sin(theta)))
    return tuple(cos_table), tuple(sin_table)


COS, SIN = theta_table()


def rho_bin(x, y, theta_index, origin_x, origin_y, rho_shift):
    dx = x - origin_x
    dy = y - origin_y
    rho = dx * COS[theta_index] + dy * SIN[theta_index]
    _check_width(rho, 32, "rho")
    return clamp((rho >> (12 + rho_shift)) + RHO_BINS // 2, 0, RHO_BINS - 1)


def radius_bin(radius, radius_shift):
    return min(radius >> radius_shift, RADIUS_BINS - 1)


def line_bin(theta_index, rho):
    return theta_index * RHO_BINS + rho


def arc_bin(radius_index):
    return ARC_BASE + radius_index


def line_axis(theta_index):
    """Return 1 (y) for near-vertical lines, else 0 (x)."""
    return 1 if theta_index < 15 or theta_index > 45 else 0


@dataclass(frozen=True)
class ZoneConfig:
    min_count: int = 1
    rho_shift: int = 6
    radius_shift: int = 7
    origin_x: int = 0
    origin_y: int = 0


RESET_CONFIG = ZoneConfig()


@dataclass(frozen=True)
class Event:
    strong: bool
    amplitude: int
    angle: int
    radius: int


@dataclass
class StoredEvent:
    x: int
    y: int
    angle: int
    radius_bin: int
    amplitude: int


@dataclass
class Chain:
    members: int = 0
    amp_sum: int = 0
    flag: int = 0
    start: int = 0
    end: int = 0


@dataclass
class Zone:
    tag: int
    config: ZoneConfig
    votes: dict = field(default_factory=dict)
    strong: int = 0
    stored: list = field(default_factory=list)
    dropped: int = 0


# Word encoding of the event stream

def event_word(strong, amplitude, angle, radius, reserved=0):
    """Build an event word; reserved sets bits 60:40 and 15 when nonzero."""
    word = (TYPE_EVENT << 62) | (int(bool(strong)) << 61)
    word |= (amplitude & 0xFF) << 32
    word |= (angle & 0xFFFF) << 16
    word |= radius & 0x7FFF
    if reserved:
        word |= ((reserved & 0x1FFFFF) << 40) | (((reserved >> 21) & 1) << 15)
    return word


def config_word(min_count=1, rho_shift=6, radius_shift=7, origin_x=0, origin_y=0, reserved=0):
    word = TYPE_CONFIG << 62
    word |= (min_count & 0xFFF) << 48
    word |= (rho_shift & 0xF) << 44
    word |= (radius_shift & 0xF) << 40
    word |= (origin_y & 0xFFFF) << 16
    word |= origin_x & 0xFFFF
    if reserved:
        word |= ((reserved & 0x3) << 60) | (((reserved >> 2) & 0xFF) << 32)
    return word


def zone_start_word(tag, reserved=0):
    return (TYPE_ZONE_START << 62) | ((reserved & ((1 << 46) - 1)) << 16) | (tag & 0xFFFF)


def zone_end_word(reserved=0):
    return (TYPE_ZONE_END << 62) | (reserved & ((1 << 62) - 1))


def decode_event(word):
    return Event(strong=bool((word >> 61) & 1),
                 amplitude=(word >> 32) & 0xFF,
                 angle=(word >> 16) & 0xFFFF,
                 radius=word & 0x7FFF)


def decode_config(word):
    return ZoneConfig(min_count=(word >> 48) & 0xFFF,
                      rho_shift=(word >> 44) & 0xF,
                      radius_shift=(word >> 40) & 0xF,
                      origin_x=to_signed(word, 16),
                      origin_y=to_signed(word >> 16, 16))


# Zone processing

def vote(zone, x, y, radius):
    config = zone.config
    for i in range(THETA_STEPS):
        target = line_bin(i, rho_bin(x, y, i, config.origin_x, config.origin_y, config.rho_shift))
        zone.votes[target] = zone.votes.get(target, 0) + 1
    target = arc_bin(radius_bin(radius, config.radius_shift))
    zone.votes[target] = zone.votes.get(target, 0) + 1


def accept_event(zone, event):
    x, y = cordic(event.radius, event.angle)
    if event.strong:
        zone.strong += 1
        vote(zone, x, y, event.radius)
    elif len(zone.stored) < EVENT_BUFFER_ENTRIES:
        zone.stored.append(StoredEvent(x, y, event.angle,
                                       radius_bin(event.radius, zone.config.radius_shift),
                                       event.amplitude))
    else:
        zone.dropped += 1


def rank_candidates(votes, min_count):
    """Return the ranked (bin, count) list: count desc, bin asc, at most 32 entries."""
    threshold = max(min_count, 1)
    qualified = [(target, min(COUNT_MAX, total)) for target, total in votes.items()]
    qualified = [entry for entry in qualified if entry[1] >= threshold]
    qualified.sort(key=lambda entry: (-entry[1], entry[0]))
    return qualified[:CANDIDATES]


def arc_extent(angles):
    """Return (cut, start, end) of a list of unsigned 16-bit angles."""
    if not angles:
        return 0, 0, 0
    span0 = max(angles) - min(angles)
    turned = [angle ^ 0x8000 for angle in angles]
    span1 = max(turned) - min(turned)
    if span1 < span0:
        return 1, min(turned) ^ 0x8000, max(turned) ^ 0x8000
    return 0, min(angles), max(angles)


def link_candidate(target, stored, config):
    chain = Chain()
    if target >= ARC_BASE:
        members = [event for event in stored if event.radius_bin == target - ARC_BASE]
        chain.flag, chain.start, chain.end = arc_extent([event.angle for event in members])
    else:
        theta_index = target >> 6
        rho = target & (RHO_BINS - 1)
        members = [event for event in stored
                   if rho_bin(event.x, event.y, theta_index, config.origin_x,
                              config.origin_y, config.rho_shift) == rho]
        chain.flag = line_axis(theta_index)
        if members:
            values = [event.y if chain.flag else event.x for event in members]
            chain.start, chain.end = min(values), max(values)
    chain.members = len(members)
    chain.amp_sum = sum(event.amplitude for event in members)
    return chain


def candidate_result(rank, target, count, tag):
    return ((RESULT_CANDIDATE << 62) | (rank << 57) | (int(target >= ARC_BASE) << 56)
            | (target << 44) | (count << 32) | ((tag & 0xFFFF) << 16))


def chain_results(rank, target, chain):
    kind = int(target >= ARC_BASE)
    word_a = ((RESULT_CHAIN_A << 62) | (rank << 57) | (kind << 56) | (target << 44)
              | (chain.members << 34) | (chain.amp_sum << 17) | (chain.flag << 16))
    word_b = ((RESULT_CHAIN_B << 62) | (rank << 57) | (kind << 56)
              | ((chain.end & 0xFFFF) << 16) | (chain.start & 0xFFFF))
    return word_a, word_b


def summary_result(tag, strong, stored, dropped, short_list, saturated):
    return ((RESULT_SUMMARY << 62) | ((tag & 0xFFFF) << 46)
            | (min(strong, COUNTER_MAX) << 30) | (stored << 20)
            | (min(dropped, COUNTER_MAX) << 4) | (int(short_list) << 2)
            | (int(dropped > 0) << 1) | int(saturated))


def zone_results(zone):
    candidates = rank_candidates(zone.votes, zone.config.min_count)
    words = [candidate_result(rank, target, count, zone.tag)
             for rank, (target, count) in enumerate(candidates)]
    for rank, (target, _) in enumerate(candidates):
        words.extend(chain_results(rank, target, link_candidate(target, zone.stored, zone.config)))
    saturated = any(total >= COUNT_MAX for total in zone.votes.values())
    words.append(summary_result(zone.tag, zone.strong, len(zone.stored), zone.dropped,
                                len(candidates) < CANDIDATES, saturated))
    return words


def run(words, config=RESET_CONFIG):
    """Process a transaction of event-stream words and return its result words."""
    results = []
    zone = None
    for word in words:
        if not 0 <= word <= WORD_MASK:
            raise ValueError(f"word {word:#x} is not 64 bits")
        kind = word >> 62
        if kind == TYPE_EVENT:
            if zone is not None:
                accept_event(zone, decode_event(word))
        elif kind == TYPE_CONFIG:
            config = decode_config(word)
        elif kind == TYPE_ZONE_START:
            if zone is None:
                zone = Zone(tag=word & 0xFFFF, config=config)
        elif zone is not None:
            results.extend(zone_results(zone))
            zone = None
    return results


# Result word decoding

def decode_result(word):
    kind = word >> 62
    fields = {"type": kind}
    if kind == RESULT_SUMMARY:
        fields.update(tag=(word >> 46) & 0xFFFF, strong=(word >> 30) & 0xFFFF,
                      stored=(word >> 20) & 0x3FF, dropped=(word >> 4) & 0xFFFF,
                      short_list=(word >> 2) & 1, any_dropped=(word >> 1) & 1,
                      saturated=word & 1)
        return fields
    fields.update(rank=(word >> 57) & 0x1F, kind=(word >> 56) & 1)
    if kind == RESULT_CANDIDATE:
        fields.update(bin=(word >> 44) & 0xFFF, count=(word >> 32) & 0xFFF,
                      tag=(word >> 16) & 0xFFFF)
    elif kind == RESULT_CHAIN_A:
        fields.update(bin=(word >> 44) & 0xFFF, members=(word >> 34) & 0x3FF,
                      amp_sum=(word >> 17) & 0x1FFFF, flag=(word >> 16) & 1)
    else:
        fields.update(end=to_signed(word >> 16, 16), start=to_signed(word, 16),
                      end_raw=(word >> 16) & 0xFFFF, start_raw=word & 0xFFFF)
    return fields


# Case files

CASE_HEADER = "// generated by tests/gen_cases.py, do not edit"


def read_words(path):
    """Read a case file: comment lines, then a word count, then that many words."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    if not values:
        raise ValueError(f"{path}: no word count")
    count, words = values[0], values[1:]
    if count != len(words):
        raise ValueError(f"{path}: count {count} but {len(words)} words")
    return words


def format_words(words):
    lines = [CASE_HEADER, f"{len(words):016x}"]
    lines.extend(f"{word:016x}" for word in words)
    return "\n".join(lines) + "\n"


def check_words(expected, actual):
    """Raise AssertionError at the first result word that differs."""
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            raise AssertionError(f"result word {index}: expected {want:016x} {decode_result(want)}, "
                                 f"got {got:016x} {decode_result(got)}")
    if len(expected) != len(actual):
        raise AssertionError(f"expected {len(expected)} result words, got {len(actual)}")


def main(argv):
    if len(argv) not in (2, 3):
        print("usage: crete_sll_model.py IN.hex [EXP.hex]", file=sys.stderr)
        return 2
    results = run(read_words(argv[1]))
    if len(argv) == 2:
        for word in results:
            print(f"{word:016x}")
        return 0

    # Compare with an expected file
    try:
        check_words(read_words(argv[2]), results)
    except AssertionError as error:
        print(f"MISMATCH {argv[2]}: {error}")
        return 1
    print(f"MATCH {argv[2]}: {len(results)} result words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
