#!/usr/bin/env bash
# ============================================================================
# grade_table_fail_once.sh : grade table on bad inputs, each must fail
# ============================================================================
# Usage: grade_table_fail_once.sh SIGNOFF_OUT WORK_DIR
# SIGNOFF_OUT is a finished sign-off run that grade_table.py reads. Each
# spoilt copy links the good files and replaces one of them.

set -uo pipefail

if [ "$#" -ne 2 ]; then
    echo "usage: grade_table_fail_once.sh SIGNOFF_OUT WORK_DIR" >&2
    exit 2
fi

export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff_out=$(realpath "$1")
work=$(realpath -m "$2")
script=$root/tests/analysis/grade_table.py
python=${PYTHON:-python3}
mkdir -p "$work"

if ! "$python" "$script" good="$signoff_out" > "$work/good.log" 2>&1; then
    echo "grade_table_fail_once: the good run fails already: $(tail -1 "$work/good.log")"
    exit 1
fi

passed_wrongly=0

expect_failure() {
    local label=$1
    shift
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "grade_table_fail_once: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "grade_table_fail_once: $label fails as it must (exit $status): $(grep -m1 'cannot' "$work/$label.log")"
    fi
}

# $1 copy name: a sign-off folder of links to the good files
spoilt_copy() {
    local copy=$work/$1
    rm -rf "$copy"
    mkdir -p "$copy/layout"
    ln -s "$signoff_out/report.json" "$copy/report.json"
    ln -s "$signoff_out/layout/final.def" "$copy/layout/final.def"
    ln -s "$signoff_out/timing" "$copy/timing"
}

# $1 copy name, $2 Python statement on the loaded report
spoil_report() {
    rm "$work/$1/report.json"
    "$python" -c "import json, sys
report = json.load(open(sys.argv[1]))
$2
json.dump(report, open(sys.argv[2], 'w'), indent=1)" "$signoff_out/report.json" "$work/$1/report.json"
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
# A report without one slack figure, one without its verdict (a run still
# going), one without the VSS drop item, and a layout cut after its first
# thousand components.
spoilt_copy no_figure
spoil_report no_figure "del report['figures']['hold_slack_shift_FF_ns']
del report['checks']['slack']['figures']['hold_slack_shift_FF_ns']"

spoilt_copy no_verdict
spoil_report no_verdict "del report['verdict']"

spoilt_copy no_rail
spoil_report no_rail "report['checks']['ir']['items'] = [item for item in report['checks']['ir']['items'] if item['name'] != 'drop/VSS']"

spoilt_copy cut_layout
rm "$work/cut_layout/layout/final.def"
awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / { count++ } count <= 1000 { print }' \
    "$signoff_out/layout/final.def" > "$work/cut_layout/layout/final.def"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
expect_failure missing     "$python" "$script" spoilt="$work/no_such_folder"
expect_failure no_figure   "$python" "$script" spoilt="$work/no_figure"
expect_failure no_verdict  "$python" "$script" spoilt="$work/no_verdict"
expect_failure no_rail     "$python" "$script" spoilt="$work/no_rail"
expect_failure cut_layout  "$python" "$script" spoilt="$work/cut_layout"

if [ "$passed_wrongly" -ne 0 ]; then
    echo "grade_table_fail_once: FAIL, $passed_wrongly runs passed on bad inputs"
    exit 1
fi
echo "grade_table_fail_once: PASS, every run failed on its bad input"
