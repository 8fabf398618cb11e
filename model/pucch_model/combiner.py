# ==============================================================================
# combiner.py : weights applied to data REs, LLRs and metrics
# ==============================================================================

from .arith import sat

DATA_SUBCARRIERS = (0, 2, 3, 5, 6, 8, 9, 11)


def combine(weights, received):
    """acc = w^H y over four antennas for one RE (Arithmetic, Combiner)."""
    acc_i = 0
    acc_q = 0
    for (w_i, w_q), (y_i, y_q) in zip(weights, received):
        acc_i += w_i * y_i + w_q * y_q
        acc_q += w_i * y_q - w_q * y_i
    return acc_i, acc_q


def scale(acc, llr_scale, shift):
    """8-bit LLR from one accumulator part (Arithmetic, Combiner)."""
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat((acc * llr_scale + rounding) >> shift, 8)


def prb_llrs(weights, shift, llr_scale, prb_res):
    """LLR pairs of the eight data REs of one PRB and symbol (Arithmetic, Combiner).

    prb_res[sc][a] holds the received (I, Q) of subcarrier sc and antenna a.
    """
    llrs = []
    for subcarrier in DATA_SUBCARRIERS:
        acc_i, acc_q = combine(weights, prb_res[subcarrier])
        llrs.append((scale(acc_i, llr_scale, shift), scale(acc_q, llr_scale, shift)))
    return llrs


def llr_words(llrs):
    """Two 64-bit LLR words of one PRB and symbol, lowest byte first (Data formats, LLR output)."""
    words = []
    for half in range(2):
        word = 0
        for re_index, (llr0, llr1) in enumerate(llrs[4 * half:4 * half + 4]):
            word |= (llr0 & 0xFF) << (16 * re_index)
            word |= (llr1 & 0xFF) << (16 * re_index + 8)
        words.append(word)
    return words


def energy(llrs):
    """Sum of LLR0^2 + LLR1^2 (Data formats, Report)."""
    return sum(llr0 * llr0 + llr1 * llr1 for llr0, llr1 in llrs)
