"""Crete-SLL reference model tests"""

import math
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import crete_sll_model as model  # noqa: E402

CASES = ["workload", "random_a", "random_b", "hotbin", "order_a", "order_b", "rank_end", "halves",
         "drops", "config", "epoch", "saturate", "arcwrap", "mincount0", "reset_a",
         "reset_b", "reset_c", "zone_rules"]


def zone(events, tag=0x1234, **config):
    """Wrap event words in a configuration word, a zone start and a zone end."""
    return ([model.config_word(**config), model.zone_start_word(tag)] + events
            + [model.zone_end_word()])


def weak(radius, angle, amp=10):
    return model.event_word(False, amp, angle, radius)


def strong(radius, angle, amp=200):
    return model.event_word(True, amp, angle, radius)


def summary(words):
    assert words[-1] >> 62 == model.RESULT_SUMMARY
    return model.decode_result(words[-1])


# CORDIC

def test_cordic_constants():
    assert model.ATAN[0] == 1 << 17
    assert model.ATAN[1] == 77376
    assert model.ATAN[15] == 5
    assert model.KINV == 39797


@pytest.mark.parametrize("angle, rotated, result", [
    (0x0000, (6, 1, 2), (1, 0)),
    (0x4000, (-1, 10, 2), (0, 2)),
    (0x8000, (-8, 3, 2), (-1, 0)),
    (0xC000, (-3, -6, 2), (0, -1)),
])
def test_cordic_unit_radius_traces(angle, rotated, result):
    assert model.cordic_rotate(1, angle) == rotated
    assert model.cordic(1, angle) == result


def test_cordic_round_half_up():
    assert model.cordic_output(1 << 17) == 19899
    assert model.cordic_output(-(1 << 17)) == -19898
    assert model.cordic_output(0) == 0


@pytest.mark.parametrize("angle", [0x0000, 0x0001, 0x2000, 0x3FFF, 0x4000, 0x4001, 0x7FFF,
                                   0x8000, 0xBFFF, 0xC000, 0xE000, 0xFFFF])
def test_cordic_quadrant_edges(angle):
    radius = 10000
    x, y = model.cordic(radius, angle)
    turn = angle / 65536 * 2 * math.pi
    assert abs(x - radius * math.cos(turn)) <= 2
    assert abs(y - radius * math.sin(turn)) <= 2


def test_cordic_axis_values():
    assert model.cordic(1000, 0x0000) == (1000, 0)
    assert model.cordic(18750, 0x0000)[0] == 18750


def test_cordic_clamp():
    _, y, _ = model.cordic_rotate(32767, 0x4000)
    assert (y * model.KINV + (1 << 17)) >> 18 == 32768
    assert model.cordic(32767, 0x4000) == (0, 32767)


def test_cordic_rejects_wide_radius():
    with pytest.raises(ValueError):
        model.cordic(1 << 15, 0)


# Theta table, rho and radius bins

def test_theta_table():
    cos_table, sin_table = model.theta_table()
    assert len(cos_table) == len(sin_table) == 60
    assert (cos_table[0], sin_table[0]) == (4096, 0)
    assert (cos_table[1], sin_table[1]) == (4090, 214)
    assert (cos_table[10], sin_table[10]) == (3547, 2048)
    assert (cos_table[20], sin_table[20]) == (2048, 3547)
    assert (cos_table[30], sin_table[30]) == (0, 4096)
    assert (cos_table[59], sin_table[59]) == (-4090, 214)
    assert all(-8192 <= value < 8192 for value in cos_table + sin_table)


@pytest.mark.parametrize("x, y, theta_index, origin, shift, expected", [
    (0, 0, 0, (0, 0), 6, 32),
    (63, 0, 0, (0, 0), 6, 32),
    (64, 0, 0, (0, 0), 6, 33),
    (-1, 0, 0, (0, 0), 6, 31),
    (-64, 0, 0, (0, 0), 6, 31),
    (-65, 0, 0, (0, 0), 6, 30),
    (2047, 0, 0, (0, 0), 6, 63),
    (2048, 0, 0, (0, 0), 6, 63),
    (-2048, 0, 0, (0, 0), 6, 0),
    (-2049, 0, 0, (0, 0), 6, 0),
    (1000, 0, 0, (0, 0), 6, 47),
    (0, 1000, 30, (0, 0), 6, 47),
    (0, 1000, 30, (0, 1000), 6, 32),
    (100, 100, 15, (0, 0), 3, 49),
    (32767, 32767, 15, (-32768, -32768), 3, 63),
    (-32768, -32768, 15, (32767, 32767), 3, 0),
])
def test_rho_bin(x, y, theta_index, origin, shift, expected):
    assert model.rho_bin(x, y, theta_index, origin[0], origin[1], shift) == expected


def test_rho_bin_floors_negative_rho():
    # Floor rho = -4090 + 214 = -3876 to -1 at shift 0
    assert model.rho_bin(-1, 1, 1, 0, 0, 0) == 31
    assert model.rho_bin(1, -1, 1, 0, 0, 0) == 32


@pytest.mark.parametrize("radius, shift, expected", [
    (0, 7, 0), (127, 7, 0), (128, 7, 1), (1000, 7, 7), (18750, 7, 146),
    (32767, 7, 255), (32767, 4, 255), (4095, 4, 255), (4096, 4, 255), (4080, 4, 255),
    (4079, 4, 254),
])
def test_radius_bin(radius, shift, expected):
    assert model.radius_bin(radius, shift) == expected


# Ranking

def test_ranking_ties_take_lower_bin():
    votes = {900: 5, 100: 5, 3841: 7, 50: 2, 200: 5}
    assert model.rank_candidates(votes, 1) == [(3841, 7), (100, 5), (200, 5), (900, 5), (50, 2)]
    assert model.rank_candidates(votes, 5) == [(3841, 7), (100, 5), (200, 5), (900, 5)]


def test_ranking_keeps_top_32_and_saturates():
    votes = {target: 3 for target in range(100, 140)}
    votes[3000] = 5000
    votes[10] = 4095
    ranked = model.rank_candidates(votes, 0)
    assert len(ranked) == 32
    assert ranked[:2] == [(10, 4095), (3000, 4095)]
    assert ranked[-1] == (129, 3)


def test_ranking_min_count_zero_needs_a_vote():
    assert model.rank_candidates({7: 0, 8: 1}, 0) == [(8, 1)]


# Linking

def test_arc_extent_two_cuts():
    def units(*angles):
        return [round(angle * 65536 / 360) & 0xFFFF for angle in angles]

    assert model.arc_extent(units(358, 359, 1, 2)) == (1, *units(358, 2))
    assert model.arc_extent(units(178, 179, 181, 182)) == (0, *units(178, 182))
    assert model.arc_extent(units(10, 100, 200, 300)) == (1, *units(200, 100))
    assert model.arc_extent([0x0000, 0x8000]) == (0, 0x0000, 0x8000)
    assert model.arc_extent([0xFFFF, 0x0000]) == (1, 0xFFFF, 0x0000)
    assert model.arc_extent([0x1234]) == (0, 0x1234, 0x1234)
    assert model.arc_extent([]) == (0, 0, 0)


def test_line_link_extent_on_y_axis():
    stored = [model.StoredEvent(1000, -50, 0, 7, 10),
              model.StoredEvent(970, 300, 0, 7, 20),
              model.StoredEvent(1100, 0, 0, 8, 40),
              model.StoredEvent(1023, 20, 0, 7, 30)]
    chain = model.link_candidate(model.line_bin(0, 47), stored, model.RESET_CONFIG)
    assert (chain.members, chain.amp_sum, chain.flag, chain.start, chain.end) == (3, 60, 1, -50, 300)


def test_line_link_extent_on_x_axis_and_empty():
    stored = [model.StoredEvent(-20, 1000, 0, 7, 5), model.StoredEvent(40, 1010, 0, 7, 6)]
    chain = model.link_candidate(model.line_bin(30, 47), stored, model.RESET_CONFIG)
    assert (chain.members, chain.amp_sum, chain.flag, chain.start, chain.end) == (2, 11, 0, -20, 40)
    chain = model.link_candidate(model.line_bin(30, 10), stored, model.RESET_CONFIG)
    assert (chain.members, chain.amp_sum, chain.flag, chain.start, chain.end) == (0, 0, 0, 0, 0)
    chain = model.link_candidate(model.line_bin(45, 10), stored, model.RESET_CONFIG)
    assert chain.flag == 0
    chain = model.link_candidate(model.line_bin(46, 10), stored, model.RESET_CONFIG)
    assert chain.flag == 1


def test_arc_link_uses_radius_bin():
    stored = [model.StoredEvent(0, 0, 0xFF00, 7, 10), model.StoredEvent(0, 0, 0x0100, 7, 20),
              model.StoredEvent(0, 0, 0x4000, 8, 40)]
    chain = model.link_candidate(model.arc_bin(7), stored, model.RESET_CONFIG)
    assert (chain.members, chain.amp_sum, chain.flag, chain.start, chain.end) == (2, 30, 1, 0xFF00, 0x0100)


# Result words

def test_single_strong_event_words():
    results = model.run(zone([strong(1000, 0)], tag=0x00AB))
    assert len(results) == 32 + 64 + 1
    assert results[0] == (47 << 44) | (1 << 32) | (0x00AB << 16)
    assert model.decode_result(results[31])["bin"] == 31 * 64 + model.rho_bin(
        1000, 0, 31, 0, 0, 6)
    assert results[32] == (1 << 62) | (47 << 44) | (1 << 16)
    assert results[33] == 2 << 62
    assert results[-1] == (3 << 62) | (0x00AB << 46) | (1 << 30)


def test_empty_zone_gives_summary_only():
    assert model.run(zone([], tag=0x1234)) == [(3 << 62) | (0x1234 << 46) | (1 << 2)]


def test_event_buffer_drop_boundary():
    events = [weak(1000, 0, amp=1) for _ in range(512)]
    full = model.run(zone(events))
    assert (summary(full)["stored"], summary(full)["dropped"], summary(full)["any_dropped"]) == (512, 0, 0)

    # Drop the 513th weak event: it is counted but never linked
    over = model.run(zone([strong(1000, 0)] + events + [weak(1000, 0, amp=255)] * 2))
    fields = summary(over)
    assert (fields["stored"], fields["dropped"], fields["any_dropped"]) == (512, 2, 1)
    chain_a = model.decode_result(over[32])
    assert (chain_a["bin"], chain_a["members"], chain_a["amp_sum"]) == (47, 512, 512)


def test_saturation_flag_at_4095_votes():
    below = model.run(zone([strong(500, 0x1000)] * 4094))
    assert summary(below)["saturated"] == 0
    assert model.decode_result(below[0])["count"] == 4094
    at = model.run(zone([strong(500, 0x1000)] * 4096))
    assert summary(at)["saturated"] == 1
    assert model.decode_result(at[0])["count"] == 4095
    assert summary(at)["strong"] == 4096


def test_counters_saturate():
    assert model.decode_result(model.summary_result(1, 70000, 512, 70000, 0, 0))["strong"] == 65535
    assert model.decode_result(model.summary_result(1, 0, 0, 70000, 0, 0))["dropped"] == 65535


# Zone rules and configuration

def test_zone_rules():
    words = [strong(1000, 0), model.zone_end_word(), model.zone_start_word(0x0001),
             model.zone_start_word(0x0002), model.zone_end_word(), model.zone_end_word(),
             weak(1000, 0)]
    results = model.run(words)
    assert results == [(3 << 62) | (0x0001 << 46) | (1 << 2)]


def test_reserved_bits_are_ignored():
    plain = zone([strong(1000, 0x1234), weak(1000, 0x1234)], min_count=1, origin_x=-5)
    noisy = [model.config_word(1, 6, 7, -5, 0, reserved=0x3FF),
             model.zone_start_word(0x1234, reserved=(1 << 46) - 1),
             model.event_word(True, 200, 0x1234, 1000, reserved=(1 << 22) - 1),
             model.event_word(False, 10, 0x1234, 1000, reserved=(1 << 22) - 1),
             model.zone_end_word(reserved=(1 << 62) - 1)]
    assert model.run(noisy) == model.run(plain)


def test_configuration_decode_and_reset_values():
    word = model.config_word(min_count=4095, rho_shift=9, radius_shift=4, origin_x=-2000,
                             origin_y=1999)
    assert model.decode_config(word) == model.ZoneConfig(4095, 9, 4, -2000, 1999)
    assert model.RESET_CONFIG == model.ZoneConfig(1, 6, 7, 0, 0)
    assert model.run([model.zone_start_word(5), strong(1000, 0), model.zone_end_word()])[0] \
        == (47 << 44) | (1 << 32) | (5 << 16)


def test_mid_zone_configuration_waits_for_next_zone():
    late = model.config_word(min_count=1, rho_shift=6, radius_shift=7, origin_x=1000)
    words = [model.zone_start_word(1), strong(1000, 0), late, model.zone_end_word(),
             model.zone_start_word(2), strong(1000, 0), model.zone_end_word()]
    results = model.run(words)
    assert model.decode_result(results[0])["bin"] == 47
    assert model.decode_result(results[97])["bin"] == 32


# Word checks and case files

def test_check_words_catches_a_wrong_expectation():
    words = model.run(zone([strong(1000, 0)]))
    model.check_words(words, list(words))
    with pytest.raises(AssertionError, match="result word 5"):
        model.check_words(words, words[:5] + [words[5] ^ (1 << 32)] + words[6:])
    with pytest.raises(AssertionError, match="expected 97 result words"):
        model.check_words(words, words[:-1])


def test_cli_reports_a_mismatch(tmp_path):
    words = zone([strong(1000, 0), weak(1000, 0)])
    expected = model.run(words)
    (tmp_path / "case.in.hex").write_text(model.format_words(words))
    (tmp_path / "good.exp.hex").write_text(model.format_words(expected))
    (tmp_path / "bad.exp.hex").write_text(model.format_words(expected[:-1] + [expected[-1] ^ 1]))
    script = ROOT / "model" / "crete_sll_model.py"

    good = subprocess.run([sys.executable, script, tmp_path / "case.in.hex",
                           tmp_path / "good.exp.hex"], capture_output=True, text=True)
    assert good.returncode == 0 and "MATCH" in good.stdout
    bad = subprocess.run([sys.executable, script, tmp_path / "case.in.hex",
                          tmp_path / "bad.exp.hex"], capture_output=True, text=True)
    assert bad.returncode == 1 and "MISMATCH" in bad.stdout
    printed = subprocess.run([sys.executable, script, tmp_path / "case.in.hex"],
                             capture_output=True, text=True, check=True)
    assert printed.stdout.split() == [f"{word:016x}" for word in expected]


def test_read_words_rejects_a_short_file(tmp_path):
    path = tmp_path / "short.hex"
    path.write_text(model.CASE_HEADER + "\n0000000000000003\n0000000000000000\n")
    with pytest.raises(ValueError, match="count 3"):
        model.read_words(path)


@pytest.mark.parametrize("name", CASES)
def test_case_file_matches_model(name):
    paths = [ROOT / "tests" / "cases" / f"{name}.{suffix}.hex" for suffix in ("in", "exp")]
    for path in paths:
        assert path.read_text().splitlines()[0] == model.CASE_HEADER
    words, expected = (model.read_words(path) for path in paths)
    assert 0 < len(words) <= 16383 and 0 < len(expected) <= 16383
    model.check_words(expected, model.run(words))
