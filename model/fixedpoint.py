def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(code, bits):
    code &= (1 << bits) - 1
    if code >> (bits - 1):
        return code - (1 << bits)
    return code


def to_code(value, bits):
    return value & ((1 << bits) - 1)


# COMPLEX WORDS {re, im}

def pack_complex(pair, bits):
    return (to_code(pair[0], bits) << bits) | to_code(pair[1], bits)


def unpack_complex(word, bits):
    return (to_signed(word >> bits, bits), to_signed(word, bits))


def pack_words(words, bits):
    packed = 0
    for index, word in enumerate(words):
        packed |= to_code(word, bits) << (bits * index)
    return packed


def unpack_words(packed, bits, count):
    mask = (1 << bits) - 1
    return [(packed >> (bits * index)) & mask for index in range(count)]
