#!/usr/bin/env bash
# ============================================================================
# core_period.sh : core clock period of a speed grade
# ============================================================================
# Usage: core_period.sh GRADE
# Prints the period of core_clk in ns, three decimals, as the grade's file
# constraints/grade_GRADE.sdc sets it (in ps).

set -euo pipefail

if [ "$#" -ne 1 ]; then
    echo "usage: core_period.sh GRADE" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
grade_file=$root/constraints/grade_$1.sdc

if [ ! -f "$grade_file" ]; then
    echo "core_period: no grade file $grade_file" >&2
    exit 1
fi

period_ps=$(awk '$1 == "set" && $2 == "core_period" { print $3 }' "$grade_file")
if [[ ! "$period_ps" =~ ^[0-9]+(\.[0-9]*)?$ ]]; then
    echo "core_period: $grade_file sets no core_period in ps" >&2
    exit 1
fi

awk -v ps="$period_ps" 'BEGIN { printf "%.3f\n", ps / 1000.0 }'
