#!/usr/bin/env bash
# ============================================================================
# run.sh : equivalence of a netlist with the RTL or a netlist
# ============================================================================
# Usage: run.sh [--stages DIR] [--threads N] [--budget SECONDS] [--define NAME=VALUE]..
#               GOLDEN NETLIST OUT_DIR
#   GOLDEN   a folder of RTL (every *.v in it), from which the reference is
#            written, or a netlist file of library cells
#   NETLIST  the netlist to prove
#   OUT_DIR  work folder: inputs in OUT_DIR/in, job, log and report beside
#   --stages the stages of the synthesis run that made NETLIST, as hints;
#            needed with an RTL golden
#   --define a Verilog macro of the RTL golden, as the design description
#            gives it (the lane count)
# Environment: PLATFORM_DIR (default $FLOW_HOME/platforms/asap7).
#
# Exits 0 only when the checker exits 0 and proves every compare point.

set -euo pipefail

TOP=lychee_orx
CLOCKS=(core_clk obs_w_clk obs_n_clk ring_clk scan_clk)

# Functional comparison: shift is off, so the chains' outputs carry nothing
# the RTL has. The RTL ties them to 0 and the stitched netlist drives them
# from the chain ends, so they leave both designs.
HELD_INPUTS=(scan_en=0)
SCAN_OUTPUTS=(scan_out)

# Cells of the kit without a Liberty view and without signal pins
PHYSICAL_CELLS='^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL)$'

# Wall-time budget of the proof; the measured proofs take under 2 minutes
threads=4
budget=900
stages=""
defines=()

usage() {
    echo "usage: run.sh [--stages DIR] [--threads N] [--budget SECONDS] [--define NAME=VALUE].. GOLDEN NETLIST OUT_DIR" >&2
    exit 2
}

fail() {
    echo "eqcheck: FAIL: $*"
    exit 1
}

while [ "$#" -gt 3 ]; do
    case "$1" in
        --stages)  stages=$2 ;;
        --threads) threads=$2 ;;
        --budget)  budget=$2 ;;
        --define)  defines+=(-D "$2") ;;
        *)         usage ;;
    esac
    shift 2
done
[ "$#" -eq 3 ] || usage

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tools/eqcheck
golden=$1
netlist=$2

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in eqcheck gatesyn python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -e "$golden" ] || fail "no golden $golden"
if [ -n "$stages" ]; then
    [ -s "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"
fi

platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
library_dir=$(realpath -e "$platform/lib/NLDM") || fail "no Liberty folder in $platform"

# SS Liberty of the cells and macros, as synthesis reads them
liberty=()
for vt in LVT SLVT RVT; do
    liberty+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    liberty+=("$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
liberty+=("$library_dir/fakeram_256x64.lib" "$library_dir/fakeram_256x128.lib")
for file in "${liberty[@]}"; do
    [ -s "$file" ] || fail "no Liberty file $file"
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link and inputs in its own
# folder: it runs in the resolved folder, with its inputs one folder below.
mkdir -p "$3"
work=$(realpath -e "$3")
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Golden
# ----------------------------------------------------------------------------
job_options=()
if [ -d "$golden" ]; then
    sources=("$golden"/*.v)
    [ -s "${sources[0]}" ] || fail "no Verilog in $golden"

    # Without the stages the register relation was not found within 743 s
    [ -n "$stages" ] || fail "an RTL golden needs --stages, the synthesis stages"
    echo "eqcheck: reference from ${#sources[@]} RTL files in $golden${defines[*]:+, ${defines[*]}}"
    library_options=()
    for file in "${liberty[@]}"; do
        library_options+=(--lib "$file")
    done
    gatesyn ref --top "$TOP" "${defines[@]}" "${library_options[@]}" --remove-port "${SCAN_OUTPUTS[@]}" \
        --findings "$work/in/findings.txt" --threads "$threads" -o "$work/in/golden.v" \
        "${sources[@]}" > "$work/reference.log" 2>&1 \
        || { tail -20 "$work/reference.log"; fail "no reference written"; }
    if grep -q "^stop" "$work/in/findings.txt"; then
        fail "the reference stopped: $(grep -m1 '^stop' "$work/in/findings.txt")"
    fi
    echo "eqcheck: reference findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | xargs)"
    golden_files=(in/golden.v in/golden.v.boxes)
    netlist_files=(in/netlist.v in/golden.v.boxes)
    job_options+=(--reference)
    cp -r "$(realpath -e "$stages")" "$work/in/stages"
    job_options+=(--hints in/stages)
else
    echo "eqcheck: golden netlist $golden"
    python3 "$here/remove_ports.py" "$TOP" "$golden" "$work/in/golden.v" "${SCAN_OUTPUTS[@]}" \
        || fail "no copy of the golden"
    golden_files=(in/golden.v)
    netlist_files=(in/netlist.v)
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
echo "eqcheck: netlist $netlist"
python3 "$here/remove_ports.py" "$TOP" "$netlist" "$work/in/netlist.v" "${SCAN_OUTPUTS[@]}" \
    || fail "no copy of the netlist"

# Physical cells of either design leave the comparison by name
mapfile -t physical < <(cat "$work/in/golden.v" "$work/in/netlist.v" \
    | awk '/^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ *\(/ {print $1}' | sort -u | grep -E "$PHYSICAL_CELLS" || true)
if [ "${#physical[@]}" -gt 0 ]; then
    job_options+=(--ignored-cell "${physical[@]}")
fi

# ----------------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------------
python3 "$here/write_job.py" --out "$work/job.yaml" --top "$TOP" \
    --golden "${golden_files[@]}" --candidate "${netlist_files[@]}" \
    --liberty "${liberty[@]}" --clock "${CLOCKS[@]}" --constant "${HELD_INPUTS[@]}" \
    --threads "$threads" --budget "$budget" "${job_options[@]}"

# The checker stops itself at the budget; the outer limit catches a hang.
HANG_MARGIN=300
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + HANG_MARGIN)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 \
    || status=$?
echo "eqcheck: ran $(( $(date +%s) - start )) s in $work, exit $status"
if [ "$status" -eq 124 ]; then
    fail "no answer within $((budget + HANG_MARGIN)) s"
fi

python3 "$here/summary.py" "$work/report.json" "$status"
