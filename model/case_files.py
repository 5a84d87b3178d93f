# ============================================================================
# case_files.py : read and write the bench case files
# ============================================================================

from pathlib import Path

import orx_model as model


SUM_MASK = (1 << model.SUM_BITS) - 1


# ============================================================================
# Line formats
# ============================================================================

def rx_line(word):
    return "%024x" % word


def coefficient_line(word):
    return "%08x" % word


def status_line(delay, low, high):
    return "%02x %03x %03x" % (model.to_unsigned(delay, 6), low, high)


def sums_line(word):
    return "%016x%016x" % (word[1] & SUM_MASK, word[0] & SUM_MASK)


def parse_sums_line(line):
    value = int(line, 16)
    return (model.to_signed(value, 64), model.to_signed(value >> 64, 64))


def parse_status_line(line):
    fields = line.split()
    if [len(field) for field in fields] != [2, 3, 3]:
        raise ValueError("status line '%s' is not 'DD LLL HHH'" % line)
    return (model.to_signed(int(fields[0], 16), 6), int(fields[1], 16), int(fields[2], 16))


def config_line(address, value):
    return "%02x %04x" % (address, value)


def schedule_line(band, capture, sweeps):
    return "%d %d %04x" % (band, capture, sweeps)


# ============================================================================
# Files
# ============================================================================

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def read_lines(path, digits=None):
    lines = []
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            text = text.strip()
            if not text:
                continue
            if digits is not None and (len(text) != digits
                                       or any(ch not in "0123456789abcdefABCDEF" for ch in text)):
                raise ValueError("%s line %d: expected %d hex digits, got '%s'"
                                 % (path, number, digits, text))
            lines.append(text)
    return lines


def read_meta(folder):
    meta = {}
    for line in read_lines(Path(folder) / "meta.txt"):
        key, value = line.split(None, 1)
        meta[key] = value
    return meta


def read_config(folder):
    writes = []
    for line in read_lines(Path(folder) / "config.txt"):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 2 or len(fields[1]) != 4:
            raise ValueError("config.txt: unparsed line '%s'" % line)
        writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def read_schedule(folder, captures, config):
    """SWEEPS at the solve of each capture, per band: from schedule.txt where the
    case has one, else the value that the configuration writes leave."""
    fixed = model.Config(config).registers[model.REG_SWEEPS]
    schedule = [[fixed] * captures[0], [fixed] * captures[1]]
    path = Path(folder) / "schedule.txt"
    if not path.exists():
        return schedule
    seen = set()
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 4:
            raise ValueError("schedule.txt: unparsed line '%s'" % line)
        band, capture, sweeps = int(fields[0]), int(fields[1]), int(fields[2], 16)
        if band not in (0, 1) or not 0 <= capture < captures[band]:
            raise ValueError("schedule.txt: no capture %d of band %d" % (capture, band))
        schedule[band][capture] = sweeps
        seen.add((band, capture))
    if len(seen) != captures[0] + captures[1]:
        raise ValueError("schedule.txt: %d of %d captures given"
                         % (len(seen), captures[0] + captures[1]))
    return schedule


def read_case(folder):
    folder = Path(folder)
    meta = read_meta(folder)
    captures = (int(meta["captures_b0"]), int(meta["captures_b1"]))
    config = read_config(folder)
    case = {
        "captures": captures,
        "config": config,
        "schedule": read_schedule(folder, captures, config),
        "rx": [],
        "coefficients": [],
        "status": [],
        "fold": [],
        "update": [],
        "preload": [],
    }
    for band in (0, 1):
        count = case["captures"][band]
        solved = sum(1 for sweeps in case["schedule"][band] if model.sweep_count(sweeps) > 0)
        rx = [int(t, 16) for t in read_lines(folder / ("rx_b%d.hex" % band), 24)]
        coefficients = [int(t, 16) for t in read_lines(folder / ("coef_b%d.hex" % band), 8)]
        status = [parse_status_line(t) for t in read_lines(folder / ("status_b%d.hex" % band))]
        folded = [parse_sums_line(t) for t in read_lines(folder / ("fold_b%d.hex" % band), 32)]
        update = [parse_sums_line(t) for t in read_lines(folder / ("update_b%d.hex" % band), 32)]
        # a frozen capture has no coefficient and no update lines
        expected = ((rx, model.SAMPLES, count), (coefficients, model.TERMS, solved),
                    (status, 1, count), (folded, model.ENTRIES, count),
                    (update, model.TERMS, solved))
        for values, per_capture, captured in expected:
            if len(values) != per_capture * captured:
                raise ValueError("band %d: %d lines where %d captures need %d"
                                 % (band, len(values), captured, per_capture * captured))
        case["rx"].append(rx)
        case["coefficients"].append(coefficients)
        case["status"].append(status)
        case["fold"].append(folded)
        case["update"].append(update)
        preload_path = folder / ("preload_b%d.hex" % band)
        if preload_path.exists():
            preload = [parse_sums_line(t) for t in read_lines(preload_path, 32)]
            if len(preload) != model.SUMS_WORDS:
                raise ValueError("%s: %d lines, expected %d"
                                 % (preload_path, len(preload), model.SUMS_WORDS))
            case["preload"].append(preload)
        else:
            case["preload"].append(None)
    return case


def capture_samples(rx_words, index):
    ref0 = []
    ref1 = []
    obs = []
    for word in rx_words[index * model.SAMPLES:(index + 1) * model.SAMPLES]:
        fields = model.rx_fields(word)
        ref0.append(fields[0])
        ref1.append(fields[1])
        obs.append(fields[2])
    return ref0, ref1, obs
