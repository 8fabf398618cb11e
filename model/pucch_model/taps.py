# ==============================================================================
# taps.py : MMSE smoothing taps and residual scales
# ==============================================================================

SUBCARRIER_SPACING = 30e3
PILOT_SPACING = 3
DELAY_SPREAD = 300e-9
TAP_ONE = 1 << 13
GAIN_ONE = 1 << 12


def correlation(pilot_distance):
    """Real part of the frequency correlation of an exponential delay profile."""
    x = 2 * 3.141592653589793 * pilot_distance * PILOT_SPACING * SUBCARRIER_SPACING * DELAY_SPREAD
    return 1.0 / (1.0 + x * x)


def bin_snr(snr_bin):
    """Linear SNR of a pilot estimate at the centre of an SNR bin.

    The bin is about log2(1 + SNR) (Arithmetic, SNR bin), so the centre of bin b
    is 2^(b + 0.5) - 1.
    """
    return 2.0 ** (snr_bin + 0.5) - 1.0


def solve(matrix, vector):
    """Gaussian elimination of a small dense system."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def wiener(offsets, snr):
    """Wiener taps for pilot 0 from the pilots at the given offsets."""
    noise = 1.0 / snr
    matrix = [[correlation(a - b) + (noise if a == b else 0.0) for b in offsets] for a in offsets]
    return solve(matrix, [correlation(a) for a in offsets])


def quantize(tap):
    return max(-(1 << 14), min((1 << 14) - 1, round(tap * TAP_ONE)))


def bin_taps(snr_bin):
    """Taps of the four edge classes of one SNR bin, quantized.

    Class 3 uses the interior design at twice the SNR (lighter smoothing), so that
    its row differs from class 0 and a wrong edge decode changes the LLRs.
    """
    snr = bin_snr(snr_bin)
    t0, t1, t2 = wiener((-1, 0, 1), snr)
    lower_t1, lower_t2 = wiener((0, 1), snr)
    upper_t0, upper_t1 = wiener((-1, 0), snr)
    near_t0, near_t1, near_t2 = wiener((-1, 0, 1), 2 * snr)
    rows = [(t0, t1, t2), (0.0, lower_t1, lower_t2), (upper_t0, upper_t1, 0.0),
            (near_t0, near_t1, near_t2)]
    return [tuple(quantize(tap) for tap in row) for row in rows]


def residual_gain(row, edge):
    """Residual noise gain of quantized taps in edge class 0 to 3 (Arithmetic, Covariance).

    A missing neighbour adds no noise, so t0 of an edge-1 row and t2 of an
    edge-2 row are left out whatever they hold.
    """
    t0, t1, t2 = (tap / TAP_ONE for tap in row)
    if edge == 1:
        t0 = 0.0
    if edge == 2:
        t2 = 0.0
    return (1 - t1) ** 2 + t0 ** 2 + t2 ** 2


def taps_table():
    """32 rows {bin, edge} of quantized (t0, t1, t2)."""
    table = []
    for snr_bin in range(8):
        table.extend(bin_taps(snr_bin))
    return table


def residual_gains(table):
    """RES_GAIN per taps row {bin, edge}, g in units of 1/4096."""
    return [min(0xFFFF, round(GAIN_ONE * residual_gain(row, index % 4))) for index, row in enumerate(table)]
