# ==============================================================================
# estimate.py : least-squares pilots, noise figure and SNR bin
# ==============================================================================

from .arith import sat, msb

ANTENNAS = 4
NOISE_SCALE = 683
NOISE_SHIFT = 18
NOISE_LIMIT = (1 << 31) - 1


def least_squares(received, sign):
    """Pilot estimate y x conj(c) / 2 of one antenna (Arithmetic, Least-squares estimate)."""
    y_i, y_q = received
    c_i, c_q = sign
    h_i = sat((y_i * c_i + y_q * c_q) >> 1, 16)
    h_q = sat((y_q * c_i - y_i * c_q) >> 1, 16)
    return h_i, h_q


def noise_figure(prb_estimates):
    """nf of one PRB and symbol from estimates[k][a] (Arithmetic, Noise figure)."""
    energy = 0
    for k in range(3):
        for a in range(ANTENNAS):
            d_i = prb_estimates[k + 1][a][0] - prb_estimates[k][a][0]
            d_q = prb_estimates[k + 1][a][1] - prb_estimates[k][a][1]
            energy += d_i * d_i + d_q * d_q
    return min(NOISE_LIMIT, (energy * NOISE_SCALE) >> NOISE_SHIFT)


def snr_bin(prb_estimates, nf):
    """SNR bin of one PRB and symbol from estimates[k][a] (Arithmetic, SNR bin)."""
    power = 0
    for pilot in prb_estimates:
        for h_i, h_q in pilot:
            power += h_i * h_i + h_q * h_q
    if nf == 0:
        return 7
    if power == 0:
        return 0
    return min(7, max(0, msb(power) - msb(nf) - 8))


def prb_noise(nf_by_symbol):
    """nf_prb of a PRB from the noise figures of its symbols (Arithmetic, Noise figure)."""
    if len(nf_by_symbol) == 2:
        return (nf_by_symbol[0] + nf_by_symbol[1]) >> 1
    return nf_by_symbol[0]
