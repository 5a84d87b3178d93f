#!/usr/bin/env python3
# ============================================================================
# make_cases.py : generator of the bench cases in tests/cases
# ============================================================================

import argparse
import cmath
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import case_files
import orx_model as model


REPOSITORY = Path(__file__).resolve().parents[1]
CASES_FOLDER = REPOSITORY / "tests" / "cases"
FULL_SCALE = 32767
GAIN_ONE = 1 << 14


# ============================================================================
# Stimulus
# ============================================================================

class ToneSignal:
    """Sum of complex tones, so that any fractional delay is exact."""

    def __init__(self, rng, tones, bandwidth, peak):
        self.tones = []
        for _ in range(tones):
            frequency = rng.uniform(-bandwidth, bandwidth)
            amplitude = rng.uniform(0.5, 1.0)
            phase = rng.uniform(0.0, 2.0 * math.pi)
            self.tones.append((frequency, amplitude * cmath.exp(1j * phase)))
        largest = max(abs(self.value(t)) for t in range(4096))
        scale = peak / largest
        self.tones = [(f, a * scale) for f, a in self.tones]

    def value(self, time):
        total = 0j
        for frequency, amplitude in self.tones:
            total += amplitude * cmath.exp(2j * math.pi * frequency * time)
        return total


def quantise(value):
    part_i = max(-32768, min(32767, math.floor(value.real * FULL_SCALE + 0.5)))
    part_q = max(-32768, min(32767, math.floor(value.imag * FULL_SCALE + 0.5)))
    return (part_i, part_q)


def amplifier(own, other, band):
    power = abs(own) ** 2
    return (own + band["a3"] * own * power + band["a5"] * own * power * power
            + band["cross"] * own * abs(other) ** 2)


def gain_registers(channel_gain):
    inverse = 1.0 / channel_gain
    part_i = model.to_unsigned(math.floor(inverse.real * GAIN_ONE + 0.5), 16)
    part_q = model.to_unsigned(math.floor(inverse.imag * GAIN_ONE + 0.5), 16)
    return part_i, part_q


def make_capture(rng, signals, band, params, start):
    """One capture of `band`: both references and the band's observation."""
    delay = params["delay"] + params["fraction"] / 8.0
    other = 1 - band
    ref0 = []
    ref1 = []
    obs = []
    for n in range(model.SAMPLES):
        ref0.append(quantise(signals[0].value(start + n)))
        ref1.append(quantise(signals[1].value(start + n)))
        own_late = signals[band].value(start + n - delay)
        other_late = signals[other].value(start + n - delay)
        noise = complex(rng.gauss(0.0, params["noise"]), rng.gauss(0.0, params["noise"]))
        obs.append(quantise(params["gain"] * amplifier(own_late, other_late, params) + noise))
    return ref0, ref1, obs


# ============================================================================
# Preloads of the sums macros
# ============================================================================

LIMIT = (1 << 63) - 1
MARGIN_BITS = 36


def near_limit_preload(rng):
    """Words within 2^36 of a 64-bit limit, with a margin of 0 to 36 random bits,
    so that a fold with k = 0 saturates where the addend exceeds the margin
    towards the limit. Diagonals near +-2^61, so that the scaled off-diagonal
    and correlation values saturate."""
    words = []
    for _ in range(model.SUMS_WORDS):
        parts = []
        for _ in range(2):
            margin = rng.randrange(1 << rng.randrange(MARGIN_BITS + 1))
            parts.append(LIMIT - margin if rng.random() < 0.5 else -LIMIT - 1 + margin)
        words.append(tuple(parts))
    for i in range(model.TERMS):
        entry = model.entry_index(i, i)
        sign = -1 if i in (5, 11) else 1
        words[entry] = (sign * ((1 << 61) - rng.randrange(1 << 40)), 0)
    return words


def random_preload(rng):
    words = []
    for _ in range(model.SUMS_WORDS):
        words.append((rng.randrange(-LIMIT - 1, LIMIT + 1), rng.randrange(-LIMIT - 1, LIMIT + 1)))
    return words


def scaled_preload(rng, signals, band, params, config):
    """A real capture's Gram run, scaled up until its largest diagonal nears 2^63."""
    ref0, ref1, obs = make_capture(rng, signals, band, params, 90000)
    own = ref1 if band else ref0
    other = ref0 if band else ref1
    aligned = model.align(own, obs, config.lag_win, config.frac_sel, config.gain(band))
    terms, eps = model.basis_stream(own, other, aligned.error, aligned.low, aligned.high)
    accumulators = model.gram(terms, eps)
    largest = max(accumulators[model.entry_index(i, i)][0] for i in range(model.TERMS))
    shift = 62 - model.msb(largest)
    words = [(a[0] << shift, a[1] << shift) for a in accumulators]
    for _ in range(model.SUMS_WORDS - model.ENTRIES):
        words.append((rng.randrange(-LIMIT - 1, LIMIT + 1), rng.randrange(-LIMIT - 1, LIMIT + 1)))
    return words


# ============================================================================
# Cases
# ============================================================================

def band_params(delay, fraction, gain, a3, cross, a5=0j, noise=3.0e-4, peak=0.7, tones=16,
                bandwidth=0.3):
    return {"delay": delay, "fraction": fraction, "gain": gain, "a3": a3, "a5": a5,
            "cross": cross, "noise": noise, "peak": peak, "tones": tones,
            "bandwidth": bandwidth}


GAIN_B0 = 0.85 * cmath.exp(0.4j)
GAIN_B1 = 0.7 * cmath.exp(-1.1j)
PA_B0 = {"a3": -0.06 + 0.02j, "a5": 0.01 - 0.005j, "cross": 0.04 - 0.015j}
PA_B1 = {"a3": -0.08 - 0.03j, "a5": 0j, "cross": 0.03 + 0.02j}


def gain_writes(frac):
    b0 = gain_registers(GAIN_B0)
    b1 = gain_registers(GAIN_B1)
    return [(model.REG_FRAC_SEL, frac),
            (model.REG_GAIN0_I, b0[0]), (model.REG_GAIN0_Q, b0[1]),
            (model.REG_GAIN1_I, b1[0]), (model.REG_GAIN1_Q, b1[1])]


CASES = [
    {
        "name": "workload",
        "seed": 1001,
        "captures": (3, 3),
        "purpose": "Sustained run, three captures a band, default FORGET_K, SWEEPS, "
                   "LAG_WIN and DIAG_FLOOR, fractional delay 3/8 and complex gains.",
        "writes": gain_writes(3),
        "bands": (band_params(5, 3, GAIN_B0, **PA_B0), band_params(-3, 3, GAIN_B1, **PA_B1)),
        "preload": None,
    },
    {
        "name": "lag_pos",
        "seed": 2001,
        "captures": (1, 1),
        "purpose": "Largest positive lag: delay +15 in both bands at LAG_WIN = 15, "
                   "fractional delay 2/8, unit gains.",
        "writes": [(model.REG_LAG_WIN, 15), (model.REG_FRAC_SEL, 2)],
        "bands": (band_params(15, 2, 1.0, **PA_B0), band_params(15, 2, 1.0, **PA_B1)),
        "preload": None,
    },
    {
        "name": "lag_neg",
        "seed": 2002,
        "captures": (1, 1),
        "purpose": "Largest negative lag: delay -15 in both bands at LAG_WIN = 15, "
                   "fractional delay 2/8, unit gains. DIAG_FLOOR = 0x8000 checks that "
                   "the floor is unsigned.",
        "writes": [(model.REG_LAG_WIN, 15), (model.REG_FRAC_SEL, 2),
                   (model.REG_DIAG_FLOOR, 0x8000)],
        "bands": (band_params(-15, 2, 1.0, **PA_B0), band_params(-15, 2, 1.0, **PA_B1)),
        "preload": None,
    },
    {
        "name": "saturation",
        "seed": 3001,
        "captures": (1, 1),
        "purpose": "FORGET_K = 0 over sums preloaded near the 64-bit limits. Band 0: "
                   "every word within 2^36 of a limit but the diagonals, which are near "
                   "2^61, two of them negative, so that the first fold saturates where an "
                   "entry moves towards its limit by more than its margin (STATUS.SAT0 "
                   "sets) and the scaled values saturate. Band 1: a real Gram run scaled "
                   "to a diagonal near 2^62, which the fold does not saturate (STATUS.SAT1 "
                   "stays clear). Both references "
                   "are driven past full scale (peaks 2.0 and 1.6), so that samples "
                   "clip and the envelope powers and weights reach their limits. "
                   "FRAC_SEL = 4 and a band-0 gain of -1.5+0.25j, against a unit "
                   "channel gain, saturate the FIR, gain and error of band 0.",
        "writes": [(model.REG_FORGET_K, 0), (model.REG_FRAC_SEL, 4),
                   (model.REG_GAIN0_I, 0xA000), (model.REG_GAIN0_Q, 0x1000)],
        "bands": (band_params(2, 4, 1.0, noise=2.0e-3, peak=2.0, **PA_B0),
                  band_params(-1, 3, 1.0, peak=1.6, **PA_B1)),
        "preload": ("near_limit", "scaled"),
    },
    {
        "name": "forget_zero",
        "seed": 3002,
        "captures": (1, 1),
        "purpose": "FORGET_K = 0 over random preloaded sums: each fold adds the new "
                   "accumulator to the whole preloaded sum, with no forgetting and no "
                   "saturation.",
        "writes": [(model.REG_FORGET_K, 0)],
        "bands": (band_params(0, 0, 1.0, **PA_B0), band_params(1, 0, 1.0, **PA_B1)),
        "preload": ("random", "random"),
    },
    {
        "name": "muted",
        "seed": 4001,
        "captures": (1, 1),
        "purpose": "Band 1 muted (reference peak 32 LSB, noise 10 LSB). DIAG_FLOOR = "
                   "0x0400 binds on every scaled diagonal of band 1, the largest of which "
                   "is 258, and on the 12 diagonals of band 0 that carry the muted "
                   "band's envelope (q > 0), so the floor sets the muted band's "
                   "increments. The muted band's correlation stays below 2^16 at every "
                   "lag, so its delay metric is 0 to 2 and the delay found is not the "
                   "stimulus delay.",
        "writes": [(model.REG_DIAG_FLOOR, 0x0400)],
        "bands": (band_params(7, 0, 1.0, **PA_B0),
                  band_params(-2, 0, 1.0, noise=10.0 / FULL_SCALE, peak=32.0 / FULL_SCALE,
                              **PA_B1)),
        "preload": None,
    },
    {
        "name": "sweeps_1",
        "seed": 5001,
        "captures": (1, 1),
        "purpose": "SWEEPS = 1, one sweep; sweeps_8 has the same stimulus.",
        "writes": [(model.REG_SWEEPS, 1)] + gain_writes(1),
        "bands": (band_params(4, 1, GAIN_B0, **PA_B0), band_params(-6, 1, GAIN_B1, **PA_B1)),
        "preload": None,
    },
    {
        "name": "sweeps_8",
        "seed": 5001,
        "captures": (1, 1),
        "purpose": "SWEEPS = 12, which acts as eight sweeps, on the stimulus of sweeps_1.",
        "writes": [(model.REG_SWEEPS, 12)] + gain_writes(1),
        "bands": (band_params(4, 1, GAIN_B0, **PA_B0), band_params(-6, 1, GAIN_B1, **PA_B1)),
        "preload": None,
    },
    {
        "name": "freeze",
        "seed": 6001,
        "captures": (4, 3),
        "purpose": "Coefficient freeze, for test=freeze. SWEEPS is 0 before RUN, and the "
                   "testbench writes it between solves so that the captures of band 0 "
                   "are solved with SWEEPS = 0, 4, 0 and 0 and those of band 1 with 0, 0 "
                   "and 4. A capture solved with SWEEPS = 0 is folded and leaves the "
                   "sums as folded, with no coefficient or update lines. FORGET_K = 0 "
                   "and band 1's sums are preloaded within 2^36 of the 64-bit limits, "
                   "so that its first fold saturates (STATUS.SAT1 sets) while frozen. "
                   "Band 0's sums start at zero.",
        "writes": [(model.REG_FORGET_K, 0)] + gain_writes(3) + [(model.REG_SWEEPS, 0)],
        "schedule": ((0, 4, 0, 0), (0, 0, 4)),
        "bands": (band_params(5, 3, GAIN_B0, **PA_B0), band_params(-3, 3, GAIN_B1, **PA_B1)),
        "preload": ("zero", "near_limit"),
    },
]


def check_sat_rule(name, band, capture, result):
    """The testbench expects STATUS.SATb from a folded sum at a 64-bit limit, so
    a case must give such a sum exactly when the model saturates."""
    extremes = (LIMIT, -LIMIT - 1)
    at_limit = any(part in extremes for word in result.folded for part in word)
    if at_limit != result.saturated:
        raise RuntimeError("case %s band %d capture %d: folded sum at a limit %s, "
                           "saturation %s" % (name, band, capture, at_limit, result.saturated))


def make_preload(kind, rng, signals, band, params, config):
    if kind == "zero":
        return [(0, 0)] * model.SUMS_WORDS
    if kind == "near_limit":
        return near_limit_preload(rng)
    if kind == "random":
        return random_preload(rng)
    if kind == "scaled":
        return scaled_preload(rng, signals, band, params, config)
    raise ValueError(kind)


# ============================================================================
# Generation
# ============================================================================

def generate(case, folder):
    rng = random.Random(case["seed"])
    config = model.Config(case["writes"])
    signals = [ToneSignal(rng, p["tones"], p["bandwidth"], p["peak"]) for p in case["bands"]]

    preloads = [None, None]
    if case["preload"] is not None:
        for band in (0, 1):
            preloads[band] = make_preload(case["preload"][band], rng, signals, band,
                                          case["bands"][band], config)

    summary = {"name": case["name"], "bands": []}
    folder.mkdir(parents=True, exist_ok=True)
    for band in (0, 1):
        state = model.BandModel(band, preloads[band])
        files = {"rx": [], "coef": [], "status": [], "fold": [], "update": []}
        band_summary = {"captures": [], "max_acc": 0, "max_sums": 0, "events": {},
                        "sat_flag": False, "stimulus": case["bands"][band]}
        for capture in range(case["captures"][band]):
            if "schedule" in case:
                config.write(model.REG_SWEEPS, case["schedule"][band][capture])
            start = 1000 * (2 * capture + band + 1) + rng.randrange(500)
            ref0, ref1, obs = make_capture(rng, signals, band, case["bands"][band], start)
            result = state.process(ref0, ref1, obs, config)
            check_sat_rule(case["name"], band, capture, result)
            unfloored = model.solve(result.folded, config.sweeps, 1)
            changed = sum(1 for a, b in zip(result.solve.increments, unfloored.increments)
                          if a != b)

            files["rx"] += [case_files.rx_line(model.rx_word(a, b, c))
                            for a, b, c in zip(ref0, ref1, obs)]
            files["coef"] += [case_files.coefficient_line(w) for w in result.solve.coefficients]
            files["status"].append(case_files.status_line(result.align.delay, result.align.low,
                                                          result.align.high))
            files["fold"] += [case_files.sums_line(w) for w in result.folded]
            files["update"] += [case_files.sums_line(w) for w in result.solve.update]

            band_summary["captures"].append((result, changed))
            band_summary["max_acc"] = max([band_summary["max_acc"]]
                                          + [abs(v) for a in result.accumulators for v in a])
            band_summary["max_sums"] = max([band_summary["max_sums"]]
                                           + [abs(v) for s in result.folded for v in s]
                                           + [abs(v) for s in result.solve.update for v in s])
            for name, count in result.events.items():
                band_summary["events"][name] = band_summary["events"].get(name, 0) + count
        band_summary["sat_flag"] = state.sat_flag
        summary["bands"].append(band_summary)

        for kind, lines in files.items():
            case_files.write_lines(folder / ("%s_b%d.hex" % (kind, band)), lines)
        if preloads[band] is not None:
            case_files.write_lines(folder / ("preload_b%d.hex" % band),
                                   [case_files.sums_line(w) for w in preloads[band]])

    case_files.write_lines(folder / "meta.txt", [
        "captures_b0 %d" % case["captures"][0],
        "captures_b1 %d" % case["captures"][1],
        "generator model/make_cases.py",
    ])
    case_files.write_lines(folder / "config.txt",
                           [case_files.config_line(a, v) for a, v in case["writes"]])
    if "schedule" in case:
        case_files.write_lines(folder / "schedule.txt",
                               [case_files.schedule_line(band, capture, sweeps)
                                for band in (0, 1)
                                for capture, sweeps in enumerate(case["schedule"][band])])
    return summary


def readme_lines():
    lines = [
        "..",
        "   " + "=" * 75,
        "   README.rst : bench cases of the Lychee-ORX reference model",
        "   " + "=" * 75,
        "",
        "###########",
        "Bench cases",
        "###########",
        "",
        "Every file in this folder, this one included, is generated by",
        "``model/make_cases.py`` from a fixed seed per case, and",
        "``model/make_cases.py --check`` regenerates them and compares. The hex files",
        "hold no comments, so each case's ``meta.txt`` carries the line",
        "``generator model/make_cases.py``. The file formats are those of the",
        "testbench's case reader.",
        "",
        "Each case drives multi-tone references of both bands and an observation made",
        "from the band's reference by a memoryless amplifier model (third- and",
        "fifth-order terms and the other band's cross term), delayed by an integer and",
        "a fraction of a sample, with a complex gain and Gaussian noise, quantised to",
        "16 bits. A reference is 16 tones within +-0.3 of the sample rate, scaled to a",
        "peak of 0.7 of full scale, with noise of 3e-4 of full scale (rms, I and Q",
        "apart), unless the case says otherwise. The expected outputs come from the",
        "reference model. The cases are listed in the following table.",
        "",
    ]
    rows = []
    for case in CASES:
        writes = ", ".join("%02x=%04x" % w for w in case["writes"])
        delays = ", ".join("%+d%+d/8" % (p["delay"], p["fraction"]) for p in case["bands"])
        rows.append((case["name"], str(case["seed"]), "%d, %d" % case["captures"], delays,
                     writes, case["purpose"]))
    headers = ("case", "seed", "captures", "stimulus delay", "register writes", "purpose")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [headers] + rows:
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell)
    lines.append("")
    lines.append("The captures and stimulus delay columns give band 0, then band 1. Register")
    lines.append("writes are address=value in hex, applied in order before RUN is set.")
    lines.append("")
    lines.append("A case that changes SWEEPS between captures has a ``schedule.txt``, one")
    lines.append("line per capture with the band, the capture number and the SWEEPS value in")
    lines.append("force when that capture's solve starts. A capture solved with SWEEPS = 0 is")
    lines.append("frozen. It has fold and status lines but no coefficient or update lines, so")
    lines.append("the coefficient and update files hold the solved captures only, in order.")
    return lines


def generate_all(folder, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    summaries = []
    for case in CASES:
        summaries.append(generate(case, folder / case["name"]))
    case_files.write_lines(folder / "README.rst", readme_lines())
    if not quiet:
        for summary in summaries:
            print_summary(summary)
    return summaries


# ============================================================================
# Summary
# ============================================================================

def signed16(value):
    return model.to_signed(value, 16)


def print_summary(summary):
    print("case %s" % summary["name"])
    for band, info in enumerate(summary["bands"]):
        for index, (result, changed) in enumerate(info["captures"]):
            solve = result.solve
            if solve.frozen:
                print("  band %d capture %d: delay %+d (stimulus %+d%+d/8) window %d..%d "
                      "fold saturations %d frozen"
                      % (band, index, result.align.delay, info["stimulus"]["delay"],
                         info["stimulus"]["fraction"], result.align.low, result.align.high,
                         result.events.get("fold", 0)))
                continue
            coefficients = ["%+d%+dj" % (signed16(w), signed16(w >> 16))
                            for w in solve.coefficients[:4]]
            print("  band %d capture %d: delay %+d (stimulus %+d%+d/8) window %d..%d shift %d "
                  "floors %d (%d change D) fold saturations %d coef[0..3] %s coef[8] %+d%+dj"
                  % (band, index, result.align.delay, info["stimulus"]["delay"],
                     info["stimulus"]["fraction"], result.align.low, result.align.high,
                     solve.shift, result.events.get("floor", 0), changed,
                     result.events.get("fold", 0), " ".join(coefficients),
                     signed16(solve.coefficients[8]), signed16(solve.coefficients[8] >> 16)))
        events = " ".join("%s=%d" % kv for kv in sorted(info["events"].items())) or "none"
        print("  band %d: max |acc| %d (2^%.2f), max |sums| %d (2^%.2f), SAT flag %d, "
              "events: %s"
              % (band, info["max_acc"], math.log2(max(info["max_acc"], 1)), info["max_sums"],
                 math.log2(max(info["max_sums"], 1)), info["sat_flag"], events))


# ============================================================================
# Check
# ============================================================================

def compare_folders(expected, actual):
    differences = []
    expected_files = sorted(p.relative_to(expected) for p in expected.rglob("*") if p.is_file())
    actual_files = sorted(p.relative_to(actual) for p in actual.rglob("*") if p.is_file())
    for name in sorted(set(expected_files) | set(actual_files)):
        if name not in actual_files:
            differences.append("extra file in committed cases: %s" % name)
        elif name not in expected_files:
            differences.append("missing file in committed cases: %s" % name)
        elif not filecmp.cmp(expected / name, actual / name, shallow=False):
            differences.append("differs: %s" % name)
    return differences, len(actual_files)


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", type=Path, default=CASES_FOLDER,
                        help="cases folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true", help="no per-case summary")
    arguments = parser.parse_args()

    if not arguments.check:
        generate_all(arguments.cases, arguments.quiet)
        print("wrote %d cases to %s" % (len(CASES), arguments.cases))
        return 0

    if not arguments.cases.is_dir():
        print("FAIL: no cases folder %s" % arguments.cases)
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / "cases"
        generate_all(fresh, quiet=True)
        differences, count = compare_folders(arguments.cases, fresh)
    for line in differences:
        print(line)
    if differences:
        print("FAIL: %d differences between %d generated files and %s"
              % (len(differences), count, arguments.cases))
        return 1
    print("PASS: %d generated files match %s" % (count, arguments.cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
