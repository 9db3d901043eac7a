"""Lane filters at seams, picture edges, rounding and saturation."""

from types import SimpleNamespace

import pytest

from params import PanelConfig, ParameterSet
from upsampler import horizontal_lane, upsample_frame, vertical_chroma

WIDTH = 96
CHROMA_WIDTH = WIDTH // 2


def frame_of(chroma_rows, chroma_format, luma=100):
    """Slice lines built from picture-wide chroma rows of (Cb, Cr)."""
    height = len(chroma_rows) * (2 if chroma_format == 1 else 1)
    lanes = []
    for lane in range(4):
        lines = []
        for line in range(height):
            if chroma_format == 0 or line % 2 == 0:
                cb, cr = chroma_rows[line if chroma_format == 0 else line // 2]
                start = lane * CHROMA_WIDTH
                lines.append(SimpleNamespace(luma=[luma + lane] * WIDTH,
                                             cb=cb[start:start + CHROMA_WIDTH],
                                             cr=cr[start:start + CHROMA_WIDTH]))
            else:
                lines.append(SimpleNamespace(luma=[luma + lane] * WIDTH, cb=None, cr=None))
        lanes.append(lines)
    return lanes, ParameterSet(slice_width=WIDTH, pic_height=height, chroma_format=chroma_format)


def ramp(step, offset=0):
    return [offset + step * position for position in range(4 * CHROMA_WIDTH)]


def test_reset_filter_at_seam():
    cb = ramp(2)
    cr = ramp(1, 300)
    lanes, params = frame_of([(cb, cr)], 0)
    pixels = upsample_frame(lanes, params, PanelConfig.reset(4))
    for lane in range(4):
        base = lane * CHROMA_WIDTH
        first, second = pixels[0][lane], pixels[1][lane]
        # even pixel copies its sample, odd pixel is (-4, 36, 36, -4) around it
        assert first.cb == cb[base]
        assert first.cr == cr[base]
        assert first.luma == 100 + lane
        assert (first.frame_start, first.line_start) == (1, 1)
        left = cb[max(base - 1, 0)]
        expected = (-4 * left + 36 * cb[base] + 36 * cb[base + 1] - 4 * cb[base + 2] + 32) >> 6
        assert second.cb == expected
    # lane 1 pixel 1 reads lane 0's last sample: (-4*94 + 36*96 + 36*98 - 4*100 + 32) >> 6 = 97
    assert pixels[1][1].cb == 97
    # lane 0 pixel 1 clamps to sample 0: (-4*0 + 36*0 + 36*2 - 4*4 + 32) >> 6 = 1
    assert pixels[1][0].cb == 1


def test_right_picture_edge_clamps():
    cb = ramp(5)
    lanes, params = frame_of([(cb, list(cb))], 0)
    pixels = upsample_frame(lanes, params, PanelConfig.reset(4))
    last = pixels[WIDTH - 1][3]
    top = 4 * CHROMA_WIDTH - 1
    expected = (-4 * cb[top - 1] + 36 * cb[top] + 36 * cb[top] - 4 * cb[top] + 32) >> 6
    assert last.cb == expected == 955


def test_saturation_and_negative_rounding():
    config = PanelConfig(h0=(0, 127, 0, 0, 0, 0), h1=(-128, 0, 0, 0, 0, 0))
    row = [1000] * (4 * CHROMA_WIDTH)
    row[10] = 1
    lanes, params = frame_of([(row, [0] * len(row))], 0)
    pixels = upsample_frame(lanes, params, config)
    assert pixels[0][0].cb == 1023        # 127 * 1000 / 64 saturates
    assert pixels[20][0].cb == (127 + 32) >> 6 == 2
    assert pixels[1][0].cb == 0           # negative sum saturates at 0
    assert pixels[0][0].cr == 0
    # Cr row of zeros with the odd phase: (-128 * 0 + 32) >> 6 = 0
    assert pixels[1][0].cr == 0


def test_vertical_420_phases_and_edges():
    rows = [([100 * (line + 1)] * (4 * CHROMA_WIDTH), [50] * (4 * CHROMA_WIDTH)) for line in range(3)]
    lanes, params = frame_of(rows, 1)
    config = PanelConfig.reset(4)
    v0, v1 = config.v0, config.v1

    def apply(coefficients, values):
        return max(0, min(1023, (sum(c * v for c, v in zip(coefficients, values)) + 32) >> 6))

    # line 0 reads chroma lines -2..1, clamped to 0, 0, 0, 1
    assert vertical_chroma(rows, params, config, 0)[0][0] == \
        apply(v0, [100, 100, 100, 200])
    # line 1 reads -1..2: 0, 0, 1, 2
    assert vertical_chroma(rows, params, config, 1)[0][0] == apply(v1, [100, 100, 200, 300])
    # line 4 reads 0..3, clamped at the last chroma line 2
    assert vertical_chroma(rows, params, config, 4)[0][0] == apply(v0, [100, 200, 300, 300])
    # line 5 reads 1..4: 1, 2, 2, 2
    assert vertical_chroma(rows, params, config, 5)[0][0] == apply(v1, [200, 300, 300, 300])
    pixels = upsample_frame(lanes, params, config)
    assert len(pixels) == 6 * WIDTH
    assert pixels[5 * WIDTH][2].cb == apply(v1, [200, 300, 300, 300])
    assert pixels[5 * WIDTH][2].line_start == 1
    assert pixels[5 * WIDTH][2].frame_start == 0
    # a constant plane stays constant through the reset filters
    assert {pixel.cr for entry in pixels for pixel in entry} == {50}


@pytest.mark.parametrize("taps, centre", [(2, 0), (3, 1), (4, 1), (5, 2), (6, 2)])
def test_tap_count(taps, centre):
    config = PanelConfig.reset(taps)
    row = ramp(3)
    chroma = (row, row)
    values = horizontal_lane(chroma, 2, CHROMA_WIDTH, config, taps, WIDTH)
    base = 2 * CHROMA_WIDTH
    # even phase is a copy for every reset set
    assert values[4][0] == row[base + 2]
    # odd phase, from the reset table (odd counts are cut from the next even one)
    odd = {2: (32, 32), 3: (-4, 36, 36), 4: (-4, 36, 36, -4), 5: (2, -10, 40, 40, -10),
           6: (2, -10, 40, 40, -10, 2)}[taps]
    expected = (sum(c * row[base + 2 - centre + t] for t, c in enumerate(odd)) + 32) >> 6
    assert values[5][0] == expected


def test_taps_beyond_count_ignored():
    config = PanelConfig(h0=(0, 64, 0, 0, 100, 100), h1=(-4, 36, 36, -4, -100, 100))
    row = ramp(1)
    assert horizontal_lane((row, row), 1, CHROMA_WIDTH, config, 4, WIDTH) == \
        horizontal_lane((row, row), 1, CHROMA_WIDTH, PanelConfig.reset(4), 4, WIDTH)
