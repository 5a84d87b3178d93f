#!/usr/bin/env bash
# ============================================================================
# hold_buffers_fail_once.sh : hold buffer trace on bad inputs, each must fail
# ============================================================================
# Usage: hold_buffers_fail_once.sh TRACE_DIR WORK_DIR
#   TRACE_DIR  tables of a good run of make hold_buffers
#   WORK_DIR   folder for the spoilt copies
# Environment: as for make hold_buffers (HOLD_TRACE_BUILD, CONSTRAINT_DIR,
# PLATFORM_DIR, THREADS, ORX_GRADE), FLOW_DIR with the stage scripts of the
# traced layout, and PNR_RUN, the router's command.

set -uo pipefail

if [ "$#" -ne 2 ]; then
    echo "usage: hold_buffers_fail_once.sh TRACE_DIR WORK_DIR" >&2
    exit 2
fi
for name in PNR_RUN HOLD_TRACE_BUILD CONSTRAINT_DIR FLOW_DIR; do
    if [ -z "${!name:-}" ]; then
        echo "hold_buffers_fail_once: $name is not set" >&2
        exit 2
    fi
done

export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
trace=$(realpath "$1")
work=$(realpath -m "$2")
pnr=$(realpath "$HOLD_TRACE_BUILD/pnr")
analysis=$root/tests/analysis
python=${PYTHON:-python3}

for file in hold_buffers.tsv gated_branches.tsv macro_pins.tsv hold_buffers_classes.tsv; do
    if [ ! -f "$trace/$file" ]; then
        echo "hold_buffers_fail_once: no $trace/$file; run make hold_buffers first" >&2
        exit 2
    fi
done
rm -rf "$work"
mkdir -p "$work"

passed_wrongly=0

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
        echo "fail_once: $label fails as it must (exit $status): $(grep -m1 -E 'cannot' "$work/$label.log")"
    fi
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
# A stage folder whose 15_hold_eco log lost its insertion lines, one whose
# final DEF ends inside its components, a trace table without a column and
# a class table without its surplus column.
spoil_pnr() {
    local folder=$work/$1
    mkdir -p "$folder/logs"
    for file in "$pnr"/*.def; do
        ln -s "$file" "$folder/"
    done
    for file in "$pnr"/logs/*.log; do
        ln -s "$file" "$folder/logs/"
    done
}

spoil_pnr pnr_no_insertions
rm "$work/pnr_no_insertions/logs/15_hold_eco.log"
grep -v "RSZ-0032" "$pnr/logs/15_hold_eco.log" > "$work/pnr_no_insertions/logs/15_hold_eco.log"

spoil_pnr pnr_truncated
rm "$work/pnr_truncated/final.def"
awk '{ print } /^COMPONENTS/ { inside = 1 } inside && ++count == 1000 { exit }' "$pnr/final.def" \
    > "$work/pnr_truncated/final.def"

for name in no_column no_surplus; do
    mkdir -p "$work/trace_$name"
    cp "$trace"/hold_buffers.tsv "$trace"/gated_branches.tsv "$trace"/macro_pins.tsv "$trace"/hold_buffers_classes.tsv \
        "$work/trace_$name/"
done
cut -f 1-11,13- "$trace/hold_buffers.tsv" > "$work/trace_no_column/hold_buffers.tsv"
cut -f 1-3 "$trace/hold_buffers_classes.tsv" > "$work/trace_no_surplus/hold_buffers_classes.tsv"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
cd "$root"
expect_failure trace_no_database env HOLD_TRACE_BUILD="$work/empty" OUT_DIR="$work/out_no_database" \
    $PNR_RUN "$analysis/hold_buffers.tcl"
expect_failure trace_no_buffers env HOLD_TRACE_STAGE=9_cts OUT_DIR="$work/out_no_buffers" \
    $PNR_RUN "$analysis/hold_buffers.tcl"
expect_failure summary_no_insertions "$python" "$analysis/hold_buffers.py" "$trace" "$work/pnr_no_insertions" "$FLOW_DIR"
expect_failure summary_truncated_def "$python" "$analysis/hold_buffers.py" "$trace" "$work/pnr_truncated" "$FLOW_DIR"
expect_failure summary_no_column "$python" "$analysis/hold_buffers.py" "$work/trace_no_column" "$pnr" "$FLOW_DIR"
expect_failure surplus_no_column env OUT_DIR="$work/trace_no_surplus" $PNR_RUN "$analysis/hold_surplus.tcl"

if [ "$passed_wrongly" -gt 0 ]; then
    echo "fail_once: $passed_wrongly checks passed on bad inputs"
    exit 1
fi
echo "fail_once: every check failed on its bad input"
