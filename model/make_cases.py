#!/usr/bin/env python3
import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

from block import BLOCK_BINS, Block, pack_bins
from channel import block_coefficients, block_view, compensation, jitter, new_generator, quantize, received_transform, tone_tap
from estimator import Estimator, pack_tone, tap_word
from fixedpoint import pack_complex

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FILES = ("jd_cfg.mem", "jd_tone.mem", "jd_in.mem", "jd_out.mem", "jd_taps.mem")

# JITTER AND DISPERSION CASE
SEED = 2024
BLOCKS = 40
DEPTH = 16
BIN_BASE = 132  # global bin 0 (f = 0) is block bin 12, the pilot block bin 20
INV_FT = 2048  # 1/8 in Q1.14
SMOOTH = 0
THRESH = 0x080000
CTRL = 0x3
PILOT_BIN = 8
TONE = 1000
COUPLING = 0.001j
AMPLITUDE = 128
SETTLE_CYCLES = 64


def jitter_case():
    coefficients = block_coefficients(compensation(), BIN_BASE)

    tone, lower, upper = tone_tap(TONE, PILOT_BIN, COUPLING, COUPLING)
    tone_data = pack_tone(quantize(tone), quantize(lower), quantize(upper))
    estimator = Estimator()
    for _ in range(SETTLE_CYCLES):
        tap_up, tap_lo = estimator.step(1, tone_data, est_enable=CTRL & 1, tap_enable=CTRL >> 1 & 1, mu=SMOOTH, thresh=THRESH)

    generator = new_generator(SEED)
    inputs = []
    for _ in range(BLOCKS):
        received = jitter(received_transform(generator, PILOT_BIN, TONE, AMPLITUDE), COUPLING, COUPLING)
        inputs.append(block_view(received, BIN_BASE))

    block = Block()
    block.configure(DEPTH, BIN_BASE, INV_FT)
    for index, code in enumerate(coefficients):
        block.write_coefficient(0, index, code)

    # Zero blocks after the last one push it out of the buffer, as the bench does.
    padding = ([(0, 0)] * BLOCK_BINS, (0, 0), (0, 0))
    outputs = []
    for fft_bins, edge_w_in, edge_e_in in inputs + [padding] * DEPTH:
        result = block.step(fft_bins, edge_w_in, edge_e_in, tap_up, tap_lo)
        if result is not None:
            outputs.append(result)

    return {
        "jd_cfg.mem": [f"{word:08x}" for word in [DEPTH, BIN_BASE, INV_FT, SMOOTH, THRESH, CTRL] + coefficients],
        "jd_tone.mem": [f"{tone_data:018x}"],
        "jd_in.mem": [f"{(pack_complex(east, 12) << 600) | (pack_complex(west, 12) << 576) | pack_bins(bins):0156x}" for bins, west, east in inputs],
        "jd_out.mem": [f"{pack_bins(result):0144x}" for result in outputs[:BLOCKS]],
        "jd_taps.mem": [f"{tap_word(tap_up):08x}", f"{tap_word(tap_lo):08x}"],
    }


def write_cases(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in jitter_case().items():
        (folder / name).write_text("".join(line + "\n" for line in lines))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the bench's vector files from the reference model.")
    parser.add_argument("--output", type=Path, default=CASE_FOLDER, help="folder to write (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare with --output")
    options = parser.parse_args(arguments)

    if not options.check:
        write_cases(options.output)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write_cases(fresh)
        stale = [name for name in CASE_FILES if not (options.output / name).is_file() or not filecmp.cmp(fresh / name, options.output / name, shallow=False)]
    for name in stale:
        print(f"{options.output / name}: differs from the model", file=sys.stderr)
    if stale:
        return 1
    print(f"{len(CASE_FILES)} vector files match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
