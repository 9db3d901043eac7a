"""Slice decoder: a hand-coded line, the color history, and the error rules."""

from coding import ColorHistory
from encoder import encode_picture
from params import ParameterSet
from pictures import make_picture
from slice_decoder import (KIND_FIRST_LINE, KIND_FLUSH, KIND_LINE, KIND_PARAMETERS,
                           SliceDecoder, decode_line, items_from_words)

SMALL = ParameterSet(slice_width=96, pic_height=2, bpp16=96, chroma_format=0, init_qp=2)
WIDE = ParameterSet(slice_width=96, pic_height=3, bpp16=120, chroma_format=0, init_qp=2)


def bits_to_words(bits):
    bits += "0" * (-len(bits) % 32)
    return [int(bits[index:index + 32], 2) for index in range(0, len(bits), 32)]


def test_hand_coded_line():
    # group 0: Y mode 00, prefix 110 (size 2), samples 1, -1, 0 at q = 2
    #          Cb prefix 10 (size 1), samples -1, 0 at q = 3; Cr prefix 0
    # the fetch rule puts Y in words 0 and 1, Cb in 2 and 3, Cr in 4 and 5
    words = [0] * SMALL.chunk_words
    words[0] = 0x33800000
    words[2] = 0xA0000000
    first = decode_line(SMALL, words, 0, None, None)
    assert first.luma == [516, 508] + [512] * 94
    assert first.cb == [504] + [512] * 47
    assert first.cr == [512] * 48
    assert first.qps[:2] == [2, 2]
    assert first.coding_errors == 0
    # an empty chunk under it copies the line: the median follows the line above
    second = decode_line(SMALL, [0] * SMALL.chunk_words, 1, first.luma, (first.cb, first.cr))
    assert second.luma == first.luma
    assert second.cb == first.cb


def test_color_history_order():
    history = ColorHistory()
    history.entries = [(index, index, index) for index in range(32)]
    history.use_indices((3, 7, 3))
    assert [entry[0] for entry in history.entries] == \
        [3, 7, 3] + [index for index in range(31) if index not in (3, 7)]
    history.push_pixels(((100, 1, 2), (101, 3, 4), (102, 5, 6)))
    assert history.entries[:4] == [(102, 5, 6), (101, 3, 4), (100, 1, 2), (3, 3, 3)]
    assert len(history.entries) == 32


def test_coding_errors():
    # group 0: twelve leading ones; group 1: size 10 + 2 > 11
    luma_bits = "00" + "1" * 12 + "0" * 33 + "00" + "110" + "0" * 33
    luma_words = bits_to_words(luma_bits)
    words = [0] * WIDE.chunk_words
    for index, chunk_index in enumerate((0, 1, 6)):
        words[chunk_index] = luma_words[index]
    decoded = decode_line(WIDE, words, 0, None, None)
    assert decoded.coding_errors == 2
    assert decoded.qps[:2] == [2, 3]
    decoder = SliceDecoder().run([(KIND_PARAMETERS, WIDE.to_words()), (KIND_FIRST_LINE, words)])
    assert decoder.errors == [("coding", 1), ("coding", 1)]
    assert len(decoder.pixels) == 96


def encoded_chunks(params, seed=3):
    picture = make_picture("noise", seed, 4 * params.slice_width, params.pic_height,
                           params.chroma_format)
    return encode_picture(params, picture)[0].chunks


def run(items):
    return SliceDecoder().run(items)


def test_short_and_long_chunks():
    chunks = encoded_chunks(WIDE)
    reference = run([(KIND_PARAMETERS, WIDE.to_words()), (KIND_FIRST_LINE, chunks[0]),
                     (KIND_LINE, chunks[1]), (KIND_LINE, chunks[2])])
    assert reference.errors == []

    short = chunks[1][:6]
    padded = short + [0] * (WIDE.chunk_words - 6)
    truncated = run([(KIND_PARAMETERS, WIDE.to_words()), (KIND_FIRST_LINE, chunks[0]),
                     (KIND_LINE, short), (KIND_LINE, chunks[2])])
    zeros = run([(KIND_PARAMETERS, WIDE.to_words()), (KIND_FIRST_LINE, chunks[0]),
                 (KIND_LINE, padded), (KIND_LINE, chunks[2])])
    assert truncated.errors == [("chunk length", 2)]
    assert zeros.errors == []
    assert [pixel.word() for pixel in truncated.pixels] == [pixel.word() for pixel in zeros.pixels]
    assert truncated.pixels[96:192] != reference.pixels[96:192]

    long = run([(KIND_PARAMETERS, WIDE.to_words()), (KIND_FIRST_LINE, chunks[0]),
                (KIND_LINE, chunks[1] + [0xFFFFFFFF] * 3), (KIND_LINE, chunks[2])])
    assert long.errors == [("chunk length", 2)]
    assert long.pixels == reference.pixels


def test_dec_markers():
    params = ParameterSet(slice_width=96, pic_height=2, bpp16=96, chroma_format=1)
    chunks = encoded_chunks(params)
    decoder = run([(KIND_PARAMETERS, params.to_words()), (KIND_FIRST_LINE, chunks[0]),
                   (KIND_LINE, chunks[1])])
    pixels = decoder.pixels
    assert len(pixels) == 192
    assert (pixels[0].frame_start, pixels[0].line_start) == (1, 1)
    assert (pixels[96].frame_start, pixels[96].line_start) == (0, 1)
    assert sum(pixel.frame_start for pixel in pixels) == 1
    assert [pixel.chroma_valid for pixel in pixels[:4]] == [1, 0, 1, 0]
    # the luma-only line carries no chroma
    assert all(pixel.chroma_valid == 0 and pixel.cb == 0 and pixel.cr == 0
               for pixel in pixels[96:])
    assert all(pixel.cb == 0 for pixel in pixels[:96] if not pixel.chroma_valid)


def test_parameter_set_rules():
    bad_range = ParameterSet(slice_width=96, pic_height=3, chroma_format=1)
    decoder = run([(KIND_PARAMETERS, WIDE.to_words()),
                   (KIND_PARAMETERS, bad_range.to_words()),
                   (KIND_PARAMETERS, WIDE.to_words()[:9]),
                   (KIND_FIRST_LINE, [0] * WIDE.chunk_words)])
    assert decoder.errors == [("parameter set range", 1), ("parameter set length", 2)]
    assert decoder.frames[0].params == WIDE
    # before any parameter set the reset values are active
    fresh = run([(KIND_FIRST_LINE, [0] * 150)])
    assert fresh.frames[0].params == ParameterSet()
    assert fresh.errors == []


def test_parameter_set_waits_for_next_frame():
    other = ParameterSet(slice_width=120, pic_height=2, bpp16=96, chroma_format=0)
    decoder = run([(KIND_PARAMETERS, SMALL.to_words()),
                   (KIND_FIRST_LINE, [0] * SMALL.chunk_words),
                   (KIND_PARAMETERS, other.to_words()),
                   (KIND_LINE, [0] * SMALL.chunk_words),
                   (KIND_FIRST_LINE, [0] * other.chunk_words)])
    assert decoder.errors == []
    assert [frame.params for frame in decoder.frames] == [SMALL, other]
    assert len(decoder.pixels) == 2 * 96 + 120


def test_frame_order_errors():
    empty = [0] * SMALL.chunk_words
    decoder = run([(KIND_PARAMETERS, SMALL.to_words()),
                   (KIND_LINE, empty),               # before any frame
                   (KIND_FIRST_LINE, empty),
                   (KIND_FIRST_LINE, empty),         # frame 0 had one line of two
                   (KIND_LINE, empty),
                   (KIND_LINE, empty)])              # after the last line
    assert decoder.errors == [("chunk outside a frame", 1), ("frame ended early", 3),
                              ("chunk outside a frame", 5)]
    assert decoder.frames[0].ended_early and len(decoder.frames[0].lines) == 1
    assert not decoder.frames[1].ended_early and len(decoder.frames[1].lines) == 2
    assert len(decoder.pixels) == 3 * 96


def test_flush():
    empty = [0] * SMALL.chunk_words
    other = ParameterSet(slice_width=100, pic_height=2, bpp16=96, chroma_format=0)
    decoder = run([(KIND_PARAMETERS, SMALL.to_words()),
                   (KIND_FIRST_LINE, empty),
                   (KIND_PARAMETERS, other.to_words()),
                   (KIND_FLUSH, [0]),
                   (KIND_LINE, empty),                 # waits for a first chunk
                   (KIND_FIRST_LINE, [0] * other.chunk_words)])
    assert decoder.errors == [("chunk outside a frame", 4)]
    assert decoder.frames[0].ended_early
    # the pending set survived the flush
    assert decoder.frames[1].params == other
    assert len(decoder.pixels) == 96 + 100


def test_items_from_words():
    words = [(2, 0, 1), (2, 1, 2), (3, 1, 0), (0, 0, 5), (0, 1, 6)]
    assert items_from_words(words) == [(2, [1, 2]), (3, [0]), (0, [5, 6])]
