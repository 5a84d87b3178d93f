#!/usr/bin/env bash
# ============================================================================
# run.sh : macro clock watch over the bench's workload run
# ============================================================================
# Usage: run.sh BUILD_DIR [NETLIST]
#   BUILD_DIR  folder for the cell models, the simulator and its logs
#   NETLIST    gate netlist to run in place of the RTL
# Environment: MACRO_CLOCK_RTL_DIR (default rtl), THREADS (default 4),
#   BUILD_TIMEOUT and RUN_TIMEOUT in seconds (default 3600 and 1800),
#   LIBERTY_DIR for a netlist (default the kit's NLDM folder), DEFINES (the
#   design description's Verilog macros, NAME=VALUE separated by spaces).
#
# Exits 0 only when the workload passes and each of the eight macros saw
# enabled edges and no other edge in function mode. Enabled edges before the
# first reset release are listed apart (start_rises).

set -euo pipefail

if [ "$#" -lt 1 ] || [ "$#" -gt 2 ]; then
    echo "usage: run.sh BUILD_DIR [NETLIST]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
netlist=${2:+$(realpath -m "$2")}
rtl_dir=$(realpath -m "${MACRO_CLOCK_RTL_DIR:-$root/rtl}")
threads=${THREADS:-4}
build_timeout=${BUILD_TIMEOUT:-3600}
run_timeout=${RUN_TIMEOUT:-1800}
expected_macros=8

read -r -a defines <<< "${DEFINES:-}"
if ! lanes=$("$root/tests/lane_count.sh" "$rtl_dir" "${defines[@]}"); then
    echo "macro_clock: FAIL, the defines '${DEFINES:-}' cannot be built"
    exit 1
fi
define_options=("${defines[@]/#/-D}")

tools=(verilator python3 stdbuf)
if [ -n "$netlist" ]; then
    tools+=(yosys)
fi
for tool in "${tools[@]}"; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "macro_clock: FAIL, $tool is not installed"
        exit 1
    fi
done
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    echo "macro_clock: FAIL, no netlist $netlist"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The bench's files and the design's files are those that design.json lists.
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

if [ -z "$netlist" ]; then
    design_sources=()
    for file in "${design_files[@]}"; do
        design_sources+=("$rtl_dir/$(basename "$file")")
    done
    for file in "${design_sources[@]}"; do
        if [ ! -f "$file" ]; then
            echo "macro_clock: FAIL, no design file $file"
            exit 1
        fi
    done

    # Cell models for every kit cell that the design names; the model script
    # takes one file, so the RTL is joined for it.
    cat "${design_sources[@]}" > "$build/design_cells.v"
    if ! python3 tests/scan_flush/kit_models.py "$build/design_cells.v" "$build/cells.v"; then
        echo "macro_clock: FAIL, the kit cell models could not be made"
        exit 1
    fi
    if ! grep -q "^module ICGx2_ASAP7_75t_SL" "$build/cells.v"; then
        echo "macro_clock: FAIL, no model of the macro gates' cell in $build/cells.v"
        exit 1
    fi
    design_sources+=("$build/cells.v")
else
    # Netlist as one module of gates from the cells' Liberty functions, with
    # the clock gates on the test's own model
    flat_netlist="$build/flat_netlist.v"
    liberty_dir=${LIBERTY_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
    flatten_start=$SECONDS
    rm -f "$flat_netlist"
    if ! NETLIST="$netlist" FLAT_NETLIST="$flat_netlist" LIBERTY_DIR="$liberty_dir" \
            timeout "$build_timeout" yosys -q -l "$build/flatten.log" \
            -c tests/macro_clock/flatten_netlist.tcl > /dev/null 2>&1; then
        grep -iE "error" "$build/flatten.log" | tail -5 || true
        echo "macro_clock: FAIL, the netlist could not be flattened (see $build/flatten.log)"
        exit 1
    fi
    clock_gates=$(grep -c "^ *kit_clock_gate " "$flat_netlist" || true)
    if [ "$clock_gates" -lt "$expected_macros" ]; then
        echo "macro_clock: FAIL, $clock_gates clock gates in the flat netlist, $expected_macros macro gates expected"
        exit 1
    fi
    echo "macro_clock: netlist flattened in $((SECONDS - flatten_start)) s, $clock_gates clock gates"
    design_sources=("$flat_netlist" tests/macro_clock/clock_gate_model.v)
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "macro_clock: building the bench on ${netlist:-$rtl_dir}, defines '${defines[*]}', lanes $lanes"
build_start=$SECONDS
rm -rf "$build/obj"
if ! timeout "$build_timeout" verilator --binary --timing -j "$threads" \
        --top-module lychee_orx_tb --timescale 1ns/1ps -I"$root" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY \
        -O1 -CFLAGS -O1 "${define_options[@]}" --Mdir "$build/obj" -o lychee_orx_tb \
        "${bench_files[@]}" "${design_sources[@]}" \
        tests/macro_clock/macro_clock_watch.sv > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "macro_clock: FAIL, the bench did not build (see $build/build.log)"
    exit 1
fi
echo "macro_clock: built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
run_start=$SECONDS
log="$build/run.log"
status=0
# Line buffering lets a long netlist run be followed in its log.
timeout "$run_timeout" stdbuf -oL "$build/obj/lychee_orx_tb" +test=workload > "$log" 2>&1 || status=$?
echo "macro_clock: workload run in $((SECONDS - run_start)) s, exit $status"
grep -E "^test workload|^BENCH |^FIGURE lanes " "$log" | sed 's/^/    /' || true

failed=0
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    echo "macro_clock: the workload did not run to its pass line (log $log)"
    failed=1
fi

# The workload infers the lane count from the fold bursts.
built_lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" { print $3 }' "$log" | tail -1)
if [ "$built_lanes" != "$lanes" ]; then
    echo "macro_clock: the workload counted '${built_lanes:-no}' lanes, $lanes expected"
    failed=1
fi

# ----------------------------------------------------------------------------
# Watch summary
# ----------------------------------------------------------------------------
grep "^macro_clock: \(rising\|falling\) edge" "$log" | head -8 | sed 's/^/    /' || true
grep "^macro_clock: enabled rising edge before" "$log" | head -8 | sed 's/^/    /' || true

summary="$build/summary.txt"
awk '
    /^macro_clock: watch / {
        name = $3
        sub(/\.u_clock_watch$/, "", name)
        gsub(/\\/, "", name)
        printf "%-36s %14s %10s %11s %11s %11s\n", name, $5, $7, $9, $11, $13
    }
' "$log" | sort > "$summary"

printf "    %-36s %14s %10s %11s %11s %11s\n" macro enabled_rises idle_rises stray_falls shift_edges start_rises
sed 's/^/    /' "$summary"

malformed=$(awk 'NF != 6' "$summary" | wc -l)
if [ "$malformed" -ne 0 ]; then
    echo "macro_clock: FAIL, $malformed watch lines without their six fields in $log"
    exit 1
fi

watched=$(wc -l < "$summary")
distinct=$(awk '{print $1}' "$summary" | sort -u | wc -l)
if [ "$watched" -ne "$expected_macros" ] || [ "$distinct" -ne "$expected_macros" ]; then
    echo "macro_clock: $distinct macros watched, $expected_macros expected"
    failed=1
fi

never_enabled=$(awk '$2 == 0' "$summary" | wc -l)
if [ "$never_enabled" -ne 0 ]; then
    echo "macro_clock: $never_enabled macros saw no enabled edge"
    failed=1
fi

bad_edges=$(awk '{total += $3 + $4} END {print total + 0}' "$summary")
bad_macros=$(awk '$3 + $4 > 0' "$summary" | wc -l)
if [ "$bad_edges" -ne 0 ]; then
    echo "macro_clock: FAIL, $bad_edges macro clock edges without ce_in in function mode, on $bad_macros macros"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "macro_clock: FAIL"
    exit 1
fi
echo "macro_clock: PASS, $lanes lanes, $watched macros, $(awk '{total += $2} END {print total}' "$summary") enabled edges, none without ce_in, $(awk '{total += $6} END {print total}' "$summary") before the first reset release"
