# ==============================================================================
# config.py : register contents and their programming sequence
# ==============================================================================

from dataclasses import dataclass, field

from .arith import unsigned

CTRL = 0x000
PIVOT_FLOOR = 0x00C
TAPS_LOW = 0x010
LLR_SCALE = 0x080
TAPS = 0x100
RES_GAIN = 0x180


def taps_word(row):
    """46-bit taps memory word of (t0, t1, t2) (Memories)."""
    t0, t1, t2 = row
    for tap in row:
        if not -(1 << 14) <= tap < 1 << 14:
            raise ValueError(f"tap {tap} does not fit 15 bits")
    return unsigned(t0, 15) | unsigned(t1, 15) << 15 | unsigned(t2, 15) << 30


@dataclass
class Config:
    """Register contents that a user reads (Registers)."""

    taps: list = field(default_factory=lambda: [(0, 8192, 0)] * 32)
    res_gain: list = field(default_factory=lambda: [4096] * 32)
    llr_scale: list = field(default_factory=lambda: [256] * 16)
    pivot_floor: int = 16

    def writes(self):
        """AXI4-Lite writes (address, data) that program the block and enable it."""
        sequence = []
        for row, taps in enumerate(self.taps):
            word = taps_word(taps)
            sequence.append((TAPS_LOW, word & 0xFFFFFFFF))
            sequence.append((TAPS + 4 * row, word >> 32))
        for row, value in enumerate(self.res_gain):
            sequence.append((RES_GAIN + 4 * row, value))
        for index, value in enumerate(self.llr_scale):
            sequence.append((LLR_SCALE + 4 * index, value))
        sequence.append((PIVOT_FLOOR, self.pivot_floor))
        sequence.append((CTRL, 1))
        return sequence

    def check(self):
        if len(self.taps) != 32 or len(self.res_gain) != 32 or len(self.llr_scale) != 16:
            raise ValueError("config tables have the wrong length")
        for value in list(self.res_gain) + list(self.llr_scale):
            if not 0 <= value < 1 << 16:
                raise ValueError(f"gain or scale {value} does not fit 16 bits")
        if not 0 <= self.pivot_floor < 1 << 18:
            raise ValueError(f"pivot floor {self.pivot_floor} does not fit 18 bits")
        for row in self.taps:
            taps_word(row)
