from fixedpoint import pack_complex, rnd, sat, to_signed, unpack_complex

TONE_BITS = 12
TAP_BITS = 16
ENERGY_BITS = 24
STATE_BITS = 24
STATE_FRACTION = 7  # as many extra fraction bits as the largest mu

RECIPROCAL_BASE = [(2 * 2**22 // (64 + index) + 1) // 2 for index in range(65)]


# STAGE 1 TONE INPUT

def split_tone(tone_data):
    tone = unpack_complex(tone_data, TONE_BITS)
    lower = unpack_complex(tone_data >> 24, TONE_BITS)
    upper = unpack_complex(tone_data >> 48, TONE_BITS)
    return tone, lower, upper


def pack_tone(tone, lower, upper):
    return (pack_complex(upper, TONE_BITS) << 48) | (pack_complex(lower, TONE_BITS) << 24) | pack_complex(tone, TONE_BITS)


# STAGES 2 AND 3 PRODUCTS

def sideband_product(sideband, tone):
    real = sideband[0] * tone[0] + sideband[1] * tone[1]
    imag = sideband[1] * tone[0] - sideband[0] * tone[1]
    return real, imag


def tone_energy(tone):
    return tone[0] * tone[0] + tone[1] * tone[1]


# STAGE 4 NORMALIZATION

def leading_zeros(energy):
    return ENERGY_BITS - energy.bit_length()


def normalize(energy, zeros):
    return (energy << zeros) & ((1 << ENERGY_BITS) - 1)


# STAGES 5 AND 6 RECIPROCAL

def reciprocal(mantissa):
    index = (mantissa >> 17) & 0x3F
    fraction = (mantissa >> 9) & 0xFF
    step = RECIPROCAL_BASE[index] - RECIPROCAL_BASE[index + 1]
    return RECIPROCAL_BASE[index] - ((step * fraction + 128) >> 8)


# STAGES 7 AND 8 SCALE

def scale(product, inverse):
    return product[0] * inverse, product[1] * inverse


# STAGE 9 EXPONENT SHIFT

def exponent_shift(value, zeros):
    if zeros <= 22:
        return sat(rnd(-value, 23 - zeros), TAP_BITS)
    if zeros == 23:
        return sat(-value, TAP_BITS)
    return sat(-value << 1, TAP_BITS)


def coupling_estimate(sideband, tone):
    energy = tone_energy(tone)
    zeros = leading_zeros(energy)
    inverse = reciprocal(normalize(energy, zeros))
    scaled = scale(sideband_product(sideband, tone), inverse)
    return exponent_shift(scaled[0], zeros), exponent_shift(scaled[1], zeros)


# STAGE 10 SMOOTHER

def smoother_update(state, estimate, mu):
    step = ((estimate << STATE_FRACTION) - state) >> mu
    return to_signed(state + step, STATE_BITS)


# STAGE 11 BROADCAST

def broadcast(state, tap_enable):
    if not tap_enable:
        return 0
    return to_signed(rnd(state, STATE_FRACTION), TAP_BITS)


class Estimator:
    # One call a clk cycle, without the pipeline delay

    def __init__(self):
        self.reset()

    def reset(self):
        self.state_up = [0, 0]
        self.state_lo = [0, 0]

    def step(self, tone_valid, tone_data, est_enable=1, tap_enable=1, mu=4, thresh=0x400):
        tone, lower, upper = split_tone(tone_data)
        update = tone_valid and est_enable and tone_energy(tone) >= thresh
        if update:
            estimate_up = coupling_estimate(upper, tone)
            estimate_lo = coupling_estimate(lower, tone)
            for part in range(2):
                self.state_up[part] = smoother_update(self.state_up[part], estimate_up[part], mu)
                self.state_lo[part] = smoother_update(self.state_lo[part], estimate_lo[part], mu)
        return self.taps(tap_enable)

    def taps(self, tap_enable=1):
        tap_up = tuple(broadcast(part, tap_enable) for part in self.state_up)
        tap_lo = tuple(broadcast(part, tap_enable) for part in self.state_lo)
        return tap_up, tap_lo


def tap_word(tap):
    return pack_complex(tap, TAP_BITS)
