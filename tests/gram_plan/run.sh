#!/usr/bin/env bash
# ============================================================================
# run.sh : Gram entries after a fresh start and after aborts
# ============================================================================
# Usage: UNIT_SIM="COMMAND" run.sh [BUILD_DIR] [PLUSARG...]
#   BUILD_DIR  default build/checks/gram_plan
#   UNIT_SIM   the simulator command with its options, up to the name of an
#              argument file, which this script appends (the make include of
#              tools/ sets it)
# Environment: GRAM_RTL_DIR (default rtl), RUN_TIMEOUT in seconds (default
#   600), DEFINES (the design description's Verilog macros, NAME=VALUE
#   separated by spaces), which give the lane count.
#
# Exits 0 only when the run ends with '0 failed' and the simulator exits 0.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/gram_plan}")
shift || true
plusargs=("$@")

rtl_dir=$(realpath -m "${GRAM_RTL_DIR:-$root/rtl}")
run_timeout=${RUN_TIMEOUT:-600}

if [ -z "${UNIT_SIM:-}" ]; then
    echo "gram_plan: FAIL, UNIT_SIM (the simulator command) is not set"
    exit 1
fi

read -r -a defines <<< "${DEFINES:-}"
if ! lanes=$("$root/tests/lane_count.sh" "$root/rtl" "${defines[@]}"); then
    echo "gram_plan: FAIL, the defines '${DEFINES:-}' cannot be built"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
tests/capture_domain/kit_cells.sh "$build/kit_cells.v" ICGx2

rtl_files=(orx_gram.v orx_gram_lane.v orx_clock_gate.v orx_sram_256x128.v)
for file in "${rtl_files[@]}"; do
    if [ ! -s "$rtl_dir/$file" ]; then
        echo "gram_plan: FAIL, no $file in $rtl_dir"
        exit 1
    fi
done

# The lane count always reaches the testbench as ORX_LANES, the top's
# default included. The macro model includes the bench package by its path
# from the root.
{
    echo "+incdir+$root"
    for define in "${defines[@]}"; do
        if [[ "$define" != ORX_LANES=* ]]; then
            echo "+define+$define"
        fi
    done
    echo "+define+ORX_LANES=$lanes"
    printf "$rtl_dir/%s\n" "${rtl_files[@]}"
    echo "$root/tb/models/fakeram_256x128.v"
    echo "$build/kit_cells.v"
    echo "$root/tests/gram_plan/gram_plan_tb.sv"
    printf '%s\n' "${plusargs[@]}"
} > "$build/gram_plan.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$build/gram_plan.log"
echo "gram_plan: simulating from $rtl_dir, defines '${defines[*]}', lanes $lanes"
start=$SECONDS

# word splitting of the command is intended
# shellcheck disable=SC2086
if (cd "$build" && timeout "$run_timeout" $UNIT_SIM "$build/gram_plan.f") > "$log" 2>&1; then
    exit_code=0
else
    exit_code=$?
fi

echo "gram_plan: $((SECONDS - start)) s, exit $exit_code"
{ grep -m 40 -E '^(gram_plan|    FAIL)' "$log" || true; } | sed 's/^/    /'

built_lanes=$(awk '$1 == "gram_plan:" && $3 == "lanes," { print $2 }' "$log" | tail -1)
if [ "$built_lanes" != "$lanes" ]; then
    echo "    built with '${built_lanes:-no lane count}' lanes, $lanes expected"
    exit_code=1
fi

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
echo "    ${summary:-no check summary (log $log)}"

if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || [[ ! "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "gram_plan: FAIL"
    exit 1
fi
echo "gram_plan: PASS"
