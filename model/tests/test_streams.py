# ==============================================================================
# test_streams.py : descriptors, streams, words and registers
# ==============================================================================

import random

import pytest

from pucch_model.channel import Channel, stream_beats, user_signal
from pucch_model.combiner import llr_words, scale
from pucch_model.config import Config, taps_word
from pucch_model.demodulator import demodulate, demodulate_user
from pucch_model.descriptor import Descriptor
from pucch_model.estimate import noise_figure, snr_bin
from pucch_model.smoother import edge_class
from signals import AMPLITUDE, designed_config


def signal_of(descriptor, seed=1, snr_db=12.0):
    rng = random.Random(seed)
    return user_signal(descriptor, rng, Channel.rayleigh(rng), AMPLITUDE,
                       AMPLITUDE * AMPLITUDE / 10 ** (snr_db / 10)).beats


def valid_user(tag=1, **fields):
    values = dict(tag=tag, cell=3, start_prb=100, nprb_m1=2, two_sym=1, first_sym=5,
                  slot_num=17, scr_id=4660, irc=1)
    values.update(fields)
    return Descriptor(**values)


# ------------------------------------------------------------------------------
# Descriptor
# ------------------------------------------------------------------------------

def test_descriptor_fields():
    descriptor = Descriptor(tag=0xA5, cell=0xC, start_prb=274, nprb_m1=15, two_sym=1,
                            first_sym=12, slot_num=39, scr_id=0xBEEF, irc=1)
    word = descriptor.pack()
    assert word == (0xA5 | 0xC << 8 | 274 << 12 | 15 << 21 | 1 << 25 | 12 << 26 | 39 << 30
                    | 0xBEEF << 36 | 1 << 52)
    assert Descriptor.unpack(word) == descriptor


@pytest.mark.parametrize("fields, rejected", [
    (dict(start_prb=259, nprb_m1=15), False),
    (dict(start_prb=260, nprb_m1=15), True),
    (dict(start_prb=270, nprb_m1=15), True),
    (dict(start_prb=274, nprb_m1=0), False),
    (dict(start_prb=275, nprb_m1=0), True),
    (dict(first_sym=13, two_sym=0), False),
    (dict(first_sym=14, two_sym=0), True),
    (dict(first_sym=12, two_sym=1), False),
    (dict(first_sym=13, two_sym=1), True),
    (dict(slot_num=39), False),
    (dict(slot_num=40), True),
    (dict(reserved=1), True),
    (dict(reserved=0x400), True),
])
def test_reject_rules(fields, rejected):
    assert valid_user(**fields).rejected() == rejected


# ------------------------------------------------------------------------------
# RE streams
# ------------------------------------------------------------------------------

def test_rejected_user_drains_its_stream():
    config = designed_config()
    first = valid_user(tag=7)
    rejected = valid_user(tag=8, cell=9, slot_num=40)
    last = valid_user(tag=9, start_prb=3, nprb_m1=0, irc=0)
    streams = [signal_of(first, 1), signal_of(first, 2)[:17], signal_of(last, 3)]
    words = [descriptor.pack() for descriptor in (first, rejected, last)]
    llrs, reports = demodulate(words, stream_beats(streams), config)

    alone_first, alone_first_reports = demodulate(words[:1], stream_beats(streams[:1]), config)
    alone_last, alone_last_reports = demodulate(words[2:], stream_beats(streams[2:]), config)
    assert llrs == alone_first + alone_last
    assert reports == [alone_first_reports[0], 8 | 9 << 8 | 1 << 12, alone_last_reports[0]]


def test_short_stream_is_padded():
    config = designed_config()
    descriptor = valid_user()
    beats = signal_of(descriptor)[:30]
    short = demodulate_user(descriptor, beats, config)
    padded = demodulate_user(descriptor, beats + [0] * (descriptor.expected_beats - 30), config)
    assert short.length_flag and not padded.length_flag
    assert short.words == padded.words
    assert len(short.words) == 2 * 3 * 2
    assert short.report() == padded.report() | 1 << 13


def test_long_stream_is_cut():
    config = designed_config()
    descriptor = valid_user(two_sym=0)
    beats = signal_of(descriptor, 4)
    long = demodulate_user(descriptor, beats + signal_of(descriptor, 5)[:3], config)
    exact = demodulate_user(descriptor, beats, config)
    assert long.length_flag and not exact.length_flag
    assert long.words == exact.words


def test_stream_without_tlast_fails():
    descriptor = valid_user()
    beats = [(0, tdata) for tdata in signal_of(descriptor)]
    with pytest.raises(ValueError):
        demodulate([descriptor.pack()], beats, designed_config())


def test_tlast_and_order_of_words():
    config = designed_config()
    users = [valid_user(tag=tag, nprb_m1=tag, two_sym=tag % 2, cell=tag) for tag in range(5)]
    streams = [signal_of(descriptor, descriptor.tag) for descriptor in users]
    llrs, reports = demodulate([descriptor.pack() for descriptor in users], stream_beats(streams), config)
    position = 0
    for descriptor in users:
        count = 2 * descriptor.prb_count * descriptor.symbol_count
        user_words = llrs[position:position + count]
        assert [tlast for tlast, _ in user_words] == [0] * (count - 1) + [1]
        position += count
    assert position == len(llrs)
    assert [report & 0xFFF for report in reports] == [tag | tag << 8 for tag in range(5)]


# ------------------------------------------------------------------------------
# Arithmetic details
# ------------------------------------------------------------------------------

def test_edge_classes():
    assert [edge_class(i, 4) for i in range(4)] == [1, 3, 3, 2]
    assert [edge_class(i, 8) for i in range(8)] == [1, 3, 0, 0, 0, 0, 3, 2]


def test_noise_figure_and_bin():
    flat = [[(100, -50)] * 4 for _ in range(4)]
    assert noise_figure(flat) == 0
    assert snr_bin(flat, 0) == 7
    steps = [[(0, 0)] * 4, [(64, 0)] * 4, [(0, 0)] * 4, [(0, 64)] * 4]
    # e = 4 antennas x 3 steps x 64^2 = 49152, nf = 49152 x 683 >> 18 = 128
    assert noise_figure(steps) == 128
    # Ps = 8 x 4096 = 2^15: msb 15 - msb 7 - 8 = 0
    assert snr_bin(steps, 128) == 0
    assert snr_bin([[(0, 0)] * 4] * 4, 5) == 0
    assert snr_bin([[(1024, 0)] * 4] * 4, 1) == 7


def test_llr_rounding_and_saturation():
    assert scale(-3, 1, 0) == -3
    assert scale(-3, 1, 1) == -1
    assert scale(3, 1, 1) == 2
    assert scale(1 << 40, 256, 20) == 127
    assert scale(-(1 << 40), 256, 20) == -128


def test_llr_word_layout():
    llrs = [(1, -1), (2, -2), (3, -3), (4, -4), (5, 127), (6, -128), (7, 0), (8, 9)]
    assert llr_words(llrs) == [0xFC04FD03FE02FF01, 0x0908000780067F05]


def test_register_writes():
    taps = [(row, -row, 8191 - row) for row in range(32)]
    config = Config(taps=taps, res_gain=list(range(1000, 1032)), llr_scale=list(range(100, 116)),
                    pivot_floor=99)
    writes = config.writes()
    assert len(writes) == 114
    assert taps_word((-1, 0, -16384)) == 0x7FFF | 0x4000 << 30
    for row in range(32):
        word = taps_word(taps[row])
        assert writes[2 * row] == (0x010, word & 0xFFFFFFFF)
        assert writes[2 * row + 1] == (0x100 + 4 * row, word >> 32)
    assert writes[64:96] == [(0x180 + 4 * row, 1000 + row) for row in range(32)]
    assert writes[96:112] == [(0x080 + 4 * index, 100 + index) for index in range(16)]
    assert writes[112:] == [(0x00C, 99), (0x000, 1)]
