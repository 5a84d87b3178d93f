#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state simulation of lychee_orx from an unknown start
# ============================================================================
# Usage: FOUR_STATE_SIM="COMMAND" run.sh GRADE [BUILD_DIR]
#   GRADE           speed grade (900m, 1g), whose core clock period the run
#                   takes from constraints/grade_GRADE.sdc
#   BUILD_DIR       default build/checks/four_state/GRADE
#   FOUR_STATE_SIM  the simulator command with its options, up to the name
#                   of an argument file, which this script appends (the
#                   make include of tools/ sets it)
# Environment: RTL_DIR (default rtl), RUN_TIMEOUT in seconds (default 1200),
#   DEFINES (the design description's Verilog macros, NAME=VALUE separated
#   by spaces).
#
# Exits 0 only when the run ends with '0 failed' and the simulator exits 0.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

if [ "$#" -lt 1 ] || [ "$#" -gt 2 ]; then
    echo "usage: run.sh GRADE [BUILD_DIR]" >&2
    exit 2
fi
grade=$1
if ! core_period=$("$root/tests/core_period.sh" "$grade"); then
    echo "four_state $grade: FAIL, no core clock period for grade $grade"
    exit 1
fi

build=$(realpath -m "${2:-$root/build/checks/four_state/$grade}")
rtl_dir=$(realpath -m "${RTL_DIR:-$root/rtl}")
run_timeout=${RUN_TIMEOUT:-1200}

read -r -a defines <<< "${DEFINES:-}"
if ! lanes=$("$root/tests/lane_count.sh" "$rtl_dir" "${defines[@]}"); then
    echo "four_state $grade: FAIL, the defines '${DEFINES:-}' cannot be built"
    exit 1
fi

if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "four_state $grade: FAIL, FOUR_STATE_SIM (the simulator command) is not set"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The kit cells that the RTL instantiates: rate mux and its select buffers, test muxes, clock gates
tests/capture_domain/kit_cells.sh "$build/kit_cells.v" AND2x4 OR2x4 AO22x2 INVx2 ICGx2 BUFx2_R

rtl_files=("$rtl_dir"/*.v)
if [ ! -f "${rtl_files[0]}" ]; then
    echo "four_state $grade: FAIL, no RTL in $rtl_dir"
    exit 1
fi

# The macro models include the bench package by its path from the root.
{
    echo "+core_period_ns=$core_period"
    echo "+incdir+$root"
    for define in "${defines[@]}"; do
        echo "+define+$define"
    done
    printf '%s\n' "${rtl_files[@]}"
    echo "$root/tb/models/fakeram_256x64.v"
    echo "$root/tb/models/fakeram_256x128.v"
    echo "$build/kit_cells.v"
    echo "$root/tests/four_state/four_state_tb.sv"
} > "$build/four_state.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$build/four_state.log"
echo "four_state $grade: simulating from $rtl_dir, core_clk $core_period ns, defines '${defines[*]}', lanes $lanes"
start=$SECONDS

# word splitting of the command is intended
# shellcheck disable=SC2086
if (cd "$build" && timeout "$run_timeout" $FOUR_STATE_SIM "$build/four_state.f") > "$log" 2>&1; then
    exit_code=0
else
    exit_code=$?
fi

echo "four_state $grade: $((SECONDS - start)) s, exit $exit_code"
grep -E '^(four-state run|lychee_orx built|checked from|  |UNKNOWN|PASS|FAIL)' "$log" | head -80 | sed 's/^/    /'

# The design must have been built with the lane count that the defines give.
built_lanes=$(awk '/^lychee_orx built with [0-9]+ Gram lanes$/ { print $4 }' "$log" | tail -1)
if [ "$built_lanes" != "$lanes" ]; then
    echo "    built with '${built_lanes:-no lane count}' lanes, $lanes expected"
    exit_code=1
fi

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
echo "    ${summary:-no check summary (log $log)}"

if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || [[ ! "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "four_state $grade: FAIL"
    exit 1
fi
echo "four_state $grade: PASS"
