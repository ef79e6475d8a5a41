import random

import pytest

from block import (
    BLOCK_BINS,
    COEF_ONE,
    Block,
    coupling_tap,
    equalize_bin,
    pack_bins,
    parity,
    static_factor,
    unpack_bins,
)
from fixedpoint import pack_complex

ZERO = (0, 0)


def random_bins(generator, count=BLOCK_BINS):
    return [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(count)]


def stream(block, blocks, tap_up=ZERO, tap_lo=ZERO, swaps=None):
    outputs = []
    for index, (bins, west, east) in enumerate(blocks):
        swap = swaps is not None and index in swaps
        result = block.step(bins, west, east, tap_up, tap_lo, swap)
        outputs.append(result)
    return outputs


def blocks_of(generator, count):
    return [(random_bins(generator), *random_bins(generator, 2)) for _ in range(count)]


# IDENTITY

@pytest.mark.parametrize("depth", [16, 37, 128])
def test_identity_with_unit_coefficients_and_zero_taps(depth):
    generator = random.Random(depth)
    block = Block()
    block.configure(depth, 132, 2048)
    blocks = blocks_of(generator, depth + 20)
    blocks[0][0][:4] = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)]
    outputs = stream(block, blocks)
    assert all(result is None for result in outputs[:depth])
    for index, result in enumerate(outputs[depth:]):
        assert result == blocks[index][0]


def test_packing_round_trip():
    bins = random_bins(random.Random(3))
    assert unpack_bins(pack_bins(bins), BLOCK_BINS) == bins
    assert pack_bins([(1, -1)]) == 0x001FFF


# SATURATION

def test_output_saturates_at_both_rails():
    coefficient = (127, 0)
    assert equalize_bin((2047, -2048), ZERO, ZERO, ZERO, ZERO, coefficient) == (2047, -2048)
    assert equalize_bin((-2048, 2047), ZERO, ZERO, ZERO, ZERO, (-128, 0)) == (2047, -2048)
    assert equalize_bin((1200, 0), ZERO, ZERO, ZERO, ZERO, (0, 127)) == (0, 2047)


def test_sum_saturates_at_both_rails():
    tap = coupling_tap(static_factor(71, 32767), (32767, 0))
    assert static_factor(71, 32767) == 32767
    assert tap == (32767, 0)
    eighth = (8, 0)
    assert equalize_bin((2047, 0), (2047, 0), (2047, 0), tap, tap, eighth) == (1024, 0)
    assert equalize_bin((-2048, 0), (-2048, 0), (-2048, 0), tap, tap, eighth) == (-1024, 0)
    assert equalize_bin((0, 100), (0, 100), (0, 100), tap, tap, eighth) == (0, 63)


def test_tap_saturates_at_both_rails():
    assert static_factor(-72, 32767) == -32768
    assert coupling_tap(-32768, (-32768, 32767)) == (32767, -32768)


def test_static_factor_of_every_bin():
    for bin_index in range(144):
        frequency = bin_index if bin_index < 72 else bin_index - 144
        assert static_factor(bin_index, 2048) == 32 * frequency


# BUFFER

def test_read_before_write_at_depth_128():
    generator = random.Random(11)
    block = Block()
    block.configure(128, 0, 0)
    blocks = blocks_of(generator, 300)
    outputs = stream(block, blocks)
    assert outputs[127] is None
    assert outputs[128] == blocks[0][0]
    assert outputs[299] == blocks[171][0]


def test_depth_change_refills():
    generator = random.Random(12)
    block = Block()
    block.configure(16, 0, 0)
    first = blocks_of(generator, 20)
    stream(block, first)
    block.configure(32, 0, 0)
    second = blocks_of(generator, 40)
    outputs = stream(block, second)
    assert all(result is None for result in outputs[:32])
    assert outputs[32] == second[0][0]


def test_dsp_reset_keeps_coefficients():
    block = Block()
    block.configure(20, 5, 100)
    block.write_coefficient(1, 7, 0x1234)
    block.reset_dsp()
    assert block.partitions[2].coefficients[1][1] == 0x1234
    assert block.partitions[0].buffer.depth == 20
    block.reset_fabric()
    assert block.partitions[2].coefficients[1][1] == COEF_ONE
    assert block.partitions[0].buffer.depth == 16


def test_parity_groups():
    assert parity(0) == 0
    assert parity(1 << 8) == 0x01
    assert parity(0x1FF << 63) == 0x80
    assert parity((1 << 72) - 1) == 0xFF


def test_parity_injection_counts_once_when_the_block_leaves():
    generator = random.Random(13)
    block = Block()
    block.configure(16, 0, 0)
    block.partitions[5].buffer.arm_inject()
    blocks = blocks_of(generator, 40)
    outputs = stream(block, blocks[:16])
    assert block.parity_errors() == [0] * 8
    outputs += stream(block, blocks[16:])
    assert block.parity_errors() == [0, 0, 0, 0, 0, 1, 0, 0]
    assert outputs[16] == blocks[0][0]


# SET SELECT

def test_swap_applies_to_the_leaving_block():
    generator = random.Random(14)
    block = Block()
    block.configure(16, 0, 0)
    for bin_index in range(BLOCK_BINS):
        block.write_coefficient(1, bin_index, pack_complex((-64, 0), 8))
    blocks = blocks_of(generator, 30)
    for bins, _, _ in blocks:
        bins[:] = [(max(-2047, real), max(-2047, imag)) for real, imag in bins]

    outputs = stream(block, blocks[:20], swaps={18})
    assert outputs[18] == blocks[2][0]
    block.arm_swap()
    outputs += stream(block, blocks[20:], swaps={2, 5})
    assert block.active_set == 1
    assert outputs[21] == blocks[5][0]
    assert outputs[22] == [(-real, -imag) for real, imag in blocks[6][0]]
    assert outputs[29] == [(-real, -imag) for real, imag in blocks[13][0]]
