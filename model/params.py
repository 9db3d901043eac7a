"""Parameter set and panel configuration, with their packing into stream words."""

from dataclasses import dataclass

RESET_THRESHOLDS = (-96, -48, -16, 0, 16, 48, 96)
RESET_MIN_QP = (0, 0, 0, 0, 1, 2, 3, 4)
RESET_MAX_QP = (4, 5, 6, 8, 9, 10, 10, 11)
RESET_STEP = (-2, -1, -1, 0, 0, 1, 1, 2)

PARAMETER_WORDS = 10
CONFIG_WORDS = 5
MAX_TAPS = 6


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


@dataclass(frozen=True)
class ParameterSet:
    slice_width: int = 640
    pic_height: int = 1600
    bpp16: int = 120
    chroma_format: int = 1
    init_qp: int = 4
    flat_qp: int = 2
    chroma_qp_offset: int = 1
    thresholds: tuple = RESET_THRESHOLDS
    min_qp: tuple = RESET_MIN_QP
    max_qp: tuple = RESET_MAX_QP
    step: tuple = RESET_STEP

    # derived sizes
    @property
    def groups(self):
        return ceil_div(self.slice_width, 3)

    @property
    def chroma_width(self):
        return self.slice_width // 2

    @property
    def chunk_words(self):
        return ceil_div(self.slice_width * self.bpp16, 512)

    @property
    def chunk_bits(self):
        return 32 * self.chunk_words

    @property
    def chroma_lines(self):
        if self.chroma_format == 1:
            return self.pic_height // 2
        return self.pic_height

    def is_chroma_line(self, line):
        return self.chroma_format == 0 or line % 2 == 0

    def is_valid(self):
        if not (96 <= self.slice_width <= 640 and self.slice_width % 2 == 0):
            return False
        if not 2 <= self.pic_height <= 1600:
            return False
        if self.chroma_format == 1 and self.pic_height % 2:
            return False
        if not 96 <= self.bpp16 <= 120:
            return False
        if self.chroma_format not in (0, 1):
            return False
        if self.init_qp > 11 or self.flat_qp > 11:
            return False
        if not 0 <= self.chroma_qp_offset <= 3:
            return False
        if len(self.thresholds) != 7:
            return False
        for index in range(8):
            if not 0 <= self.min_qp[index] <= self.max_qp[index] <= 11:
                return False
            if not -4 <= self.step[index] <= 3:
                return False
        return True

    def to_words(self):
        words = [0] * PARAMETER_WORDS
        words[0] = (self.slice_width & 0x3FF) | ((self.pic_height & 0x7FF) << 16)
        words[1] = ((self.bpp16 & 0x7F)
                    | ((self.chroma_format & 1) << 8)
                    | ((self.init_qp & 0xF) << 12)
                    | ((self.flat_qp & 0xF) << 16)
                    | ((self.chroma_qp_offset & 3) << 20))
        for index, threshold in enumerate(self.thresholds):
            shift = 16 * (index % 2)
            words[2 + index // 2] |= (threshold & 0xFFF) << shift
        for index in range(8):
            field = ((self.min_qp[index] & 0xF)
                     | ((self.max_qp[index] & 0xF) << 4)
                     | ((self.step[index] & 7) << 8))
            words[6 + index // 2] |= field << (16 * (index % 2))
        return words

    @staticmethod
    def from_words(words):
        thresholds = []
        for index in range(7):
            field = words[2 + index // 2] >> (16 * (index % 2))
            thresholds.append(to_signed(field, 12))
        min_qp = []
        max_qp = []
        step = []
        for index in range(8):
            field = words[6 + index // 2] >> (16 * (index % 2))
            min_qp.append(field & 0xF)
            max_qp.append((field >> 4) & 0xF)
            step.append(to_signed(field >> 8, 3))
        return ParameterSet(
            slice_width=words[0] & 0x3FF,
            pic_height=(words[0] >> 16) & 0x7FF,
            bpp16=words[1] & 0x7F,
            chroma_format=(words[1] >> 8) & 1,
            init_qp=(words[1] >> 12) & 0xF,
            flat_qp=(words[1] >> 16) & 0xF,
            chroma_qp_offset=(words[1] >> 20) & 3,
            thresholds=tuple(thresholds),
            min_qp=tuple(min_qp),
            max_qp=tuple(max_qp),
            step=tuple(step),
        )


# reset coefficients for an even tap count
RESET_HORIZONTAL = {
    2: ((64, 0), (32, 32)),
    4: ((0, 64, 0, 0), (-4, 36, 36, -4)),
    6: ((0, 0, 64, 0, 0, 0), (2, -10, 40, 40, -10, 2)),
}
RESET_V0 = (-2, 18, 52, -4)
RESET_V1 = (-4, 52, 18, -2)


def pad_taps(taps):
    return tuple(taps) + (0,) * (MAX_TAPS - len(taps))


@dataclass(frozen=True)
class PanelConfig:
    v0: tuple = RESET_V0
    v1: tuple = RESET_V1
    h0: tuple = pad_taps(RESET_HORIZONTAL[4][0])
    h1: tuple = pad_taps(RESET_HORIZONTAL[4][1])

    @staticmethod
    def reset(taps=4):
        even_taps = taps + (taps % 2)
        h0, h1 = RESET_HORIZONTAL[even_taps]
        return PanelConfig(RESET_V0, RESET_V1,
                           pad_taps(h0[:taps]), pad_taps(h1[:taps]))

    def to_words(self):
        def pack(values):
            word = 0
            for tap, value in enumerate(values):
                word |= (value & 0xFF) << (8 * tap)
            return word

        return [
            pack(self.v0),
            pack(self.v1),
            pack(self.h0[0:4]),
            pack(self.h0[4:6]) | (pack(self.h1[4:6]) << 16),
            pack(self.h1[0:4]),
        ]

    @staticmethod
    def from_words(words):
        def unpack(word, count):
            return tuple(to_signed(word >> (8 * tap), 8) for tap in range(count))

        return PanelConfig(
            v0=unpack(words[0], 4),
            v1=unpack(words[1], 4),
            h0=unpack(words[2], 4) + unpack(words[3], 2),
            h1=unpack(words[4], 4) + unpack(words[3] >> 16, 2),
        )
