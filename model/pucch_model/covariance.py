# ==============================================================================
# covariance.py : residual covariance, normalization and loading
# ==============================================================================

from .arith import sat

PRODUCT_SHIFT = 4
RECIPROCAL_SHIFT = 14
RECIPROCAL_DIVIDEND = 1 << 26
RECIPROCAL_LIMIT = 0xFFFF
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def outer_terms(residual):
    """16 terms of r x r^H for one pilot, shifted (Arithmetic, Covariance)."""
    terms = []
    for a in range(4):
        r_i, r_q = residual[a]
        terms.append((r_i * r_i + r_q * r_q) >> PRODUCT_SHIFT)
    for a, b in PAIRS:
        ai, aq = residual[a]
        bi, bq = residual[b]
        terms.append((ai * bi + aq * bq) >> PRODUCT_SHIFT)
        terms.append((aq * bi - ai * bq) >> PRODUCT_SHIFT)
    return terms


def symbol_sum(prb_residuals):
    """S_s of one PRB and symbol over its four pilots (Arithmetic, Covariance)."""
    total = [0] * 16
    for residual in prb_residuals:
        for index, term in enumerate(outer_terms(residual)):
            total[index] += term
    return [sat(term, 32) for term in total]


def prb_sum(symbol_sums):
    """S of a PRB from the sums of its symbols (Arithmetic, Covariance)."""
    if len(symbol_sums) == 2:
        return [sat(first + second, 32) for first, second in zip(*symbol_sums)]
    return list(symbol_sums[0])


def gain_sum(gains):
    """G of a PRB, the residual gains of the pilots it accumulates (Arithmetic, Covariance)."""
    return sum(gains)


def reciprocal(total_gain):
    """C = 2^26 / G, limited to 16 bits (Arithmetic, Covariance)."""
    if total_gain <= RECIPROCAL_DIVIDEND // (RECIPROCAL_LIMIT + 1):
        return RECIPROCAL_LIMIT
    return RECIPROCAL_DIVIDEND // total_gain


def load(total, nf_prb, total_gain, irc):
    """Normalized and loaded R of a PRB (Arithmetic, Covariance)."""
    if not irc:
        return [sat(2 * nf_prb, 32)] * 4 + [0] * 12
    scale = reciprocal(total_gain)
    loaded = [sat((term * scale) >> RECIPROCAL_SHIFT, 32) for term in total]
    for a in range(4):
        loaded[a] = sat(loaded[a] + nf_prb, 32)
    return loaded
