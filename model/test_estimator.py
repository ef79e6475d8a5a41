import random

from estimator import (
    RECIPROCAL_BASE,
    Estimator,
    coupling_estimate,
    leading_zeros,
    normalize,
    pack_tone,
    reciprocal,
    split_tone,
    tone_energy,
)


def test_reciprocal_table_ends():
    assert len(RECIPROCAL_BASE) == 65
    assert RECIPROCAL_BASE[0] == 65536
    assert RECIPROCAL_BASE[64] == 32768


def test_reciprocal_accuracy():
    worst = 0.0
    for mantissa in range(1 << 23, 1 << 24, 61):
        exact = 2**39 / mantissa
        worst = max(worst, abs(reciprocal(mantissa) - exact) / exact)
    assert worst < 2**-12


def test_normalization():
    assert leading_zeros(0) == 24
    assert leading_zeros(1) == 23
    assert leading_zeros((1 << 24) - 1) == 0
    assert leading_zeros(1000000) == 4
    assert normalize(1000000, 4) == 16000000


def test_tone_packing():
    tone_data = pack_tone((1000, -3), (-2048, 2047), (0, 8))
    assert split_tone(tone_data) == ((1000, -3), (-2048, 2047), (0, 8))


# PILOT AT BIN 8

def test_tone_at_bin_8():
    tone = (1000, 0)
    sideband = (0, 8)
    assert tone_energy(tone) == 1000000
    assert coupling_estimate(sideband, tone) == (0, -524)


def test_estimate_against_division():
    generator = random.Random(7)
    checked = 0
    while checked < 3000:
        tone = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        sideband = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        energy = tone_energy(tone)
        if energy == 0:
            continue
        exact = -complex(*sideband) * complex(*tone).conjugate() / energy * 65536
        if max(abs(exact.real), abs(exact.imag)) > 32000:
            continue
        estimate = coupling_estimate(sideband, tone)
        bound = 1 + abs(exact) * 2**-12
        assert abs(estimate[0] - exact.real) <= bound
        assert abs(estimate[1] - exact.imag) <= bound
        checked += 1


def test_estimate_saturates_at_both_rails():
    assert coupling_estimate((-2048, 0), (1, 0)) == (32767, 0)
    assert coupling_estimate((2047, 0), (1, 0)) == (-32768, 0)
    assert coupling_estimate((0, 2047), (0, 1)) == (-32768, 0)


def test_zero_tone_gives_zero():
    assert coupling_estimate((100, -100), (0, 0)) == (0, 0)


# UPDATE CONDITIONS

def test_update_conditions():
    tone_data = pack_tone((1000, 0), (0, 8), (0, 8))
    quiet = pack_tone((31, 0), (0, 8), (0, 8))

    estimator = Estimator()
    assert estimator.step(1, tone_data, mu=0) == ((0, -524), (0, -524))
    assert estimator.step(1, tone_data, mu=0, tap_enable=0) == ((0, 0), (0, 0))
    assert estimator.taps() == ((0, -524), (0, -524))

    for held in (dict(tone_valid=0, tone_data=tone_data), dict(tone_valid=1, tone_data=quiet)):
        estimator = Estimator()
        assert estimator.step(mu=0, **held) == ((0, 0), (0, 0))

    estimator = Estimator()
    assert estimator.step(1, tone_data, mu=0, est_enable=0) == ((0, 0), (0, 0))

    estimator = Estimator()
    assert estimator.step(1, quiet, mu=0, thresh=962) == ((0, 0), (0, 0))
    estimate = coupling_estimate((0, 8), (31, 0))
    assert estimator.step(1, quiet, mu=0, thresh=961) == (estimate, estimate)
