# ============================================================================
# orx_model.py : bit-exact reference model of the Lychee-ORX datapath
# ============================================================================

from collections import Counter


# ============================================================================
# Sizes
# ============================================================================

SAMPLES = 512
CAPTURE_WORDS = 256
TERMS = 16
MATRIX_ENTRIES = 136
CORRELATION_BASE = 136
ENTRIES = 152
SUMS_WORDS = 256

CORRELATION_FIRST = 16
CORRELATION_LENGTH = 128
METRIC_SHIFT = 16
FIR_TAPS = 8
FIR_CENTRE = 3

ACCUMULATOR_BITS = 40
SUM_BITS = 64
SCALED_BITS = 24
SCALED_TOP_BIT = 22
SOLVER_ACC_BITS = 32
INCREMENT_BITS = 24
RECIPROCAL_ONE_SHIFT = 40
RECIPROCAL_MAX = (1 << 40) - 1
MAX_SWEEPS = 8


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def saturate_counted(value, bits, events, name):
    limited = saturate(value, bits)
    if limited != value and events is not None:
        events[name] += 1
    return limited


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def msb(value):
    return value.bit_length() - 1


def conj_product(a, c):
    # conj(a) * c
    return (a[0] * c[0] + a[1] * c[1], a[0] * c[1] - a[1] * c[0])


def complex_product(a, c):
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def conjugate(a):
    return (a[0], -a[1])


# ============================================================================
# Samples and capture words
# ============================================================================

def sample_word(sample):
    return (to_unsigned(sample[1], 16) << 16) | to_unsigned(sample[0], 16)


def word_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def rx_word(ref0, ref1, obs):
    return (sample_word(obs) << 64) | (sample_word(ref1) << 32) | sample_word(ref0)


def rx_fields(word):
    return (word_sample(word), word_sample(word >> 32), word_sample(word >> 64))


def pack_capture(samples):
    words = []
    for m in range(CAPTURE_WORDS):
        even = sample_word(samples[2 * m])
        odd = sample_word(samples[2 * m + 1])
        words.append((odd << 32) | even)
    return words


def unpack_capture(words):
    samples = []
    for word in words:
        samples.append(word_sample(word))
        samples.append(word_sample(word >> 32))
    return samples


# ============================================================================
# Configuration registers
# ============================================================================

REG_CTRL = 0x01
REG_CAP_RATE = 0x02
REG_FORGET_K = 0x03
REG_SWEEPS = 0x04
REG_LAG_WIN = 0x05
REG_FRAC_SEL = 0x06
REG_GAIN0_I = 0x07
REG_GAIN0_Q = 0x08
REG_GAIN1_I = 0x09
REG_GAIN1_Q = 0x0A
REG_DIAG_FLOOR = 0x0B
REG_GAIN_STEP = 0x0C

REGISTER_RESET = {
    REG_CTRL: 0x0000,
    REG_CAP_RATE: 0x0000,
    REG_FORGET_K: 0x0004,
    REG_SWEEPS: 0x0004,
    REG_LAG_WIN: 0x0008,
    REG_FRAC_SEL: 0x0000,
    REG_GAIN0_I: 0x4000,
    REG_GAIN0_Q: 0x0000,
    REG_GAIN1_I: 0x4000,
    REG_GAIN1_Q: 0x0000,
    REG_DIAG_FLOOR: 0x0040,
    REG_GAIN_STEP: 0x0000,
}


class Config:
    def __init__(self, writes=()):
        self.registers = dict(REGISTER_RESET)
        for address, value in writes:
            self.write(address, value)

    def write(self, address, value):
        if address in self.registers:
            self.registers[address] = value & 0xFFFF

    @property
    def forget_k(self):
        return self.registers[REG_FORGET_K] & 0xF

    @property
    def sweeps(self):
        return sweep_count(self.registers[REG_SWEEPS])

    @property
    def lag_win(self):
        return self.registers[REG_LAG_WIN] & 0xF

    @property
    def frac_sel(self):
        return self.registers[REG_FRAC_SEL] & 0x7

    @property
    def diag_floor(self):
        return max(self.registers[REG_DIAG_FLOOR], 1)

    def gain(self, band):
        address = REG_GAIN1_I if band else REG_GAIN0_I
        return (to_signed(self.registers[address], 16),
                to_signed(self.registers[address + 1], 16))


def sweep_count(register):
    # 0 freezes adaptation: the solve is skipped
    return min(register & 0xF, MAX_SWEEPS)


# ============================================================================
# Aligner
# ============================================================================

FRACTIONAL_TAPS = (
    (0, 0, 0, 1024, 0, 0, 0, 0),
    (-9, 32, -95, 997, 130, -42, 13, -2),
    (-13, 51, -151, 914, 287, -88, 28, -4),
    (-13, 58, -172, 789, 459, -132, 43, -8),
    (-11, 54, -163, 632, 632, -163, 54, -11),
    (-8, 43, -132, 459, 789, -172, 58, -13),
    (-4, 28, -88, 287, 914, -151, 51, -13),
    (-2, 13, -42, 130, 997, -95, 32, -9),
)


def correlation(x, y, lag):
    real = 0
    imag = 0
    for n in range(CORRELATION_FIRST, CORRELATION_FIRST + CORRELATION_LENGTH):
        product = conj_product(x[n], y[n + lag])
        real += product[0]
        imag += product[1]
    return real, imag


def find_delay(x, y, lag_win):
    # Ties keep the lower lag, so the first lag scanned (-W) starts as the best.
    best_lag = None
    best_metric = None
    metrics = []
    for lag in range(-lag_win, lag_win + 1):
        real, imag = correlation(x, y, lag)
        real_top = real >> METRIC_SHIFT
        imag_top = imag >> METRIC_SHIFT
        metric = real_top * real_top + imag_top * imag_top
        metrics.append((lag, real, imag, metric))
        if best_lag is None or metric > best_metric:
            best_lag = lag
            best_metric = metric
    return best_lag, metrics


def valid_window(delay):
    low = max(0, FIR_CENTRE - delay)
    high = min(SAMPLES - 1, SAMPLES - 1 - (FIR_TAPS - 1 - FIR_CENTRE) - delay)
    return low, high


def interpolate(y, n, delay, frac, events=None):
    taps = FRACTIONAL_TAPS[frac]
    sum_i = 0
    sum_q = 0
    for t in range(FIR_TAPS):
        sample = y[n + delay + t - FIR_CENTRE]
        sum_i += taps[t] * sample[0]
        sum_q += taps[t] * sample[1]
    return (saturate_counted((sum_i + 512) >> 10, 16, events, "fir"),
            saturate_counted((sum_q + 512) >> 10, 16, events, "fir"))


def correct_gain(z, gain, events=None):
    w_i = (gain[0] * z[0] - gain[1] * z[1] + 8192) >> 14
    w_q = (gain[0] * z[1] + gain[1] * z[0] + 8192) >> 14
    return (saturate_counted(w_i, 16, events, "gain"),
            saturate_counted(w_q, 16, events, "gain"))


class AlignResult:
    def __init__(self, delay, low, high, error, metrics):
        self.delay = delay
        self.low = low
        self.high = high
        self.error = error
        self.metrics = metrics


def align(x, y, lag_win, frac, gain, events=None):
    delay, metrics = find_delay(x, y, lag_win)
    low, high = valid_window(delay)
    error = []
    for n in range(SAMPLES):
        if n < low or n > high:
            error.append((0, 0))
            continue
        z = interpolate(y, n, delay, frac, events)
        w = correct_gain(z, gain, events)
        e_i = saturate_counted(w[0] - x[n][0], 16, events, "error")
        e_q = saturate_counted(w[1] - x[n][1], 16, events, "error")
        error.append((e_i, e_q))
    return AlignResult(delay, low, high, error, metrics)


# ============================================================================
# Basis generator
# ============================================================================

POWER_ONE = 32768
POWER_MAX = 65535


def envelope(sample):
    a = min(abs(sample[0]), 32767)
    c = min(abs(sample[1]), 32767)
    large = max(a, c)
    small = min(a, c)
    return large - (large >> 4) + (small >> 1) - (small >> 5)


def envelope_powers(level, events=None):
    square = (level * level) >> 15
    if square > POWER_MAX and events is not None:
        events["power"] += 1
    square = min(square, POWER_MAX)
    cube = (square * level) >> 15
    if cube > POWER_MAX and events is not None:
        events["power"] += 1
    cube = min(cube, POWER_MAX)
    return (POWER_ONE, level, square, cube)


def basis_terms(own, other, events=None):
    own_powers = envelope_powers(envelope(own), events)
    other_powers = envelope_powers(envelope(other), events)
    terms = []
    for p in range(4):
        for q in range(4):
            weight = (own_powers[p] * other_powers[q]) >> 15
            if weight > POWER_MAX and events is not None:
                events["weight"] += 1
            weight = min(weight, POWER_MAX)
            term_i = (own[0] * weight + (1 << 18)) >> 19
            term_q = (own[1] * weight + (1 << 18)) >> 19
            terms.append((saturate_counted(term_i, 12, events, "term"),
                          saturate_counted(term_q, 12, events, "term")))
    return terms


def error_term(error, events=None):
    return (saturate_counted((error[0] + 8) >> 4, 12, events, "eps"),
            saturate_counted((error[1] + 8) >> 4, 12, events, "eps"))


def basis_stream(own, other, error, low, high, events=None):
    zero_terms = [(0, 0)] * TERMS
    terms = []
    eps = []
    for n in range(SAMPLES):
        if n < low or n > high:
            terms.append(zero_terms)
            eps.append((0, 0))
            continue
        terms.append(basis_terms(own[n], other[n], events))
        eps.append(error_term(error[n], events))
    return terms, eps


# ============================================================================
# Gram engine and fold
# ============================================================================

def entry_index(i, j):
    return 16 * i - i * (i - 1) // 2 + (j - i)


def entry_operands():
    operands = [None] * ENTRIES
    for i in range(TERMS):
        for j in range(i, TERMS):
            operands[entry_index(i, j)] = (i, j)
    for i in range(TERMS):
        operands[CORRELATION_BASE + i] = (i, None)
    return operands


ENTRY_OPERANDS = entry_operands()


def gram_entry(terms, eps, entry, events=None):
    i, j = ENTRY_OPERANDS[entry]
    acc_i = 0
    acc_q = 0
    for n in range(SAMPLES):
        a = terms[n][i]
        c = eps[n] if j is None else terms[n][j]
        product = conj_product(a, c)
        acc_i = saturate_counted(acc_i + product[0], ACCUMULATOR_BITS, events, "accumulator")
        acc_q = saturate_counted(acc_q + product[1], ACCUMULATOR_BITS, events, "accumulator")
    return (acc_i, acc_q)


def gram(terms, eps, events=None):
    return [gram_entry(terms, eps, entry, events) for entry in range(ENTRIES)]


def fold_value(total, addend, shift, events=None):
    # k = 0 keeps the whole history: a plain saturating sum.
    if shift == 0:
        return saturate_counted(total + addend, SUM_BITS, events, "fold")
    return saturate_counted(total - (total >> shift) + addend, SUM_BITS, events, "fold")


def fold(sums, accumulators, shift, events=None):
    for entry in range(ENTRIES):
        total = sums[entry]
        addend = accumulators[entry]
        sums[entry] = (fold_value(total[0], addend[0], shift, events),
                       fold_value(total[1], addend[1], shift, events))


# ============================================================================
# Solver
# ============================================================================

class SolveResult:
    def __init__(self):
        self.frozen = False
        self.shift = 0
        self.diagonal_max = 0
        self.scaled = []
        self.reciprocal = []
        self.increments = []
        self.history = []
        self.update = []
        self.coefficients = []
        self.extremes = Counter()


def matrix_element(scaled, i, j):
    if i <= j:
        return scaled[entry_index(i, j)]
    return conjugate(scaled[entry_index(j, i)])


def row_product(scaled, increments, i, skip_diagonal):
    total_i = 0
    total_q = 0
    for j in range(TERMS):
        if skip_diagonal and j == i:
            continue
        product = complex_product(matrix_element(scaled, i, j), increments[j])
        total_i += product[0]
        total_q += product[1]
    return total_i, total_q


def note_extreme(extremes, name, *values):
    for value in values:
        extremes[name] = max(extremes[name], abs(value))


def coefficient_word(increment, events=None):
    part_i = saturate_counted(increment[0] >> 4, 16, events, "coefficient")
    part_q = saturate_counted(increment[1] >> 4, 16, events, "coefficient")
    return (to_unsigned(part_q, 16) << 16) | to_unsigned(part_i, 16)


def solve(sums, sweeps, floor, events=None):
    result = SolveResult()

    # frozen: no access to the sums, no update and no coefficient
    if sweeps == 0:
        result.frozen = True
        return result

    # scale
    diagonal = [max(sums[entry_index(i, i)][0], 0) for i in range(TERMS)]
    largest = max([1] + diagonal)
    shift = max(0, msb(largest) - SCALED_TOP_BIT)
    result.shift = shift
    result.diagonal_max = largest
    scaled = []
    for entry in range(ENTRIES):
        total = sums[entry]
        scaled.append((saturate_counted(total[0] >> shift, SCALED_BITS, events, "scaled"),
                       saturate_counted(total[1] >> shift, SCALED_BITS, events, "scaled")))
    result.scaled = scaled

    # reciprocal
    reciprocal = []
    for i in range(TERMS):
        diagonal_scaled = scaled[entry_index(i, i)][0]
        if diagonal_scaled < floor and events is not None:
            events["floor"] += 1
        denominator = max(diagonal_scaled, floor)
        value = (1 << RECIPROCAL_ONE_SHIFT) // denominator
        if value > RECIPROCAL_MAX and events is not None:
            events["reciprocal"] += 1
        reciprocal.append(min(value, RECIPROCAL_MAX))
    result.reciprocal = reciprocal

    # Gauss-Seidel sweeps, increments updated in place
    increments = [(0, 0)] * TERMS
    for _ in range(sweeps):
        for i in range(TERMS):
            coupling = row_product(scaled, increments, i, True)
            note_extreme(result.extremes, "coupling", *coupling)
            correlation_i = scaled[CORRELATION_BASE + i]
            residual_i = saturate_counted(correlation_i[0] - (coupling[0] >> 16),
                                          SOLVER_ACC_BITS, events, "solver_acc")
            residual_q = saturate_counted(correlation_i[1] - (coupling[1] >> 16),
                                          SOLVER_ACC_BITS, events, "solver_acc")
            note_extreme(result.extremes, "residual", residual_i, residual_q)
            increments[i] = (
                saturate_counted((residual_i * reciprocal[i]) >> 24, INCREMENT_BITS,
                                 events, "increment"),
                saturate_counted((residual_q * reciprocal[i]) >> 24, INCREMENT_BITS,
                                 events, "increment"))
        result.history.append(list(increments))
    result.increments = increments

    # correlation update
    update = []
    for i in range(TERMS):
        product = row_product(scaled, increments, i, False)
        removed = (product[0] >> 16, product[1] >> 16)
        note_extreme(result.extremes, "update_u", *removed)
        note_extreme(result.extremes, "update_shifted", removed[0] << shift, removed[1] << shift)
        total = sums[CORRELATION_BASE + i]
        update.append((
            saturate_counted(total[0] - (removed[0] << shift), SUM_BITS, events, "update"),
            saturate_counted(total[1] - (removed[1] << shift), SUM_BITS, events, "update")))
    result.update = update

    # transfer
    result.coefficients = [coefficient_word(d, events) for d in increments]
    return result


# ============================================================================
# Band sequence over successive captures
# ============================================================================

class CaptureResult:
    def __init__(self):
        self.align = None
        self.accumulators = []
        self.folded = []
        self.solve = None
        self.events = Counter()
        self.saturated = False


class BandModel:
    def __init__(self, band, preload=None):
        self.band = band
        if preload is None:
            self.sums = [(0, 0)] * SUMS_WORDS
        else:
            self.sums = [tuple(word) for word in preload]
        self.sat_flag = False
        self.captures = 0

    def process(self, ref0, ref1, obs, config):
        result = CaptureResult()
        events = result.events
        own = ref1 if self.band else ref0
        other = ref0 if self.band else ref1

        # aligner
        aligned = align(own, obs, config.lag_win, config.frac_sel,
                        config.gain(self.band), events)
        result.align = aligned

        # basis and Gram run
        terms, eps = basis_stream(own, other, aligned.error, aligned.low, aligned.high, events)
        result.accumulators = gram(terms, eps, events)

        # fold
        fold(self.sums, result.accumulators, config.forget_k, events)
        result.folded = list(self.sums[:ENTRIES])

        # solve and correlation update
        result.solve = solve(self.sums, config.sweeps, config.diag_floor, events)
        for i, word in enumerate(result.solve.update):
            self.sums[CORRELATION_BASE + i] = word

        result.saturated = events["accumulator"] + events["fold"] > 0
        self.sat_flag = self.sat_flag or result.saturated
        self.captures += 1
        return result
