#!/usr/bin/env bash
# ============================================================================
# fail_once.sh : every hand-off check on spoilt views, each must fail
# ============================================================================
# Usage: fail_once.sh HANDOFF_DIR DATABASE_DIR SLACK_DIR WORK_DIR GRADE [OTHER_GRADE]
#   HANDOFF_DIR   the views that make handoff wrote
#   DATABASE_DIR  the routed database they came from (final.def is read)
#   SLACK_DIR     sign-off's slack runs, one folder a grade
#   WORK_DIR      folder for the spoilt copies
#   GRADE         the grade whose views are spoilt
#   OTHER_GRADE   the grade whose views and sign-off are swapped in, where
#                 the variant has two
# Environment: PLATFORM_DIR, HANDOFF_TIMER, HANDOFF_TECH_LEF, HANDOFF_NAME
# and ORX_SHIFT_RX_HOLD, as for the checks, and RELEASE_LEF_SHA256 where
# the LEF is held to release 1.3's.
#
# Each check runs on a copy of the views with one fault put in, the SDC
# check also on sign-off figures of another layout, and each grade's SDC
# and Liberty views in the other grade's place. The script exits 1 if any
# of them passes.

set -uo pipefail

if [ "$#" -ne 5 ] && [ "$#" -ne 6 ]; then
    echo "usage: fail_once.sh HANDOFF_DIR DATABASE_DIR SLACK_DIR WORK_DIR GRADE [OTHER_GRADE]" >&2
    exit 2
fi
if [ -z "${HANDOFF_NAME:-}" ]; then
    echo "fail_once: no HANDOFF_NAME in the environment" >&2
    exit 2
fi

export PYTHONDONTWRITEBYTECODE=1

tests=$(cd "$(dirname "$0")" && pwd)
views=$(realpath "$1")
database=$(realpath "$2")
slack=$(realpath "$3")
work=$(realpath -m "$4")
grade=$5
other=${6:-}
name=$HANDOFF_NAME
report=$slack/$grade/report.json
inputs=$views/$grade/signoff_inputs.sha256
needed=("$report" "$inputs")
if [ -n "$other" ]; then
    other_report=$slack/$other/report.json
    other_inputs=$views/$other/signoff_inputs.sha256
    needed+=("$other_report" "$other_inputs")
fi
tech=$HANDOFF_TECH_LEF
for file in "${needed[@]}"; do
    if [ ! -f "$file" ]; then
        echo "fail_once: no file $file" >&2
        exit 2
    fi
done
rm -rf "$work"
mkdir -p "$work"

passed_wrongly=0

finish() {
    if [ "$passed_wrongly" -gt 0 ]; then
        echo "fail_once: $passed_wrongly checks passed a bad input"
        exit 1
    fi
    echo "fail_once: every hand-off check failed on each bad input"
    exit 0
}

# $1 label, then the command; the command must exit non-zero
expect_failure() {
    local label=$1
    shift
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "fail_once: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "fail_once: $label fails as it must (exit $status): $(grep -m1 -E 'MISS|cannot check' "$work/$label.log")"
    fi
}

# $1 label: the misses that a failed check printed after its first
show_misses() {
    grep -E 'MISS' "$work/$1.log" | tail -n +2 | sed "s/^/fail_once:   /"
}

# $1 name: a folder that links every view, those of each grade in the
# grade's folder, for one of them to be replaced
views_but() {
    local folder=$work/$1
    local sources=("$views"/* "$views/$grade"/*)
    mkdir -p "$folder/$grade"
    if [ -n "$other" ]; then
        mkdir -p "$folder/$other"
        sources+=("$views/$other"/*)
    fi
    for file in "${sources[@]}"; do
        if [ -f "$file" ]; then
            ln -sf "$file" "$folder/${file#"$views"/}"
        fi
    done
    echo "$folder"
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
# A pin moved by one track, M5 no longer blocked, a supply pin under an M9
# obstruction, an obstruction 0.5 um beside a supply pin, and one M9
# obstruction rectangle left out
python3 - "$views/$name.lef" "$work" <<'PYTHON'
import re
import sys

source, work = sys.argv[1:]
with open(source) as text:
    lef = text.read()
pin = re.search(r"PIN coef_band\n.*?\n\s+RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", lef, re.S)
moved = f"RECT  {pin.group(1)} {float(pin.group(2)) + 0.144:.3f} {pin.group(3)} {float(pin.group(4)) + 0.144:.3f} ;"
with open(f"{work}/moved_pin.lef", "w") as text:
    text.write(lef[:lef.rindex("RECT", 0, pin.start(1))] + moved + lef[pin.end():])
with open(f"{work}/open_m5.lef", "w") as text:
    text.write(re.sub(r"    LAYER M5 ;\n(     RECT .*\n)+", "", lef))

supply = re.search(r"PIN VSS\n.*?LAYER M9 ;\n\s+RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", lef, re.S)
x0, y0, x1, y1 = map(float, supply.groups())
m9 = re.search(r"^    LAYER M9 ;\n((?:     RECT .*\n)+)", lef[lef.index("\n  OBS\n"):], re.M)
start = lef.index("\n  OBS\n") + m9.end()
with open(f"{work}/covered_pin.lef", "w") as text:
    text.write(lef[:start] + f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" + lef[start:])
with open(f"{work}/near_pin.lef", "w") as text:
    text.write(lef[:start] + f"     RECT  {x1 + 0.5:.3f} {y0:.3f} {x1 + 0.54:.3f} {y1:.3f} ;\n" + lef[start:])
rects = m9.group(1).splitlines(keepends=True)
with open(f"{work}/open_m9.lef", "w") as text:
    text.write(lef[:start - len(rects[-1])] + lef[start:])
PYTHON

# The GDS without its fillers
python3 - "$views/$name.gds" "$work/unfilled.gds" <<'PYTHON'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("lychee_orx")
fillers = [instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER")]
for instance in fillers:
    instance.delete()
layout.write(sys.argv[2])
PYTHON

# A cell of another library in the netlist
netlist_views=$(views_but netlist)
rm "$netlist_views/$name.v"
sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_OTHER_KIT /' "$views/$name.v" > "$netlist_views/$name.v"

# A net without parasitics
spef_views=$(views_but spef)
rm "$spef_views/${name}_ss.spef"
python3 - "$views/${name}_ss.spef" "$spef_views/${name}_ss.spef" <<'PYTHON'
import re
import sys

with open(sys.argv[1]) as text:
    spef = text.read()
first = re.search(r"^\*D_NET .*?^\*END\n", spef, re.M | re.S)
with open(sys.argv[2], "w") as text:
    text.write(spef[:first.start()] + spef[first.end():])
PYTHON

# A path into the install, in the shift file, which the timer reads without
# a warning
shift_sdc=$grade/${name}_${grade}_shift_ss.sdc
install_views=$(views_but install)
rm "$install_views/$shift_sdc"
sed '5a source /opt/signoff/sdc.tcl' "$views/$shift_sdc" > "$install_views/$shift_sdc"

# Input hold budgets 1 ns earlier than sign-off's
budget_views=$(views_but budget)
rm "$budget_views/$shift_sdc"
python3 - "$views/$shift_sdc" "$budget_views/$shift_sdc" <<'PYTHON'
import re
import sys

with open(sys.argv[1]) as text:
    sdc = text.read()


def earlier(found):
    return f"set_input_delay {float(found.group(1)) - 1000.0:.4f} {found.group(2)}"


with open(sys.argv[2], "w") as text:
    text.write(re.sub(r"^set_input_delay ([0-9.]+) (.* -min .*)$", earlier, sdc, flags=re.M))
PYTHON

# Sign-off figures of another layout
sed '1s/^[0-9a-f]\{8\}/00000000/' "$inputs" > "$work/other_layout.sha256"

# A view whose setup time at coef_ready is 50 ps short
wide_lib=$grade/${name}_${grade}_wide_ss.lib
model_views=$(views_but model)
rm "$model_views/$wide_lib"
python3 - "$views/$wide_lib" "$model_views/$wide_lib" <<'PYTHON'
import re
import sys

with open(sys.argv[1]) as text:
    lib = text.read()
pin = lib.index('pin("coef_ready")')
check = lib.index("timing_type : setup_rising;", pin)
end = lib.index("\n      }\n", check)


def shorter(found):
    return f"{float(found.group(0)) - 50.0:.2f}"


with open(sys.argv[2], "w") as text:
    text.write(lib[:check] + re.sub(r"-?\d+\.\d+|-?\d+(?=[,\"])", shorter, lib[check:end]) + lib[end:])
PYTHON

# Each grade's wide view at SS in the other grade's place, under the name of
# the grade it replaces
if [ -n "$other" ]; then
    mixed_views=$(views_but mixed)
    for suffix in sdc lib; do
        rm "$mixed_views/$grade/${name}_${grade}_wide_ss.$suffix"
        cp "$views/$other/${name}_${other}_wide_ss.$suffix" "$mixed_views/$grade/${name}_${grade}_wide_ss.$suffix"
    done
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def=$database/final.def
expect_failure abstract_moved_pin    python3 "$tests/abstract_check.py" "$work/moved_pin.lef" "$def" "$tech"
expect_failure abstract_open_m5      python3 "$tests/abstract_check.py" "$work/open_m5.lef" "$def" "$tech"
expect_failure abstract_covered_pin  python3 "$tests/abstract_check.py" "$work/covered_pin.lef" "$def" "$tech"
expect_failure abstract_near_pin     python3 "$tests/abstract_check.py" "$work/near_pin.lef" "$def" "$tech"
expect_failure abstract_open_m9      python3 "$tests/abstract_check.py" "$work/open_m9.lef" "$def" "$tech"
expect_failure abstract_missing      python3 "$tests/abstract_check.py" "$work/none.lef" "$def" "$tech"
expect_failure abstract_missing_tech python3 "$tests/abstract_check.py" "$views/$name.lef" "$def" \
    "$work/none_tech.lef"
expect_failure gds_unfilled          python3 "$tests/gds_check.py" "$work/unfilled.gds" "$def"
expect_failure gds_missing           python3 "$tests/gds_check.py" "$work/none.gds" "$def"
expect_failure netlist_other_cell    python3 "$tests/netlist_check.py" "$netlist_views/$name.v" "$def" \
    "$netlist_views/${name}_ss.spef"
expect_failure spef_missing_net      python3 "$tests/netlist_check.py" "$spef_views/$name.v" "$def" \
    "$spef_views/${name}_ss.spef"
if [ -n "${RELEASE_LEF_SHA256:-}" ]; then
    expect_failure lef_release_moved_pin python3 "$tests/release_lef_check.py" "$work/moved_pin.lef" "$RELEASE_LEF_SHA256"
    expect_failure lef_release_missing   python3 "$tests/release_lef_check.py" "$views/$name.lef" "$work/none.sha256"
fi
expect_failure sdc_install_path      python3 "$tests/sdc_check.py" "$install_views" "$grade" "$report" "$inputs" "$def" \
    shift_ss
expect_failure sdc_early_budget      python3 "$tests/sdc_check.py" "$budget_views" "$grade" "$report" "$inputs" "$def" \
    shift_ss
expect_failure sdc_other_layout      python3 "$tests/sdc_check.py" "$views" "$grade" "$report" \
    "$work/other_layout.sha256" "$def"
expect_failure model_short_setup     python3 "$tests/model_check.py" "$model_views" "$grade" wide_ss

# One grade's views against the other grade's sign-off and in its place
if [ -z "$other" ]; then
    finish
fi
expect_failure "sdc_${other}_against_${grade}_signoff" python3 "$tests/sdc_check.py" "$views" "$other" "$report" \
    "$inputs" "$def"
show_misses "sdc_${other}_against_${grade}_signoff"
expect_failure "sdc_${grade}_against_${other}_signoff" python3 "$tests/sdc_check.py" "$views" "$grade" \
    "$other_report" "$other_inputs" "$def"
show_misses "sdc_${grade}_against_${other}_signoff"
expect_failure "sdc_${other}_file_as_${grade}" python3 "$tests/sdc_check.py" "$mixed_views" "$grade" "$report" \
    "$inputs" "$def" wide_ss
show_misses "sdc_${other}_file_as_${grade}"
expect_failure "model_${other}_view_as_${grade}" python3 "$tests/model_check.py" "$mixed_views" "$grade" wide_ss
show_misses "model_${other}_view_as_${grade}"

finish
