#!/usr/bin/env bash
# ============================================================================
# activity.sh : workload activity of a stage netlist in Verilator
# ============================================================================
# Usage: activity.sh NETLIST BUILD_DIR
# Environment: THREADS (default 4), RUN_TIMEOUT in seconds (default 3600).

set -euo pipefail

if [ "$#" -ne 2 ]; then
    echo "usage: activity.sh NETLIST BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "$1")
build=$(realpath -m "$2")
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-3600}

for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "activity: $tool is not installed" >&2
        exit 1
    fi
done
if [ ! -f "$netlist" ]; then
    echo "activity: no netlist $netlist" >&2
    exit 1
fi
mkdir -p "$build"
rm -f "$build/activity.saif" "$build/nets.saif" "$build/run.log"

# ----------------------------------------------------------------------------
# Cell models and simulator
# ----------------------------------------------------------------------------
python3 "$root/tests/scan_flush/kit_models.py" "$netlist" "$build/cells.v"

# Fill, decap and tap cells have no pins and no function; a routed netlist
# holds several hundred thousand of them, which only slow the build.
grep -Ev '^\s*(FILLER|DECAP|TAPCELL)\w* \S+ \(\);$' "$netlist" > "$build/netlist.v"

# The netlist names its nets _NNN_, which the simulator leaves out of a trace
# unless --trace-underscore is given. The testbench and the dump module are
# both top modules, so no --top-module is given.
rm -rf "$build/obj_dir"
if ! timeout "$run_timeout" verilator --binary --timing --trace-saif --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-MULTITOP -Wno-ZERODLY \
        -O1 -CFLAGS -O1 -j "$threads" --timescale 1ns/1ps -I"$root" \
        --Mdir "$build/obj_dir" -o workload \
        "$root/tests/power_estimate/trace.vlt" \
        "$root/tb/orx_tb_pkg.sv" "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" \
        "$root/tb/lychee_orx_tb.sv" "$root/tests/power_estimate/saif_dump.sv" \
        "$build/netlist.v" "$build/cells.v" \
        > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "activity: the simulator did not build (see $build/build.log)" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
cd "$root"
status=0
timeout "$run_timeout" "$build/obj_dir/workload" +test=workload +period_ns=1.111 \
    "+saif=$build/nets.saif" > "$build/run.log" 2>&1 || status=$?
grep -E "^(test |FIGURE |BENCH )" "$build/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build/run.log" \
        || ! grep -q "^test workload, seed 1: 0 errors" "$build/run.log"; then
    echo "activity: FAIL, the workload did not finish with BENCH PASS (exit $status, log $build/run.log)" >&2
    exit 1
fi
if [ ! -s "$build/nets.saif" ]; then
    echo "activity: FAIL, the simulator wrote no activity file $build/nets.saif" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------
python3 "$root/tests/power_estimate/pin_activity.py" "$netlist" "$build/nets.saif" "$build/activity.saif"
echo "activity: $build/activity.saif from $netlist"
