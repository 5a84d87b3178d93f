#!/usr/bin/env bash
# ============================================================================
# fail_once.sh : the equivalence run on bad inputs, each must fail
# ============================================================================
# Usage: fail_once.sh [--stages DIR] GOLDEN NETLIST WORK_DIR
#   GOLDEN, NETLIST  a pair that run.sh proves equal
#   WORK_DIR         folder for the spoilt copy and the runs
#
# run.sh runs on a copy of NETLIST with the inputs of one AND-OR gate
# swapped, and on a missing netlist. The script exits 1 if either passes.

set -uo pipefail

stage_options=()
if [ "${1:-}" = "--stages" ]; then
    stage_options=(--stages "$2")
    shift 2
fi
if [ "$#" -ne 3 ]; then
    echo "usage: fail_once.sh [--stages DIR] GOLDEN NETLIST WORK_DIR" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
golden=$1
netlist=$2
mkdir -p "$3"
work=$(realpath -e "$3")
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
        echo "fail_once: $label fails as it must (exit $status): $(grep -m1 -E 'verdict|FAIL' "$work/$label.log")"
    fi
}

# ----------------------------------------------------------------------------
# Swapped gate inputs
# ----------------------------------------------------------------------------
python3 "$here/spoil_netlist.py" "$netlist" "$work/swapped.v" || exit 1
expect_failure swapped_inputs "$here/run.sh" "${stage_options[@]}" "$golden" "$work/swapped.v" "$work/swapped_run"
grep -E "^eqcheck: (why|differences found|points proved)" "$work/swapped_inputs.log"

# ----------------------------------------------------------------------------
# Missing netlist
# ----------------------------------------------------------------------------
expect_failure missing_netlist "$here/run.sh" "${stage_options[@]}" "$golden" "$work/missing.v" "$work/missing_run"

echo "fail_once: $passed_wrongly of 2 bad inputs passed"
[ "$passed_wrongly" -eq 0 ]
