#!/usr/bin/env python3
"""Write slice-level cases for the core bench that the generated cases lack.

The model's cases use slice widths of 96, 120 and 640, whose remainders mod 3
are 0, 0 and 1, and carry no coding errors. Here we add widths with the other
remainders, the longest legal groups, chunks of random bits (which decode to
every mode and to coding errors), chunks of the wrong length, and the frame
events the reader passes on: an early first chunk, a line chunk outside a
frame, a flush in mid-frame and a parameter set out of range. The expected
dec_ pixels come from the reference model. Output goes to
build/slice_core/cases/<name>/slice0_{items,dec}.hex.
"""

import random
import sys
from dataclasses import replace
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from encoder import encode_slice  # noqa: E402
from params import ParameterSet  # noqa: E402
from pictures import make_picture  # noqa: E402
from slice_decoder import SliceDecoder  # noqa: E402

FOLDER = REPOSITORY / "build" / "slice_core" / "cases"

KIND_LINE = 0
KIND_FIRST = 1
KIND_PARAMETERS = 2
KIND_FLUSH = 3


def item(kind, words):
    return (kind, list(words))


def encoded_chunks(params, content, seed, largest=False):
    picture = make_picture(content, seed, 4 * params.slice_width, params.pic_height,
                           params.chroma_format)
    return encode_slice(params, picture, 0, largest=largest).chunks


def frame_items(params, chunks, send_params=True):
    items = [item(KIND_PARAMETERS, params.to_words())] if send_params else []
    for line, words in enumerate(chunks):
        items.append(item(KIND_FIRST if line == 0 else KIND_LINE, words))
    return items


def random_chunks(params, generator, lines, density=0.5):
    chunks = []
    for _ in range(lines):
        words = []
        for _ in range(params.chunk_words):
            word = 0
            for bit in range(32):
                if generator.random() < density:
                    word |= 1 << bit
            words.append(word)
        chunks.append(words)
    return chunks


def write(name, items):
    decoder = SliceDecoder().run(items)
    folder = FOLDER / name
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["// slice core case " + name]
    for kind, words in items:
        for index, word in enumerate(words):
            last = 1 if index == len(words) - 1 else 0
            lines.append(f"{(kind << 33) | (last << 32) | word:09x}")
    (folder / "slice0_items.hex").write_text("\n".join(lines) + "\n")
    lines = ["// expected dec_ pixels of " + name]
    lines += [f"{pixel.word():09x}" for pixel in decoder.pixels]
    (folder / "slice0_dec.hex").write_text("\n".join(lines) + "\n")
    errors = sum(1 for reason, _ in decoder.errors if reason == "coding")
    print(f"{name}: {len(decoder.pixels)} pixels, {errors} coding errors")


def main():
    generator = random.Random(2024)

    # Slice edges: w mod 3 = 2 in 4:2:0 and 4:2:2, w mod 3 = 1 in 4:2:2
    width_98 = ParameterSet(slice_width=98, pic_height=6, bpp16=100, chroma_format=1,
                            init_qp=2, flat_qp=1, chroma_qp_offset=1)
    write("edge_98_420", frame_items(width_98, encoded_chunks(width_98, "mixed", 11)))
    width_104 = ParameterSet(slice_width=104, pic_height=4, bpp16=120, chroma_format=0,
                             init_qp=0, flat_qp=0, chroma_qp_offset=0)
    write("edge_104_422", frame_items(width_104, encoded_chunks(width_104, "texture", 12)))
    width_100 = ParameterSet(slice_width=100, pic_height=4, bpp16=112, chroma_format=0,
                             chroma_qp_offset=3, thresholds=(-60, -30, -10, 2, 30, 60, 2047))
    write("edge_100_422", frame_items(width_100, encoded_chunks(width_100, "gradient", 13)))
    width_602 = ParameterSet(slice_width=602, pic_height=4, bpp16=116, chroma_format=1)
    write("edge_602_420", frame_items(width_602, encoded_chunks(width_602, "noise", 14)))

    # The longest groups the syntax allows
    largest = ParameterSet(slice_width=128, pic_height=4, bpp16=120, chroma_format=0)
    write("largest_groups", frame_items(largest, encoded_chunks(largest, "noise", 15, True)))

    # Random bits: every mode, every size, prefix errors; sparse bits keep units small
    for name, params, density in (
            ("random_422", ParameterSet(slice_width=96, pic_height=4, bpp16=120, chroma_format=0,
                                        thresholds=(-2048, -48, -16, 0, 16, 48, 96)), 0.5),
            ("random_420", ParameterSet(slice_width=110, pic_height=6, bpp16=96, chroma_format=1,
                                        init_qp=0, chroma_qp_offset=0), 0.3),
            ("random_sparse", ParameterSet(slice_width=640, pic_height=3, bpp16=120,
                                           chroma_format=0, init_qp=11), 0.1),
            ("random_dense", ParameterSet(slice_width=132, pic_height=4, bpp16=120,
                                          chroma_format=0, init_qp=5), 0.85),
            ("random_dense_420", ParameterSet(slice_width=146, pic_height=4, bpp16=104,
                                              chroma_format=1, init_qp=8), 0.8)):
        write(name, frame_items(params, random_chunks(params, generator, params.pic_height, density)))

    # Frame events
    base = ParameterSet(slice_width=96, pic_height=4, bpp16=108, chroma_format=1)
    other = replace(base, slice_width=98, pic_height=2, chroma_format=0, bpp16=96)
    first = encoded_chunks(base, "mixed", 21)
    second = encoded_chunks(other, "palette", 22)
    third = encoded_chunks(base, "edges", 23)
    short = list(first[1][:5])
    long = list(first[2]) + [0xDEADBEEF, 0x12345678]
    bad = base.to_words()
    bad[1] = (bad[1] & ~0x7F) | 121
    items = [item(KIND_LINE, first[0])]                          # outside a frame
    items += [item(KIND_PARAMETERS, base.to_words())]
    items += [item(KIND_FIRST, first[0]), item(KIND_LINE, short), item(KIND_LINE, long)]
    items += [item(KIND_PARAMETERS, other.to_words())]
    items += frame_items(other, second, send_params=False)       # cuts the first frame early
    items += [item(KIND_LINE, second[0])]                        # after the last line
    items += [item(KIND_PARAMETERS, bad)]                        # out of range, dropped
    items += [item(KIND_PARAMETERS, base.to_words()[:9])]        # too short, dropped
    items += [item(KIND_PARAMETERS, base.to_words())]
    items += [item(KIND_FIRST, third[0]), item(KIND_LINE, third[1])]
    items += [item(KIND_FLUSH, [0])]                             # ends the frame in mid-way
    items += [item(KIND_LINE, third[2])]                         # skipped
    items += frame_items(base, third, send_params=False)
    write("frame_events", items)


if __name__ == "__main__":
    main()
