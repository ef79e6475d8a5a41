from fixedpoint import pack_complex, pack_words, rnd, sat, unpack_complex, unpack_words

TRANSFORM_BINS = 144
PARTITIONS = 8
BINS = 3
BLOCK_BINS = PARTITIONS * BINS
DATA_BITS = 12
COEF_BITS = 8
TAP_BITS = 16
SUM_BITS = 16
RING_ENTRIES = 128
DEPTH_MIN = 16
DEPTH_MAX = 128
LATENCY = 11  # edges from the acceptance of block k+D to block k at out_
COEF_ONE = 0x4000


# BIN FREQUENCY AND TAPS

def bin_frequency(bin_index):
    bin_index %= TRANSFORM_BINS
    return bin_index if bin_index < TRANSFORM_BINS // 2 else bin_index - TRANSFORM_BINS


def static_factor(bin_index, inv_ft):
    return sat(rnd(bin_frequency(bin_index) * inv_ft, 6), 16)


def coupling_tap(factor, tap):
    return tuple(sat(rnd(factor * part, 10), 16) for part in tap)


# EQUALIZER

def neighbour_product(tap, bin_value):
    real = tap[0] * bin_value[0] - tap[1] * bin_value[1]
    imag = tap[0] * bin_value[1] + tap[1] * bin_value[0]
    return real, imag


def neighbour_sum(bin_value, product_lo, product_hi):
    return tuple(sat(rnd((bin_value[part] << 14) + product_lo[part] + product_hi[part], 12), SUM_BITS) for part in range(2))


def coefficient_product(coefficient, total):
    real = coefficient[0] * total[0] - coefficient[1] * total[1]
    imag = coefficient[0] * total[1] + coefficient[1] * total[0]
    return real, imag


def output_rounding(product):
    return tuple(sat(rnd(part, 8), DATA_BITS) for part in product)


def equalize_bin(bin_value, bin_lo, bin_hi, tap_lo, tap_hi, coefficient):
    product_lo = neighbour_product(tap_lo, bin_lo)
    product_hi = neighbour_product(tap_hi, bin_hi)
    total = neighbour_sum(bin_value, product_lo, product_hi)
    return output_rounding(coefficient_product(coefficient, total))


# PACKING

def unpack_bins(packed, count):
    return [unpack_complex(word, DATA_BITS) for word in unpack_words(packed, 2 * DATA_BITS, count)]


def pack_bins(bins):
    return pack_words([pack_complex(value, DATA_BITS) for value in bins], 2 * DATA_BITS)


def unpack_coefficient(code):
    return unpack_complex(code, COEF_BITS)


# BUFFER

def parity(data):
    bits = 0
    for group in range(8):
        bits |= (bin((data >> (9 * group)) & 0x1FF).count("1") & 1) << group
    return bits


class AlignmentBuffer:
    def __init__(self):
        self.entries = [None] * RING_ENTRIES
        self.depth = DEPTH_MIN
        self.reset()

    def reset(self):
        self.write_pointer = 0
        self.fill = 0
        self.inject_armed = False
        self.parity_errors = 0

    def set_depth(self, depth):
        if not DEPTH_MIN <= depth <= DEPTH_MAX:
            raise ValueError(f"depth {depth} outside {DEPTH_MIN}..{DEPTH_MAX}")
        if depth != self.depth:
            self.fill = 0
        self.depth = depth

    def arm_inject(self):
        self.inject_armed = True

    def filled(self):
        return self.fill == self.depth

    def accept(self, data):
        # Read before write, so that at D = 128 the oldest entry leaves before the arriving block lands in it.
        leaving = None
        if self.fill == self.depth:
            entry = self.entries[(self.write_pointer - self.depth) % RING_ENTRIES]
            leaving = entry["data"]
            if parity(leaving) != entry["parity"]:
                self.parity_errors += 1
        else:
            self.fill += 1

        check = parity(data)
        if self.inject_armed:
            check ^= 1
            self.inject_armed = False
        self.entries[self.write_pointer] = {"data": data, "parity": check}
        self.write_pointer = (self.write_pointer + 1) % RING_ENTRIES
        return leaving


# PARTITION

class Partition:
    def __init__(self):
        self.buffer = AlignmentBuffer()
        self.coefficients = [[COEF_ONE] * BINS for _ in range(2)]
        self.bin_base = 0
        self.inv_ft = 0

    def configure(self, depth, bin_base, inv_ft):
        self.buffer.set_depth(depth)
        self.bin_base = bin_base
        self.inv_ft = inv_ft

    def write_coefficient(self, coef_set, bin_index, code):
        self.coefficients[coef_set][bin_index] = code

    def equalize(self, local, west_in, east_in, tap_up, tap_lo, coef_set):
        bins = [west_in] + list(local) + [east_in]
        factors = [static_factor(self.bin_base + offset, self.inv_ft) for offset in range(-1, BINS + 1)]
        result = []
        for index in range(BINS):
            tap_from_lo = coupling_tap(factors[index], tap_up)
            tap_from_hi = coupling_tap(factors[index + 2], tap_lo)
            coefficient = unpack_coefficient(self.coefficients[coef_set][index])
            result.append(equalize_bin(bins[index + 1], bins[index], bins[index + 2], tap_from_lo, tap_from_hi, coefficient))
        return result


# BLOCK OF EIGHT PARTITIONS

class Block:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.reset_fabric()

    def reset_fabric(self):
        self.active_set = 0
        self.swap_armed = False
        for partition in self.partitions:
            partition.coefficients = [[COEF_ONE] * BINS for _ in range(2)]
            partition.buffer.fill = 0
            partition.buffer.inject_armed = False
            partition.buffer.parity_errors = 0
        self.configure(DEPTH_MIN, 0, 0)
        self.edges = [None] * RING_ENTRIES

    def reset_dsp(self):
        for partition in self.partitions:
            partition.buffer.reset()

    def configure(self, depth, bin_base, inv_ft):
        if not 0 <= bin_base < TRANSFORM_BINS:
            raise ValueError(f"bin base {bin_base} outside 0..{TRANSFORM_BINS - 1}")
        for index, partition in enumerate(self.partitions):
            partition.configure(depth, (bin_base + BINS * index) % TRANSFORM_BINS, inv_ft)

    def write_coefficient(self, coef_set, bin_index, code):
        self.partitions[bin_index // BINS].write_coefficient(coef_set, bin_index % BINS, code)

    def arm_swap(self):
        self.swap_armed = True

    def accept(self, fft_bins, edge_w_in, edge_e_in, swap=False):
        if swap and self.swap_armed:
            self.active_set ^= 1
            self.swap_armed = False

        # The blocks of a ring hold one depth, so their edge bins of a transform leave with it. The model keeps them beside the entry.
        buffer = self.partitions[0].buffer
        slot = buffer.write_pointer
        leaving_edges = self.edges[(slot - buffer.depth) % RING_ENTRIES] if buffer.filled() else None
        self.edges[slot] = (edge_w_in, edge_e_in)

        leaving = []
        for index, partition in enumerate(self.partitions):
            local = pack_bins(fft_bins[BINS * index:BINS * (index + 1)])
            data = partition.buffer.accept(local)
            if data is not None:
                leaving.extend(unpack_bins(data, BINS))
        if not leaving:
            return None
        return leaving, leaving_edges[0], leaving_edges[1]

    def exchange(self, bins, edge_w_in, edge_e_in):
        neighbours = []
        for index in range(PARTITIONS):
            west_in = bins[BINS * index - 1] if index > 0 else edge_w_in
            east_in = bins[BINS * (index + 1)] if index < PARTITIONS - 1 else edge_e_in
            neighbours.append((west_in, east_in))
        return neighbours

    def equalize(self, bins, edge_w_in, edge_e_in, tap_up, tap_lo, coef_set=None):
        if coef_set is None:
            coef_set = self.active_set
        result = []
        for index, (west_in, east_in) in enumerate(self.exchange(bins, edge_w_in, edge_e_in)):
            local = bins[BINS * index:BINS * (index + 1)]
            result.extend(self.partitions[index].equalize(local, west_in, east_in, tap_up, tap_lo, coef_set))
        return result

    def step(self, fft_bins, edge_w_in, edge_e_in, tap_up, tap_lo, swap=False):
        leaving = self.accept(fft_bins, edge_w_in, edge_e_in, swap)
        if leaving is None:
            return None
        return self.equalize(*leaving, tap_up, tap_lo)

    def parity_errors(self):
        return [min(partition.buffer.parity_errors, 0xFFFF) for partition in self.partitions]
