"""Coding tools shared by the slice decoder and the encoder."""

MID = 512
MAX_VALUE = 1023
MAX_QP = 11
MAX_SIZE = 11
HISTORY_SIZE = 32

MODE_MEDIAN = 0
MODE_FLAT = 1
MODE_BLOCK = 2
MODE_HISTORY = 3

LUMA_THRESHOLD = 50
CHROMA_THRESHOLD = 34

# guard constants of the rate control
GUARD_RESERVE = 224
GUARD_BASE = 130
GUARD_PER_GROUP = 6


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def chroma_positions(group):
    if group % 2 == 0:
        first = 3 * group // 2
        return (first, first + 1)
    return ((3 * group + 1) // 2,)


def chroma_position_count(groups):
    return chroma_positions(groups - 1)[-1] + 1


def chroma_level(qp, offset):
    return min(MAX_QP, qp + offset)


def predicted_size(previous_size, previous_level, level):
    if level == MAX_QP:
        return 0
    return clamp(previous_size + previous_level - level, 0, MAX_SIZE)


def value_size(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def required_size(values):
    size = 0
    for value in values:
        size = max(size, value_size(value))
    return size


def quantize(error, level):
    if level == 0:
        return error
    half = 1 << (level - 1)
    magnitude = (abs(error) + half) >> level
    return -magnitude if error < 0 else magnitude


def block_offsets(vector):
    return vector + 3, (vector + 4) >> 1


class LineContext:
    """Reconstructed samples of the current line and the lines above it."""

    def __init__(self, params, chroma, above_luma, above_chroma):
        self.width = params.slice_width
        self.chroma_width = params.chroma_width
        self.groups = params.groups
        self.chroma = chroma
        self.above_luma = above_luma
        self.above_chroma = above_chroma
        self.luma = [0] * (3 * self.groups)
        positions = chroma_position_count(self.groups)
        self.cb = [0] * positions
        self.cr = [0] * positions

    def luma_neighbours(self, x0):
        """Return the left neighbour, c and the outer samples (b, d, e)."""
        above = self.above_luma
        if x0 > 0:
            left = self.luma[x0 - 1]
        elif above is not None:
            left = above[0]
        else:
            left = MID
        if above is None:
            return left, left, (left, left, left)
        last = self.width - 1
        c = above[max(x0 - 1, 0)]
        outer = (above[min(x0, last)], above[min(x0 + 1, last)], above[min(x0 + 2, last)])
        return left, c, outer

    def chroma_neighbours(self, k0, component):
        """Return the left neighbour, c and the outer samples (b, d)."""
        current = self.cb if component == 0 else self.cr
        above = None
        if self.above_chroma is not None:
            above = self.above_chroma[component]
        if k0 > 0:
            left = current[k0 - 1]
        elif above is not None:
            left = above[0]
        else:
            left = MID
        if above is None:
            return left, left, (left, left)
        last = self.chroma_width - 1
        c = above[clamp(k0 - 1, 0, last)]
        outer = (above[min(k0, last)], above[min(k0 + 1, last)])
        return left, c, outer


def median_samples(left, c, outer, count, level, residual_for):
    """Modified-median prediction of one unit.

    residual_for(index, prediction) returns the quantized residual of the
    sample, so the same walk serves the decoder and the encoder.
    """
    reconstructed = []
    residuals = []
    accumulated = 0
    low = min(left, outer[0])
    high = max(left, outer[0])
    for index in range(count):
        low = min(low, outer[index])
        high = max(high, outer[index])
        prediction = clamp(left + outer[index] - c + accumulated, low, high)
        residual = residual_for(index, prediction)
        dequantized = residual * (1 << level)
        reconstructed.append(clamp(prediction + dequantized, 0, MAX_VALUE))
        residuals.append(residual)
        accumulated += dequantized
    return residuals, reconstructed


def block_samples(current, positions, offset, level, residual_for):
    reconstructed = []
    residuals = []
    for index, position in enumerate(positions):
        source = position - offset
        prediction = current[source] if source >= 0 else MID
        residual = residual_for(index, prediction)
        reconstructed.append(clamp(prediction + residual * (1 << level), 0, MAX_VALUE))
        residuals.append(residual)
    return residuals, reconstructed


class ColorHistory:
    def __init__(self):
        self.entries = [(MID, MID, MID)] * HISTORY_SIZE

    def push_pixels(self, pixels):
        # pixels are (E0, E1, E2); E2 goes to the front
        self.entries = [pixels[2], pixels[1], pixels[0]] + self.entries[:HISTORY_SIZE - 3]

    def use_indices(self, indices):
        used = set(indices)
        front = [self.entries[indices[2]], self.entries[indices[1]], self.entries[indices[0]]]
        rest = [entry for index, entry in enumerate(self.entries) if index not in used]
        self.entries = (front + rest)[:HISTORY_SIZE]


class RateControl:
    def __init__(self, params):
        self.params = params
        self.fullness = 0
        self.used = 0
        self.qp = params.init_qp
        if self.guarded(0, params.groups - 1):
            self.qp = MAX_QP

    def guarded(self, used, remaining):
        budget = self.params.chunk_bits - GUARD_RESERVE - used
        return budget < GUARD_BASE + GUARD_PER_GROUP * remaining

    def update(self, group, bits, flat):
        params = self.params
        self.fullness = clamp(self.fullness + 16 * bits - 3 * params.bpp16, -32768, 32767)
        self.used += bits
        level_bits = self.fullness >> 4
        rate_range = 0
        for threshold in params.thresholds:
            if level_bits >= threshold:
                rate_range += 1
        qp = clamp(self.qp + params.step[rate_range],
                   params.min_qp[rate_range], params.max_qp[rate_range])
        if flat:
            qp = min(qp, params.flat_qp)
        if self.guarded(self.used, params.groups - group - 2):
            qp = MAX_QP
        self.qp = qp
        return qp
