import math

import numpy as np
import pytest

from block import BLOCK_BINS, TRANSFORM_BINS, Block, coupling_tap, static_factor, unpack_coefficient
from channel import (
    FIBRE_LENGTH,
    block_coefficients,
    block_view,
    compensation,
    dispersion_phase,
    fibre_response,
    jitter,
    new_generator,
    quantize,
    received_transform,
    tone_tap,
)
from estimator import Estimator, pack_tone

PILOT_BIN = 8
TONE = 1000
COUPLING = 0.001j
INV_FT = 2048  # 1/8 in Q1.14
BIN_BASE = 132  # block bin 12 is global bin 0 (f = 0), block bin 20 the pilot
AMPLITUDE = 128
TRANSFORMS = 8


def estimated_taps():
    tone, lower, upper = tone_tap(TONE, PILOT_BIN, COUPLING, COUPLING)
    return Estimator().step(1, pack_tone(quantize(tone), quantize(lower), quantize(upper)), mu=0)


def equalizer(bin_base, length):
    block = Block()
    block.configure(16, bin_base, INV_FT)
    for index, code in enumerate(block_coefficients(compensation(length), bin_base)):
        block.write_coefficient(0, index, code)
    return block


def difference(output, reference):
    return np.array([complex(a[0] - b[0], a[1] - b[1]) for a, b in zip(output, reference)])


def power_db(values):
    return 10 * math.log10(max(float(np.sum(np.abs(values) ** 2)), 1e-12))


def largest_part(values):
    return max(max(abs(value.real), abs(value.imag)) for value in values)


def correction_without_coefficient(block, bins, edge_w_in, edge_e_in, tap_up, tap_lo):
    # Neighbour terms added outside H (y = H*x + c_lo*x_lo + c_hi*x_hi), in floating point.
    neighbours = [edge_w_in] + list(bins) + [edge_e_in]
    result = []
    for index in range(BLOCK_BINS):
        partition = block.partitions[index // 3]
        global_bin = partition.bin_base + index % 3
        coefficient = complex(*unpack_coefficient(partition.coefficients[0][index % 3])) / 64
        tap_from_lo = complex(*coupling_tap(static_factor(global_bin - 1, INV_FT), tap_up)) / 16384
        tap_from_hi = complex(*coupling_tap(static_factor(global_bin + 1, INV_FT), tap_lo)) / 16384
        total = coefficient * complex(*neighbours[index + 1])
        total += tap_from_lo * complex(*neighbours[index]) + tap_from_hi * complex(*neighbours[index + 2])
        result.append(total)
    return result


def run_case(length, bin_base=BIN_BASE):
    tap_up, tap_lo = estimated_taps()
    block = equalizer(bin_base, length)
    generator = new_generator(1)
    before, after, wrong, leakage = [], [], [], []
    for _ in range(TRANSFORMS):
        received = received_transform(generator, PILOT_BIN, TONE, AMPLITUDE, length)
        jittered = jitter(received, COUPLING, COUPLING)
        clean = block.equalize(*block_view(received, bin_base), (0, 0), (0, 0))
        view = block_view(jittered, bin_base)
        before.append(difference(block.equalize(*view, (0, 0), (0, 0)), clean))
        after.append(difference(block.equalize(*view, tap_up, tap_lo), clean))
        wrong.append(np.array(correction_without_coefficient(block, *view, tap_up, tap_lo)) - [complex(*value) for value in clean])
        leakage.append(np.array([(jittered - received)[(bin_base + index) % TRANSFORM_BINS] for index in range(BLOCK_BINS)]))
    return np.array(before), np.array(after), np.array(wrong), np.array(leakage)


# R1 JITTERED TONE WITHOUT DISPERSION

def test_taps_of_the_review_case():
    assert estimated_taps() == ((0, -524), (0, -524))


def test_r1_leakage_is_removed_in_every_bin():
    before, after, _, _ = run_case(0.0)

    # pilot sidebands at global bins 7 and 9 carry j8 each before correction
    assert np.all(np.abs(before[:, 19]) >= 4)
    assert np.all(np.abs(before[:, 21]) >= 4)

    # H = 1 makes the clean path exact, so only the two input roundings remain
    for bin_index in range(BLOCK_BINS):
        assert largest_part(after[:, bin_index]) <= 1, f"block bin {bin_index}"
    assert power_db(after) <= power_db(before) - 20
    assert np.mean(np.abs(after) ** 2) <= 1
    print(f"R1 leakage {power_db(before):.1f} dB, residual {power_db(after):.1f} dB, largest part {largest_part(after.ravel()):.0f} LSB")


# R2 THE SAME WITH 110 KM OF DISPERSION

def test_r2_leakage_is_removed_through_dispersion():
    before, after, wrong, leakage = run_case(FIBRE_LENGTH)
    coefficients = compensation(FIBRE_LENGTH)[[(BIN_BASE + index) % TRANSFORM_BINS for index in range(BLOCK_BINS)]]

    # H rotates the two input roundings, so up to 2 LSB a part is allowed
    for bin_index in range(BLOCK_BINS):
        assert largest_part(after[:, bin_index]) <= 2, f"block bin {bin_index}"
    assert power_db(after) <= power_db(before) - 10

    # Four roundings of 1/6 LSB^2 each set a floor of about 2/3 LSB^2 a bin.
    assert np.mean(np.abs(after) ** 2) <= 1

    # Without H the correction leaves (H - 1) times the leakage.
    expected = (coefficients - 1) * leakage
    assert np.all(np.abs(wrong - expected) <= 2.5)
    assert np.all(np.abs(wrong[:, 21]) >= 4)
    assert largest_part(wrong.ravel()) > 2
    print(
        f"R2 leakage {power_db(before):.1f} dB, residual {power_db(after):.1f} dB, "
        f"without H {power_db(wrong):.1f} dB, |H-1| at global bin 9 {abs(coefficients[21] - 1):.2f}"
    )


def test_r2_review_figures_at_bin_60():
    phase = dispersion_phase(FIBRE_LENGTH)[60] % (2 * math.pi)
    assert phase == pytest.approx(4.66, abs=0.03)
    assert abs(compensation(FIBRE_LENGTH)[60] - 1) == pytest.approx(1.45, abs=0.02)


def test_r2_single_bin_leaks_into_bin_60():
    tap_up, tap_lo = estimated_taps()
    bin_base = 48
    block = equalizer(bin_base, FIBRE_LENGTH)

    sent = np.zeros(TRANSFORM_BINS, dtype=complex)
    sent[59] = 1000
    received = sent * fibre_response(FIBRE_LENGTH)
    jittered = jitter(received, COUPLING, COUPLING)
    clean = block.equalize(*block_view(received, bin_base), (0, 0), (0, 0))
    view = block_view(jittered, bin_base)
    before = difference(block.equalize(*view, (0, 0), (0, 0)), clean)
    after = difference(block.equalize(*view, tap_up, tap_lo), clean)
    wrong = np.array(correction_without_coefficient(block, *view, tap_up, tap_lo)) - [complex(*value) for value in clean]

    assert abs(before[12]) == pytest.approx(59, abs=1.5)
    assert largest_part(after[[10, 12]]) <= 2
    ratio = abs(wrong[12]) / abs(before[12])
    assert ratio == pytest.approx(abs(compensation(FIBRE_LENGTH)[60] - 1), abs=0.05)

    # A correction of one neighbour a side leaves a second-order term in the source bin.
    second_order = -COUPLING * COUPLING * 59 * (58 + 60) * sent[59]
    assert abs(after[11] - second_order) <= 2
    print(f"R2 bin 60: leakage {abs(before[12]):.1f} LSB, residual {abs(after[12]):.1f} LSB, without H {abs(wrong[12]):.1f} LSB (ratio {ratio:.2f})")
