#!/usr/bin/env python3
"""Stimulus and expected pixels for the lane-level bench.

A run is either a generated case from tests/cases (the slices' dec_ pixels
come from slice<i>_dec.hex, the expected pixels from pixels.hex, or from the
reference model for another CHROMA_TAPS) or a seeded frame of random samples
filtered by the reference model. The bench reads four files:

  settings.hex  eight 64-bit values a frame: groups, chroma format, slice
                width, picture height, V0, V1, H0, H1
  steps.hex     one entry a slot clock, lanes 3 to 0, each
                {valid, frame_start, line_start, chroma_valid, Y, Cb, Cr}
  expected.hex  one entry an output clock, lanes 3 to 0, each
                {frame_start, line_start, Y, Cb, Cr}
  counts.hex    frames, slot clocks, expected entries
"""

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from params import PanelConfig, ParameterSet  # noqa: E402
from top import run_top  # noqa: E402
from upsampler import upsample_frame  # noqa: E402
from gen_cases import TAPS as CASE_TAPS  # noqa: E402

LANES = 4


class SliceLine:
    def __init__(self, luma, cb, cr):
        self.luma = luma
        self.cb = cb
        self.cr = cr


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def pack_taps(values):
    word = 0
    for tap, value in enumerate(values):
        word |= (value & 0xFF) << (8 * tap)
    return word


def settings_words(params, config):
    groups = params.groups * params.pic_height
    return [groups, params.chroma_format, params.slice_width, params.pic_height,
            pack_taps(config.v0), pack_taps(config.v1),
            pack_taps(config.h0[:6]), pack_taps(config.h1[:6])]


def slot_entries(dec_words, params):
    """The dec_ pixels of one slice and frame with the pad pixels put back."""
    width = params.slice_width
    period = 3 * params.groups
    entries = []
    for line in range(params.pic_height):
        for x in range(period):
            if x < width:
                word = dec_words[line * width + x]
                entries.append((1 << 33) | word)
            else:
                entries.append(0)
    return entries


def lane_word(pixels):
    word = 0
    for pixel in reversed(pixels):
        word = (word << 32) | pixel.word()
    return word


def dec_word(frame_start, line_start, chroma_valid, luma, cb, cr):
    return ((frame_start << 32) | (line_start << 31) | (chroma_valid << 30)
            | (luma << 20) | (cb << 10) | cr)


def from_case(name, taps):
    folder = REPOSITORY / "tests" / "cases" / name
    link = [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex(folder / "link.hex")]
    result = run_top(link, taps)
    dec = [read_hex(folder / f"slice{lane}_dec.hex") for lane in range(LANES)]

    frames = []
    steps = []
    offset = 0
    for frame in result.frames:
        params = frame.params
        frames.append(settings_words(params, frame.config))
        count = params.slice_width * params.pic_height
        lanes = [slot_entries(dec[lane][offset:offset + count], params) for lane in range(LANES)]
        offset += count
        steps += list(zip(*lanes))
    if offset != len(dec[0]):
        raise SystemExit(f"{name}: {len(dec[0]) - offset} dec_ pixels left over")

    expected = [lane_word(pixels) for frame in result.frames for pixels in frame.pixels]
    # The stored expectation holds only for the tap count the cases were made with
    if taps == CASE_TAPS:
        stored = read_hex(folder / "pixels.hex")
        if stored != expected:
            raise SystemExit(f"{name}: pixels.hex differs from the reference model")
    return frames, steps, expected


def random_config(rng, taps):
    def taps_of(count, total):
        values = [int(rng.random() * 61) - 30 for _ in range(count - 1)]
        values.append(total - sum(values))
        rng.shuffle(values)
        return tuple(max(-128, min(127, value)) for value in values)

    # sums above 64 and large negative taps drive both clamps
    h0 = taps_of(taps, 70) + (0,) * (6 - taps)
    h1 = taps_of(taps, 58) + (0,) * (6 - taps)
    return PanelConfig(v0=taps_of(4, 72), v1=taps_of(4, 60), h0=h0, h1=h1)


def from_picture(width, height, chroma_format, seed, taps, count):
    rng = random.Random(seed)
    frames = []
    steps = []
    expected = []
    for _ in range(count):
        params = ParameterSet(slice_width=width, pic_height=height, chroma_format=chroma_format)
        config = random_config(rng, taps)

        def sample():
            draw = rng.random()
            if draw < 0.05:
                return 0
            if draw < 0.10:
                return 1023
            return int(rng.random() * 1024)

        lines = []
        for _ in range(LANES):
            lane_lines = []
            for line in range(height):
                luma = [sample() for _ in range(width)]
                if params.is_chroma_line(line):
                    cb = [sample() for _ in range(width // 2)]
                    cr = [sample() for _ in range(width // 2)]
                else:
                    cb = []
                    cr = []
                lane_lines.append(SliceLine(luma, cb, cr))
            lines.append(lane_lines)

        lanes = []
        for lane in range(LANES):
            words = []
            for line in range(height):
                source = lines[lane][line]
                for x in range(width):
                    chroma = params.is_chroma_line(line) and x % 2 == 0
                    words.append(dec_word(1 if line == 0 and x == 0 else 0, 1 if x == 0 else 0,
                                          1 if chroma else 0, source.luma[x],
                                          source.cb[x >> 1] if chroma else 0,
                                          source.cr[x >> 1] if chroma else 0))
            lanes.append(slot_entries(words, params))
        frames.append(settings_words(params, config))
        steps += list(zip(*lanes))
        expected += [lane_word(pixels) for pixels in upsample_frame(lines, params, config, taps)]
    return frames, steps, expected


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// lane bench stimulus\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--case", help="name of a folder in tests/cases")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=8)
    parser.add_argument("--format", choices=("420", "422"), default="420")
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.case:
        frames, steps, expected = from_case(arguments.case, arguments.taps)
    else:
        frames, steps, expected = from_picture(arguments.width, arguments.height,
                                               1 if arguments.format == "420" else 0,
                                               arguments.seed, arguments.taps, arguments.frames)

    arguments.out.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.out / "settings.hex", [word for frame in frames for word in frame], 16)
    step_words = []
    for lanes in steps:
        word = 0
        for entry in reversed(lanes):
            word = (word << 34) | entry
        step_words.append(word)
    write_hex(arguments.out / "steps.hex", step_words, 34)
    write_hex(arguments.out / "expected.hex", expected, 32)
    write_hex(arguments.out / "counts.hex", [len(frames), len(steps), len(expected)], 8)
    print(f"{arguments.out.name}: {len(frames)} frames, {len(steps)} slot clocks, "
          f"{len(expected)} output clocks")


if __name__ == "__main__":
    main()
