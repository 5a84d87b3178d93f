#!/usr/bin/env bash
# ============================================================================
# run.sh : Gram lane saturation flag, build and run
# ============================================================================
# Usage: UNIT_SIM="COMMAND" run.sh [BUILD_DIR] [PLUSARG...]
#   BUILD_DIR  default build/checks/lane_saturation
#   UNIT_SIM   the simulator command with its options, up to the name of an
#              argument file, which this script appends (the make include of
#              tools/ sets it)
# Environment: LANE_RTL_DIR (default rtl), SEEDS (default 1 to 8),
#   RUN_TIMEOUT in seconds a seed (default 60).
#
# Exits 0 only when every seed's run ends with '0 failed' and the simulator
# exits 0.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/lane_saturation}")
shift || true
plusargs=("$@")

rtl_dir=$(realpath -m "${LANE_RTL_DIR:-$root/rtl}")
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
run_timeout=${RUN_TIMEOUT:-60}

if [ -z "${UNIT_SIM:-}" ]; then
    echo "lane_saturation: FAIL, UNIT_SIM (the simulator command) is not set"
    exit 1
fi

if [ ! -s "$rtl_dir/orx_gram_lane.v" ]; then
    echo "lane_saturation: FAIL, no orx_gram_lane.v in $rtl_dir"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Runs, one a seed
# ----------------------------------------------------------------------------
echo "lane_saturation: simulating from $rtl_dir, seeds $seeds"
total_passed=0
total_failed=0
runs=0
status=0

for seed in $seeds; do
    list="$build/lane_saturation_$seed.f"
    log="$build/lane_saturation_$seed.log"
    {
        echo "$rtl_dir/orx_gram_lane.v"
        echo "$root/tests/lane_saturation/lane_saturation_tb.sv"
        echo "+seed=$seed"
        printf '%s\n' "${plusargs[@]}"
    } > "$list"

    start=$SECONDS
    # word splitting of the command is intended
    # shellcheck disable=SC2086
    if (cd "$build" && timeout "$run_timeout" $UNIT_SIM "$list") > "$log" 2>&1; then
        exit_code=0
    else
        exit_code=$?
    fi

    echo "lane_saturation: seed $seed, $((SECONDS - start)) s, exit $exit_code"
    # grep stops at its own count: with head, a long log ends grep by a
    # broken pipe, which pipefail would turn into an exit before the summary.
    { grep -m 60 -E '^(seed|FAIL)' "$log" || true; } | sed 's/^/    /'

    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    if [ -z "$summary" ]; then
        echo "    no check summary for seed $seed (log $log)"
        status=1
        continue
    fi
    read -r seed_passed _ seed_failed _ <<< "${summary//,/}"
    runs=$((runs + 1))
    total_passed=$((total_passed + seed_passed))
    total_failed=$((total_failed + seed_failed))
    if [ "$exit_code" -ne 0 ] || [ "$seed_failed" -ne 0 ]; then
        status=1
    fi
done

# no seed, or none that checked anything, is a failure
if [ "$runs" -eq 0 ] || [ "$total_passed" -eq 0 ]; then
    echo "    no seed ran its checks"
    total_failed=$((total_failed + 1))
fi
echo "    $total_passed passed, $total_failed failed"

if [ "$status" -ne 0 ] || [ "$total_failed" -ne 0 ]; then
    echo "lane_saturation: FAIL"
    exit 1
fi
echo "lane_saturation: PASS"
