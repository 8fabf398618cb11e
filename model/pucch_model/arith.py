# ==============================================================================
# arith.py : integer helpers of the reference model
# ==============================================================================


def sat(value, bits):
    """Clamp to the signed range of the given width (sat_n of Arithmetic)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    """Clamp to the unsigned range of the given width (usat_n of Arithmetic)."""
    return max(0, min((1 << bits) - 1, value))


def msb(value):
    """Position of the highest set bit, -1 for zero."""
    return value.bit_length() - 1


def signed(value, bits):
    """Read the low bits of an integer as two's complement."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    """Two's-complement field of the given width."""
    return value & ((1 << bits) - 1)
