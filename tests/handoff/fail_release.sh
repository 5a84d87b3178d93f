#!/usr/bin/env bash
# ============================================================================
# fail_release.sh : checks on release 1.4's views in a variant's place
# ============================================================================
# Usage: fail_release.sh HANDOFF_DIR DATABASE_DIR SLACK_DIR WORK_DIR GRADE RELEASE_DIR UNHELD_DIR
#   HANDOFF_DIR   the variant's views that make handoff wrote
#   DATABASE_DIR  the routed database they came from (final.def is read)
#   SLACK_DIR     sign-off's slack runs of the variant, one folder a grade
#   WORK_DIR      folder for the copies
#   GRADE         the grade whose views are replaced
#   RELEASE_DIR   release 1.4's views
#   UNHELD_DIR    the variant's shift-mode SDC of GRADE written without the
#                 receiver input hold, in a folder of the grade
# Environment: HANDOFF_NAME, RELEASE_NAME, HANDOFF_DIE, ORX_SHIFT_RX_HOLD,
# PLATFORM_DIR, HANDOFF_TIMER and HANDOFF_TECH_LEF, as for the checks.
#
# Every check must fail on the release's views under the variant's names,
# the SDC and model checks also on the release's files among the variant's
# own views, the release's wide file there on its clock arrivals, whose
# worst slack can be the variant's, and the SDC check on the variant's
# shift-mode files without the hold, there on the hold itself. The script
# exits 1 if any passes.

set -uo pipefail

if [ "$#" -ne 7 ]; then
    echo "usage: fail_release.sh HANDOFF_DIR DATABASE_DIR SLACK_DIR WORK_DIR GRADE RELEASE_DIR UNHELD_DIR" >&2
    exit 2
fi
for setting in HANDOFF_NAME RELEASE_NAME HANDOFF_DIE ORX_SHIFT_RX_HOLD HANDOFF_TECH_LEF; do
    if [ -z "${!setting:-}" ]; then
        echo "fail_release: no $setting in the environment" >&2
        exit 2
    fi
done

export PYTHONDONTWRITEBYTECODE=1

tests=$(cd "$(dirname "$0")" && pwd)
views=$(realpath "$1")
database=$(realpath "$2")
slack=$(realpath "$3")
work=$(realpath -m "$4")
grade=$5
release=$(realpath "$6")
unheld=$(realpath "$7")
name=$HANDOFF_NAME
release_name=$RELEASE_NAME
def=$database/final.def
report=$slack/$grade/report.json
inputs=$views/$grade/signoff_inputs.sha256
read -r die_width die_height <<< "$HANDOFF_DIE"

if [ "$name" = "$release_name" ]; then
    echo "fail_release: the variant $name is the release itself" >&2
    exit 2
fi
needed=("$def" "$report" "$inputs" "$release/$release_name.lef" "$release/$release_name.gds" "$release/$release_name.v")
for corner in ss ff; do
    needed+=("$release/${release_name}_$corner.spef" "$unheld/$grade/${name}_${grade}_shift_$corner.sdc")
    for mode in wide narrow shift; do
        needed+=("$release/$grade/${release_name}_${grade}_${mode}_$corner.sdc")
    done
    for mode in wide narrow; do
        needed+=("$release/$grade/${release_name}_${grade}_${mode}_$corner.lib")
    done
done
for file in "${needed[@]}"; do
    if [ ! -f "$file" ]; then
        echo "fail_release: no file $file" >&2
        exit 2
    fi
done
rm -rf "$work"
mkdir -p "$work"

passed_wrongly=0

# $1 label, $2 a pattern that a MISS line must hold (or empty), then the
# command; the command must exit non-zero
expect_failure() {
    local label=$1
    local pattern=$2
    shift 2
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "fail_release: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    elif [ -n "$pattern" ] && ! grep -E 'MISS' "$work/$label.log" | grep -qE "$pattern"; then
        echo "fail_release: $label failed, but with no miss on '$pattern' (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "fail_release: $label fails as it must (exit $status): $(grep -m1 -E 'MISS|cannot check' "$work/$label.log")"
        grep -E 'MISS' "$work/$label.log" | tail -n +2 | head -6 | sed "s/^/fail_release:   /"
    fi
}

# $1 name: a folder that links the variant's views, for some of them to be
# replaced
views_but() {
    local folder=$work/$1
    mkdir -p "$folder/$grade"
    for file in "$views"/* "$views/$grade"/*; do
        if [ -f "$file" ]; then
            ln -sf "$file" "$folder/${file#"$views"/}"
        fi
    done
    echo "$folder"
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# Every view of the release under the variant's name
release_views=$work/release
mkdir -p "$release_views/$grade"
for file in "$release"/"$release_name".* "$release"/"${release_name}"_*.spef "$release/$grade"/"${release_name}_${grade}"_*; do
    target=${file#"$release"/}
    target=${target/#"$release_name"/"$name"}
    target=${target/#"$grade/${release_name}_"/"$grade/${name}_"}
    ln -sf "$file" "$release_views/$target"
done

# The release's wide files at SS and shift file at SS among the variant's views
mixed_views=$(views_but mixed)
for file in "${grade}_wide_ss.sdc" "${grade}_wide_ss.lib" "${grade}_shift_ss.sdc"; do
    ln -sf "$release/$grade/${release_name}_$file" "$mixed_views/$grade/${name}_$file"
done

# The variant's shift-mode files without the receiver input hold
unheld_views=$(views_but unheld)
for corner in ss ff; do
    file=$grade/${name}_${grade}_shift_$corner.sdc
    ln -sf "$unheld/$file" "$unheld_views/$file"
    changed=$(diff "$views/$file" "$unheld/$file" | grep -c '^>')
    echo "fail_release: $file without the hold differs from the variant's own in $changed lines"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
expect_failure release_abstract "" python3 "$tests/abstract_check.py" "$release_views/$name.lef" "$def" \
    "$HANDOFF_TECH_LEF" "$die_width" "$die_height"
expect_failure release_gds "" python3 "$tests/gds_check.py" "$release_views/$name.gds" "$def"
expect_failure release_netlist "" python3 "$tests/netlist_check.py" "$release_views/$name.v" "$def" \
    "$release_views/${name}_ss.spef" "$release_views/${name}_ff.spef"
expect_failure release_sdc "receiver inputs held" python3 "$tests/sdc_check.py" "$release_views" "$grade" \
    "$report" "$inputs" "$def"
expect_failure release_model "" python3 "$tests/model_check.py" "$release_views" "$grade"
expect_failure release_sdc_among_own "" python3 "$tests/sdc_check.py" "$mixed_views" "$grade" \
    "$report" "$inputs" "$def" wide_ss shift_ss
expect_failure release_wide_sdc_among_own "port budgets count from the clock arrivals" python3 "$tests/sdc_check.py" \
    "$mixed_views" "$grade" "$report" "$inputs" "$def" wide_ss
expect_failure release_model_among_own "" python3 "$tests/model_check.py" "$mixed_views" "$grade" wide_ss
expect_failure unheld_shift_sdc "receiver inputs held" python3 "$tests/sdc_check.py" "$unheld_views" "$grade" \
    "$report" "$inputs" "$def" shift_ss shift_ff

if [ "$passed_wrongly" -gt 0 ]; then
    echo "fail_release: $passed_wrongly checks passed release 1.4's views or missed the hold"
    exit 1
fi
echo "fail_release: every hand-off check failed on release 1.4's views in the place of $name"
