#!/usr/bin/env bash
# ============================================================================
# run.sh : ring register transfers across resets, build and run
# ============================================================================
# Usage: UNIT_SIM="COMMAND" run.sh [BUILD_DIR] [PLUSARG...]
#   BUILD_DIR  default build/checks/ring_transfer
#   UNIT_SIM   the simulator command with its options, up to the name of an
#              argument file, which this script appends (the make include of
#              tools/ sets it)
# Environment: RING_RTL_DIR (default rtl), SEEDS (default 1 to 8), TRIALS
#   per case and seed (default 100), RUN_TIMEOUT in seconds a seed (default
#   120).
#
# Exits 0 only when every seed's run ends with '0 failed' and the simulator
# exits 0.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/ring_transfer}")
shift || true
plusargs=("$@")

rtl_dir=$(realpath -m "${RING_RTL_DIR:-$root/rtl}")
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
trials=${TRIALS:-100}
run_timeout=${RUN_TIMEOUT:-120}

if [ -z "${UNIT_SIM:-}" ]; then
    echo "ring_transfer: FAIL, UNIT_SIM (the simulator command) is not set"
    exit 1
fi

mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
for file in orx_ring.v orx_sync.v orx_reset_sync.v; do
    if [ ! -s "$rtl_dir/$file" ]; then
        echo "ring_transfer: FAIL, no $file in $rtl_dir"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Runs, one a seed
# ----------------------------------------------------------------------------
echo "ring_transfer: simulating from $rtl_dir, seeds $seeds, $trials trials a case"
total_passed=0
total_failed=0
status=0
logs=()

for seed in $seeds; do
    list="$build/ring_transfer_$seed.f"
    log="$build/ring_transfer_$seed.log"
    logs+=("$log")
    {
        echo "$rtl_dir/orx_ring.v"
        echo "$rtl_dir/orx_sync.v"
        echo "$rtl_dir/orx_reset_sync.v"
        echo "$root/tests/ring_transfer/ring_transfer_tb.sv"
        echo "+seed=$seed"
        echo "+trials=$trials"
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

    echo "ring_transfer: seed $seed, $((SECONDS - start)) s, exit $exit_code"
    # grep stops at its own count: with head, a long log ends grep by a
    # broken pipe, which pipefail would turn into an exit before the summary.
    { grep -m 60 -E '^(case|seed|FAIL)' "$log" || true; } | sed 's/^/    /'

    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    if [ -z "$summary" ]; then
        echo "    no check summary for seed $seed (log $log)"
        status=1
        continue
    fi
    read -r seed_passed _ seed_failed _ <<< "${summary//,/}"
    total_passed=$((total_passed + seed_passed))
    total_failed=$((total_failed + seed_failed))
    if [ "$exit_code" -ne 0 ] || [ "$seed_failed" -ne 0 ]; then
        status=1
    fi
done

# failed checks of each case over all seeds
sed -nE 's/^(case [0-5] [^:]*): ([0-9]+ trials[^,]*, )?([0-9]+) failed.*/\1|\3/p' "${logs[@]}" \
    | awk -F'|' '!($1 in total) { names[++count] = $1 }
                 { total[$1] += $2 }
                 END { for (i = 1; i <= count; i++) printf "    %s, all seeds: %d failed\n", names[i], total[names[i]] }'

echo "    $total_passed passed, $total_failed failed"

if [ "$status" -ne 0 ] || [ "$total_failed" -ne 0 ]; then
    echo "ring_transfer: FAIL"
    exit 1
fi
echo "ring_transfer: PASS"
