# ==============================================================================
# demodulator.py : whole-stream reference of pucch_demod
# ==============================================================================

from dataclasses import dataclass, field

from .arith import signed, usat
from .combiner import energy, llr_words, prb_llrs
from .covariance import gain_sum, load, prb_sum, symbol_sum
from .descriptor import Descriptor
from .dmrs import PILOT_SUBCARRIERS, pilot_signs
from .estimate import least_squares, noise_figure, prb_noise, snr_bin
from .smoother import channel_vector, edge_class, smooth, taps_row
from .solver import solve_prb

ANTENNAS = 4
SUBCARRIERS = 12
METRIC_BITS = 24


@dataclass
class UserResult:
    """Expected outputs of one user, with the values behind them."""

    descriptor: Descriptor
    rejected: bool = False
    length_flag: bool = False
    clamped: bool = False
    sinr_sum: int = 0
    energy: int = 0
    words: list = field(default_factory=list)
    llrs: list = field(default_factory=list)
    prbs: list = field(default_factory=list)

    def report(self):
        """Report word (Data formats, Report)."""
        word = self.descriptor.tag | self.descriptor.cell << 8
        word |= int(self.rejected) << 12 | int(self.length_flag) << 13 | int(self.clamped) << 14
        word |= usat(self.sinr_sum, METRIC_BITS) << 16
        word |= usat(self.energy, METRIC_BITS) << 40
        return word


def decode_beat(tdata):
    """Four antennas of one RE beat as (I, Q) (Data formats, RE input)."""
    return [(signed(tdata >> (32 * a), 16), signed(tdata >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def take_stream(beats, position):
    """Beats of one user's stream, up to and including re_tlast."""
    stream = []
    while True:
        if position >= len(beats):
            raise ValueError("RE stream ends without re_tlast")
        tlast, tdata = beats[position]
        stream.append(tdata)
        position += 1
        if tlast:
            return stream, position


def fit_stream(stream, expected):
    """Pad with zero REs or cut to the expected count (Data formats, Descriptor)."""
    if len(stream) == expected:
        return stream, False
    return (stream + [0] * expected)[:expected], True


def symbol_grid(stream, descriptor, symbol):
    """Received REs of one symbol as grid[p][sc][a]."""
    base = symbol * SUBCARRIERS * descriptor.prb_count
    grid = []
    for prb in range(descriptor.prb_count):
        start = base + SUBCARRIERS * prb
        grid.append([decode_beat(tdata) for tdata in stream[start:start + SUBCARRIERS]])
    return grid


def symbol_estimates(grid, descriptor, symbol):
    """Least-squares estimates[i][a] of one symbol, i = 4p + k."""
    signs = pilot_signs(descriptor.slot_num, descriptor.first_sym + symbol, descriptor.scr_id,
                        descriptor.start_prb, descriptor.prb_count)
    estimates = []
    for prb, res in enumerate(grid):
        for k, subcarrier in enumerate(PILOT_SUBCARRIERS):
            sign = signs[4 * prb + k]
            estimates.append([least_squares(y, sign) for y in res[subcarrier]])
    return estimates


@dataclass
class SymbolState:
    """Per-PRB values of one symbol that the covariance and combiner stages use."""

    grid: list
    noise: list
    bins: list
    residuals: list
    vectors: list


def symbol_state(stream, descriptor, symbol, taps):
    """Estimates, noise, bins, smoothing and channel vectors of one symbol."""
    prbs = range(descriptor.prb_count)
    grid = symbol_grid(stream, descriptor, symbol)
    estimates = symbol_estimates(grid, descriptor, symbol)
    noise = [noise_figure(estimates[4 * p:4 * p + 4]) for p in prbs]
    bins = [snr_bin(estimates[4 * p:4 * p + 4], noise[p]) for p in prbs]
    smoothed, residuals = smooth(estimates, bins, taps)
    vectors = [channel_vector(smoothed, p) for p in prbs]
    return SymbolState(grid, noise, bins, residuals, vectors)


def prb_solution(states, descriptor, prb, config):
    """Loaded covariance and solver outputs of one PRB (Arithmetic, Covariance and Solver)."""
    pilots = slice(4 * prb, 4 * prb + 4)
    sums = [symbol_sum(state.residuals[pilots]) for state in states]
    nf_prb = prb_noise([state.noise[prb] for state in states])
    length = 4 * descriptor.prb_count
    gains = [config.res_gain[taps_row(state.bins[prb], edge_class(i, length))]
             for state in states for i in range(4 * prb, 4 * prb + 4)]
    matrix = load(prb_sum(sums), nf_prb, gain_sum(gains), descriptor.irc)
    hbar = [state.vectors[prb] for state in states]
    if len(hbar) == 1:
        hbar.append([(0, 0)] * ANTENNAS)
    solution = solve_prb(matrix, hbar, bool(descriptor.two_sym), config.pivot_floor)
    return dict(nf=[state.noise[prb] for state in states], bins=[state.bins[prb] for state in states],
                nf_prb=nf_prb, gain=gain_sum(gains), matrix=matrix, hbar=hbar, solution=solution)


def demodulate_user(descriptor, stream, config):
    """Expected LLRs and report of one user from its RE stream."""
    result = UserResult(descriptor)
    if descriptor.rejected():
        result.rejected = True
        return result
    stream, result.length_flag = fit_stream(stream, descriptor.expected_beats)
    states = [symbol_state(stream, descriptor, symbol, config.taps)
              for symbol in range(descriptor.symbol_count)]

    # weights and metrics per PRB
    for prb in range(descriptor.prb_count):
        details = prb_solution(states, descriptor, prb, config)
        solution = details["solution"]
        result.prbs.append(details)
        result.clamped |= bool(solution["clamped"])
        result.sinr_sum += sum(solution["sinr"][:len(states)])

    # LLRs in output order
    llr_scale = config.llr_scale[descriptor.cell]
    for symbol, state in enumerate(states):
        for prb, details in enumerate(result.prbs):
            solution = details["solution"]
            llrs = prb_llrs(solution["weights"][symbol], solution["shift"][symbol], llr_scale,
                            state.grid[prb])
            result.llrs.extend(llrs)
            result.words.extend(llr_words(llrs))
            result.energy += energy(llrs)
    return result


def demodulate(descriptors, re_beats, config):
    """Expected LLR words (tlast, tdata) and report words of a stream of users.

    descriptors are 64-bit words and re_beats (tlast, tdata) pairs, both in
    arrival order. Users leave in descriptor order.
    """
    llr_stream = []
    reports = []
    position = 0
    for word in descriptors:
        descriptor = Descriptor.unpack(word)
        stream, position = take_stream(re_beats, position)
        result = demodulate_user(descriptor, stream, config)
        for index, data in enumerate(result.words):
            llr_stream.append((int(index == len(result.words) - 1), data))
        reports.append(result.report())
    if position != len(re_beats):
        raise ValueError(f"{len(re_beats) - position} RE beats left after the last user")
    return llr_stream, reports
