# ==============================================================================
# dmrs.py : PUCCH format 2 DMRS pilots
# ==============================================================================

from functools import lru_cache

GOLD_OFFSET = 1600
PILOTS_PER_PRB = 4
PILOT_SUBCARRIERS = (1, 4, 7, 10)
PRB_LIMIT = 275
SEQUENCE_LENGTH = 2 * PILOTS_PER_PRB * PRB_LIMIT


def c_init(slot_num, symbol, scrambling_id):
    """Seed of one symbol's pilots (DMRS, 3GPP TS 38.211 section 6.4.1.3.2.1)."""
    return ((1 << 17) * (14 * slot_num + symbol + 1) * (2 * scrambling_id + 1)
            + 2 * scrambling_id) % (1 << 31)


@lru_cache(maxsize=512)
def gold_sequence(seed, length=SEQUENCE_LENGTH):
    """First length bits of c(n) (DMRS, 3GPP TS 38.211 section 5.2.1)."""
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30
    x2 = [(seed >> n) & 1 for n in range(31)]
    for n in range(total - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return tuple(x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length))


def pilot_signs(slot_num, symbol, scrambling_id, start_prb, prb_count):
    """(cI, cQ) of every pilot of a user's symbol, pilot index i = 4p + k (DMRS)."""
    bits = gold_sequence(c_init(slot_num, symbol, scrambling_id))
    signs = []
    for prb in range(start_prb, start_prb + prb_count):
        for k in range(PILOTS_PER_PRB):
            m = PILOTS_PER_PRB * prb + k
            signs.append((1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]))
    return signs
