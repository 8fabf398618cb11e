# ==============================================================================
# test_taps.py : designed smoothing taps and residual scales
# ==============================================================================

from pucch_model.taps import residual_gain, residual_scales, taps_table


def test_taps_fit_and_smooth_less_at_high_snr():
    table = taps_table()
    assert len(table) == 32
    for row in table:
        assert all(-(1 << 14) <= tap < 1 << 14 for tap in row)
    centres = [table[4 * snr_bin][1] for snr_bin in range(8)]
    assert centres == sorted(centres)
    assert centres[0] < 0.3 * 8192 and centres[7] > 0.5 * 8192
    for snr_bin in range(8):
        interior, lower, upper, near = table[4 * snr_bin:4 * snr_bin + 4]
        assert interior[0] == interior[2]
        assert lower[0] == 0 and upper[2] == 0
        assert lower[1:] == upper[1::-1]
        assert near != interior


def test_residual_scale_is_inverse_gain():
    table = taps_table()
    scales = residual_scales(table)
    for snr_bin, value in enumerate(scales):
        gain = residual_gain(table[4 * snr_bin])
        assert abs(value * gain - 4096) <= 0.5 * gain + 1e-9
    # bin 0 taps (1498, 1546, 1498): g = (1 - 0.1887)^2 + 2 x 0.1829^2 = 0.7251
    assert table[0] == (1498, 1546, 1498)
    assert scales[0] == 5649
