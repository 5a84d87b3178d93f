#!/usr/bin/env bash
# ============================================================================
# run.sh : rate mux with a receiver clock stopped in a switch
# ============================================================================
# Usage: run.sh [BUILD_DIR]   (make rate_mux_stop, outside CI to save its time)
#   BUILD_DIR  default build/checks/rate_mux_stop
# Environment: RATE_MUX_RTL_DIR (default rtl), THREADS (default 2),
#   RUN_TIMEOUT in seconds (default 300), EXPECTED_OVERLAP_NS (4.07) and
#   EXPECTED_LOW_NS (0.43).
#
# Exits 0 only when the run shows the known weakness with its figures.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/rate_mux_stop}")

rtl_dir=$(realpath -m "${RATE_MUX_RTL_DIR:-$root/rtl}")
threads=${THREADS:-2}
run_timeout=${RUN_TIMEOUT:-300}

# Figures of the weakness: both enables set for two obs_w periods, and a low
# phase of the capture clock equal to the bench's offset of obs_n.
expected_overlap=${EXPECTED_OVERLAP_NS:-4.07}
expected_low=${EXPECTED_LOW_NS:-0.43}
tolerance=0.01

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if ! command -v verilator > /dev/null 2>&1; then
    echo "rate_mux_stop: FAIL, the simulator is not installed"
    exit 1
fi

if ! tests/capture_domain/kit_cells.sh "$build/kit_cells.v" AND2x4 OR2x4 AO22x2 INVx2 BUFx2_R; then
    echo "rate_mux_stop: FAIL, the kit cell models could not be made"
    exit 1
fi

sources=(
    tests/rate_mux_stop/rate_mux_stop_tb.sv
    "$rtl_dir/orx_clkrst.v"
    "$rtl_dir/orx_reset_sync.v"
    "$build/kit_cells.v"
)

echo "rate_mux_stop: building from $rtl_dir"
rm -rf "$build/obj"
if ! verilator --binary --timing -j "$threads" \
        --top-module rate_mux_stop_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "rate_mux_stop: FAIL, the build failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$build/run.log"
if timeout "$run_timeout" "$build/obj/Vrate_mux_stop_tb" > "$log" 2>&1; then
    exit_code=0
else
    exit_code=$?
fi
{ grep -vE '^- ' "$log" || true; } | sed 's/^/    /'

if [ "$exit_code" -ne 0 ]; then
    echo "rate_mux_stop: FAIL, the run ended with exit code $exit_code (log $log)"
    exit 1
fi
if grep -q '^ERROR' "$log"; then
    echo "rate_mux_stop: FAIL, the run stopped on an error"
    exit 1
fi

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
figure() {
    { grep -E "^FIGURE $1 [0-9]+(\.[0-9]+)?$" "$log" || true; } | tail -1 | awk '{print $3}'
}

overlaps=$(figure enable_overlaps)
overlap=$(figure enable_overlap_ns)
low=$(figure cap_low_ns)

if [ -z "$overlaps" ] || [ -z "$overlap" ] || [ -z "$low" ]; then
    echo "rate_mux_stop: FAIL, a figure line is missing or unreadable (log $log)"
    exit 1
fi

within() {
    awk -v value="$1" -v expected="$2" -v tolerance="$tolerance" \
        'BEGIN { difference = value - expected; if (difference < 0) difference = -difference; exit !(difference <= tolerance + 1e-9) }'
}

status=0
if [ "$overlaps" -eq 1 ] && within "$overlap" "$expected_overlap"; then
    echo "rate_mux_stop: both enables set once for $overlap ns, as documented ($expected_overlap ns within $tolerance ns)"
else
    echo "rate_mux_stop: both enables set in $overlaps intervals, $overlap ns in all, documented as one of $expected_overlap ns within $tolerance ns"
    status=1
fi
if within "$low" "$expected_low"; then
    echo "rate_mux_stop: shortest low phase of the capture clock $low ns, as documented ($expected_low ns within $tolerance ns)"
else
    echo "rate_mux_stop: shortest low phase of the capture clock $low ns, documented $expected_low ns within $tolerance ns"
    status=1
fi

if [ "$status" -ne 0 ]; then
    echo "rate_mux_stop: FAIL, the rate mux no longer behaves as documented"
    exit 1
fi
echo "rate_mux_stop: PASS"
