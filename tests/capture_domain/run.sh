#!/usr/bin/env bash
# ============================================================================
# run.sh : capture-domain rate-switch simulation, build and runs
# ============================================================================
# Usage: run.sh GRADE [BUILD_DIR] [PLUSARG...]
#   GRADE      speed grade (900m, 1g), whose core clock period the runs take
#              from constraints/grade_GRADE.sdc
#   BUILD_DIR  default build/checks/capture_domain/GRADE
#   PLUSARG    with any given, one run with these in place of the standard runs
# Environment: CAPTURE_RTL_DIR (default rtl), THREADS (default 2),
#   RUN_TIMEOUT in seconds a run (default 600), DEFINES (the design
#   description's Verilog macros, NAME=VALUE separated by spaces).
#
# Exits 0 only when every run ends with '0 failed'.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

if [ "$#" -lt 1 ]; then
    echo "usage: run.sh GRADE [BUILD_DIR] [PLUSARG...]" >&2
    exit 2
fi
grade=$1
shift
if ! core_period=$("$root/tests/core_period.sh" "$grade"); then
    echo "capture_domain $grade: FAIL, no core clock period for grade $grade"
    exit 1
fi

build=$(realpath -m "${1:-$root/build/checks/capture_domain/$grade}")
shift || true

rtl_dir=$(realpath -m "${CAPTURE_RTL_DIR:-$root/rtl}")
threads=${THREADS:-2}
run_timeout=${RUN_TIMEOUT:-600}

read -r -a defines <<< "${DEFINES:-}"
if ! lanes=$("$root/tests/lane_count.sh" "$rtl_dir" "${defines[@]}"); then
    echo "capture_domain $grade: FAIL, the defines '${DEFINES:-}' cannot be built"
    exit 1
fi
define_options=("${defines[@]/#/-D}")

# The testbench prints the lane macro that it was built with, which must be
# the one given.
lanes_line="capture domain build: ORX_LANES not defined"
for define in "${defines[@]}"; do
    if [[ "$define" == ORX_LANES=* ]]; then
        lanes_line="capture domain build: ORX_LANES ${define#ORX_LANES=}"
    fi
done

# The standard runs put each receiver clock at a bound of the duty cycle
# (49.2% to 50.8%), in all four pairings, so that each phase of each clock
# is the short one in some run.
standard_runs=(
    "+seed=1 +duty_w=0.492 +duty_n=0.508"
    "+seed=2 +duty_w=0.508 +duty_n=0.492"
    "+seed=3 +duty_w=0.492 +duty_n=0.492"
    "+seed=4 +duty_w=0.508 +duty_n=0.508"
)

if [ "$#" -gt 0 ]; then
    runs=("$*")
else
    runs=("${standard_runs[@]}")
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
tests/capture_domain/kit_cells.sh "$build/kit_cells.v" AND2x4 OR2x4 AO22x2 INVx2 BUFx2_R

sources=(
    tests/capture_domain/capture_domain_tb.sv
    "$rtl_dir/orx_clkrst.v"
    "$rtl_dir/orx_rx_front.v"
    "$rtl_dir/orx_cdc_fifo.v"
    "$rtl_dir/orx_sync.v"
    "$rtl_dir/orx_reset_sync.v"
    "$build/kit_cells.v"
)

echo "capture_domain $grade: building from $rtl_dir, core_clk $core_period ns, defines '${defines[*]}', lanes $lanes"
build_start=$SECONDS
if ! verilator --binary --timing -j "$threads" \
        --top-module capture_domain_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        "${define_options[@]}" \
        --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "capture_domain $grade: FAIL, the build failed"
    exit 1
fi
echo "capture_domain $grade: built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
index=0
for plusargs in "${runs[@]}"; do
    index=$((index + 1))
    log="$build/run_$index.log"
    run_start=$SECONDS

    # word splitting of the plusargs is intended
    # shellcheck disable=SC2086
    if timeout "$run_timeout" "$build/obj/Vcapture_domain_tb" "+core_period_ns=$core_period" $plusargs > "$log" 2>&1; then
        exit_code=0
    else
        exit_code=$?
    fi

    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    echo "capture_domain $grade run $index ($plusargs): $((SECONDS - run_start)) s, exit $exit_code"
    grep -E '^(FIGURE|PASS|FAIL|ERROR)' "$log" | head -60 | sed 's/^/    /'

    if [ "$exit_code" -ne 0 ] || [ -z "$summary" ]; then
        echo "    run $index did not finish with its check summary (log $log)"
        status=1
    elif ! grep -qx "$lanes_line" "$log"; then
        echo "    run $index was not built with the defines given (no line '$lanes_line')"
        status=1
    elif [[ ! "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        status=1
    fi
    echo "    $summary"
done

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
shortest=$(grep -h '^FIGURE cap_pulse_ns' "$build"/run_*.log 2>/dev/null | awk '{print $3}' | sort -g | head -1)
echo "capture_domain $grade: shortest capture clock phase over the runs ${shortest:-none} ns"

if [ "$status" -ne 0 ]; then
    echo "capture_domain $grade: FAIL"
    exit 1
fi
echo "capture_domain $grade: PASS"
