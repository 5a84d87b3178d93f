#!/usr/bin/env python3
# ============================================================================
# run_tests.py : checks of the Lychee-ORX reference model
# ============================================================================

import argparse
import cmath
import math
import random
import shutil
import sys
import tempfile
from collections import Counter
from pathlib import Path

import numpy

MODEL_FOLDER = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL_FOLDER))

import case_files
import make_cases
import orx_model as model


CASES_FOLDER = MODEL_FOLDER.parent / "tests" / "cases"
LIMIT = (1 << 63) - 1

passed = 0
failed = 0
bad_input = False


def check(name, condition, measured):
    global passed, failed
    if condition:
        passed += 1
        print("PASS  %s: %s" % (name, measured))
    else:
        failed += 1
        print("FAIL  %s: %s" % (name, measured))


def chosen(good, wrong):
    # The wrong value replaces the good one under --bad-input.
    return wrong if bad_input else good


def random_samples(rng, count, amplitude=32767):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(count)]


# ============================================================================
# Formats and packing
# ============================================================================

def test_helpers():
    values = (model.saturate(2048, 12), model.saturate(-2049, 12), model.saturate(2047, 12),
              -1 >> 4, -17 >> 4, model.to_signed(0xFFFF, 16), model.msb(1), model.msb(1 << 40))
    check("saturation and floor shift", values == (2047, -2048, 2047, -1, -2, -1, 0, 40),
          "sat12(2048, -2049, 2047) = %d %d %d, -1>>>4 = %d, -17>>>4 = %d, signed(ffff) = %d, "
          "msb(1) = %d, msb(2^40) = %d" % values)


def test_packing():
    words = model.pack_capture([(1, 2), (3, 4)] + [(0, 0)] * 510)
    check("capture word {sample 2m+1, sample 2m}", words[0] == 0x0004000300020001,
          "word 0 = %016x" % words[0])
    negative = model.sample_word((-1, -32768))
    check("sample word I low, Q high", negative == 0x8000FFFF, "(-1, -32768) -> %08x" % negative)
    rng = random.Random(11)
    samples = random_samples(rng, model.SAMPLES, 32768)
    round_trip = model.unpack_capture(model.pack_capture(samples)) == samples
    ref0, ref1, obs = samples[0], samples[1], samples[2]
    fields = model.rx_fields(model.rx_word(ref0, ref1, obs))
    check("capture and rx word round trip", round_trip and fields == (ref0, ref1, obs),
          "512 random samples packed and unpacked, rx word %024x"
          % model.rx_word(ref0, ref1, obs))


# ============================================================================
# Aligner
# ============================================================================

def test_fir_table():
    sums = [sum(row) for row in model.FRACTIONAL_TAPS]
    mirrored = all(model.FRACTIONAL_TAPS[f][t] == model.FRACTIONAL_TAPS[8 - f][7 - t]
                   for f in range(1, 8) for t in range(8))
    check("FIR taps sum to 1024, h_f[t] = h_(8-f)[7-t]", sums == [1024] * 8 and mirrored,
          "row sums %s, mirrored %s" % (sums, mirrored))


def test_fir_identity():
    rng = random.Random(12)
    x = random_samples(rng, model.SAMPLES, 16000)
    y = random_samples(rng, model.SAMPLES, 16000)
    frac = 1 if bad_input else 0
    mismatches = 0
    compared = 0
    for delay in (-7, 0, 9):
        low, high = model.valid_window(delay)
        for n in range(low, high + 1):
            z = model.interpolate(y, n, delay, frac)
            w = model.correct_gain(z, (0x4000, 0))
            expected = y[n + delay]
            compared += 1
            if z != expected or w != expected:
                mismatches += 1
    check("FIR f=%d with gain 1.0 is the identity" % frac, mismatches == 0,
          "%d samples at delays -7, 0, +9, %d mismatches" % (compared, mismatches))


def test_gain():
    rotated = model.correct_gain((100, 50), (0, 0x4000))
    halved = model.correct_gain((3, -3), (0x2000, 0))
    clipped = model.correct_gain((32767, 0), (0x7FFF, 0))
    check("complex gain by hand", rotated == (-50, 100) and halved == (2, -1)
          and clipped == (32767, 0),
          "j*(100+50j) = %s, 0.5*(3-3j) = %s (round half up), 2.0*32767 = %s"
          % (rotated, halved, clipped))


def test_window():
    measured = {d: model.valid_window(d) for d in (0, 3, 15, -4, -15)}
    expected = {0: (3, 507), 3: (0, 504), 15: (0, 492), -4: (7, 511), -15: (18, 511)}
    check("valid window lo = max(0, 3-d), hi = min(511, 507-d)", measured == expected,
          " ".join("d=%+d:%d..%d" % (d, w[0], w[1]) for d, w in measured.items()))


def synthetic_capture(delay, seed):
    rng = random.Random(seed)
    signals = [make_cases.ToneSignal(rng, 16, 0.3, 0.6) for _ in range(2)]
    params = make_cases.band_params(delay, 0, 1.0, **make_cases.PA_B0)
    return make_cases.make_capture(rng, signals, 0, params, 7000)


def test_delay_search():
    for delay in (-15, 0, 15):
        injected = 16 if (bad_input and delay == 15) else delay
        ref0, _, obs = synthetic_capture(injected, 100 + delay)
        found, metrics = model.find_delay(ref0, obs, 15)
        best = max(m[3] for m in metrics)
        runner_up = max(m[3] for m in metrics if m[0] != found)
        check("delay %+d found at LAG_WIN 15" % injected, found == injected,
              "found %+d, M %d, next best M %d" % (found, best, runner_up))
    zeros = [(0, 0)] * model.SAMPLES
    found, _ = model.find_delay(zeros, zeros, 5)
    check("equal M keeps the first lag (-W)", found == -5, "all-zero capture, W 5: %+d" % found)


def constant_capture(value):
    return [value] * model.SAMPLES


def test_delay_metric():
    level = chosen(1000, 1001)
    x = constant_capture((level, 0))
    metrics = [model.find_delay(x, constant_capture(y), 0)[1][0]
               for y in ((1000, 0), (-1000, 0), (0, 1000), (0, -1000))]
    measured = [row[3] for row in metrics]
    expected = [1953 ** 2, 1954 ** 2, 1953 ** 2, 1954 ** 2]
    check("M = (Re C >>> 16)^2 + (Im C >>> 16)^2 by hand", measured == expected,
          "x = %d, y = 1000, -1000, 1000j, -1000j: C = %s, M = %s (128e6 >>> 16 = 1953, "
          "-128e6 >>> 16 = -1954)"
          % (level, ", ".join("%d%+dj" % (row[1], row[2]) for row in metrics), measured))
    full = chosen(-32768, -32767)
    corner = constant_capture((full, full))
    row = model.find_delay(corner, corner, 0)[1][0]
    check("M of a full-scale capture is 2^44", row[1] == 1 << 38 and row[3] == 1 << 44,
          "x = y = %d%+dj: Re C = 2^%.4f, Im C = %d, M = 2^%.4f"
          % (full, full, math.log2(row[1]), row[2], math.log2(row[3])))


def test_delay_tie():
    # Sample 146 enters the correlation window from lag +3 on, so |C| grows there by
    # 512 * bump. A bump of 1 stays below the 2^16 step of the metric, a bump of 128 does not.
    x = constant_capture((512, 0))
    results = []
    for bump in (chosen(1, 128), 128):
        y = constant_capture((1024, 0))
        y[146] = (1024 + bump, 0)
        found, metrics = model.find_delay(x, y, 5)
        exact = max(metrics, key=lambda row: (row[1] ** 2 + row[2] ** 2, -row[0]))[0]
        results.append((bump, found, exact, metrics[0][3], metrics[-1][3]))
    check("a tie in the top 24 bits keeps the lower lag",
          results[0][1] == -5 and results[0][2] == 3 and results[1][1] == 3,
          "; ".join("bump %d: found %+d, exact |C| largest at %+d, M(-5) %d, M(+5) %d" % r
                    for r in results))


DELAY_TRIALS = 60
DELAY_BANDWIDTH = 0.1
DELAY_FRACTION = 3
DELAY_WINDOW = 10


def first_best(metrics, key):
    best = metrics[0]
    for row in metrics[1:]:
        if key(row) > key(best):
            best = row
    return best[0]


def test_delay_narrow_band():
    # Narrow-band references and a fractional delay of 3/8 give a broad correlation
    # peak. The specification allows at most one wrong lag in 60 such trials.
    rng = random.Random(16)
    wrong = 0
    wrong_absolute = 0
    for _ in range(DELAY_TRIALS):
        signals = [make_cases.ToneSignal(rng, 16, DELAY_BANDWIDTH, 0.6) for _ in range(2)]
        delay = rng.randint(-8, 8)
        gain = cmath.exp(1j * rng.uniform(0, 2 * math.pi)) * 0.9
        params = make_cases.band_params(delay, DELAY_FRACTION, gain, **make_cases.PA_B0)
        ref0, _, obs = make_cases.make_capture(rng, signals, 0, params, rng.randrange(100000))
        expected = delay + chosen(0, 1)
        found, metrics = model.find_delay(ref0, obs, DELAY_WINDOW)
        wrong += found != expected
        wrong_absolute += first_best(metrics, lambda r: abs(r[1]) + abs(r[2])) != expected
    check("delay found on narrow-band signals", wrong <= 1,
          "%d trials, 16 tones within +-%.1f of the sample rate, delay -8..+8 and %d/8, "
          "random phase, W %d: %d wrong lags (|Re C| + |Im C| would give %d)"
          % (DELAY_TRIALS, DELAY_BANDWIDTH, DELAY_FRACTION, DELAY_WINDOW, wrong,
             wrong_absolute))


# ============================================================================
# Basis generator
# ============================================================================

def test_envelope():
    cases = {(3, 4): 5, (32767, 0): 30720, (-32768, -32768): 46080, (100, -50): 118, (0, 0): 0}
    measured = {s: model.envelope(s) for s in cases}
    check("envelope by hand", measured == cases,
          " ".join("E%s=%d" % (s, v) for s, v in measured.items()))


def test_powers():
    half = model.envelope_powers(16384)
    top = model.envelope_powers(46080)
    check("envelope powers by hand", half == (32768, 16384, 8192, 4096)
          and top == (32768, 46080, 64800, 65535),
          "P(16384) = %s, P(46080) = %s (P3 limited)" % (half, top))


def test_terms():
    terms = model.basis_terms((16384, -16384), (0, 0))
    expected_zero = all(terms[k] == (0, 0) for k in range(16) if k % 4 != 0)
    check("terms by hand for x_b = 0.5-0.5j, x_o = 0",
          terms[0] == (1024, -1024) and terms[4] == (720, -720) and expected_zero,
          "phi_0 = %s, phi_4 = %s (E = 23040), q > 0 terms zero %s"
          % (terms[0], terms[4], expected_zero))
    limited = model.basis_terms((32767, -32768), (0, 0))[0]
    check("term saturates at 12 bits", limited == (2047, -2048), "phi_0(32767-32768j) = %s"
          % (limited,))


def test_eps():
    values = [model.error_term((e, -e))[0] for e in (8, 7, -8, -9, 32767, -32768)]
    check("eps = sat_12((e + 8) >>> 4) by hand", values == [1, 0, 0, -1, 2047, -2048],
          "e = 8, 7, -8, -9, 32767, -32768 -> %s" % values)


def test_window_zeroing():
    rng = random.Random(13)
    own = random_samples(rng, model.SAMPLES, 20000)
    other = random_samples(rng, model.SAMPLES, 20000)
    error = random_samples(rng, model.SAMPLES, 2000)
    terms, eps = model.basis_stream(own, other, error, 18, 500)
    outside = [n for n in range(model.SAMPLES) if n < 18 or n > 500]
    zero_outside = all(eps[n] == (0, 0) and all(t == (0, 0) for t in terms[n]) for n in outside)
    inside = sum(1 for n in range(18, 501) if terms[n][0] != (0, 0))
    check("terms and eps zero outside the window", zero_outside and inside > 450,
          "%d samples outside all zero: %s, %d inside with phi_0 != 0"
          % (len(outside), zero_outside, inside))


# ============================================================================
# Gram engine and fold
# ============================================================================

def test_entry_map():
    indices = [model.entry_index(i, j) for i in range(16) for j in range(i, 16)]
    known = (model.entry_index(0, 0), model.entry_index(0, 15), model.entry_index(1, 1),
             model.entry_index(2, 2), model.entry_index(15, 15))
    check("entry order e(i,j) = 16i - i(i-1)/2 + (j-i)",
          sorted(indices) == list(range(136)) and known == (0, 15, 16, 31, 135),
          "136 distinct entries 0..135, e(0,0) e(0,15) e(1,1) e(2,2) e(15,15) = %s" % (known,))


def test_gram_by_hand():
    zero = [(0, 0)] * 16
    terms = [[(3, 4)] + zero[1:], [(1, -2)] + zero[1:]] + [zero] * (model.SAMPLES - 2)
    eps = [(1, 1), (2, 0)] + [(0, 0)] * (model.SAMPLES - 2)
    accumulators = model.gram(terms, eps)
    check("Gram entries by hand", accumulators[0] == (30, 0) and accumulators[136] == (9, 3)
          and accumulators[1] == (0, 0),
          "G_00 = |3+4j|^2 + |1-2j|^2 = %s, r_0 = conj(3+4j)(1+j) + conj(1-2j)2 = %s"
          % (accumulators[0], accumulators[136]))


def test_hermitian_diagonal():
    rng = random.Random(14)
    terms = [random_samples(rng, 16, 2048) for _ in range(model.SAMPLES)]
    eps = random_samples(rng, model.SAMPLES, 2048)
    accumulators = model.gram(terms, eps)
    imaginary = [accumulators[model.entry_index(i, i)][1] for i in range(16)]
    largest = max(abs(v) for a in accumulators for v in a)
    check("Hermitian diagonal has zero imaginary part", imaginary == [0] * 16,
          "full-scale random terms: diagonal Q %s, largest |acc| %d (2^%.1f of 2^39)"
          % (set(imaginary), largest, numpy.log2(largest)))


def test_fold_by_hand():
    sums = [(1000, -1000), (-LIMIT - 1, LIMIT)] + [(0, 0)] * 254
    model.fold(sums, [(5, -3), (7, -7)] + [(0, 0)] * 150, 4)
    expected = [(943, -940), (-LIMIT - 1 + (1 << 59) + 7, LIMIT - ((1 << 59) - 1) - 7)]
    check("two-entry fold, k = 4, by hand", sums[:2] == expected,
          "1000 - 62 + 5 = %d, -1000 + 63 - 3 = %d, -2^63 + 2^59 + 7 = %d"
          % (sums[0][0], sums[0][1], sums[1][0]))
    sums = [(123456789, -5)] + [(0, 0)] * 255
    model.fold(sums, [(9, 8)] + [(0, 0)] * 151, chosen(0, 1))
    check("fold with k = 0 adds without forgetting", sums[0] == (123456798, 3),
          "123456789 + 9, -5 + 8 -> %s" % (sums[0],))


def test_fold_leak_bound():
    events = Counter()
    margins = []
    for shift in range(1, 16):
        top = model.fold_value(LIMIT, chosen((1 << 39) - 1, 1 << 50), shift, events)
        bottom = model.fold_value(-LIMIT - 1, -(1 << 39), shift, events)
        margins += [LIMIT - top, bottom + LIMIT + 1]
    smallest = min(margins)
    check("fold with k = 1 to 15 cannot saturate", events["fold"] == 0 and smallest > 1 << 47,
          "S at each 64-bit limit, a = 2^39 - 1 and -2^39 towards it, k = 1..15: "
          "%d saturations, result at least 2^%.2f inside the limit"
          % (events["fold"], math.log2(max(smallest, 1))))


def test_fold_saturation():
    events = Counter()
    top = model.fold_value(LIMIT - chosen(1 << 20, 1 << 40), (1 << 39) - 1, 0, events)
    bottom = model.fold_value(-LIMIT - 1 + 5, -(1 << 39), 0, events)
    inside = model.fold_value(LIMIT - (1 << 20), -(1 << 39), 0, events)
    exact = model.fold_value(LIMIT - (1 << 20), 1 << 20, 0, events)
    check("fold with k = 0 saturates at the 64-bit limits",
          top == LIMIT and bottom == -LIMIT - 1 and inside == LIMIT - (1 << 20) - (1 << 39)
          and exact == LIMIT and events["fold"] == 2,
          "2^63 - 1 - 2^20 + 2^39 - 1 -> 2^63 - 1 - %d, -2^63 + 5 - 2^39 -> -2^63 + %d, "
          "2^63 - 1 - 2^20 - 2^39 exact, 2^63 - 1 - 2^20 + 2^20 = 2^63 - 1 exact; "
          "%d saturations counted"
          % (LIMIT - top, bottom + LIMIT + 1, events["fold"]))


def test_forget_zero_sum():
    rng = random.Random(15)
    accumulators = [(rng.randrange(-(1 << 39), 1 << 39), rng.randrange(-(1 << 39), 1 << 39))
                    for _ in range(model.ENTRIES)]
    preload = [(rng.randrange(-(1 << 62), 1 << 62), rng.randrange(-(1 << 62), 1 << 62))
               for _ in range(model.SUMS_WORDS)]
    sums = list(preload)
    events = Counter()
    model.fold(sums, accumulators, chosen(0, 4), events)
    exact = all(sums[e] == (preload[e][0] + accumulators[e][0], preload[e][1] + accumulators[e][1])
                for e in range(model.ENTRIES))
    untouched = sums[model.ENTRIES:] == preload[model.ENTRIES:]
    check("k = 0 fold over a random preload is the exact sum",
          exact and untouched and events["fold"] == 0,
          "152 entries equal preload + accumulator: %s, words 152..255 unchanged: %s, "
          "%d saturations" % (exact, untouched, events["fold"]))


def test_forget_zero_saturation():
    # The preload of case saturation, band 0, under the accumulators of a real capture.
    rng = random.Random(17)
    preload = chosen(make_cases.near_limit_preload(rng), [(0, 0)] * model.SUMS_WORDS)
    ref0, ref1, obs = synthetic_capture(2, 18)
    aligned = model.align(ref0, obs, 8, 0, (0x4000, 0))
    terms, eps = model.basis_stream(ref0, ref1, aligned.error, aligned.low, aligned.high)
    accumulators = model.gram(terms, eps)
    sums = list(preload)
    events = Counter()
    model.fold(sums, accumulators, 0, events)
    clamped = 0
    wrong = 0
    for entry in range(model.ENTRIES):
        for part in (0, 1):
            total = preload[entry][part] + accumulators[entry][part]
            expected = model.saturate(total, model.SUM_BITS)
            clamped += expected != total
            wrong += sums[entry][part] != expected
    check("k = 0 fold over a near-limit preload saturates",
          clamped > 0 and wrong == 0 and events["fold"] == clamped,
          "%s preload, 304 values: %d beyond a limit and clamped, %d counted by the model, "
          "%d differ from sat_64(S + a)"
          % ("zero" if bad_input else "near-limit", clamped, events["fold"], wrong))


# ============================================================================
# Solver
# ============================================================================

def diagonal_sums(diagonal, correlation):
    sums = [(0, 0)] * model.SUMS_WORDS
    for i, value in enumerate(diagonal):
        sums[model.entry_index(i, i)] = (value, 0)
    for i, value in enumerate(correlation):
        sums[model.CORRELATION_BASE + i] = value
    return sums


def test_diagonal_solve():
    diagonal = [1 << 22, 3 << 20] + [1 << 20] * 14
    correlation = [(1 << 20, 0), (0, -(1 << 20))] + [(0, 0)] * 14
    sums = diagonal_sums(diagonal, correlation)
    result = model.solve(sums, 1, 64)
    d0, d1 = result.increments[0], result.increments[1]
    words = result.coefficients[:2]
    check("diagonal-only solve gives r/R by hand",
          result.shift == 0 and d0 == (16384, 0) and d1 == (0, -21846)
          and words == [0x00000400, 0xFAAA0000],
          "shift %d, D_0 = 2^20/2^22 = %s (0.25), D_1 = -j/3 = %s, coef words %08x %08x"
          % (result.shift, d0, d1, words[0], words[1]))
    update = result.update[:2]
    check("update after an exact diagonal solve", update == [(0, 0), (0, 32)],
          "r_0 - R_00 D_0 = %s, r_1 - R_11 D_1 = %s (rounding of -1/3)"
          % (update[0], update[1]))
    more = model.solve(sums, 8, 64)
    check("further sweeps leave a diagonal solve unchanged",
          more.increments == result.increments, "8 sweeps: D_0 %s D_1 %s"
          % (more.increments[0], more.increments[1]))


def test_scale_and_reciprocal():
    shift_big = model.solve(diagonal_sums([1 << 40] + [0] * 15, []), 1, 64).shift
    shift_negative = model.solve(diagonal_sums([-(1 << 50)] * 16, []), 1, 64).shift
    denominators = [1, 2, 64, 128, 129, 1 << 22]
    floor = chosen(1, 64)
    reciprocal = model.solve(diagonal_sums(denominators + [0] * 10, []), 1, floor).reciprocal
    check("scale shift from the largest diagonal", shift_big == 18 and shift_negative == 0,
          "R_00 = 2^40 -> sh %d; all diagonals negative -> sh %d" % (shift_big, shift_negative))
    check("reciprocal floor(2^40 / den) limited to 2^40 - 1",
          reciprocal[:6] == [(1 << 40) - 1, 1 << 39, 1 << 34, 1 << 33, 8523345951, 1 << 18],
          "DIAG_FLOOR %d, den 1, 2, 64, 128, 129, 2^22 -> %s" % (floor, reciprocal[:6]))
    floored = model.solve(diagonal_sums([1 << 22, 100], [(0, 0), (1000, 0)]), 1, 1024)
    check("floor binds on a small diagonal", floored.reciprocal[1] == 1 << 30
          and floored.increments[1] == (64000, 0),
          "R'_11 = 100, DIAG_FLOOR 1024: inv %d, D_1 = 1000 * 2^16 / 1024 = %d"
          % (floored.reciprocal[1], floored.increments[1][0]))


def test_floor_default():
    # Row 1 carries the diagonal under test, row 0 sets the scale shift to 0, and the
    # zero diagonals of rows 2 to 15 take the floor in every solve.
    writes = chosen([], [(model.REG_DIAG_FLOOR, 0)])
    floor = model.Config(writes).diag_floor
    correlation = 100
    wrong = []
    changed = 0
    for diagonal in range(0, 130):
        sums = diagonal_sums([1 << 22, diagonal], [(0, 0), (correlation, -correlation)])
        events = Counter()
        result = model.solve(sums, 1, floor, events)
        unfloored = model.solve(sums, 1, 1)
        denominator = max(diagonal, 64)
        reciprocal = (1 << 40) // denominator
        expected = ((correlation * reciprocal) >> 24, (-correlation * reciprocal) >> 24)
        if result.increments[1] != expected or events["floor"] != 14 + (diagonal < 64):
            wrong.append(diagonal)
        changed += result.increments[1] != unfloored.increments[1]
    low = model.solve(diagonal_sums([1 << 22, 10], [(0, 0), (correlation, 0)]), 1, floor)
    check("default DIAG_FLOOR 64 binds on a scaled diagonal below 64",
          floor == 64 and not wrong and changed == 64,
          "floor %d; R'_11 = 0..129, r'_1 = 100-100j: D_1 = r'_1 * floor(2^40 / max(R'_11, 64)) "
          ">>> 24 except at %s; D_1 differs from DIAG_FLOOR 1 at %d diagonals; "
          "R'_11 = 10 -> inv %d, D_1 %d"
          % (floor, wrong or "none", changed, low.reciprocal[1], low.increments[1][0]))


def test_sweep_register():
    counts = [model.sweep_count(v) for v in (0, 1, 8, 9, 12, 15, 0x13, 0x10)]
    check("SWEEPS register: 0 freezes, above 8 acts as 8, bits [3:0]",
          counts == [0, 1, 8, 8, 8, 8, 3, 0], "0, 1, 8, 9, 12, 15, 0x13, 0x10 -> %s" % counts)


def test_frozen_capture():
    # Two captures of band 0 over sums that hold a correlation: frozen, each
    # fold adds to the sums as they were folded.
    rng = random.Random(31)
    signals = [make_cases.ToneSignal(rng, 16, 0.3, 0.6) for _ in range(2)]
    params = make_cases.band_params(2, 0, 1.0, **make_cases.PA_B0)
    captures = [make_cases.make_capture(rng, signals, 0, params, 3000 + 1000 * i)
                for i in range(2)]
    preload = make_cases.random_preload(rng)
    frozen = model.Config([(model.REG_FORGET_K, 3), (model.REG_SWEEPS, chosen(0, 1))])
    state = model.BandModel(0, preload)
    results = [state.process(*capture, frozen) for capture in captures]

    expected = [tuple(word) for word in preload]
    for result in results:
        model.fold(expected, result.accumulators, 3)
    solved = model.BandModel(0, preload).process(*captures[0],
                                                 model.Config([(model.REG_FORGET_K, 3)]))
    outputs = [(len(r.solve.coefficients), len(r.solve.update), r.solve.frozen) for r in results]
    check("frozen capture: fold only, no update and no coefficient",
          outputs == [(0, 0, True)] * 2 and state.sums == expected
          and results[1].folded == expected[:model.ENTRIES]
          and solved.solve.update != solved.folded[model.CORRELATION_BASE:model.ENTRIES],
          "SWEEPS %d, FORGET_K 3, random preload: coefficients, updates, frozen %s; sums "
          "after two captures %s the folds alone; a solved capture changes the correlation %s"
          % (frozen.registers[model.REG_SWEEPS], outputs,
             "equal" if state.sums == expected else "differ from",
             solved.solve.update != solved.folded[model.CORRELATION_BASE:model.ENTRIES]))


def well_conditioned_sums(seed):
    rng = numpy.random.default_rng(seed)
    count = 505
    phi = (rng.integers(-600, 601, (count, 16)) + 1j * rng.integers(-600, 601, (count, 16)))
    truth = (rng.uniform(-0.4, 0.4, 16) + 1j * rng.uniform(-0.4, 0.4, 16))
    noise = rng.normal(0, 3, count) + 1j * rng.normal(0, 3, count)
    eps = numpy.round(phi @ truth + noise)
    terms = [[(int(v.real), int(v.imag)) for v in row] for row in phi]
    terms += [[(0, 0)] * 16] * (model.SAMPLES - count)
    eps_list = [(int(v.real), int(v.imag)) for v in eps] + [(0, 0)] * (model.SAMPLES - count)
    accumulators = model.gram(terms, eps_list)
    sums = [(0, 0)] * model.SUMS_WORDS
    model.fold(sums, accumulators, 4)
    least_squares = numpy.linalg.lstsq(phi, eps, rcond=None)[0]
    return sums, least_squares, numpy.linalg.cond(phi.conj().T @ phi)


def test_convergence():
    sums, least_squares, condition = well_conditioned_sums(21)
    errors = []
    for sweeps in (1, 2, 4, 8):
        result = model.solve(sums, sweeps, 64)
        increments = numpy.array([complex(*d) for d in result.increments]) / 65536.0
        errors.append(numpy.linalg.norm(increments - least_squares)
                      / numpy.linalg.norm(least_squares))
    decreasing = all(b <= a for a, b in zip(errors, errors[1:]))
    check("Gauss-Seidel converges to least squares (well conditioned)",
          decreasing and errors[-1] < 1e-3,
          "cond(G) %.2f, |D - LS| / |LS| after 1, 2, 4, 8 sweeps: %s"
          % (condition, " ".join("%.2e" % e for e in errors)))
    before = max(abs(v) for s in sums[136:152] for v in s)
    after = max(abs(v) for u in result.update for v in u)
    check("correlation update leaves about zero after a converged solve",
          after < before * 1e-3,
          "largest |r| %d before, %d after (%.1e), shift %d"
          % (before, after, after / before, result.shift))


# ============================================================================
# Committed cases
# ============================================================================

def replay_case(folder):
    case = case_files.read_case(folder)
    config = model.Config(case["config"])
    mismatches = []
    flags = []
    for band in (0, 1):
        state = model.BandModel(band, case["preload"][band])
        solved = 0
        for index in range(case["captures"][band]):
            config.write(model.REG_SWEEPS, case["schedule"][band][index])
            ref0, ref1, obs = case_files.capture_samples(case["rx"][band], index)
            result = state.process(ref0, ref1, obs, config)
            status = (result.align.delay, result.align.low, result.align.high)
            if status != case["status"][band][index]:
                mismatches.append("band %d capture %d status" % (band, index))

            # the coefficient and update files hold the solved captures only
            span = slice(16 * solved, 16 * solved + 16)
            expected_coefficients = case["coefficients"][band][span]
            expected_update = case["update"][band][span]
            if result.solve.frozen:
                expected_coefficients = []
                expected_update = []
            else:
                solved += 1
            if result.solve.coefficients != expected_coefficients:
                mismatches.append("band %d capture %d coefficients" % (band, index))
            if result.folded != case["fold"][band][152 * index:152 * index + 152]:
                mismatches.append("band %d capture %d fold" % (band, index))
            if result.solve.update != expected_update:
                mismatches.append("band %d capture %d update" % (band, index))

        # The testbench expects STATUS.SATb from a folded sum at a 64-bit limit.
        at_limit = any(part in (LIMIT, -LIMIT - 1) for word in case["fold"][band]
                       for part in word)
        if at_limit != state.sat_flag:
            mismatches.append("band %d SAT %d but folded sum at a limit %s"
                              % (band, state.sat_flag, at_limit))
        flags.append(int(state.sat_flag))
    return case["captures"], flags, mismatches


def test_case_replay():
    folder_root = CASES_FOLDER
    scratch = None
    if bad_input:
        scratch = tempfile.mkdtemp()
        shutil.copytree(CASES_FOLDER / "workload", Path(scratch) / "workload")
        path = Path(scratch) / "workload" / "coef_b0.hex"
        lines = path.read_text().splitlines()
        lines[3] = "%08x" % (int(lines[3], 16) ^ 1)
        path.write_text("\n".join(lines) + "\n")
        folder_root = Path(scratch)
    folders = sorted(p for p in folder_root.iterdir() if p.is_dir()) if folder_root.is_dir() else []
    check("committed cases present", len(folders) > 0,
          "%d case folders in %s" % (len(folders), folder_root))
    for folder in folders:
        try:
            captures, flags, mismatches = replay_case(folder)
            measured = "captures %d, %d; SAT0 %d, SAT1 %d; %s" % (
                captures[0], captures[1], flags[0], flags[1],
                ", ".join(mismatches) or "all files match")
        except (OSError, ValueError, KeyError) as error:
            mismatches = ["unreadable"]
            measured = "cannot read: %s" % error
        check("case %s replayed through the model" % folder.name, not mismatches, measured)
    if scratch is not None:
        shutil.rmtree(scratch)


# ============================================================================
# Runner
# ============================================================================

TESTS = [
    test_helpers, test_packing, test_fir_table, test_fir_identity, test_gain, test_window,
    test_delay_search, test_delay_metric, test_delay_tie, test_delay_narrow_band,
    test_envelope, test_powers, test_terms, test_eps, test_window_zeroing,
    test_entry_map, test_gram_by_hand, test_hermitian_diagonal, test_fold_by_hand,
    test_fold_leak_bound, test_fold_saturation, test_forget_zero_sum,
    test_forget_zero_saturation, test_diagonal_solve, test_scale_and_reciprocal,
    test_floor_default, test_sweep_register, test_frozen_capture, test_convergence,
    test_case_replay,
]


BAD_INPUTS = [
    "FIR identity run at f = 1",
    "delay +16 injected at LAG_WIN 15",
    "metric by hand with x = 1001",
    "full-scale metric with x = y = -32767-32767j",
    "tie check with a bump of 128 in place of 1",
    "narrow-band trials scored against delay + 1",
    "k = 0 fold by hand run at k = 1",
    "k = 1 to 15 fold with an addend of 2^50",
    "k = 0 saturation by hand from 2^40 below the limit",
    "k = 0 fold over a random preload run at k = 4",
    "k = 0 fold over a zero preload in place of the near-limit one",
    "reciprocal table with DIAG_FLOOR 64",
    "default floor check with DIAG_FLOOR 0 (acts as 1)",
    "frozen capture check run with SWEEPS 1",
    "one coefficient bit flipped in a copy of case workload",
]


def main():
    global bad_input
    parser = argparse.ArgumentParser(description="Checks of the reference model.")
    parser.add_argument("--bad-input", action="store_true",
                        help="feed %d checks a wrong input; they must fail" % len(BAD_INPUTS))
    bad_input = parser.parse_args().bad_input
    if bad_input:
        print("bad input, %d checks must fail:" % len(BAD_INPUTS))
        for line in BAD_INPUTS:
            print("  " + line)
    for test in TESTS:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, "raised %s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
