# ==============================================================================
# descriptor.py : descriptor fields, packing and checks
# ==============================================================================

from dataclasses import dataclass

PRB_LIMIT = 275

# name, low bit, width
FIELDS = (
    ("tag", 0, 8),
    ("cell", 8, 4),
    ("start_prb", 12, 9),
    ("nprb_m1", 21, 4),
    ("two_sym", 25, 1),
    ("first_sym", 26, 4),
    ("slot_num", 30, 6),
    ("scr_id", 36, 16),
    ("irc", 52, 1),
    ("reserved", 53, 11),
)


@dataclass
class Descriptor:
    """Descriptor fields (Data formats, Descriptor)."""

    tag: int = 0
    cell: int = 0
    start_prb: int = 0
    nprb_m1: int = 0
    two_sym: int = 0
    first_sym: int = 0
    slot_num: int = 0
    scr_id: int = 0
    irc: int = 0
    reserved: int = 0

    @property
    def prb_count(self):
        return self.nprb_m1 + 1

    @property
    def symbol_count(self):
        return 2 if self.two_sym else 1

    @property
    def expected_beats(self):
        return 12 * self.prb_count * self.symbol_count

    def pack(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if value < 0 or value >= 1 << width:
                raise ValueError(f"descriptor field {name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS})

    def rejected(self):
        """Reject rule of Data formats, Descriptor."""
        if self.reserved:
            return True
        if self.start_prb > PRB_LIMIT - 1:
            return True
        if self.first_sym > (12 if self.two_sym else 13):
            return True
        if self.slot_num > 39:
            return True
        return self.start_prb + self.prb_count > PRB_LIMIT
