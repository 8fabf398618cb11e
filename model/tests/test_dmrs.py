# ==============================================================================
# test_dmrs.py : Gold sequence, seed and pilot indexing
# ==============================================================================

from pucch_model.dmrs import c_init, gold_sequence, pilot_signs


def register_gold(seed, length):
    """c(n) from two 31-bit shift registers, advanced 1600 times first."""
    x1 = 1
    x2 = seed
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def test_gold_matches_shift_registers():
    for seed in (0, 1, 131072, 6684674, 982255568, (1 << 31) - 1):
        assert list(gold_sequence(seed)) == register_gold(seed, 2200)


def test_gold_of_zero_seed_is_x1_alone():
    # x1 alone: x1(n + 31) = x1(n + 3) + x1(n), so the sequence obeys the same recurrence
    bits = gold_sequence(0)
    assert any(bits)
    for n in range(200):
        assert bits[n + 31] == bits[n + 3] ^ bits[n]


def test_c_init_hand_values():
    # slot, symbol, scrambling ID, value worked out by hand
    cases = (
        (0, 0, 0, 131072),
        (1, 2, 1, 6684674),
        (7, 3, 1000, 982255568),
        (39, 13, 65535, 2074214398),
    )
    for slot, symbol, scrambling_id, value in cases:
        assert c_init(slot, symbol, scrambling_id) == value


def test_pilots_use_absolute_prb():
    whole = pilot_signs(12, 5, 4321, 0, 20)
    part = pilot_signs(12, 5, 4321, 13, 7)
    assert part == whole[4 * 13:]
    last = pilot_signs(39, 13, 65535, 274, 1)
    bits = gold_sequence(c_init(39, 13, 65535))
    assert last[3] == (1 - 2 * bits[2 * 1099], 1 - 2 * bits[2 * 1099 + 1])
