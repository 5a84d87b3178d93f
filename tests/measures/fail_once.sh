#!/usr/bin/env bash
# ============================================================================
# fail_once.sh : every measurement on bad inputs, each must fail
# ============================================================================
# Usage: fail_once.sh PNR_DIR WORK_DIR
#   PNR_DIR   the flow's stage folder (4_scan_swap, 6_scan_stitch,
#             8_detail_place, 10_cts_repair and final are read)
#   WORK_DIR  folder for the spoilt copies
# Environment: PLATFORM_DIR, THREADS and ORX_GRADE as for the flow's stages,
# PNR_RUN, the router's command (the make include of tools/ sets it), and
# GRADES, the speed grades.
#
# Each measurement runs on a copy of a good input with one fault put in, and
# on a missing input. The gate enable checks, whose slack follows the core
# period, run at every grade; the clock tree measure replaces the clocks and
# runs at ORX_GRADE alone. The script exits 1 if any of them passes.

set -uo pipefail

if [ "$#" -ne 2 ]; then
    echo "usage: fail_once.sh PNR_DIR WORK_DIR" >&2
    exit 2
fi

if [ -z "${PNR_RUN:-}" ]; then
    echo "fail_once: PNR_RUN (the router's command) is not set" >&2
    exit 2
fi
if [ -z "${GRADES:-}" ] || [ -z "${ORX_GRADE:-}" ]; then
    echo "fail_once: GRADES (the speed grades) or ORX_GRADE is not set" >&2
    exit 2
fi

export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
pnr=$(realpath "$1")
work=$(realpath -m "$2")
measures=$root/tests/measures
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
        echo "fail_once: $label fails as it must (exit $status): $(grep -m1 -E 'MISS|cannot measure' "$work/$label.log")"
        grep -m1 -o "core_clk [0-9.]* ps" "$work/$label.log" | sed 's/^/    /' || true
    fi
}

# $1 label, $2 the line that the fault must give, then the command. The
# synchroniser measure can fail on the good layout as well, so its cases
# must fail on the line of the pair that was spoilt.
expect_line() {
    local label=$1
    local pattern=$2
    shift 2
    "$@" > "$work/$label.log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 -E "$pattern" "$work/$label.log")
    if [ "$status" -eq 0 ]; then
        echo "fail_once: $label PASSED on a bad input (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    elif [ -z "$line" ]; then
        echo "fail_once: $label failed (exit $status) without the line of its fault (see $work/$label.log)"
        passed_wrongly=$((passed_wrongly + 1))
    else
        echo "fail_once: $label fails as it must (exit $status): $line"
    fi
}

# ----------------------------------------------------------------------------
# Spoilt copies
# ----------------------------------------------------------------------------
python3 - "$pnr" "$work" <<'PYTHON'
import re
import sys

pnr, work = sys.argv[1], sys.argv[2]


def read(name):
    with open(f"{pnr}/{name}") as text:
        return text.read()


def write(name, content):
    with open(f"{work}/{name}", "w") as text:
        text.write(content)


def section(content, name):
    start = content.index(f"\n{name} ")
    end = content.index(f"\nEND {name}\n")
    return start, end


# Every RVT cell turned into its SLVT twin
placed = read("10_cts_repair.def")
start, end = section(placed, "COMPONENTS")
write("slvt.def", placed[:start] + placed[start:end].replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ") + placed[end:])

# One cell left unplaced
spot = re.compile(r" \+ PLACED \( -?\d+ -?\d+ \) [A-Z]+")
found = spot.search(placed, start)
write("unplaced.def", placed[:found.start()] + placed[found.end():])

# A square die
floorplan = read("4_scan_swap.def")
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", floorplan, re.M)
square = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(4)} {die.group(4)} ) ;"
write("square.def", floorplan[:die.start()] + square + floorplan[die.end():])

# Chain 3 skips a flop: flop 500's SI pin leaves its net for rx_data[5]
stitched = read("6_scan_stitch.def")
chain = None
for line in read("reports/6_scan_chains.txt").splitlines():
    head = re.match(r"chain (\d+) scan_in", line)
    if head:
        chain = int(head.group(1))
    entry = re.match(r"\s+(\d+) \w+\s+(\S+)$", line)
    if entry and chain == 3 and entry.group(1) == "500":
        flop = entry.group(2)
pin = f" ( {flop} SI )"
at = stitched.index(pin, stitched.index("\nNETS "))
broken = stitched[:at] + stitched[at + len(pin):]
target = broken.index("( PIN rx_data[5] )", broken.index("\nNETS "))
broken = broken[:target] + pin.strip() + " " + broken[target:]
write("broken_chain.def", broken)

# A macro turned by 90 degrees, and coef_ready moved to the south edge
macro = re.search(r"fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) FN ;", stitched)
spoilt = stitched[:macro.start()] + macro.group(0).replace(" FN ;", " E ;") + stitched[macro.end():]
port = spoilt.index("\n    - coef_ready ")
place = re.compile(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)")
found = place.search(spoilt, port)
spoilt = spoilt[:found.start()] + f"+ {found.group(1)} ( 100000 0 )" + spoilt[found.end():]
write("floorplan.def", spoilt)

# An inferred clock gate hung behind the solver's unit gate
gate = re.search(r"^    - (\S+) ICGx1_ASAP7_75t_R ", stitched, re.M).group(1)
pin = f" ( {gate} CLK )"
at = stitched.index(pin, stitched.index("\nNETS "))
nested = stitched[:at] + stitched[at + len(pin):]
unit_output = nested.index("( u_solver.u_clock_gate.u_icg GCLK )", nested.index("\nNETS "))
nested = nested[:unit_output] + pin.strip() + " " + nested[unit_output:]
write("nested_gate.def", nested)

# The routed clock net of the receiver port registers with 50 times its
# extracted resistance, and the same net left out of the parasitics
parasitics = read("final.spef")
flop = re.search(r"^\*(\d+) u_rx_front\\\.port_data\\\[0\\\]\S*$", parasitics, re.M)
clock_pin = f"*I *{flop.group(1)}:CLK I"
net_start = parasitics.rindex("\n*D_NET ", 0, parasitics.index(clock_pin)) + 1
net_end = parasitics.index("\n*END\n", net_start) + len("\n*END\n")
net = parasitics[net_start:net_end]
head, _, wires = net.partition("*RES\n")
scaled = []
for line in wires.splitlines(keepends=True):
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit():
        line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 50.0:g}\n"
    scaled.append(line)
write("late_leaf.spef", parasitics[:net_start] + head + "*RES\n" + "".join(scaled) + parasitics[net_end:])
write("bare_leaf.spef", parasitics[:net_start] + parasitics[net_end:])

# The enable net of one macro's clock gate with 5,000 times its resistance
gate = re.search(r"^\*(\d+) u_cap0_obs\\\.u_macro_gate\\\.u_icg$", parasitics, re.M)
enable_pin = f"*I *{gate.group(1)}:ENA I"
net_start = parasitics.rindex("\n*D_NET ", 0, parasitics.index(enable_pin)) + 1
net_end = parasitics.index("\n*END\n", net_start) + len("\n*END\n")
head, _, wires = parasitics[net_start:net_end].partition("*RES\n")
scaled = []
for line in wires.splitlines(keepends=True):
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit():
        line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 5000.0:g}\n"
    scaled.append(line)
write("late_enable.spef", parasitics[:net_start] + head + "*RES\n" + "".join(scaled) + parasitics[net_end:])

# The net from the configuration synchroniser's first stage with 100,000
# times its resistance, and the same net left out of the parasitics
stage = re.search(r"^\*(\d+) u_ring\\\.u_config_sync\\\.stage1\S*$", parasitics, re.M)
output_pin = re.search(rf"^\*I \*{stage.group(1)}:QN? O", parasitics, re.M)
net_start = parasitics.rindex("\n*D_NET ", 0, output_pin.start()) + 1
net_end = parasitics.index("\n*END\n", net_start) + len("\n*END\n")
head, _, wires = parasitics[net_start:net_end].partition("*RES\n")
scaled = []
for line in wires.splitlines(keepends=True):
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit():
        line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 100000.0:g}\n"
    scaled.append(line)
write("slow_settling.spef", parasitics[:net_start] + head + "*RES\n" + "".join(scaled) + parasitics[net_end:])
write("bare_settling.spef", parasitics[:net_start] + parasitics[net_end:])

# The status request synchroniser's stages renamed, as the database copy
# below renames them
renamed = re.sub(r"^(\*\d+ u_ring\\\.u_status_request_sync\\)\.stage([12]\S*)$", r"\1.hold\2", parasitics, flags=re.M)
write("no_status_request.spef", renamed)
PYTHON

# Copies of the routed database: the configuration synchroniser's second
# stage moved 20 um east, and the status request synchroniser's stages
# renamed so that its class is gone
mkdir -p "$work/moved_stage" "$work/no_status_request"
cat > "$work/spoil_database.tcl" <<'TCL'
read_db $env(SOURCE_DIR)/final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_ring.u_config_sync.stage2$*} $name]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 20 * [$block getDefUnits]}] $y
    }
}
write_db $env(WORK_DIR)/moved_stage/final.odb
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_ring.u_status_request_sync.stage[12]$*} $name]} {
        $inst rename [string map {.stage .hold} $name]
    }
}
write_db $env(WORK_DIR)/no_status_request/final.odb
TCL
# shellcheck disable=SC2086
SOURCE_DIR="$pnr" WORK_DIR="$work" $PNR_RUN "$work/spoil_database.tcl" > "$work/spoil_database.log" 2>&1 \
    || { echo "fail_once: the spoilt databases could not be written (see $work/spoil_database.log)"; exit 2; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
cd "$root"
expect_failure slvt_share_over       python3 "$measures/slvt_share.py" "$work/slvt.def"
expect_failure slvt_share_missing    python3 "$measures/slvt_share.py" "$work/none.def"
expect_failure cell_count_unplaced   python3 "$measures/cell_count.py" "$work/unplaced.def"
expect_failure cell_count_missing    python3 "$measures/cell_count.py" "$work/none.def"
expect_failure floorplan_size_square python3 "$measures/floorplan_size.py" "$work/square.def"
expect_failure floorplan_size_missing python3 "$measures/floorplan_size.py" "$work/none.def"
expect_failure scan_chains_broken    python3 "$measures/scan_chains.py" "$work/broken_chain.def"
expect_failure scan_chains_missing   python3 "$measures/scan_chains.py" "$work/none.def"
expect_failure floorplan_check_bad   python3 "$measures/floorplan_check.py" "$work/floorplan.def"
expect_failure floorplan_check_missing python3 "$measures/floorplan_check.py" "$work/none.def"
expect_failure clock_gates_nested    python3 "$measures/clock_gates.py" "$work/nested_gate.def"
expect_failure clock_gates_missing   python3 "$measures/clock_gates.py" "$work/none.def"
# word splitting of the router's command is intended
# shellcheck disable=SC2086
expect_failure clock_tree_late_leaf  env PNR_DIR="$pnr" STAGE=final SPEF="$work/late_leaf.spef" MODE=wide CORNER=ss \
    $PNR_RUN "$measures/clock_tree.tcl"
# shellcheck disable=SC2086
expect_failure clock_tree_bare_leaf  env PNR_DIR="$pnr" STAGE=final SPEF="$work/bare_leaf.spef" MODE=wide CORNER=ss \
    $PNR_RUN "$measures/clock_tree.tcl"
for grade in $GRADES; do
    # shellcheck disable=SC2086
    expect_failure "gate_enables_late_$grade" env PNR_DIR="$pnr" STAGE=final SPEF="$work/late_enable.spef" \
        MODE=wide CORNER=ss ORX_GRADE="$grade" $PNR_RUN "$measures/gate_enables.tcl"
    # shellcheck disable=SC2086
    expect_failure "gate_enables_no_spef_$grade" env PNR_DIR="$pnr" STAGE=final SPEF="$work/none.spef" \
        MODE=wide CORNER=ss ORX_GRADE="$grade" $PNR_RUN "$measures/gate_enables.tcl"
done
# shellcheck disable=SC2086
expect_failure clock_tree_no_spef    env PNR_DIR="$pnr" STAGE=final SPEF="$work/none.spef" MODE=wide CORNER=ss \
    $PNR_RUN "$measures/clock_tree.tcl"
# shellcheck disable=SC2086
expect_failure clock_tree_no_tree    env PNR_DIR="$pnr" STAGE=8_detail_place MODE=wide CORNER=ss \
    $PNR_RUN "$measures/clock_tree.tcl"

# shellcheck disable=SC2086
expect_line synchronisers_moved    "MISS: u_ring.u_config_sync.stage1 stages" \
    env PNR_DIR="$work/moved_stage" STAGE=final SPEF="$pnr/final.spef" ORX_GRADE=1g $PNR_RUN "$measures/synchronisers.tcl"
# shellcheck disable=SC2086
expect_line synchronisers_no_class "MISS: no synchroniser of class status_request" \
    env PNR_DIR="$work/no_status_request" STAGE=final SPEF="$work/no_status_request.spef" ORX_GRADE=1g \
    $PNR_RUN "$measures/synchronisers.tcl"
# shellcheck disable=SC2086
expect_line synchronisers_slow     "MISS: u_ring.u_config_sync.stage1 settling slack" \
    env PNR_DIR="$pnr" STAGE=final SPEF="$work/slow_settling.spef" ORX_GRADE=900m $PNR_RUN "$measures/synchronisers.tcl"
# shellcheck disable=SC2086
expect_line synchronisers_bare     "cannot measure: the net driven by u_ring.u_config_sync.stage1" \
    env PNR_DIR="$pnr" STAGE=final SPEF="$work/bare_settling.spef" ORX_GRADE=1g $PNR_RUN "$measures/synchronisers.tcl"
# shellcheck disable=SC2086
expect_line synchronisers_no_spef  "cannot measure: no parasitics file" \
    env PNR_DIR="$pnr" STAGE=final SPEF="$work/none.spef" ORX_GRADE=1g $PNR_RUN "$measures/synchronisers.tcl"

if [ "$passed_wrongly" -gt 0 ]; then
    echo "fail_once: $passed_wrongly measurements passed a bad input"
    exit 1
fi
echo "fail_once: every measurement failed on each bad input"
