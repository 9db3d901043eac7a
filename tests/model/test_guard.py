"""The rate-control guard keeps every line inside its chunk."""

import pytest

from coding import MAX_QP, RateControl
from encoder import encode_picture
from params import ParameterSet
from pictures import make_picture


@pytest.mark.parametrize("chroma_format", [0, 1])
@pytest.mark.parametrize("largest", [False, True])
def test_smallest_slice_with_noise(chroma_format, largest):
    params = ParameterSet(slice_width=96, pic_height=4, bpp16=96, chroma_format=chroma_format)
    assert params.chunk_words == 18
    picture = make_picture("noise", 5 + chroma_format, 384, 4, chroma_format)
    encoded = encode_picture(params, picture, largest=largest)
    for encoded_slice in encoded:
        for coded in encoded_slice.lines:
            assert coded.words_requested <= params.chunk_words
            # the guard has been reached, and QP 11 groups are always mode 00
            assert MAX_QP in coded.qps
            for mode, qp in zip(coded.modes, coded.qps):
                if qp == MAX_QP:
                    assert mode == 0


@pytest.mark.parametrize("width, bpp16", [(96, 120), (100, 96), (240, 100), (640, 96), (640, 120)])
def test_largest_groups_fit(width, bpp16):
    params = ParameterSet(slice_width=width, pic_height=2, bpp16=bpp16, chroma_format=0)
    encoded = encode_picture(params, make_picture("noise", width, 4 * width, 2, 0), largest=True)
    for encoded_slice in encoded:
        for coded in encoded_slice.lines:
            assert coded.words_requested <= params.chunk_words


def test_smallest_slice_starts_outside_the_guard():
    params = ParameterSet(slice_width=96, pic_height=2, bpp16=96, init_qp=4)
    assert RateControl(params).qp == 4


def test_guard_forces_qp_at_group_zero():
    # 2 words a line cannot hold the guard's reserve
    params = ParameterSet(slice_width=96, pic_height=2, bpp16=96, init_qp=4)
    narrow = ParameterSet(**{**params.__dict__, "bpp16": 1})
    assert RateControl(narrow).qp == MAX_QP


def test_rate_control_steps():
    params = ParameterSet(slice_width=96, pic_height=2, bpp16=120, init_qp=4, flat_qp=2)
    rate = RateControl(params)
    # 22 bits against a target of 22.5: F = -8, F >> 4 = -1, range 3, step 0
    assert rate.update(0, 22, False) == 4
    assert rate.fullness == -8
    # 40 bits: F = 272, F >> 4 = 17 reaches T4 = 16, range 5, step +1
    assert rate.update(1, 40, False) == 5
    # a flat group caps QP at flat_qp
    assert rate.update(2, 22, True) == 2
    assert rate.fullness == 264
    # a large deficit: range 0, step -2, floor at min_qp 0
    rate.fullness = -2000
    assert rate.update(3, 0, False) == 0
    assert rate.fullness == -2360
    # fullness saturates at the 16-bit limits
    rate.fullness = 32700
    rate.update(4, 100, False)
    assert rate.fullness == 32767
