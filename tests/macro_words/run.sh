#!/usr/bin/env bash
# ============================================================================
# run.sh : workload run on macros with random start and idle words
# ============================================================================
# Usage: run.sh DESIGN_JSON LANES BUILD_DIR
#   DESIGN_JSON  design description whose files and defines are built
#   LANES        lane count that the workload must print
#   BUILD_DIR    folder for the cell models, the simulator and its logs
# Environment: MACRO_WORDS_RTL_DIR (default rtl), MACRO_SEED (default 1),
#   THREADS (default 1), BUILD_TIMEOUT and RUN_TIMEOUT in seconds (default
#   1800 and 900).
#
# Exits 0 only when the workload ends BENCH PASS with FIGURE lanes LANES and
# its other figures, and all eight macros started on random words.

set -euo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: run.sh DESIGN_JSON LANES BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
description=$(realpath -m "$1")
lanes=$2
build=$(realpath -m "$3")
rtl_dir=$(realpath -m "${MACRO_WORDS_RTL_DIR:-$root/rtl}")
seed=${MACRO_SEED:-1}
threads=${THREADS:-1}
build_timeout=${BUILD_TIMEOUT:-1800}
run_timeout=${RUN_TIMEOUT:-900}
expected_macros=8
name=${description##*/}
name=${name%.json}

fail() {
    echo "macro_words: $name: FAIL, $*"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done
[ -s "$description" ] || fail "no design description $description"
[[ "$lanes" =~ ^[0-9]+$ ]] || fail "lane count '$lanes' is not a number"

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources and defines
# ----------------------------------------------------------------------------
defines_text=$(python3 flow/design_defines.py "$description") || fail "the defines of $description could not be read"
define_options=()
while IFS= read -r define; do
    [ -n "$define" ] && define_options+=("-D$define")
done <<< "$defines_text"

# one field of the description, found by its keys; a list prints one item a line
description_field() {
    python3 - "$description" "$@" <<'PYTHON'
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(value) if isinstance(value, list) else value)
PYTHON
}
mapfile -t design_files < <(description_field files)
mapfile -t bench_files < <(description_field bench files)
period=$(description_field clocks 0 period_ns) || fail "no first clock period in $description"
[ "${#design_files[@]}" -gt 0 ] && [ "${#bench_files[@]}" -gt 0 ] || fail "no design or bench files in $description"

design_sources=()
for file in "${design_files[@]}"; do
    source="$rtl_dir/$(basename "$file")"
    [ -s "$source" ] || fail "no design file $source"
    design_sources+=("$source")
done

# The bench's macro models give way to this test's own.
bench_sources=()
replaced=0
for file in "${bench_files[@]}"; do
    case "$(basename "$file")" in
        fakeram_256x64.v|fakeram_256x128.v)
            bench_sources+=("tests/macro_words/$(basename "$file")")
            replaced=$((replaced + 1)) ;;
        *)
            [ -s "$file" ] || fail "no bench file $file"
            bench_sources+=("$file") ;;
    esac
done
[ "$replaced" -eq 2 ] || fail "$replaced of the bench's two macro models found in $description"

cat "${design_sources[@]}" > "$build/design_cells.v"
python3 tests/scan_flush/kit_models.py "$build/design_cells.v" "$build/cells.v" > "$build/cells.log" 2>&1 \
    || fail "the kit cell models could not be made (see $build/cells.log)"
grep -q "^module ICGx2_ASAP7_75t_SL" "$build/cells.v" || fail "no model of the clock gate cell in $build/cells.v"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "macro_words: $name: building the bench on $rtl_dir with ${define_options[*]:-no defines}"
build_start=$SECONDS
rm -rf "$build/obj"
if ! timeout "$build_timeout" verilator --binary --timing -j "$threads" \
        --top-module lychee_orx_tb --timescale 1ns/1ps -I"$root" "${define_options[@]}" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY \
        -O1 -CFLAGS -O1 --Mdir "$build/obj" -o lychee_orx_tb \
        "${bench_sources[@]}" "${design_sources[@]}" "$build/cells.v" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "the bench did not build (see $build/build.log)"
fi
echo "macro_words: $name: built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
log="$build/run.log"
run_start=$SECONDS
status=0
timeout "$run_timeout" "$build/obj/lychee_orx_tb" +test=workload +macro_seed="$seed" +period_ns="$period" \
    > "$log" 2>&1 || status=$?
echo "macro_words: $name: workload run in $((SECONDS - run_start)) s, exit $status"
{ grep -E "^(test |FIGURE |BENCH |ERROR)" "$log" || true; } | head -20 | sed 's/^/    /'

failed=0
last_line=$(grep -E "^BENCH " "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last_line" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$log"; then
    echo "macro_words: $name: the workload did not end on BENCH PASS (log $log)"
    failed=1
fi

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
figure() {
    awk -v key="$1" '$1 == "FIGURE" && $2 == key { value = $3 } END { print value }' "$log"
}
printed_lanes=$(figure lanes)
if [ "$printed_lanes" != "$lanes" ]; then
    echo "macro_words: $name: FIGURE lanes is '${printed_lanes}', $lanes expected"
    failed=1
fi
for key in fold_cycles cycles; do
    if ! [[ "$(figure "$key")" =~ ^[0-9]+$ ]]; then
        echo "macro_words: $name: no FIGURE $key"
        failed=1
    fi
done

# ----------------------------------------------------------------------------
# Macro words
# ----------------------------------------------------------------------------
summary="$build/summary.txt"
awk '
    /^macro_words: start / { gsub(/,/, ""); sub(/\.unnamedblk[0-9]+$/, "", $3); start[$3] = $8 " " $13 }
    /^macro_words: end /   { gsub(/,/, ""); end_[$3] = $5 " " $10 " " $13 }
    END { for (name in start) print name, start[name], (name in end_) ? end_[name] : "- - -" }
' "$log" | sort > "$summary"

printf "    %-40s %11s %9s %9s %11s %10s\n" macro bench_words own_words accesses start_reads idle_words
awk '{ printf "    %-40s %11s %9s %9s %11s %10s\n", $1, $2, $3, $4, $5, $6 }' "$summary"

macros=$(wc -l < "$summary")
[ "$macros" -eq "$expected_macros" ] || fail "$macros macro models reported, $expected_macros expected"
awk 'NF != 6 || $4 == "-"' "$summary" | grep -q . && fail "a macro model did not report its start and end lines"
random_macros=$(awk '$3 >= 250' "$summary" | wc -l)
[ "$random_macros" -eq "$expected_macros" ] || fail "$random_macros of $expected_macros macros started on random words"

if [ "$failed" -ne 0 ]; then
    echo "macro_words: $name: FAIL"
    exit 1
fi
echo "macro_words: $name: PASS, lanes $printed_lanes, fold_cycles $(figure fold_cycles), cycles $(figure cycles), \
$(awk '{ total += $5 } END { print total }' "$summary") reads of start words"
