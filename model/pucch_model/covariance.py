# ==============================================================================
# covariance.py : residual covariance, normalization and loading
# ==============================================================================

from .arith import sat

PRODUCT_SHIFT = 4
SCALE_SHIFT = 12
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


def load(total, nf_prb, res_scale, two_sym, irc):
    """Normalized and loaded R of a PRB (Arithmetic, Covariance).

    res_scale is RES_SCALE of the bin of symbol 0 of the PRB.
    """
    if not irc:
        return [sat(2 * nf_prb, 32)] * 4 + [0] * 12
    shift = SCALE_SHIFT + (3 if two_sym else 2)
    loaded = [sat((term * res_scale) >> shift, 32) for term in total]
    for a in range(4):
        loaded[a] = sat(loaded[a] + nf_prb, 32)
    return loaded
