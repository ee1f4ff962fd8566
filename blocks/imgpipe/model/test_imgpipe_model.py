# Reference model tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
from imgpipe_model import FULL, REDUCED, Config, Pipeline, read_value  # noqa: E402
import gen_vectors  # noqa: E402


def unpack(words, params):
    mask = params.pixel_max
    return [(word >> (slot * params.pix)) & mask for word in words for slot in range(4)]


def single_tap(params, tap, shift=0, value=1, width=16):
    config = Config.at_reset(params)
    config.width = width
    for stage in config.coef:
        stage[:] = [0] * len(stage)
        stage[tap] = value
    config.shift = [shift] * params.stages
    return config


@pytest.mark.parametrize("params", [FULL, REDUCED])
def test_tap_zero_passes_pixels(params):
    model = Pipeline(params)
    model.commit(single_tap(params, 0))
    pixels = [index % (params.pixel_max + 1) for index in range(64)]
    assert unpack(model.frame(pixels), params) == pixels


@pytest.mark.parametrize("params", [FULL, REDUCED])
def test_reset_kernel_delays_by_half_window(params):
    model = Pipeline(params)
    width, lines = 16, 6
    pixels = [(3 * index + 1) % (params.pixel_max + 1) for index in range(width * lines)]
    out = unpack(model.frame(pixels), params)
    delay = params.taps // 2
    for stage in range(params.stages):
        pixels = [pixels[(y - delay) * width + x - delay] if y >= delay and x >= delay else 0
                  for y in range(lines) for x in range(width)]
    assert out == pixels


def test_taps_outside_frame_read_zero():
    params = REDUCED
    model = Pipeline(params)
    # tap r=2, c=2 of a 3x3 window: two lines and two columns back
    width = 8
    model.commit(single_tap(params, 8, width=width))
    first = [params.pixel_max] * (width * 3)
    out = unpack(model.frame(first), params)
    assert out[:2 * width] == [0] * (2 * width)
    assert out[2 * width:2 * width + 2] == [0, 0]
    assert out[2 * width + 2:] == [params.pixel_max] * (width - 2)

    # a new frame hides the old lines again
    out = unpack(model.frame([1] * (width * 3)), params)
    assert out[:2 * width] == [0] * (2 * width)


def test_sof_away_from_column_zero_is_ignored():
    params = REDUCED
    model = Pipeline(params)
    width = 8
    model.commit(single_tap(params, 3, width=width))  # one line back
    model.frame([1] * width)
    out = []
    for index in range(width):
        out += model.push(params.pixel_max, sof=index == 3)
    assert unpack(out, params) == [1] * width


def test_clamp_and_arithmetic_shift():
    params = FULL
    model = Pipeline(params)
    model.commit(single_tap(params, 0, shift=1, value=params.coef_min))
    assert unpack(model.frame([200] * 4), params) == [0] * 4
    model = Pipeline(params)
    model.commit(single_tap(params, 0, shift=0, value=params.coef_max))
    assert unpack(model.frame([200] * 4), params) == [params.pixel_max] * 4


def test_packer_spans_frames():
    params = FULL
    model = Pipeline(params)
    model.commit(single_tap(params, 0))
    assert model.frame([1, 2, 3]) == []
    assert model.frame([4, 5, 6, 7, 8]) == [0x04030201, 0x08070605]


def test_width_change_needs_sof():
    params = REDUCED
    model = Pipeline(params)
    model.frame([0] * 16 * 2)
    config = single_tap(params, 0)
    config.width = 8
    model.commit(config)
    with pytest.raises(ValueError):
        model.frame([0] * 16, sof=False)


def test_register_read_back():
    assert read_value(FULL, 0x01, 0x400) == 0
    assert read_value(FULL, 0x20, 0xFFE0) == 0xFFE0
    assert read_value(FULL, 0x20, 0x001F) == 0x001F
    assert read_value(REDUCED, 0x20, 0x0004) == 0xFFFC
    assert read_value(FULL, 0x05, 0x00F3) == 0x0003
    assert read_value(FULL, 0x7F, 0x1234) == 0


def test_committed_vectors_match_the_model(tmp_path):
    committed = Path(__file__).resolve().parent.parent / "tb" / "vectors"
    gen_vectors.main_into(tmp_path)
    names = sorted(path.name for path in committed.iterdir())
    assert names == sorted(path.name for path in tmp_path.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
