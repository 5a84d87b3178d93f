#!/usr/bin/env bash
# ============================================================================
# power_baseline_fail_once.sh : power baseline on bad inputs, each must fail
# ============================================================================
# Usage: power_baseline_fail_once.sh SIGNOFF_OUT KIT_LIB_DIR WORK_DIR
# SIGNOFF_OUT is the sign-off run that power_baseline.py reads. Each spoilt
# copy links the good files and replaces one of them.

set -uo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: power_baseline_fail_once.sh SIGNOFF_OUT KIT_LIB_DIR WORK_DIR" >&2
    exit 2
fi

export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff_out=$(realpath "$1")
kit=$(realpath "$2")
work=$(realpath -m "$3")
script=$root/tests/analysis/power_baseline.py
python=${PYTHON:-python3}
config=$root/signoff/lychee_orx.toml
mkdir -p "$work"

passed_wrongly=0

expect_failure() {
    local label=$1
    shift
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "power_baseline_fail_once: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "power_baseline_fail_once: $label fails as it must (exit $status): $(grep -m1 'cannot' "$work/$label.log")"
    fi
}

# $1 copy name: a sign-off folder of links to the good files
spoilt_copy() {
    local copy=$work/$1
    rm -rf "$copy"
    mkdir -p "$copy/power" "$copy/activity" "$copy/layout"
    ln -s "$signoff_out/report.json" "$copy/report.json"
    ln -s "$signoff_out/power/instances.tsv" "$copy/power/instances.tsv"
    ln -s "$signoff_out/activity/activity.tcl" "$copy/activity/activity.tcl"
    ln -s "$signoff_out/layout/final.def" "$copy/layout/final.def"
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
# An instance table without the macro u_sums1.u_macro, one cut short after
# 2000 rows, an activity file without any ce_in pin, and one whose core
# clock line is turned to text.
spoilt_copy no_macro
rm "$work/no_macro/power/instances.tsv"
grep -v -P '^u_sums1\.u_macro\t' "$signoff_out/power/instances.tsv" > "$work/no_macro/power/instances.tsv"

spoilt_copy truncated
rm "$work/truncated/power/instances.tsv"
head -2000 "$signoff_out/power/instances.tsv" > "$work/truncated/power/instances.tsv"

spoilt_copy no_ce_in
rm "$work/no_ce_in/activity/activity.tcl"
grep -v 'u_macro\.ce_in' "$signoff_out/activity/activity.tcl" > "$work/no_ce_in/activity/activity.tcl"

spoilt_copy text_clock
rm "$work/text_clock/activity/activity.tcl"
sed -E 's/^(set "::so::activity\(core_clk\)") \{[^}]*\}/\1 {fast 0.5}/' "$signoff_out/activity/activity.tcl" \
    > "$work/text_clock/activity/activity.tcl"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
expect_failure missing     "$python" "$script" "$work/no_such_folder" "$config" "$kit"
expect_failure no_macro    "$python" "$script" "$work/no_macro" "$config" "$kit"
expect_failure truncated   "$python" "$script" "$work/truncated" "$config" "$kit"
expect_failure no_ce_in    "$python" "$script" "$work/no_ce_in" "$config" "$kit"
expect_failure text_clock  "$python" "$script" "$work/text_clock" "$config" "$kit"
expect_failure no_kit      "$python" "$script" "$signoff_out" "$config" "$work/no_such_kit"

if [ "$passed_wrongly" -ne 0 ]; then
    echo "power_baseline_fail_once: FAIL, $passed_wrongly runs passed on bad inputs"
    exit 1
fi
echo "power_baseline_fail_once: PASS, every run failed on its bad input"
