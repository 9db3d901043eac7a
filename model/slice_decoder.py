"""Bit-exact model of the slice decoder (dsc_slice).

The model takes the item stream of one slice, as it crosses the chunk link,
and returns the pixels of the dec_ bus in output order together with every
slice_error event. It has no clocks. Each item is taken as read before the
next one arrives, and the RTL differs from this only for a flush, which also
discards the items still in its rate buffer.
"""

from dataclasses import dataclass, field

from coding import (
    CHROMA_THRESHOLD, LUMA_THRESHOLD, MAX_SIZE, MID,
    MODE_BLOCK, MODE_FLAT, MODE_HISTORY,
    ColorHistory, LineContext, RateControl,
    block_offsets, block_samples, chroma_level, chroma_positions,
    median_samples, predicted_size,
)
from params import PARAMETER_WORDS, ParameterSet

KIND_LINE = 0
KIND_FIRST_LINE = 1
KIND_PARAMETERS = 2
KIND_FLUSH = 3

PREFIX_LIMIT = 12


class Substream:
    def __init__(self):
        self.buffer = 0
        self.fullness = 0
        self.consumed = 0

    def append(self, word):
        self.buffer = (self.buffer << 32) | word
        self.fullness += 32

    def read(self, bits):
        if bits == 0:
            return 0
        assert bits <= self.fullness, "substream ran short"
        self.fullness -= bits
        value = self.buffer >> self.fullness
        self.buffer &= (1 << self.fullness) - 1
        self.consumed += bits
        return value

    def read_signed(self, bits):
        value = self.read(bits)
        if bits and value >> (bits - 1):
            value -= 1 << bits
        return value


@dataclass
class DecodedLine:
    luma: list
    cb: list
    cr: list
    modes: list = field(default_factory=list)
    qps: list = field(default_factory=list)
    coding_errors: int = 0
    words_requested: int = 0


class UnitState:
    def __init__(self, level):
        self.size = 0
        self.level = level


def decode_line(params, words, line, above_luma, above_chroma):
    """Decode one slice line from its chunk words.

    above_luma is the luma of the previous line and above_chroma the (Cb, Cr)
    of the previous chroma line, each None where that line does not exist.
    """
    chroma = params.is_chroma_line(line)
    context = LineContext(params, chroma, above_luma, above_chroma)
    history = ColorHistory()
    rate = RateControl(params)
    available = min(len(words), params.chunk_words)

    luma_stream = Substream()
    cb_stream = Substream()
    cr_stream = Substream()
    streams = [(luma_stream, LUMA_THRESHOLD)]
    if chroma:
        streams += [(cb_stream, CHROMA_THRESHOLD), (cr_stream, CHROMA_THRESHOLD)]
    requested = 0

    offset = params.chroma_qp_offset
    init_chroma_level = chroma_level(params.init_qp, offset)
    units = [UnitState(params.init_qp), UnitState(init_chroma_level), UnitState(init_chroma_level)]
    result = DecodedLine(luma=None, cb=None, cr=None)

    def read_unit(stream, component, count, level):
        state = units[component]
        predicted = predicted_size(state.size, state.level, level)
        ones = 0
        while ones < PREFIX_LIMIT and stream.read(1) == 1:
            ones += 1
        size = predicted + ones
        error = ones == PREFIX_LIMIT or size > MAX_SIZE
        if error:
            size = MAX_SIZE
        samples = [stream.read_signed(size) for _ in range(count)]
        state.size = size
        state.level = level
        return samples, error

    for group in range(params.groups):
        # multiplexer fetch
        for stream, threshold in streams:
            while stream.fullness < threshold:
                stream.append(words[requested] if requested < available else 0)
                requested += 1

        before = sum(stream.consumed for stream, _ in streams)
        qp = rate.qp
        luma_level = qp
        chroma_q = chroma_level(qp, offset)
        x0 = 3 * group
        positions = chroma_positions(group)
        mode = luma_stream.read(2)
        group_error = False

        if mode == MODE_HISTORY:
            indices = [luma_stream.read(5) for _ in range(3)]
            for index in range(3):
                context.luma[x0 + index] = history.entries[indices[index]][0]
            if chroma:
                for position in positions:
                    entry = history.entries[indices[2 * position - x0]]
                    context.cb[position] = entry[1]
                    context.cr[position] = entry[2]
            history.use_indices(indices)
        else:
            vector = luma_stream.read(3) if mode == MODE_BLOCK else 0
            luma_residuals, error = read_unit(luma_stream, 0, 3, luma_level)
            group_error |= error
            chroma_residuals = []
            if chroma:
                for component, stream in ((1, cb_stream), (2, cr_stream)):
                    residuals, error = read_unit(stream, component, len(positions), chroma_q)
                    group_error |= error
                    chroma_residuals.append(residuals)

            # reconstruction
            if mode == MODE_BLOCK:
                luma_offset, chroma_offset = block_offsets(vector)
                _, values = block_samples(context.luma, range(x0, x0 + 3), luma_offset,
                                          luma_level, lambda i, p: luma_residuals[i])
            else:
                left, c, outer = context.luma_neighbours(x0)
                _, values = median_samples(left, c, outer, 3, luma_level,
                                           lambda i, p: luma_residuals[i])
            context.luma[x0:x0 + 3] = values
            if chroma:
                for component, current in ((0, context.cb), (1, context.cr)):
                    residuals = chroma_residuals[component]
                    if mode == MODE_BLOCK:
                        _, values = block_samples(current, positions, chroma_offset, chroma_q,
                                                  lambda i, p: residuals[i])
                    else:
                        left, c, outer = context.chroma_neighbours(positions[0], component)
                        _, values = median_samples(left, c, outer, len(positions), chroma_q,
                                                   lambda i, p: residuals[i])
                    for index, position in enumerate(positions):
                        current[position] = values[index]

            pixels = []
            for index in range(3):
                x = x0 + index
                if chroma:
                    pixels.append((context.luma[x], context.cb[x >> 1], context.cr[x >> 1]))
                else:
                    pixels.append((context.luma[x], MID, MID))
            history.push_pixels(pixels)

        # rate control
        bits = sum(stream.consumed for stream, _ in streams) - before
        rate.update(group, bits, mode == MODE_FLAT)
        result.modes.append(mode)
        result.qps.append(qp)
        if group_error:
            result.coding_errors += 1

    width = params.slice_width
    result.luma = context.luma[:width]
    if chroma:
        result.cb = context.cb[:params.chroma_width]
        result.cr = context.cr[:params.chroma_width]
    result.words_requested = requested
    return result


@dataclass
class Frame:
    params: ParameterSet
    lines: list = field(default_factory=list)
    ended_early: bool = False


@dataclass
class DecPixel:
    frame_start: int
    line_start: int
    chroma_valid: int
    luma: int
    cb: int
    cr: int

    def word(self):
        return ((self.frame_start << 32) | (self.line_start << 31) | (self.chroma_valid << 30)
                | (self.luma << 20) | (self.cb << 10) | self.cr)


def items_from_words(words):
    """Group (kind, last, data) link words into items of (kind, [data])."""
    items = []
    current = None
    for kind, last, data in words:
        if current is None:
            current = (kind, [])
        current[1].append(data)
        if last:
            items.append(current)
            current = None
    if current is not None:
        items.append(current)
    return items


class SliceDecoder:
    def __init__(self):
        self.active = ParameterSet()
        self.pending = None
        self.frame = None
        self.line = 0
        self.above_luma = None
        self.above_chroma = None
        self.frames = []
        self.pixels = []
        self.errors = []

    def error(self, reason, item):
        self.errors.append((reason, item))

    def run(self, items):
        for index, (kind, words) in enumerate(items):
            self.feed(index, kind, words)
        return self

    def feed(self, index, kind, words):
        if kind == KIND_PARAMETERS:
            self.load_parameters(index, words)
        elif kind == KIND_FLUSH:
            # the frame ends here and pixels already out stay out
            if self.frame is not None:
                self.frame.ended_early = True
            self.frame = None
        elif kind == KIND_FIRST_LINE:
            if self.frame is not None:
                self.frame.ended_early = True
                self.error("frame ended early", index)
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
            self.frame = Frame(self.active)
            self.frames.append(self.frame)
            self.line = 0
            self.above_luma = None
            self.above_chroma = None
            self.decode(index, words)
        elif self.frame is None:
            self.error("chunk outside a frame", index)
        else:
            self.decode(index, words)

    def load_parameters(self, index, words):
        if len(words) != PARAMETER_WORDS:
            self.error("parameter set length", index)
            return
        params = ParameterSet.from_words(words)
        if not params.is_valid():
            self.error("parameter set range", index)
            return
        self.pending = params

    def decode(self, index, words):
        params = self.frame.params
        if len(words) != params.chunk_words:
            self.error("chunk length", index)
        line = self.line
        decoded = decode_line(params, words, line, self.above_luma, self.above_chroma)
        for _ in range(decoded.coding_errors):
            self.error("coding", index)
        self.frame.lines.append(decoded)

        chroma = params.is_chroma_line(line)
        for x in range(params.slice_width):
            chroma_valid = 1 if chroma and x % 2 == 0 else 0
            self.pixels.append(DecPixel(
                frame_start=1 if line == 0 and x == 0 else 0,
                line_start=1 if x == 0 else 0,
                chroma_valid=chroma_valid,
                luma=decoded.luma[x],
                cb=decoded.cb[x >> 1] if chroma_valid else 0,
                cr=decoded.cr[x >> 1] if chroma_valid else 0,
            ))

        self.above_luma = decoded.luma
        if chroma:
            self.above_chroma = (decoded.cb, decoded.cr)
        self.line += 1
        if self.line == params.pic_height:
            self.frame = None


def decode_items(items):
    return SliceDecoder().run(items)
