# Weight solver reference

from .kernel import kernel

SOLVER_MAX = (1 << 17) - 1
SOLVER_MIN = -(1 << 17)
WEIGHT_MAX = (1 << 15) - 1
WEIGHT_MIN = -(1 << 15)
ONE = 1 << 13
SEED_BITS = 10
MANTISSA_ONE = 1 << 16


def rnd(value, shift):
    """Round half up: add half an LSB, then shift right arithmetically."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low=SOLVER_MIN, high=SOLVER_MAX):
    return max(low, min(high, value))


def q13(value, shift=13):
    """Product sum to the solver format (18-bit, 13 fraction bits)."""
    return sat(rnd(value, shift))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cq(value, shift=13):
    return (q13(value[0], shift), q13(value[1], shift))


def cscale(a, factor):
    return (a[0] * factor, a[1] * factor)


def cadd(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def cneg(a):
    return (-a[0], -a[1])


# Reciprocal

def _seed(index):
    """Q0.10 estimate of 1/x at the middle of interval index of [1, 2)."""
    numerator = (1 << SEED_BITS) * 128
    denominator = 129 + 2 * index
    return (2 * numerator + denominator) // (2 * denominator)


SEED = [_seed(index) for index in range(64)]


def recip_raw(value):
    """Mantissa (17 bits, 16 fraction bits) and exponent n of 1/value, value > 0.

    value = 2^n * (normalized value in [1, 2)), 1/value ~ mantissa * 2^-(16+n).
    """
    exponent = value.bit_length() - 1
    if exponent <= 16:
        normal = value << (16 - exponent)
    else:
        normal = value >> (exponent - 16)
    seed = SEED[(normal >> 10) & 63]
    product = normal * seed
    error = ((1 << 27) - product) >> 10
    mantissa = rnd(seed * error, 10)
    return mantissa, exponent


def pivot_inverse(pivot):
    """1/d in the solver format; a pivot that is not positive gives 0."""
    if pivot <= 0:
        return 0
    mantissa, exponent = recip_raw(pivot)
    return sat(rnd(mantissa, exponent - 10), 0, SOLVER_MAX)


def complex_inverse(value):
    """q = 1/G through |G|^2 and the real reciprocal; q = 0 when G = 0."""
    power = value[0] * value[0] + value[1] * value[1]
    if power == 0:
        return (0, 0)
    mantissa, exponent = recip_raw(power)
    return (sat(rnd(value[0] * mantissa, exponent - 10)), sat(rnd(-value[1] * mantissa, exponent - 10)))


# Geometry

def _intervals(period, intervals):
    return [int(intervals[g]) for g in range(period)]


def pulse_times(period, intervals):
    """T_0 .. T_P of one stagger period."""
    times = [0]
    for interval in _intervals(period, intervals):
        times.append(times[-1] + interval)
    return times


def pulse_time(period, times, pulse):
    cycle, index = divmod(pulse, period)
    return times[index] + 64 * period * cycle


def output_origin(period, intervals):
    values = _intervals(period, intervals)
    return -(values[(period - 2) % period] + values[(period - 1) % period])


def slot_of_phase(period, intervals):
    """Pulse slot s(f) of every phase f < 4P (s(f) from -2 up)."""
    times = pulse_times(period, intervals)
    origin = output_origin(period, intervals)
    slots = []
    slot = -2
    for phase in range(4 * period):
        position = origin + 16 * phase
        while pulse_time(period, times, slot + 1) <= position:
            slot += 1
        slots.append(slot)
    return slots


def gap_mask(period, delay, pulse_len, intervals):
    """Blind flag of pulses 0 .. P-1."""
    times = pulse_times(period, intervals)
    span = 64 * period
    blind = []
    for g in range(period):
        hit = False
        for k in range(period):
            offset = (times[g] + delay - times[k]) % span
            if offset < pulse_len or offset > span - pulse_len:
                hit = True
        blind.append(hit)
    return blind


def tap_counts(period, blind):
    """Unmasked taps m of each system g."""
    return [sum(0 if blind[(g - 1 + k) % period] else 1 for k in range(4)) for g in range(period)]


# Factor of A = m K + lambda I

def matrix_entry(positions, row, column):
    """Kernel entry of A at (row, column), row > column, before the m scaling."""
    return kernel(positions[column] - positions[row])


def factor(m, loading, positions):
    """LDL^H factor, inverse factor entries and u = A^-1 1 of one tap count m."""
    def entry(row, column):
        base = matrix_entry(positions, row, column)
        return (sat(rnd(m * base[0], 1)), sat(rnd(m * base[1], 1)))

    a10, a20, a30 = entry(1, 0), entry(2, 0), entry(3, 0)
    a21, a31, a32 = entry(2, 1), entry(3, 1), entry(3, 2)
    diagonal = sat(m * ONE + loading)
    d0 = diagonal

    def real_part_of(value, other):
        return cmul(value, conj(other))[0]

    # pivot 0
    dinv0 = pivot_inverse(d0)
    l10, l20, l30 = (cq(cscale(a, dinv0)) for a in (a10, a20, a30))

    # pivot 1
    d1 = q13(diagonal * ONE - real_part_of(a10, l10))
    v21 = cq(cadd(cscale(a21, ONE), cneg(cmul(a20, conj(l10)))))
    v31 = cq(cadd(cscale(a31, ONE), cneg(cmul(a30, conj(l10)))))
    dinv1 = pivot_inverse(d1)
    d2p = q13(diagonal * ONE - real_part_of(a20, l20))
    v32p = cq(cadd(cscale(a32, ONE), cneg(cmul(a30, conj(l20)))))
    d3p = q13(diagonal * ONE - real_part_of(a30, l30))
    l21 = cq(cscale(v21, dinv1))
    l31 = cq(cscale(v31, dinv1))

    # pivot 2
    d2 = q13(d2p * ONE - real_part_of(v21, l21))
    v32 = cq(cadd(cscale(v32p, ONE), cneg(cmul(v31, conj(l21)))))
    d3q = q13(d3p * ONE - real_part_of(v31, l31))
    dinv2 = pivot_inverse(d2)
    m20 = cq(cadd(cscale(cneg(l20), ONE), cmul(l21, l10)))
    l32 = cq(cscale(v32, dinv2))

    # pivot 3 and the inverse factor
    d3 = q13(d3q * ONE - real_part_of(v32, l32))
    m31 = cq(cadd(cscale(cneg(l31), ONE), cmul(l32, l21)))
    m30p = cq(cadd(cscale(cneg(l30), ONE), cmul(l31, l10)))
    dinv3 = pivot_inverse(d3)
    m30 = cq(cadd(cscale(m30p, ONE), cneg(cmul(l32, m20))))

    # u = M^H D^-1 M 1
    nu1 = (sat(ONE - l10[0]), sat(-l10[1]))
    nu2 = (sat(ONE + m20[0] - l21[0]), sat(m20[1] - l21[1]))
    nu3 = (sat(ONE + m30[0] + m31[0] - l32[0]), sat(m30[1] + m31[1] - l32[1]))
    t0 = (dinv0, 0)
    t1 = cq(cscale(nu1, dinv1))
    t2 = cq(cscale(nu2, dinv2))
    t3 = cq(cscale(nu3, dinv3))
    u0p = cq(cadd(cscale(t0, ONE), cneg(cmul(conj(l10), t1))))
    u1p = cq(cadd(cscale(t1, ONE), cneg(cmul(conj(l21), t2))))
    u0q = cq(cadd(cscale(u0p, ONE), cmul(conj(m20), t2)))
    u2 = cq(cadd(cscale(t2, ONE), cneg(cmul(conj(l32), t3))))
    u0 = cq(cadd(cscale(u0q, ONE), cmul(conj(m30), t3)))
    u1 = cq(cadd(cscale(u1p, ONE), cmul(conj(m31), t3)))
    u3 = t3

    inverse = {
        (1, 0): cneg(l10), (2, 1): cneg(l21), (3, 2): cneg(l32),
        (2, 0): m20, (3, 1): m31, (3, 0): m30,
    }
    return {
        "pivots": [d0, d1, d2, d3],
        "dinv": [dinv0, dinv1, dinv2, dinv3],
        "l": {(1, 0): l10, (2, 1): l21, (3, 2): l32},
        "m": {(2, 0): m20, (3, 1): m31, (3, 0): m30},
        "inverse": inverse,
        "u": [u0, u1, u2, u3],
    }


# Substitution

def _inverse_term(fact, row, column, value):
    """Exact product of entry (row, column) of L^-1 with a value."""
    if (row, column) in fact["l"]:
        return cneg(cmul(fact["l"][(row, column)], value))
    return cmul(fact["m"][(row, column)], value)


def _inverse_term_h(fact, row, column, value):
    """Exact product of conj of entry (row, column) of L^-1 with a value."""
    if (row, column) in fact["l"]:
        return cneg(cmul(conj(fact["l"][(row, column)]), value))
    return cmul(conj(fact["m"][(row, column)]), value)


def phase_columns(fact, columns):
    """Weights (Q1.14) of the four taps of one phase from the right-hand sides (Q1.14)."""
    total = [cadd(*(columns[k][c] for k in range(4))) for c in range(4)]
    gain = cq(cadd(*(cmul(conj(fact["u"][c]), total[c]) for c in range(4))), 14)
    inverse_gain = complex_inverse(gain)
    scale = [cq(cscale(inverse_gain, fact["dinv"][c])) for c in range(4)]
    weights = []
    for k in range(4):
        rhs = columns[k]
        y = [cq(rhs[0], 1)]
        for i in range(1, 4):
            terms = [cscale(rhs[i], ONE)] + [_inverse_term(fact, i, j, rhs[j]) for j in range(i)]
            y.append(cq(cadd(*terms), 14))
        z = [cq(cmul(scale[c], y[c])) for c in range(4)]
        column = []
        for i in range(4):
            terms = [cscale(z[i], ONE)] + [_inverse_term_h(fact, j, i, z[j]) for j in range(i + 1, 4)]
            value = cadd(*terms)
            column.append((sat(rnd(value[0], 12), WEIGHT_MIN, WEIGHT_MAX),
                           sat(rnd(value[1], 12), WEIGHT_MIN, WEIGHT_MAX)))
        weights.append(column)
    return weights, gain


def right_hand_sides(period, intervals, positions, blind, phase, slot):
    times = pulse_times(period, intervals)
    output = output_origin(period, intervals) + 16 * phase
    columns = []
    for k in range(4):
        pulse = slot - 1 + k
        if blind[pulse % period]:
            columns.append([(0, 0)] * 4)
            continue
        tap = pulse_time(period, times, pulse)
        columns.append([kernel(output - tap - positions[c]) for c in range(4)])
    return columns


def solve_line(period, loading, delay, pulse_len, intervals, positions):
    """Weights[c][f][k] = (I, Q), signed 16-bit with 14 fraction bits, for f < 4P."""
    positions = [int(p) for p in positions]
    blind = gap_mask(period, delay, pulse_len, intervals)
    counts = tap_counts(period, blind)
    slots = slot_of_phase(period, intervals)
    factors = {m: factor(m, loading, positions) for m in range(1, 5)}
    weights = [[[(0, 0)] * 4 for _ in range(4 * period)] for _ in range(4)]
    for phase, slot in enumerate(slots):
        m = counts[slot % period]
        if m == 0:
            continue
        columns = right_hand_sides(period, intervals, positions, blind, phase, slot)
        phase_weights, _ = phase_columns(factors[m], columns)
        for k in range(4):
            for c in range(4):
                weights[c][phase][k] = phase_weights[k][c]
    return weights
