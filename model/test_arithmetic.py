import random

import pytest

from .sic_model import (COUNT_LIMIT, Classifier, accept_at_head, accept_on_arrival, basis,
                        blend, coefficient_change, headroom, histogram_bin, kernel,
                        normalised_reciprocal, p_identity,
                        pack, pack_message, pack_table_entry, power_class, regressor,
                        rls_update, round_shift, sat, subtract, swap, tap_delay, tap_order,
                        unpack, update_schedule, usat)
from .sic_signal import ofdm


# number formats

def test_round_halves_go_up():
    assert round_shift(1, 1) == 1
    assert round_shift(-1, 1) == 0
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -1
    assert round_shift(16383, 15) == 0
    assert round_shift(16384, 15) == 1
    assert round_shift(-16384, 15) == 0
    assert round_shift(-16385, 15) == -1


def test_saturation_edges():
    assert sat(32767, 16) == 32767
    assert sat(32768, 16) == 32767
    assert sat(-32768, 16) == -32768
    assert sat(-32769, 16) == -32768
    assert sat(1 << 40, 32) == (1 << 31) - 1
    assert usat(-1, 16) == 0
    assert usat(65535, 16) == 65535
    assert usat(65536, 16) == 65535


def test_bus_words():
    assert pack((-1, 2)) == 0xFFFF0002
    assert unpack(0x80007FFF) == (-32768, 32767)
    assert pack_message(0x1234, 5, 576) == 0x12345240
    assert pack_table_entry(3, 4, 256) == 0x01000403


# basis generator

def test_basis_full_scale_clamps_p16():
    b1, b3, b5, p16 = basis((-32768, -32768))
    assert p16 == 65535
    assert b1 == (-32768, -32768)
    assert b3 == (-32768, -32768)
    assert b5 == (-32768, -32768)


def test_basis_positive_full_scale():
    # p = 32767^2 = 32766 * 2^15 + 1
    assert basis((32767, 0)) == ((32767, 0), (32765, 0), (32763, 0), 32766)
    assert basis((32767, 32767))[3] == 65532


def test_basis_halves_round_up():
    # p16 = 8193 and q16 = 2049, so xi * p16 and xi * q16 land on exact halves
    assert basis((16384, 182)) == ((16384, 182), (4097, 46), (1025, 11), 8193)
    assert basis((-16384, 182)) == ((-16384, 182), (-4096, 46), (-1024, 11), 8193)


# kernel

def test_tap_map():
    assert [tap_order(t) for t in range(6)] == [1, 3, 5, 1, 3, 5]
    assert [tap_delay(t) for t in range(12)] == [0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3]
    assert tap_delay(15) == 5


def test_regressor_uses_newest_sample_of_pair():
    terms = [basis((1000 * (n + 1), -500 * n)) for n in range(8)]
    vector = regressor(terms, 2, 12)
    assert vector[0] == terms[5][0]
    assert vector[4] == terms[4][1]
    assert vector[8] == terms[3][2]
    assert vector[9] == terms[2][0]


def test_regressor_zero_before_restart():
    terms = [basis((20000, 20000)) for _ in range(4)]
    vector = regressor(terms, 0, 12)
    assert vector[:6] == [terms[1][0], terms[1][1], terms[1][2], terms[0][0], terms[0][1], terms[0][2]]
    assert vector[6:] == [(0, 0)] * 6


def test_kernel_rounding_and_saturation():
    assert kernel([(16384, 0)], [(1, 0)]) == (1, 0)
    assert kernel([(16384, 0)], [(-1, 0)]) == (0, 0)
    assert kernel([(0, 16384)], [(0, 1)]) == (0, 0)
    assert kernel([(0, 16384)], [(1, 0)]) == (0, 1)
    assert kernel([(-32768, 0)], [(-32768, 0)]) == (32767, 0)
    assert kernel([(-32768, 0)] * 16, [(32767, -32768)] * 16) == (-32768, 32767)


def test_subtraction_saturates():
    assert subtract((32767, -32768), (-1, 1)) == (32767, -32768)
    assert subtract((-32768, 0), (32767, 0)) == (-32768, 0)
    assert subtract((100, -100), (30, -40)) == (70, -60)


# classifier

def test_histogram_bins():
    assert histogram_bin(0) == 0
    assert histogram_bin(127) == 0
    assert histogram_bin(128) == 1
    assert histogram_bin(511) == 1
    assert histogram_bin(512) == 2
    assert histogram_bin(28799) == 14
    assert histogram_bin(28800) == 15
    assert histogram_bin(65535) == 15


def test_power_class():
    thresholds = (0x400, 0x1000, 0x4000)
    assert power_class(0x3FF, thresholds) == 0
    assert power_class(0x400, thresholds) == 1
    assert power_class(0xFFF, thresholds) == 1
    assert power_class(0x1000, thresholds) == 2
    assert power_class(0x4000, thresholds) == 3
    assert power_class(0xFFFF, thresholds) == 3


def test_mean_is_floor():
    classifier = Classifier((0x400, 0x1000, 0x4000))
    assert classifier.current_class == 0
    assert classifier.latch(0).mean == 0
    for p16 in (1, 2, 0x400, 0x400):
        classifier.add(p16)
    stats = classifier.latch(10)
    assert (stats.total, stats.count, stats.peak, stats.mean) == (2051, 4, 0x400, 512)
    assert stats.histogram[0] == 2 and stats.histogram[2] == 2
    assert stats.power_class == 0


def test_counters_saturate():
    classifier = Classifier((0, 0, 0))
    for _ in range(COUNT_LIMIT + 1):
        classifier.add(200)
    classifier.add(65535)
    classifier.add(65535)
    stats = classifier.latch(0)
    assert stats.count == 65535
    assert stats.total == 200 * 65535
    assert stats.mean == 200
    assert stats.peak == 65535
    assert stats.histogram[1] == 65535
    assert stats.histogram[15] == 2


# blender and swap

def test_blend_end_weights():
    a = [(1000, -2000), (32767, -32768)]
    b = [(-5, 7), (-32768, 32767)]
    assert blend(a, b, 256) == a
    assert blend(a, b, 0) == b


def test_blend_rounding_and_range():
    assert blend([(1, -1)], [(0, 0)], 128) == [(1, 0)]
    assert blend([(32767, -32768)], [(-32768, 32767)], 255) == [(32511, -32512)]


def test_swap_adds_correction_with_saturation():
    assert swap([(32767, -32768), (100, -100)], [(1, -1), (-50, 50)]) == [(32767, -32768), (50, -50)]


# scheduler acceptance

def test_acceptance_lead_range():
    assert accept_on_arrival(64, 0)
    assert not accept_on_arrival(63, 0)
    assert accept_on_arrival(0x7FFF, 0)
    assert not accept_on_arrival(0x8000, 0)
    assert not accept_on_arrival(0, 0)


def test_acceptance_wraps_at_2_16():
    assert accept_on_arrival(0x0030, 0xFFF0)
    assert not accept_on_arrival(0x002F, 0xFFF0)
    assert not accept_on_arrival(0xFFEF, 0xFFF0)
    assert accept_at_head(0x0010, 0xFFD0)
    assert not accept_at_head(0x0010, 0xFFD1)


def test_acceptance_against_last_queued():
    assert not accept_on_arrival(163, 0, last=100)
    assert accept_on_arrival(164, 0, last=100)
    assert not accept_on_arrival(100, 0, last=100)
    assert accept_on_arrival(0x0020, 0xFF00, last=0xFFE0)
    assert not accept_on_arrival(0x001F, 0xFF00, last=0xFFE0)


# rls engine

def test_update_schedule():
    assert update_schedule(1000, 576, 12) == [1016, 1176, 1336]
    assert update_schedule(1000, 496, 12) == [1016, 1176, 1336]
    assert update_schedule(1000, 495, 12) == [1016, 1176]
    assert update_schedule(1000, 144, 12) == []
    assert update_schedule(0, 576, 8) == [16, 112, 208, 304, 400]
    assert update_schedule(0, 576, 16) == [16, 272]


def test_rls_update_by_hand():
    # P = 1.0, u = 0.5, L = 6: den = 1.234375 = 79 * 2^18
    step = rls_update([[(1 << 24, 0)]], [(16384, 0)], 6, 1 << 24)
    assert step.g == [(1 << 23, 0)]
    assert step.den == 20709376
    assert step.shift == 15
    assert step.reciprocal == (1 << 23) // 79
    assert step.gain == [(64 * 106184, 0)]
    assert step.z == 7
    assert step.v == [(65536, 0)]
    assert step.p == [[(13432420, 0)]]
    assert coefficient_change(step.gain, (1000, -2000)) == [(405, -810)]


def test_rls_update_complex_conjugates():
    step = rls_update([[(1 << 24, 0)]], [(0, 16384)], 6, 1 << 24)
    assert step.g == [(0, 1 << 23)]
    assert step.gain == [(0, 6795776)]
    assert step.p == [[(13432420, 0)]]
    assert coefficient_change(step.gain, (1000, -2000)) == [(-810, -405)]


def test_den_clamp_and_reciprocal_maximum():
    step = rls_update([[(-(1 << 31), 0)]], [(32767, 0)], 6, 1 << 28)
    assert step.den == 1 << 20
    assert step.shift == 19
    assert step.reciprocal == (1 << 17) - 1
    assert step.gain == [(-(1 << 31), 0)]


def test_den_of_zero_regressor():
    step = rls_update(p_identity(12, 1 << 28), [(0, 0)] * 12, 3, 1 << 28)
    assert step.den == (1 << 24) - (1 << 21)
    assert step.z == 14
    assert step.gain == [(0, 0)] * 12
    assert step.p[0][0] == (1 << 28, 0)
    assert step.p[0][1] == (0, 0)


def restoring_reciprocal(divisor):
    remainder = 1 << 56
    quotient = 0
    for bit in range(16, -1, -1):
        trial = divisor << bit
        if remainder >= trial:
            remainder -= trial
            quotient |= 1 << bit
    return quotient


@pytest.mark.parametrize("den, shift, reciprocal", [
    (1 << 20, 19, (1 << 17) - 1),
    ((1 << 21) - 1, 19, 65536),
    (1 << 24, 15, (1 << 17) - 1),
    (3 << 23, 15, 87381),
    ((1 << 40) - 1, 0, 65536),
    (123456789, 13, 71248),
])
def test_reciprocal_extremes(den, shift, reciprocal):
    assert normalised_reciprocal(den) == (shift, reciprocal)
    assert restoring_reciprocal(den << shift) == reciprocal


def test_block_shift_edges():
    assert headroom((1 << 31) - 1) == 0
    assert headroom(-(1 << 31)) == 0
    assert headroom(1 << 16) == 14
    assert headroom(-(1 << 17)) == 14
    assert headroom(-(1 << 17) - 1) == 13
    assert headroom(0) == 31


def test_z_zero_and_v_saturation():
    # g saturates at 2^31 - 1, which needs z = 0 and rounds up past 18 bits
    full = ((1 << 31) - 1, 0)
    step = rls_update([[full, full], [full, full]], [(32767, 32767)] * 2, 6, 1 << 28)
    assert step.g[0] == ((1 << 31) - 1, (1 << 31) - 1)
    assert step.z == 0
    assert step.v[0] == ((1 << 17) - 1, (1 << 17) - 1)
    step = rls_update([[full]], [(-32768, 0)], 6, 1 << 28)
    assert step.g == [(-(1 << 31) + 1, 0)]
    assert step.z == 0
    assert step.v == [(-(1 << 17), 0)]


def test_z_fourteen():
    step = rls_update([[(1 << 24, 0)]], [(4, 0)], 6, 1 << 28)
    assert step.g == [(2048, 0)]
    assert step.z == 14
    assert step.v == [(2048, 0)]
    step = rls_update([[(1 << 24, 0)]], [(256, 0)], 6, 1 << 28)
    assert step.g == [(1 << 17, 0)]
    assert step.z == 13


def test_p_stays_hermitian_within_rounding():
    taps, shift = 12, 6
    generator = random.Random(5)
    tx = ofdm(12000, 8000.0, 11)
    terms = [basis(x) for x in tx]
    p = p_identity(taps, 1 << 28)
    bound = 0.0
    for update in range(120):
        vector = regressor(terms, generator.randrange(8, 5900), taps)
        step = rls_update(p, vector, shift, 1 << 28)
        p = step.p
        assert max(abs(c) for row in p for entry in row for c in entry) < (1 << 31) - 1

        # rounding of k and v, of T, then of the leak
        spread = max(abs(gi) + abs(gq) for gi, gq in step.g)
        scale = step.reciprocal * 2.0 ** (step.shift - 32) + 2.0 ** (step.z - 14)
        bound = (bound + (scale * spread + 1) / 2 ** (10 + step.z) + 1) * (1 + 2.0 ** -shift) + 1
        error = max(max(abs(p[i][j][0] - p[j][i][0]), abs(p[i][j][1] + p[j][i][1]))
                    for i in range(taps) for j in range(taps))
        assert error <= bound
    assert bound < 0.01 * max(p[i][i][0] for i in range(taps))


@pytest.mark.parametrize("shift, rms", [(6, 8000.0), (6, 16000.0), (3, 8000.0)])
def test_p_stays_bounded_over_long_run(shift, rms):
    taps, p_init = 12, 1 << 28
    tx = ofdm(2 * 1500 * 50 + 100, rms, 7)
    terms = [basis(x) for x in tx]
    p = p_identity(taps, p_init)
    for update in range(1500):
        step = rls_update(p, regressor(terms, 10 + update * 50, taps), shift, p_init)
        assert (1 << 20) < step.den
        p = step.p
    assert max(abs(c) for row in p for entry in row for c in entry) < (1 << 31) - 1
    assert max(p[i][i][0] for i in range(taps)) <= p_init
