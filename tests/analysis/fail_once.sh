#!/usr/bin/env bash
# ============================================================================
# fail_once.sh : every analysis on bad inputs, each must fail
# ============================================================================
# Usage: fail_once.sh PNR_DIR SIGNOFF_OUT WORK_DIR
#   PNR_DIR      the flow's stage folder (its stage DEFs and final.def)
#   SIGNOFF_OUT  a sign-off run of the power and ir checks
#   WORK_DIR     folder for the spoilt copies
#
# Each analysis runs on a missing input and on a copy of a good input with
# one fault put in. The script exits 1 if any of them passes.

set -uo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: fail_once.sh PNR_DIR SIGNOFF_OUT WORK_DIR" >&2
    exit 2
fi

export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
pnr=$(realpath "$1")
signoff_out=$(realpath "$2")
work=$(realpath -m "$3")
analysis=$root/tests/analysis
python=${PYTHON:-python3}
config=$root/signoff/lychee_orx.toml
mkdir -p "$work"

passed_wrongly=0

# $1 label, then the command; the command must exit non-zero
expect_failure() {
    local label=$1
    shift
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "fail_once: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "fail_once: $label fails as it must (exit $status): $(grep -m1 -E 'cannot|MISS|OVER' "$work/$label.log")"
    fi
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
# A stage folder whose final DEF has every cell turned SLVT, one whose final
# DEF ends inside its components, a DEF with a pin moved off the edges, a
# configuration without bump points, constraints with a broken mode file,
# and sign-off outputs with a row cut short and a voltage turned to text.
for name in slvt truncated; do
    mkdir -p "$work/pnr_$name"
    for stage in 1_floorplan 4_scan_swap 7_resize 8_detail_place 9_cts 10_cts_repair 12_route_repair; do
        ln -sf "$pnr/$stage.def" "$work/pnr_$name/$stage.def"
    done
done
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$pnr/final.def" > "$work/pnr_slvt/final.def"
awk '/^END COMPONENTS/ { exit } { print }' "$pnr/final.def" > "$work/pnr_truncated/final.def"

awk '/^PINS/ { pins = 1 } pins && /- rx_cap_req / { moving = 1 }
     moving && /(PLACED|FIXED) \(/ { sub(/(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/, "FIXED ( 100000 70000 )"); moving = 0 }
     { print }' "$pnr/final.def" > "$work/pin_inside.def"

# The bump points stand in a file that the configuration includes.
grep -v -E '^sources|^    \["M9"|^\]' "$root/signoff/lychee_orx.layout.toml" > "$work/no_bumps.power.toml"
sed "s|signoff/lychee_orx.layout.toml|$work/no_bumps.power.toml|" "$config" > "$work/no_bumps.toml"

mkdir -p "$work/constraints"
cp "$root"/constraints/*.sdc "$work/constraints/"
echo "set_max_delay 1000.0 -from [get_ports" >> "$work/constraints/narrow.sdc"

for name in short_row text_voltage; do
    mkdir -p "$work/signoff_$name/power" "$work/signoff_$name/ir"
    cp "$signoff_out/report.json" "$work/signoff_$name/"
    ln -sf "$signoff_out/ir/VDD.log" "$work/signoff_$name/ir/VDD.log"
    ln -sf "$signoff_out/ir/VSS.voltage.csv" "$work/signoff_$name/ir/VSS.voltage.csv"
done
head -2000 "$signoff_out/power/instances.tsv" > "$work/signoff_short_row/power/instances.tsv"
echo "u_broken	BUFx2_ASAP7_75t_R	0.0	0.0" >> "$work/signoff_short_row/power/instances.tsv"
ln -sf "$signoff_out/power/instances.tsv" "$work/signoff_text_voltage/power/instances.tsv"
awk 'BEGIN { FS = OFS = "," } NR == 3 { $6 = "low" } { print }' "$signoff_out/ir/VDD.voltage.csv" \
    > "$work/signoff_text_voltage/ir/VDD.voltage.csv"
ln -sf "$signoff_out/ir/VDD.voltage.csv" "$work/signoff_short_row/ir/VDD.voltage.csv"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
expect_failure vt_mix_missing        "$python" "$analysis/vt_mix.py" "$work/no_such_folder"
expect_failure vt_mix_slvt           "$python" "$analysis/vt_mix.py" "$work/pnr_slvt"
expect_failure vt_mix_truncated      "$python" "$analysis/vt_mix.py" "$work/pnr_truncated"

expect_failure floorplan_missing     "$python" "$analysis/floorplan_tables.py" "$work/no_such.def" "$config"
expect_failure floorplan_pin_inside  "$python" "$analysis/floorplan_tables.py" "$work/pin_inside.def" "$config"
expect_failure floorplan_no_bumps    "$python" "$analysis/floorplan_tables.py" "$pnr/final.def" "$work/no_bumps.toml"

expect_failure exceptions_missing    tclsh "$analysis/exceptions.tcl" "$work/no_such_folder"
expect_failure exceptions_broken     tclsh "$analysis/exceptions.tcl" "$work/constraints"

expect_failure power_missing         "$python" "$analysis/power_groups.py" "$pnr/final.def" "$work/no_such_folder" "$config"
expect_failure power_short_row       "$python" "$analysis/power_groups.py" "$pnr/final.def" "$work/signoff_short_row" "$config"

expect_failure ir_missing            "$python" "$analysis/ir_map.py" "$work/no_such_folder" "$config" \
                                     "$pnr/final.def" "$work/ir_missing.png"
expect_failure ir_text_voltage       "$python" "$analysis/ir_map.py" "$work/signoff_text_voltage" "$config" \
                                     "$pnr/final.def" "$work/ir_text_voltage.png"

if [ "$passed_wrongly" -ne 0 ]; then
    echo "fail_once: FAIL, $passed_wrongly analyses passed on bad inputs"
    exit 1
fi
echo "fail_once: PASS, every analysis failed on every bad input"
