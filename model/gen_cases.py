#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : testbench cases of pucch_demod from the model
# ==============================================================================

import argparse
import cmath
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pucch_model.channel import (Channel, Interferer, complex_gaussian, pack_beat, quantize,
                                 stream_beats, user_signal)
from pucch_model.config import Config
from pucch_model.demodulator import demodulate
from pucch_model.descriptor import Descriptor
from pucch_model.taps import residual_gains, taps_table

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# file, hex digits, bench array size
FILES = (
    ("cfg", 11, 128),
    ("desc", 16, 64),
    ("re", 33, 8192),
    ("llr", 17, 4096),
    ("rpt", 16, 64),
)

LLR_SCALES = [64, 6, 10, 16, 24, 32, 40, 48, 4, 12, 20, 28, 36, 96, 256, 1000]


STRESS_TAPS = (6144, -8192, 6144)


def case_config():
    taps = taps_table()
    return Config(taps=taps, res_gain=residual_gains(taps), llr_scale=list(LLR_SCALES),
                  pivot_floor=16)


def stress_config():
    """Case configuration with bin 0 set up to saturate the covariance terms.

    With the designed taps the residual sums stay below 2^31 even at full scale, so
    bin 0 gets taps that amplify the residuals and a zero RES_GAIN, which takes
    the reciprocal to its limit.
    """
    config = case_config()
    for edge in range(4):
        config.taps[edge] = STRESS_TAPS
        config.res_gain[edge] = 0
    return config


# ------------------------------------------------------------------------------
# Traffic
# ------------------------------------------------------------------------------

class Traffic:
    """Descriptors and RE streams of one case, in arrival order."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.descriptors = []
        self.streams = []
        self.tags = list(range(256))
        self.rng.shuffle(self.tags)

    def descriptor(self, **fields):
        """Descriptor with a fresh tag and random slot and scrambling ID unless given."""
        fields.setdefault("tag", self.tags.pop())
        fields.setdefault("slot_num", self.rng.randrange(40))
        fields.setdefault("scr_id", self.rng.randrange(1 << 16))
        fields.setdefault("cell", self.rng.randrange(16))
        return Descriptor(**fields)

    def signal(self, descriptor, snr_db=None, amplitude=None, channel=None, interferer=None):
        if snr_db is None:
            snr_db = self.rng.uniform(-6.0, 22.0)
        if amplitude is None:
            amplitude = self.rng.choice((1024, 2048, 3000, 4096))
        if channel is None:
            channel = Channel.rayleigh(self.rng)
        noise_power = amplitude * amplitude / 10 ** (snr_db / 10)
        return user_signal(descriptor, self.rng, channel, amplitude, noise_power, interferer).beats

    def noise(self, count, power=1e6):
        beats = []
        for _ in range(count):
            beats.append(pack_beat([quantize(complex_gaussian(self.rng, power)) for _ in range(4)]))
        return beats

    def user(self, descriptor=None, beats=None, **signal_options):
        """Append a user, with a generated stream unless beats are given."""
        if descriptor is None:
            descriptor = self.descriptor()
        if beats is None:
            beats = self.signal(descriptor, **signal_options)
        self.add(descriptor, beats)

    def add(self, descriptor, beats):
        self.descriptors.append(descriptor.pack())
        self.streams.append(list(beats))

    def rejected(self, descriptor, count=None):
        """Append a rejected user, with a noise stream of its nominal length unless given."""
        if not descriptor.rejected():
            raise ValueError("descriptor is not rejected")
        self.add(descriptor, self.noise(descriptor.expected_beats if count is None else count))

    def random_user(self, **fields):
        fields.setdefault("nprb_m1", self.rng.choice((0, 1, 3, 6, 15)))
        fields.setdefault("two_sym", self.rng.randrange(2))
        fields.setdefault("irc", self.rng.randrange(2))
        fields.setdefault("first_sym", self.rng.randrange(13 if fields["two_sym"] else 14))
        fields.setdefault("start_prb", self.rng.randrange(276 - (fields["nprb_m1"] + 1)))
        self.user(self.descriptor(**fields))


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def basic_case():
    traffic = Traffic(101)
    layouts = (
        (0, 0, 0, 0),
        (1, 1, 0, 10),
        (0, 6, 1, 100),
        (1, 15, 1, 0),
        (0, 15, 1, 259),
        (1, 0, 0, 274),
        (1, 0, 1, 274),
        (0, 15, 0, 259),
        (1, 6, 0, 51),
        (0, 1, 1, 200),
        (1, 6, 1, 130),
        (0, 15, 0, 0),
        (1, 1, 1, 272),
        (0, 0, 1, 0),
        (1, 15, 0, 180),
        (0, 6, 0, 268),
    )
    for cell, (irc, nprb_m1, two_sym, start_prb) in enumerate(layouts):
        first_sym = traffic.rng.randrange(13 if two_sym else 14)
        if cell == 8:
            first_sym = 13
        if cell == 9:
            first_sym = 12
        descriptor = traffic.descriptor(cell=cell, irc=irc, nprb_m1=nprb_m1, two_sym=two_sym,
                                        start_prb=start_prb, first_sym=first_sym)
        if cell == 0:
            descriptor.slot_num = 0
            descriptor.scr_id = 0
        if cell == 1:
            descriptor.slot_num = 39
            descriptor.scr_id = 0xFFFF
        traffic.user(descriptor)
    return traffic


def workload_case():
    traffic = Traffic(102)
    for index in range(18):
        traffic.random_user(nprb_m1=0, two_sym=1, irc=index % 2)
    for index in range(16):
        traffic.random_user(nprb_m1=15 if index % 2 == 0 else 0, two_sym=1)
    for _ in range(6):
        traffic.random_user(nprb_m1=15, two_sym=1, irc=1)
    return traffic


def reject_case():
    traffic = Traffic(103)
    valid = traffic.random_user

    valid(nprb_m1=1, two_sym=1)
    traffic.rejected(traffic.descriptor(nprb_m1=1, two_sym=1, reserved=1))
    valid(nprb_m1=0, two_sym=1)
    traffic.rejected(traffic.descriptor(start_prb=270, nprb_m1=15, two_sym=1))
    valid(nprb_m1=3, two_sym=0)
    traffic.rejected(traffic.descriptor(first_sym=13, two_sym=1, nprb_m1=0))
    valid(nprb_m1=0, two_sym=0)
    traffic.rejected(traffic.descriptor(slot_num=40, nprb_m1=2, two_sym=1))
    valid(nprb_m1=6, two_sym=1)
    traffic.rejected(traffic.descriptor(reserved=0x400, nprb_m1=0), count=1)
    traffic.rejected(traffic.descriptor(start_prb=275, nprb_m1=0), count=5)
    traffic.rejected(traffic.descriptor(first_sym=14, nprb_m1=0, two_sym=0), count=40)
    traffic.rejected(traffic.descriptor(slot_num=63, start_prb=511, nprb_m1=15, first_sym=15,
                                        two_sym=1, reserved=0x7FF))
    valid(nprb_m1=0, two_sym=1)

    # short streams
    descriptor = traffic.descriptor(nprb_m1=1, two_sym=1, start_prb=30, first_sym=2, irc=1)
    traffic.add(descriptor, traffic.signal(descriptor, snr_db=15.0)[:29])
    valid(nprb_m1=0, two_sym=0)
    descriptor = traffic.descriptor(nprb_m1=0, two_sym=0, start_prb=31, first_sym=5, irc=0)
    traffic.add(descriptor, traffic.signal(descriptor, snr_db=15.0)[:1])
    valid(nprb_m1=1, two_sym=0)

    # long streams
    descriptor = traffic.descriptor(nprb_m1=2, two_sym=1, start_prb=60, first_sym=7, irc=1)
    traffic.add(descriptor, traffic.signal(descriptor, snr_db=15.0) + traffic.noise(9))
    valid(nprb_m1=0, two_sym=1)
    descriptor = traffic.descriptor(nprb_m1=0, two_sym=0, start_prb=61, first_sym=0, irc=0)
    traffic.add(descriptor, traffic.signal(descriptor, snr_db=15.0) + traffic.noise(1))
    valid(nprb_m1=3, two_sym=1)
    return traffic


def dr_case():
    traffic = Traffic(104)

    # DR-2: noiseless identical antennas, exact integer REs so that nf = 0
    gain = complex(1200, -700) * math.sqrt(2) / 2048
    for irc in (0, 1):
        descriptor = traffic.descriptor(nprb_m1=1, two_sym=1, irc=irc, start_prb=17, first_sym=4)
        traffic.user(descriptor, snr_db=300.0, amplitude=2048, channel=Channel.flat([gain] * 4))

    # DR-2: full-scale interferer, 45 degrees between antennas
    interferer = Interferer([cmath.exp(0.25j * math.pi * a) for a in range(4)], 60000.0)
    for irc, two_sym in ((1, 1), (1, 0), (0, 1)):
        descriptor = traffic.descriptor(nprb_m1=3, two_sym=two_sym, irc=irc, start_prb=90, first_sym=9)
        traffic.user(descriptor, snr_db=20.0, amplitude=1024, interferer=interferer)

    # DR-8: the same white-noise streams in MRC and IRC
    for nprb_m1, two_sym in ((15, 1), (6, 0), (0, 1)):
        fields = dict(nprb_m1=nprb_m1, two_sym=two_sym, start_prb=140, first_sym=1, cell=1,
                      slot_num=11, scr_id=777)
        mrc = traffic.descriptor(irc=0, **fields)
        irc = traffic.descriptor(irc=1, **fields)
        beats = traffic.signal(mrc, snr_db=6.0, amplitude=2048)
        traffic.add(mrc, beats)
        traffic.add(irc, beats)

    # DR-9: one-PRB users, different cells, tags and scales
    cells = list(range(16))
    traffic.rng.shuffle(cells)
    for index, cell in enumerate(cells[:12]):
        traffic.random_user(nprb_m1=0, two_sym=1 if index % 3 else 0, cell=cell)

    # Symbol 0 all zero, pilots included, so its channel vector is zero while the
    # covariance comes from symbol 1
    for irc, nprb_m1 in ((1, 1), (0, 0)):
        descriptor = traffic.descriptor(nprb_m1=nprb_m1, two_sym=1, irc=irc, start_prb=200, first_sym=6)
        beats = traffic.signal(descriptor, snr_db=15.0, amplitude=2048)
        blank = 12 * descriptor.prb_count
        traffic.add(descriptor, [0] * blank + beats[blank:])
    return traffic


def long_user_case():
    traffic = Traffic(105)
    traffic.random_user(nprb_m1=15, two_sym=1, irc=1)
    traffic.random_user(nprb_m1=12, two_sym=1, irc=0)
    for nprb_m1, two_sym in ((0, 1), (0, 0), (1, 1), (0, 1), (2, 0)):
        traffic.random_user(nprb_m1=nprb_m1, two_sym=two_sym)
    return traffic


def reset_case(seed):
    traffic = Traffic(seed)
    for nprb_m1, two_sym in ((3, 1), (0, 1), (15, 1), (1, 0), (0, 1)):
        traffic.random_user(nprb_m1=nprb_m1, two_sym=two_sym)
    return traffic


def one_prb_case():
    traffic = Traffic(109)
    for index in range(48):
        traffic.random_user(nprb_m1=0, two_sym=1, irc=index % 2)
    return traffic


def window_case():
    traffic = Traffic(113)
    descriptor = traffic.descriptor(nprb_m1=1, two_sym=1, irc=1, start_prb=traffic.rng.randrange(274),
                                    first_sym=traffic.rng.randrange(13))
    traffic.user(descriptor, snr_db=14.0, amplitude=2048)
    return traffic


def window_config(res_gain, llr_scale, pivot_floor):
    """Case taps with one RES_GAIN for every row and one LLR_SCALE for every cell."""
    return Config(taps=taps_table(), res_gain=[res_gain] * 32, llr_scale=[llr_scale] * 16,
                  pivot_floor=pivot_floor)


def backpressure_case():
    traffic = Traffic(108)
    for _ in range(10):
        traffic.random_user()
    return traffic


# name, traffic, configuration
CASE_BUILDERS = {
    "basic": (basic_case, case_config),
    "workload": (workload_case, case_config),
    "reject": (reject_case, case_config),
    "dr_cases": (dr_case, stress_config),
    "long_user": (long_user_case, case_config),
    "reset_a": (lambda: reset_case(106), case_config),
    "reset_b": (lambda: reset_case(107), case_config),
    "backpressure": (backpressure_case, case_config),
    "one_prb": (one_prb_case, case_config),
    "window_a": (window_case, lambda: window_config(500, 40, 100000)),
    "window_b": (window_case, lambda: window_config(3000, 12, 2000)),
}

CASE_TEXT = {
    "basic": "MRC and IRC users of one and two symbols and 1 to 16 PRBs at the band edges",
    "workload": "40 back-to-back users at the PRB rate",
    "reject": "rejected descriptors, short and long RE streams",
    "dr_cases": "singular and saturated covariance, MRC against IRC, one-PRB users, symbol 0 all zero",
    "long_user": "16-PRB user from idle, then a 13-PRB user and short users",
    "reset_a": "first traffic set of the reset runs",
    "reset_b": "second traffic set of the reset runs, same configuration",
    "backpressure": "ten mixed users for output back-pressure",
    "one_prb": "48 back-to-back one-PRB two-symbol users for the rate at each lane count",
    "window_a": "one 2-PRB two-symbol IRC user, first setup of the clk_cfg reset window",
    "window_b": "the user of window_a under a second setup that differs in every register but the taps",
}


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def case_entries(traffic, config):
    beats = stream_beats(traffic.streams)
    llrs, reports = demodulate(traffic.descriptors, beats, config)
    return {
        "cfg": [address << 32 | data for address, data in config.writes()],
        "desc": traffic.descriptors,
        "re": [tlast << 128 | tdata for tlast, tdata in beats],
        "llr": [tlast << 64 | data for tlast, data in llrs],
        "rpt": reports,
    }


def write_case(folder, name, entries):
    folder.mkdir(parents=True, exist_ok=True)
    counts = []
    for stem, digits, limit in FILES:
        values = entries[stem]
        if len(values) > limit:
            raise ValueError(f"{name}: {len(values)} {stem} entries exceed the bench's {limit}")
        counts.append(len(values))
        text = "".join(f"{value:0{digits}x}\n" for value in values)
        (folder / f"{stem}.hex").write_text(text)
    (folder / "counts.hex").write_text("".join(f"{count:08x}\n" for count in counts))
    (folder / "README").write_text(
        f"{name}: {CASE_TEXT[name]}.\n"
        f"Generated by {GENERATOR}; do not edit by hand.\n"
        f"Entries: {counts[0]} cfg, {counts[1]} desc, {counts[2]} re, {counts[3]} llr, {counts[4]} rpt.\n")
    return counts


def generate(output, names):
    sizes = {}
    for name in names:
        build_traffic, build_config = CASE_BUILDERS[name]
        config = build_config()
        config.check()
        sizes[name] = write_case(output / name, name, case_entries(build_traffic(), config))
    return sizes


def compare(generated, committed, names):
    """Names of files that differ between two case trees."""
    differences = []
    for name in names:
        new_files = sorted(path.name for path in (generated / name).iterdir())
        old_folder = committed / name
        old_files = sorted(path.name for path in old_folder.iterdir()) if old_folder.is_dir() else []
        for file_name in sorted(set(new_files) | set(old_files)):
            new_path = generated / name / file_name
            old_path = old_folder / file_name
            if not old_path.is_file() or not new_path.is_file():
                differences.append(f"{name}/{file_name}")
            elif new_path.read_bytes() != old_path.read_bytes():
                differences.append(f"{name}/{file_name}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of pucch_demod.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if tests/cases differs")
    parser.add_argument("--output", type=Path, default=CASES, help="case folder (default tests/cases)")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)
    unknown = [name for name in names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(Path(folder), names)
            differences = compare(Path(folder), arguments.output, names)
        for difference in differences:
            print(f"differs from the generator: {difference}")
        print(f"gen_cases check: {len(names)} cases, {len(differences)} files differ")
        return 1 if differences else 0

    sizes = generate(arguments.output, names)
    for name, counts in sizes.items():
        print(f"{name:13s} cfg {counts[0]:4d}  desc {counts[1]:3d}  re {counts[2]:5d}  "
              f"llr {counts[3]:5d}  rpt {counts[4]:3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
