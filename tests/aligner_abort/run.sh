#!/usr/bin/env bash
# ============================================================================
# run.sh : aligner jobs after an abort in every cycle, build and run
# ============================================================================
# Usage: UNIT_SIM="COMMAND" run.sh [BUILD_DIR] [PLUSARG...]
#   BUILD_DIR  default build/checks/aligner_abort
#   UNIT_SIM   the simulator command with its options, up to the name of an
#              argument file, which this script appends (the make include of
#              tools/ sets it)
# Environment: ALIGNER_RTL_DIR (default rtl), RUN_TIMEOUT in seconds
#   (default 600).
#
# Exits 0 only when the run ends with '0 failed' and the simulator exits 0.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/aligner_abort}")
shift || true
plusargs=("$@")

rtl_dir=$(realpath -m "${ALIGNER_RTL_DIR:-$root/rtl}")
run_timeout=${RUN_TIMEOUT:-600}

if [ -z "${UNIT_SIM:-}" ]; then
    echo "aligner_abort: FAIL, UNIT_SIM (the simulator command) is not set"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
tests/capture_domain/kit_cells.sh "$build/kit_cells.v" ICGx2

for file in orx_aligner.v orx_mult.v orx_clock_gate.v orx_sram_256x64.v; do
    if [ ! -s "$rtl_dir/$file" ]; then
        echo "aligner_abort: FAIL, no $file in $rtl_dir"
        exit 1
    fi
done

# The macro model includes the bench package by its path from the root.
{
    echo "+incdir+$root"
    echo "$rtl_dir/orx_aligner.v"
    echo "$rtl_dir/orx_mult.v"
    echo "$rtl_dir/orx_clock_gate.v"
    echo "$rtl_dir/orx_sram_256x64.v"
    echo "$root/tb/models/fakeram_256x64.v"
    echo "$build/kit_cells.v"
    echo "$root/tests/aligner_abort/aligner_abort_tb.sv"
    printf '%s\n' "${plusargs[@]}"
} > "$build/aligner_abort.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$build/aligner_abort.log"
echo "aligner_abort: simulating from $rtl_dir"
start=$SECONDS

# word splitting of the command is intended
# shellcheck disable=SC2086
if (cd "$build" && timeout "$run_timeout" $UNIT_SIM "$build/aligner_abort.f") > "$log" 2>&1; then
    exit_code=0
else
    exit_code=$?
fi

echo "aligner_abort: $((SECONDS - start)) s, exit $exit_code"
# grep stops at its own count: with head, a long log ends grep by a broken
# pipe, which pipefail would turn into an exit before the summary.
{ grep -m 60 -E '^(sweep|aborts|core period|FAIL)' "$log" || true; } | sed 's/^/    /'

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
echo "    ${summary:-no check summary (log $log)}"

if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || [[ ! "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "aligner_abort: FAIL"
    exit 1
fi
echo "aligner_abort: PASS"
