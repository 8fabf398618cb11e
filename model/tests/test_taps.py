# ==============================================================================
# test_taps.py : designed smoothing taps and residual scales
# ==============================================================================

from pucch_model.taps import residual_gain, residual_gains, taps_table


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


def test_residual_gain_of_every_row():
    table = taps_table()
    gains = residual_gains(table)
    assert len(gains) == 32
    for index, (row, value) in enumerate(zip(table, gains)):
        assert abs(value - 4096 * residual_gain(row, index % 4)) <= 0.5
    # bin 0 taps (1498, 1546, 1498): g = (1 - 0.1887)^2 + 2 x 0.1829^2 = 0.7251
    assert table[0] == (1498, 1546, 1498)
    assert gains[0] == 2970
    # bin 7 lower edge (0, 7502, 667): g = 0.0842^2 + 0.0814^2 = 0.0137
    assert gains[29] == 56


def test_edge_rows_leave_out_the_missing_tap():
    # (1/3, 1/3, 1/3) everywhere: g = 2/3 inside, 5/9 in edge classes 1 and 2
    gains = residual_gains([(2731, 2731, 2731)] * 8)
    assert gains == [2731, 2275, 2275, 2731] * 2
