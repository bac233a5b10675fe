"""Reference model arithmetic"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from dtl_model import (  # noqa: E402
    DELAY_HIGH, DELAY_LOW, ID_VALUE, PRODUCT_IMAGINARY, PRODUCT_REAL, TOTAL_LAGS, ApbSlave, CoefficientStore,
    Correlator, FeedbackPath, Interpolator, delay_step, discriminate, gain_step, magnitude, normalize, sign_code)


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
    assert delay_step(100 << 23, 0, 1000, 2, 8) == ((100 << 23) + 128000 + 2000, 2000)
    assert delay_step(DELAY_LOW, 1000, -100, 2, 8) == (DELAY_LOW, 1000)
    assert delay_step(DELAY_HIGH - 100, -5, 100, 2, 8) == (DELAY_HIGH, -5)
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


def test_sizes():
    assert TOTAL_LAGS == 480
    assert ID_VALUE == 0x00040078
    assert DELAY_HIGH >> 23 == 478


def test_coefficient_reset_is_identity():
    store = CoefficientStore()
    assert store.register == (0, 1024, 0, 0)
    assert interpolator_output(store.register, [(5, 6), (-7, 8), (9, 10), (11, 12)]) == (-7, 8)


def test_lag_past_the_end_reads_zero():
    assert Correlator().read(0, TOTAL_LAGS, 0) == 0
    assert Correlator().read(1, 511, 1) == 0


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
