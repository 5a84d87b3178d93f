#!/usr/bin/env python3
# ============================================================================
# summary.py : rate-switch figures of capture-domain run logs
# ============================================================================
"""Usage: summary.py LABEL RUN_COUNT NUMBER=LOG...

Prints one summary line a run and one for the set, and exits 1 when a run
misses a limit, a figure cannot be read, or the set does not hold RUN_COUNT
runs."""

import re
import sys

PULSE_LIMIT_NS = 1.0
SWITCHES_REQUIRED = 10

PATTERNS = {
    "build": r"^capture domain build: ORX_LANES (\S+(?: defined)?)$",
    "settings": r"^capture domain run: seed (\d+), core_clk ([\d.]+) ns, duty obs_w ([\d.]+)%, "
                r"obs_n ([\d.]+)%, obs_n offset (-?\d+) ppm, core_clk offset (-?\d+) ppm, "
                r"receivers launch ([\d.]+) ns",
    "switches": r"^rate switches in the specified order: wide to narrow (\d+) \((\d+) during captures\), "
                r"narrow to wide (\d+) \((\d+) during captures\)",
    "raw": r"^raw CAP_RATE changes in mid-capture: wide to narrow (\d+), narrow to wide (\d+)$",
    "resets": r"^resets: wide (\d+), narrow (\d+) ",
    "held": r"^switches with the old clock held low: wide to narrow (\d+), narrow to wide (\d+)$",
    "captures": r"^captures: (\d+) started, (\d+) judged \((\d+) wide, (\d+) narrow\), (\d+) aborted, "
                r"(\d+) completed inside",
    "pulse": r"^FIGURE cap_pulse_ns ([\d.]+)$",
    "beside": r"^FIGURE cap_pulse_switch_ns ([\d.]+)$",
    "lost": r"^FIGURE lost_samples (\d+)$",
    "repeated": r"^FIGURE repeated_samples (\d+)$",
    "checks": r"^(\d+) passed, (\d+) failed$",
}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def read_run(path):
    found = {}
    events = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"^event \d+, ", line):
                events += 1
            for key, pattern in PATTERNS.items():
                match = re.match(pattern, line)
                if match:
                    found[key] = match.groups()
    missing = [key for key in PATTERNS if key not in found]
    return found, events, missing


def judge(found):
    faults = []
    to_narrow = int(found["switches"][1])
    to_wide = int(found["switches"][3])
    if to_narrow < SWITCHES_REQUIRED or to_wide < SWITCHES_REQUIRED:
        faults.append(f"fewer than {SWITCHES_REQUIRED} switches each way during captures")
    if float(found["pulse"][0]) < PULSE_LIMIT_NS:
        faults.append(f"capture clock phase under {PULSE_LIMIT_NS:.1f} ns")
    if float(found["beside"][0]) < PULSE_LIMIT_NS:
        faults.append(f"phase beside an enable change under {PULSE_LIMIT_NS:.1f} ns")
    if int(found["lost"][0]) != 0:
        faults.append("samples lost")
    if int(found["repeated"][0]) != 0:
        faults.append("samples repeated")
    passed, failed = (int(value) for value in found["checks"])
    if failed != 0 or passed == 0:
        faults.append("failed checks")
    return faults


def main():
    if len(sys.argv) < 4 or not sys.argv[2].isdigit():
        sys.exit("usage: summary.py LABEL RUN_COUNT NUMBER=LOG...")
    label = sys.argv[1]
    run_count = int(sys.argv[2])

    good = True
    runs = []
    for argument in sys.argv[3:]:
        number, separator, path = argument.partition("=")
        if not separator or not number.isdigit():
            sys.exit(f"summary: '{argument}' is not NUMBER=LOG")
        try:
            found, events, missing = read_run(path)
        except OSError as error:
            print(f"rate_switch {label} run {number}: FAIL, no log ({error.strerror}: {path})")
            good = False
            continue
        if missing:
            print(f"rate_switch {label} run {number}: FAIL, no line for {', '.join(missing)} in {path}")
            good = False
            continue

        faults = judge(found)
        seed, _, duty_w, duty_n, narrow_ppm, core_ppm, launch = found["settings"]
        switches = found["switches"]
        print(f"rate_switch {label} run {number}: seed {seed}, duty {duty_w} / {duty_n}%, "
              f"obs_n {int(narrow_ppm):+d} ppm, core_clk {int(core_ppm):+d} ppm, launch {launch} ns, "
              f"lanes {found['build'][0]}; "
              f"switches during captures {switches[1]} / {switches[3]} (of {switches[0]} / {switches[2]}), "
              f"raw changes {found['raw'][0]} / {found['raw'][1]}, held {found['held'][0]} / {found['held'][1]}, "
              f"resets {found['resets'][0]} / {found['resets'][1]}, events {events}; "
              f"shortest {found['pulse'][0]} ns, beside a change {found['beside'][0]} ns; "
              f"lost {found['lost'][0]}, repeated {found['repeated'][0]}, "
              f"captures judged {found['captures'][1]}; "
              f"checks {found['checks'][0]} passed, {found['checks'][1]} failed: "
              + ("PASS" if not faults else "FAIL, " + ", ".join(faults)))
        good = good and not faults
        runs.append(found)

    given = len(sys.argv) - 3
    if given != run_count:
        print(f"rate_switch {label}: FAIL, {plural(given, 'run')} given, {run_count} expected")
        good = False
    if not runs:
        print(f"rate_switch {label}: FAIL, no run could be read")
        sys.exit(1)

    def span(values, form):
        low, high = min(values), max(values)
        return form.format(low) if low == high else (form + " to " + form).format(low, high)

    to_narrow = [int(run["switches"][1]) for run in runs]
    to_wide = [int(run["switches"][3]) for run in runs]
    print(f"rate_switch {label}: {plural(len(runs), 'run')} read; "
          f"switches during captures {span(to_narrow, '{}')} / {span(to_wide, '{}')} a run; "
          f"shortest {min(float(run['pulse'][0]) for run in runs):.4f} ns, "
          f"beside a change {span([float(run['beside'][0]) for run in runs], '{:.4f}')} ns; "
          f"lost {sum(int(run['lost'][0]) for run in runs)}, "
          f"repeated {sum(int(run['repeated'][0]) for run in runs)}: "
          + ("PASS" if good else "FAIL"))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
