# ==============================================================================
# smoother.py : three-tap smoothing across frequency
# ==============================================================================

from .arith import sat

TAP_SHIFT = 13
TAP_ROUND = 1 << (TAP_SHIFT - 1)


def edge_class(index, length):
    """Edge class of pilot i of L pilots (Arithmetic, Smoother)."""
    if index == 0:
        return 1
    if index == length - 1:
        return 2
    if index == 1 or index == length - 2:
        return 3
    return 0


def taps_row(snr_bin, edge):
    """Taps memory row {bin, edge}."""
    return 4 * snr_bin + edge


def smooth(estimates, bins, taps):
    """Smoothed estimates and residuals of one symbol (Arithmetic, Smoother).

    estimates[i][a] holds (I, Q) of pilot i = 4p + k and antenna a, bins[p] the SNR
    bin of PRB p, and taps[row] the tap triple (t0, t1, t2).
    """
    length = len(estimates)
    antennas = len(estimates[0])
    zero = [(0, 0)] * antennas
    smoothed = []
    residuals = []
    for i in range(length):
        t0, t1, t2 = taps[taps_row(bins[i // 4], edge_class(i, length))]
        below = estimates[i - 1] if i > 0 else zero
        above = estimates[i + 1] if i + 1 < length else zero
        pilot_smoothed = []
        pilot_residual = []
        for a in range(antennas):
            parts = []
            for part in range(2):
                total = t0 * below[a][part] + t1 * estimates[i][a][part] + t2 * above[a][part]
                parts.append(sat((total + TAP_ROUND) >> TAP_SHIFT, 16))
            pilot_smoothed.append(tuple(parts))
            pilot_residual.append((estimates[i][a][0] - parts[0], estimates[i][a][1] - parts[1]))
        smoothed.append(pilot_smoothed)
        residuals.append(pilot_residual)
    return smoothed, residuals


def channel_vector(smoothed, prb):
    """Mean of a PRB's four smoothed estimates per antenna (Arithmetic, Smoother)."""
    pilots = smoothed[4 * prb:4 * prb + 4]
    vector = []
    for a in range(len(pilots[0])):
        total_i = sum(pilot[a][0] for pilot in pilots)
        total_q = sum(pilot[a][1] for pilot in pilots)
        vector.append((total_i >> 2, total_q >> 2))
    return vector
