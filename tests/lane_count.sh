#!/usr/bin/env bash
# ============================================================================
# lane_count.sh : Gram lane count that a set of defines builds
# ============================================================================
# Usage: lane_count.sh RTL_DIR [NAME=VALUE...]
# Prints the value of ORX_LANES among the defines, or else the top's own
# default from RTL_DIR/lychee_orx.v. A word that is not NAME=VALUE fails.

set -euo pipefail

if [ "$#" -lt 1 ]; then
    echo "usage: lane_count.sh RTL_DIR [NAME=VALUE...]" >&2
    exit 2
fi
rtl_dir=$1
shift

lanes=""
for define in "$@"; do
    if [[ ! "$define" =~ ^[A-Za-z_][A-Za-z0-9_]*=[^[:space:]]+$ ]]; then
        echo "lane_count: define '$define' is not NAME=VALUE" >&2
        exit 1
    fi
    if [[ "$define" == ORX_LANES=* ]]; then
        lanes=${define#ORX_LANES=}
    fi
done

if [ -z "$lanes" ]; then
    top=$rtl_dir/lychee_orx.v
    if [ ! -f "$top" ]; then
        echo "lane_count: no top $top for the default lane count" >&2
        exit 1
    fi
    lanes=$(awk '$1 == "`define" && $2 == "ORX_LANES" { print $3; exit }' "$top")
fi

if [[ ! "$lanes" =~ ^[1-9][0-9]*$ ]]; then
    echo "lane_count: lane count '$lanes' is not a whole number" >&2
    exit 1
fi
echo "$lanes"
