"""Reference model arithmetic"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import dtl_model as model  # noqa: E402
from dtl_model import (  # noqa: E402
    DELAY_LOW, PRODUCT_IMAGINARY, PRODUCT_REAL, ApbSlave, CoefficientStore, Correlator, FeedbackPath,
    Interpolator, delay_step, discriminate, gain_step, magnitude, normalize, sign_code)

# span, ID, highest D and pass length of each build
BUILDS = {
    120: (480, 0x00040078, 478, 240),
    128: (512, 0x00040080, 510, 256),
}


@pytest.fixture(autouse=True, params=sorted(BUILDS), ids=lambda lags: "l%d" % lags)
def lags(request):
    model.configure(request.param)
    yield request.param
    model.configure(model.DEFAULT_LAGS)


def feedback_output(fi, fq, gi, gq):
    path = FeedbackPath()
    path.edge((1, fi, fq), gi, gq)
    path.edge((0, 0, 0), gi, gq)
    return path.rounded[1:]


def interpolator_output(taps, window):
    stage = Interpolator()
    stage.window = [(1, i, q) for i, q in window]
    stage.edge(("up", None, None), taps)
    return stage.edge(("up", None, None), taps)[1:]


def test_gain_rounding_and_saturation():
    # 625.5 rounds up, 0.61 to 1 and -1.4999 down to -2
    assert feedback_output(1000, -500, 8192, 4096) == (625, 0)
    assert feedback_output(1, 0, 10000, 0) == (1, 0)
    assert feedback_output(2047, -2048, 32767, 32767) == (2047, -2)
    assert feedback_output(-2048, -2048, 32767, -32768) == (-2048, 0)


def test_interpolator_rounding_and_saturation():
    assert interpolator_output((0, 1024, 0, 0), [(5, 6), (-7, 8), (9, 10), (11, 12)]) == (-7, 8)
    assert interpolator_output((0, 512, 512, 0), [(0, 0), (3, -3), (4, -4), (0, 0)]) == (4, -3)
    assert interpolator_output((-37, 1000, 70, -9), [(100, 0), (200, 0), (300, 0), (400, 0)]) == (209, 0)
    assert interpolator_output((2047, 2047, 0, 0), [(2047, -2048), (2047, -2048), (0, 0), (0, 0)]) == (2047, -2048)


def test_magnitude():
    assert magnitude(3, -4) == 5
    assert magnitude(-7, 0) == 7
    assert magnitude(-(1 << 31), (1 << 31) - 1) == (1 << 31) + (1 << 30) - 1


def test_normalization():
    assert normalize(256, 8) == 16384
    assert normalize(200, 16) == 50
    assert normalize(-201, 16) == -51
    assert normalize(5, 0) == 32767
    assert normalize(-3, 0) == -32768
    assert discriminate((100, 0), (100000, 256), (300, 0)) == (50, 64)
    assert discriminate((0, 0), (0, 256), (0, 0)) == (0, 16384)
    assert discriminate((9, 9), (0, 0), (1, 1)) is None


def test_delay_loop_clamp():
    high = model.DELAY_HIGH
    assert delay_step(100 << 23, 0, 1000, 2, 8) == ((100 << 23) + 128000 + 2000, 2000)
    assert delay_step(DELAY_LOW, 1000, -100, 2, 8) == (DELAY_LOW, 1000)
    assert delay_step(high - 100, -5, 100, 2, 8) == (high, -5)
    assert delay_step(high - 100, -5, -100, 2, 8) == (high - 100 - 12800 - 5 - 200, -205)
    assert delay_step(DELAY_LOW, (1 << 31) - 10, 32767, 15, 0)[1] == (1 << 31) - 1


def test_gain_loop():
    assert gain_step(16384, 0, 16384, 4) == (16384, -1024)
    assert gain_step(16384, 0, -16384, 4) == (16384, 1024)
    assert gain_step(16384, 0, 3, 4) == (16384, 0)
    assert gain_step(16384, 0, -3, 4) == (16384, 1)
    assert gain_step(32767, 32767, 32767, 0) == (32767, -32765)
    assert gain_step(32767, -32768, 32767, 0) == (-32767, -32768)


def test_sign_products():
    positive_positive = sign_code((1, 500, 0))
    positive_negative = sign_code((1, 0, -1))
    negative_positive = sign_code((1, -1, 7))
    negative_negative = sign_code((1, -2048, -5))
    assert PRODUCT_REAL[positive_positive][positive_positive] == 1
    assert PRODUCT_IMAGINARY[positive_positive][positive_positive] == 0
    assert PRODUCT_REAL[positive_positive][positive_negative] == 0
    assert PRODUCT_IMAGINARY[positive_positive][positive_negative] == 1
    assert PRODUCT_IMAGINARY[negative_positive][positive_positive] == 1
    assert PRODUCT_REAL[negative_negative][positive_positive] == -1
    assert PRODUCT_IMAGINARY[positive_negative][positive_positive] == -1
    assert PRODUCT_REAL[sign_code((0, 5, 5))][positive_positive] == 0
    assert PRODUCT_REAL[positive_positive][sign_code((0, 5, 5))] == 0


def test_sizes(lags):
    span, identity, highest, pass_length = BUILDS[lags]
    assert model.TOTAL_LAGS == span
    assert model.ID_VALUE == identity
    assert model.DELAY_HIGH >> 23 == highest
    assert (model.DELAY_HIGH >> 15) & 0xFF == 255
    assert model.PASS_LENGTH == pass_length
    assert model.SETTLE_LONG == 2 * pass_length + 16


def test_lag_counts_outside_the_build():
    for lags in (0, 124, 136):
        with pytest.raises(ValueError):
            model.configure(lags)


def test_sweep_order():
    # every instance sweeps each of its words once a pass
    for instance in range(model.INSTANCES):
        assert sorted(model.SWEEP_WORD[:, instance]) == list(range(model.PASS_LENGTH))

    # odd instances run backwards, so the last lag's imaginary part is the first word of u_corr3
    assert (model.SWEEP_LAG[0, 0], model.SWEEP_PART[0, 0]) == (0, 0)
    assert (model.SWEEP_LAG[0, 3], model.SWEEP_PART[0, 3]) == (model.TOTAL_LAGS - 1, 1)
    assert (model.SWEEP_LAG[-1, 1], model.SWEEP_PART[-1, 1]) == (model.LAGS, 0)
    assert (model.SWEEP_LAG[-1, 2], model.SWEEP_PART[-1, 2]) == (3 * model.LAGS - 1, 1)


def test_coefficient_reset_is_identity():
    store = CoefficientStore()
    assert store.register == (0, 1024, 0, 0)
    assert interpolator_output(store.register, [(5, 6), (-7, 8), (9, 10), (11, 12)]) == (-7, 8)


def test_lag_past_the_end_reads_zero():
    correlator = Correlator()
    correlator.banks[1][3][-1] = 7
    assert correlator.read(1, model.TOTAL_LAGS - 1, 1) == 7
    for lag in range(model.TOTAL_LAGS, 512):
        assert correlator.read(0, lag, 0) == 0
        assert correlator.read(1, lag, 1) == 0


class Idle:
    ack = 0
    read_data = 0


def test_main_reset_view():
    # see the release from the fourth pclk edge after rst_n rises
    slave = ApbSlave()
    seen = []
    for _ in range(5):
        seen.append(slave.main_view)
        slave.edge(None, 1, 1, Idle())
    assert seen == [0, 0, 0, 1, 1]

    # see the reset from the second pclk edge after rst_n falls
    slave.main_sync = [0, 0]
    seen = []
    for _ in range(3):
        seen.append(slave.main_view)
        slave.edge(None, 1, 0, Idle())
    assert seen == [1, 0, 0]
