# ==============================================================================
# solver.py : Cholesky solver of one PRB, bit-accurate
# ==============================================================================

from .arith import msb, sat, usat

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

ZERO_EXP = -512
PIVOT_MAX = (1 << 17) - 1
RSQRT_ENTRIES = 96
RSQRT_STEP = 10

# Lower-triangle entries (i, j) whose conjugates R_ji are stored from t4 on
OFF_DIAGONAL = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def _rsqrt_table():
    """Seed and step of each segment, chord lowered by half its largest error."""
    table = []
    for index in range(RSQRT_ENTRIES):
        low = (index + 32) << RSQRT_STEP
        high = low + (1 << RSQRT_STEP)
        y_low = 2.0 ** 24 / low ** 0.5
        y_high = 2.0 ** 24 / high ** 0.5
        worst = 0.0
        for point in range(1 << RSQRT_STEP):
            x = low + point
            chord = y_low + (y_high - y_low) * point / (1 << RSQRT_STEP)
            worst = max(worst, chord - 2.0 ** 24 / x ** 0.5)
        seed = int(round(y_low - worst / 2))
        end = int(round(y_high - worst / 2))
        table.append((seed, seed - end))
    return table


RSQRT_TABLE = _rsqrt_table()


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def shift(value, amount):
    """Left shift for a positive amount, arithmetic right shift otherwise."""
    return value << amount if amount >= 0 else value >> -amount


def cmul(a, b):
    """Exact complex product of two (I, Q) pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def normalize(frame, exponent, top=16):
    """Block normalization: the largest magnitude gets its leading bit at 'top'."""
    flat = [part for value in frame for part in value]
    if not any(flat):
        return [(0, 0) for _ in frame], ZERO_EXP
    bits = 0
    for part in flat:
        bits |= part if part >= 0 else ~part
    amount = msb(bits) - top
    return [(value[0] >> amount, value[1] >> amount) if amount >= 0 else
            (value[0] << -amount, value[1] << -amount) for value in frame], exponent + amount


def rsqrt(pivot):
    """Pivot in [1, 2^17 - 1] to mantissa Rm and exponent s, 1/sqrt(P) = Rm 2^(s - 24)."""
    s = (16 - msb(pivot)) >> 1
    normalized = pivot << (2 * s)
    seed, step = RSQRT_TABLE[(normalized >> RSQRT_STEP) - 32]
    fraction = normalized & ((1 << RSQRT_STEP) - 1)
    return seed - ((step * fraction) >> RSQRT_STEP), s


def vector_step(vector, exponent, pivot, s, coefficients):
    """One unit-triangular substitution step: x_i -= c_i x_pivot for the listed i."""
    carry = 15 - s
    frame = [(x[0] << carry, x[1] << carry) for x in vector]
    for index, coefficient in coefficients.items():
        product = cmul(coefficient, vector[pivot])
        frame[index] = (frame[index][0] - product[0], frame[index][1] - product[1])
    return normalize(frame, exponent + s - 15)


# ------------------------------------------------------------------------------
# Factorization
# ------------------------------------------------------------------------------

def factor(r_terms, pivot_floor):
    """Block floating point and Cholesky columns of one covariance matrix."""
    diagonal = [max(0, term) for term in r_terms[:4]]
    bits = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3]
    exponent = max(msb(bits), 0) - 16
    pivots = [shift(term, -exponent) for term in diagonal]
    matrix = {}
    for number, pair in enumerate(OFF_DIAGONAL):
        real = r_terms[4 + 2 * number]
        imaginary = r_terms[5 + 2 * number]
        matrix[pair] = (sat(shift(real, -exponent), 18), sat(shift(-imaginary, -exponent), 18))

    floor = max(1, min(pivot_floor, PIVOT_MAX))
    lower = {}
    mantissas = []
    shifts = []
    clamped = False
    raised = []
    for j in range(4):
        pivot = pivots[j]
        raised.append(max(floor - pivot, 0) if pivot <= floor else 0)
        if pivot <= floor:
            pivot = floor
            clamped = True
        mantissa, s = rsqrt(pivot)
        mantissas.append(mantissa)
        shifts.append(s)
        for i in range(j + 1, 4):
            a = matrix[(i, j)]
            a = (sat(a[0] << s, 18), sat(a[1] << s, 18))
            lower[(i, j)] = (sat((a[0] * mantissa) >> 16, 18), sat((a[1] * mantissa) >> 16, 18))
        for k in range(j + 1, 4):
            l_k = lower[(k, j)]
            pivots[k] = sat(pivots[k] - ((l_k[0] * l_k[0] + l_k[1] * l_k[1]) >> 16), 18)
            for i in range(k + 1, 4):
                product = cmul(lower[(i, j)], conj(l_k))
                a = matrix[(i, k)]
                matrix[(i, k)] = (sat(a[0] - (product[0] >> 16), 18), sat(a[1] - (product[1] >> 16), 18))
    ratio = {}
    for (i, j), value in lower.items():
        ratio[(i, j)] = (sat((value[0] * mantissas[j]) >> 17, 18), sat((value[1] * mantissas[j]) >> 17, 18))
    inverse = [(mantissa * mantissa) >> 16 for mantissa in mantissas]
    return dict(exponent=exponent, ratio=ratio, inverse=inverse, shifts=shifts, clamped=clamped, raised=raised)


# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

def solve_symbol(fact, hbar, border, border_exp):
    """Weights, shift and SINR of one channel vector."""
    ratio = fact["ratio"]
    inverse = fact["inverse"]
    shifts = fact["shifts"]

    # forward substitution y = U^-1 v, element 3 separately
    vector, exponent = normalize([(h[0], h[1]) for h in hbar], 0)
    for j in range(2):
        forward = {i: ratio[(i, j)] for i in range(j + 1, 4)}
        vector, exponent = vector_step(vector, exponent, j, shifts[j], forward)
    carry = 15 - shifts[2]
    product = cmul(ratio[(3, 2)], vector[2])
    last, last_exp = normalize([((vector[3][0] << carry) - product[0], (vector[3][1] << carry) - product[1])],
                               exponent + shifts[2] - 15)
    last = last[0]

    # SINR: sum of |y_j|^2 / P_j
    terms = []
    for j in range(4):
        y, y_exp = (vector[j], exponent) if j < 3 else (last, last_exp)
        square = (y[0] * y[0] + y[1] * y[1]) >> 18
        terms.append((square * inverse[j], 2 * y_exp + 2 * shifts[j] - 14))
    top_exp = max(term_exp for _, term_exp in terms)
    total = sum(value >> min(top_exp - term_exp, 40) for value, term_exp in terms)
    scale = top_exp + 5 - fact["exponent"]
    if scale >= 0:
        sinr = usat(total << min(scale, 20), 16)
    else:
        amount = min(-scale, 63)
        sinr = usat((total + (1 << (amount - 1))) >> amount, 16)

    # x = 2^-s D^-1 y over elements 0 to 2, value x_i 2^(e + s_i)
    widest = max(shifts[:3])
    frame = []
    for j in range(3):
        drop = widest - shifts[j]
        frame.append(((vector[j][0] * inverse[j]) >> drop, (vector[j][1] * inverse[j]) >> drop))
    vector, exponent = normalize(frame + [(0, 0)], exponent + widest - 32)

    # back substitution alpha = U3^-H D3^-1 y
    for k in (2, 1):
        backward = {i: conj(ratio[(k, i)]) for i in range(k)}
        vector, exponent = vector_step(vector, exponent, k, shifts[k], backward)

    # w3 = y3 / P3 and w = alpha - beta w3
    scaled, scaled_exp = normalize([(last[0] * inverse[3], last[1] * inverse[3])],
                                   last_exp + 2 * shifts[3] - 32)
    last = scaled[0]
    frame_exp = max(exponent + widest - 18, border_exp + scaled_exp + widest, scaled_exp - 18)
    frame = []
    for i in range(3):
        product = cmul(border[i], last)
        drop = min(frame_exp - border_exp - scaled_exp - shifts[i], 40)
        lift = max(exponent + shifts[i] - frame_exp, -20)
        frame.append((shift(vector[i][0], lift) - (product[0] >> drop),
                      shift(vector[i][1], lift) - (product[1] >> drop)))
    lift = max(scaled_exp - frame_exp, -20)
    frame.append((shift(last[0], lift), shift(last[1], lift)))

    # 16-bit mantissas and shift
    weights, weight_exp = normalize(frame, frame_exp, top=14)
    q_raw = 8 - weight_exp + fact["exponent"]
    q = max(0, min(63, q_raw))
    weights = [(sat(shift(w[0], q - q_raw), 16), sat(shift(w[1], q - q_raw), 16)) for w in weights]
    return weights, q, sinr


def border_vector(fact):
    """beta = A3^-1 a3 = U3^-H conj(row 3 of F), value beta_i = b_i 2^(e + s_i)."""
    ratio = fact["ratio"]
    shifts = fact["shifts"]
    vector, exponent = normalize([conj(ratio[(3, j)]) for j in range(3)] + [(0, 0)], -15)
    for k in (2, 1):
        backward = {i: conj(ratio[(k, i)]) for i in range(k)}
        vector, exponent = vector_step(vector, exponent, k, shifts[k], backward)
    return vector, exponent


def solve_prb(r_terms, hbar, two_sym, pivot_floor):
    """r_terms: 16 signed 32-bit ints in the Covariance order; hbar: [[(I, Q)] * 4 for each symbol]
    (two entries; the second is ignored when two_sym is False); returns dict(weights=[[(I, Q)] * 4,
    [(I, Q)] * 4], shift=[q0, q1], sinr=[s0, s1], clamped=bool)."""
    fact = factor(r_terms, pivot_floor)
    border, border_exp = border_vector(fact)
    weights = []
    shifts = []
    sinrs = []
    for symbol in range(2):
        if symbol == 1 and not two_sym:
            weights.append([(0, 0)] * 4)
            shifts.append(0)
            sinrs.append(0)
            continue
        w, q, sinr = solve_symbol(fact, hbar[symbol], border, border_exp)
        weights.append(w)
        shifts.append(q)
        sinrs.append(sinr)
    return dict(weights=weights, shift=shifts, sinr=sinrs, clamped=fact["clamped"])
