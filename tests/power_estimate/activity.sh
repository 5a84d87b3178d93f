#!/usr/bin/env bash
# ============================================================================
# activity.sh : workload activity of a stage netlist in Verilator
# ============================================================================
# Usage: activity.sh NETLIST BUILD_DIR GRADE...
#   GRADE  speed grade (900m, 1g): one workload run a grade, at the core
#          period of constraints/grade_GRADE.sdc, into BUILD_DIR/GRADE
# Environment: THREADS (default 4), RUN_TIMEOUT in seconds (default 3600),
# LIBERTY_DIR (default the kit's NLDM folder).

set -euo pipefail

if [ "$#" -lt 3 ]; then
    echo "usage: activity.sh NETLIST BUILD_DIR GRADE..." >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "$1")
build=$(realpath -m "$2")
shift 2
grades=("$@")
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-3600}

for tool in yosys verilator python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "activity: $tool is not installed" >&2
        exit 1
    fi
done
if [ ! -f "$netlist" ]; then
    echo "activity: no netlist $netlist" >&2
    exit 1
fi
declare -A periods
for grade in "${grades[@]}"; do
    if ! periods[$grade]=$("$root/tests/core_period.sh" "$grade"); then
        echo "activity: FAIL, no core clock period for grade $grade" >&2
        exit 1
    fi
done

mkdir -p "$build"
for grade in "${grades[@]}"; do
    rm -rf "${build:?}/$grade"
done

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
# The netlist becomes one module of gates from the cells' Liberty functions,
# with the clock gates on the macro clock watch's latch model. Fill, decap
# and tap cells are dropped there.
liberty_dir=${LIBERTY_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
flat_netlist="$build/flat_netlist.v"
rm -f "$flat_netlist"
flatten_start=$SECONDS
if ! KEEP_NETS=1 NETLIST="$netlist" FLAT_NETLIST="$flat_netlist" LIBERTY_DIR="$liberty_dir" \
        timeout "$run_timeout" yosys -q -l "$build/flatten.log" \
        -c "$root/tests/macro_clock/flatten_netlist.tcl" > /dev/null 2>&1; then
    grep -i "error" "$build/flatten.log" | tail -5 || true
    echo "activity: the netlist could not be flattened (see $build/flatten.log)" >&2
    exit 1
fi
echo "activity: netlist flattened in $((SECONDS - flatten_start)) s"

# The cells' functions leave some 450,000 inner nodes, named _NNN_ like the
# netlist's own nets. Tracing them all would swamp the build, so every wire
# that the stage netlist does not declare is put out of the trace.
awk '
    function declared(line,    fields, count) {
        sub(/;.*/, "", line)
        count = split(line, fields)
        return fields[count]
    }
    FNR == NR {
        if ($1 == "wire" || $1 == "input" || $1 == "output" || $1 == "inout")
            own[declared($0)] = 1
        next
    }
    {
        inner = ($1 == "wire" || $1 == "reg") && /;[ \t]*$/ && !(declared($0) in own)
        if (inner && !off)
            print "/*verilator tracing_off*/"
        else if (!inner && off)
            print "/*verilator tracing_on*/"
        off = inner
        print
    }
' "$netlist" "$flat_netlist" > "$build/traced_netlist.v"
traced=$(grep -Ec '^\s*(wire|reg)\s' "$build/traced_netlist.v" || true)
hidden=$(awk '/tracing_off/ { off = 1; next } /tracing_on/ { off = 0; next } off && ($1 == "wire" || $1 == "reg")' "$build/traced_netlist.v" | wc -l)
echo "activity: $((traced - hidden)) of $traced wires traced"

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# The netlist names its nets _NNN_, which the simulator leaves out of a trace
# unless --trace-underscore is given. The testbench and the dump module are
# both top modules, so no --top-module is given.
# The trace's start-up files are compiled without optimization. At -O1 each
# of them took more than three minutes, and they run once.
rm -rf "$build/obj_dir"
build_start=$SECONDS
if ! timeout "$run_timeout" verilator --binary --timing --trace-saif --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-MULTITOP -Wno-ZERODLY \
        -O1 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
        -j "$threads" --timescale 1ns/1ps -I"$root" \
        --Mdir "$build/obj_dir" -o workload \
        "$root/tests/power_estimate/trace.vlt" \
        "$root/tb/orx_tb_pkg.sv" "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v" \
        "$root/tb/lychee_orx_tb.sv" "$root/tests/power_estimate/saif_dump.sv" \
        "$build/traced_netlist.v" "$root/tests/macro_clock/clock_gate_model.v" \
        > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "activity: the simulator did not build (see $build/build.log)" >&2
    exit 1
fi
echo "activity: simulator built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Workload and pin activity, one run a grade
# ----------------------------------------------------------------------------
# The bench prints the core period that it ran at; the run counts only at
# the grade's own period.
cd "$root"
for grade in "${grades[@]}"; do
    period=${periods[$grade]}
    run_dir=$build/$grade
    mkdir -p "$run_dir"

    status=0
    run_start=$SECONDS
    timeout "$run_timeout" "$build/obj_dir/workload" +test=workload "+period_ns=$period" \
        "+saif=$run_dir/nets.saif" > "$run_dir/run.log" 2>&1 || status=$?
    echo "activity $grade: workload run at $period ns in $((SECONDS - run_start)) s, exit $status"
    grep -E "^(test |FIGURE |BENCH )" "$run_dir/run.log" || true

    if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$run_dir/run.log" \
            || ! grep -q "^test workload, seed 1: 0 errors" "$run_dir/run.log"; then
        echo "activity $grade: FAIL, the workload did not finish with BENCH PASS (exit $status, log $run_dir/run.log)" >&2
        exit 1
    fi
    if ! grep -q "^test workload, seed 1, case workload, core period $period ns" "$run_dir/run.log"; then
        echo "activity $grade: FAIL, the workload did not run at the grade's core period of $period ns (log $run_dir/run.log)" >&2
        exit 1
    fi
    if [ ! -s "$run_dir/nets.saif" ]; then
        echo "activity $grade: FAIL, the simulator wrote no activity file $run_dir/nets.saif" >&2
        exit 1
    fi

    python3 "$root/tests/power_estimate/pin_activity.py" "$netlist" "$run_dir/nets.saif" "$run_dir/activity.saif"
    echo "activity $grade: $run_dir/activity.saif from $netlist"
done
