import os
import random

# Hold the BLAS threads to one, because the channel never calls BLAS and numpy would start one per core.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from block import BLOCK_BINS, COEF_BITS, DATA_BITS, TRANSFORM_BINS, bin_frequency
from fixedpoint import pack_complex, sat

# TRANSFORM SIZING
# A 144-point transform with a 73-tap filter processes 72 new samples a cycle
# (Benefit of Prime Factor FFTs in Fully Parallel 60 GBaud CDC Filters, section 2),
# which at 63 GBd and 8/7 samples per symbol (section 3 there) is a 1.0 GHz clock.
SYMBOL_RATE = 63e9
OVERSAMPLING = 8 / 7
SAMPLE_RATE = SYMBOL_RATE * OVERSAMPLING
BIN_SPACING = SAMPLE_RATE / TRANSFORM_BINS

# STANDARD FIBRE
FIBRE_LENGTH = 110e3
DISPERSION = 17e-6  # 17 ps/(nm km) in s/m^2
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0

FREQUENCIES = np.array([bin_frequency(index) for index in range(TRANSFORM_BINS)], dtype=float)


# DISPERSION

def dispersion_phase(length=FIBRE_LENGTH):
    frequency = FREQUENCIES * BIN_SPACING
    return np.pi * DISPERSION * WAVELENGTH**2 * length * frequency**2 / LIGHT_SPEED


def fibre_response(length=FIBRE_LENGTH):
    return np.exp(1j * dispersion_phase(length))


def compensation(length=FIBRE_LENGTH):
    return np.exp(-1j * dispersion_phase(length))


def coefficient_code(value):
    scale = 1 << (COEF_BITS - 2)
    real = sat(int(np.round(value.real * scale)), COEF_BITS)
    imag = sat(int(np.round(value.imag * scale)), COEF_BITS)
    return pack_complex((real, imag), COEF_BITS)


def block_coefficients(profile, bin_base):
    return [coefficient_code(profile[(bin_base + index) % TRANSFORM_BINS]) for index in range(BLOCK_BINS)]


# TRANSMITTED BINS

def qam_bins(generator, amplitude, guard=()):
    levels = (-3, -1, 1, 3)
    sent = np.array([complex(generator.choice(levels), generator.choice(levels)) for _ in range(TRANSFORM_BINS)])
    sent *= amplitude
    for index in guard:
        sent[index % TRANSFORM_BINS] = 0
    return sent


# SAMPLING-CLOCK JITTER
# Bin m leaks coupling_up * f(m) of itself into m+1 and coupling_lo * f(m) into m-1.

def jitter(received, coupling_up, coupling_lo):
    weighted = received * FREQUENCIES
    return received + coupling_up * np.roll(weighted, 1) + coupling_lo * np.roll(weighted, -1)


def tone_tap(tone, pilot_bin, coupling_up, coupling_lo):
    pilot_frequency = bin_frequency(pilot_bin)
    return tone, coupling_lo * pilot_frequency * tone, coupling_up * pilot_frequency * tone


# RECEIVED TRANSFORM
# The pilot replaces the data in its bin and both neighbours stay empty, so the pilot is
# received as exactly the tone that the tone tap reports.

def received_transform(generator, pilot_bin, tone, amplitude, length=FIBRE_LENGTH):
    sent = qam_bins(generator, amplitude, guard=(pilot_bin - 1, pilot_bin, pilot_bin + 1))
    received = sent * fibre_response(length)
    received[pilot_bin] = tone
    return received


def quantize(value):
    return (sat(int(np.round(value.real)), DATA_BITS), sat(int(np.round(value.imag)), DATA_BITS))


def block_view(transform, bin_base):
    bins = [quantize(transform[(bin_base + index) % TRANSFORM_BINS]) for index in range(BLOCK_BINS)]
    edge_w_in = quantize(transform[(bin_base - 1) % TRANSFORM_BINS])
    edge_e_in = quantize(transform[(bin_base + BLOCK_BINS) % TRANSFORM_BINS])
    return bins, edge_w_in, edge_e_in


def new_generator(seed):
    return random.Random(seed)
