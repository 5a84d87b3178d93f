#!/usr/bin/env bash
# ============================================================================
# run.sh : scan flush of a netlist in Verilator
# ============================================================================
# Usage: run.sh NETLIST BUILD_DIR [CHAIN_REPORT]
#   NETLIST       flat netlist of a stage from scan stitching on
#   BUILD_DIR     folder for the models, the simulator and its log
#   CHAIN_REPORT  the stitching stage's chain list; default
#                 reports/6_scan_chains.txt beside the netlist
# Environment: THREADS (default 4), RUN_TIMEOUT in seconds (default 1800).
#
# Exits 0 only when every chain shifts its pattern out unchanged.

set -euo pipefail

if [ "$#" -lt 2 ] || [ "$#" -gt 3 ]; then
    echo "usage: run.sh NETLIST BUILD_DIR [CHAIN_REPORT]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
build=$(realpath -m "$2")
report=$(realpath -m "${3:-$(dirname "$netlist")/reports/6_scan_chains.txt}")
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-1800}

for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "scan_flush: $tool is not installed" >&2
        exit 1
    fi
done
for file in "$netlist" "$report"; do
    if [ ! -f "$file" ]; then
        echo "scan_flush: no file $file" >&2
        exit 1
    fi
done
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Chain lengths from the chain list
# ----------------------------------------------------------------------------
awk '
    /^chain length lockups/ { table = 1; next }
    table && NF == 0        { exit }
    table                   { printf "%x\n", $2; count++ }
    END                     { if (count != 12) exit 1 }
' "$report" > "$build/lengths.hex" || {
    echo "scan_flush: $report does not list twelve chains" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Cell models and simulator
# ----------------------------------------------------------------------------
python3 "$root/tests/scan_flush/kit_models.py" "$netlist" "$build/cells.v"

rm -rf "$build/obj_dir"
if ! timeout "$run_timeout" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -O1 -CFLAGS -O1 -j "$threads" \
        --top-module scan_flush_tb --Mdir "$build/obj_dir" -o scan_flush \
        "$root/tests/scan_flush/scan_flush_tb.sv" "$netlist" "$build/cells.v" \
        "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" \
        > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "scan_flush: the simulator did not build (see $build/build.log)" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
echo "scan_flush: netlist $netlist, chains from $report"
status=0
timeout "$run_timeout" "$build/obj_dir/scan_flush" "+lengths=$build/lengths.hex" \
    > "$build/run.log" 2>&1 || status=$?
grep "^scan_flush" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^scan_flush: all 12 chains pass" "$build/run.log"; then
    echo "scan_flush: FAIL (exit $status, log $build/run.log)" >&2
    exit 1
fi
