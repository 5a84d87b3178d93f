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


def read_case(folder):
    folder = Path(folder)
    meta = read_meta(folder)
    case = {
        "captures": (int(meta["captures_b0"]), int(meta["captures_b1"])),
        "config": read_config(folder),
        "rx": [],
        "coefficients": [],
        "status": [],
        "fold": [],
        "update": [],
        "preload": [],
    }
    for band in (0, 1):
        count = case["captures"][band]
        rx = [int(t, 16) for t in read_lines(folder / ("rx_b%d.hex" % band), 24)]
        coefficients = [int(t, 16) for t in read_lines(folder / ("coef_b%d.hex" % band), 8)]
        status = [parse_status_line(t) for t in read_lines(folder / ("status_b%d.hex" % band))]
        folded = [parse_sums_line(t) for t in read_lines(folder / ("fold_b%d.hex" % band), 32)]
        update = [parse_sums_line(t) for t in read_lines(folder / ("update_b%d.hex" % band), 32)]
        expected = ((rx, model.SAMPLES), (coefficients, model.TERMS), (status, 1),
                    (folded, model.ENTRIES), (update, model.TERMS))
        for values, per_capture in expected:
            if len(values) != per_capture * count:
                raise ValueError("band %d: %d lines where %d captures need %d"
                                 % (band, len(values), count, per_capture * count))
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
