#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence of one module with a changed copy
# ============================================================================
# Usage: mutant_proof.sh [--threads N] [--budget SECONDS] [--constant NAME=V]...
#            [--hints] TOP CLOCK GOLDEN_DIR CHANGED_DIR OUT_DIR FILE...
#   TOP          module proved, with every input free
#   CLOCK        its clock input
#   GOLDEN_DIR   folder of the RTL as released, from which the reference is
#                written
#   CHANGED_DIR  folder of the changed copy, which synthesis maps to cells
#   OUT_DIR      work folder: inputs in OUT_DIR/in, job, log and report beside
#   FILE         the files of TOP and the modules below it, by name in both
#                folders
#   --hints      give the checker the stages of the synthesis as hints
# Environment: PLATFORM_DIR (default $FLOW_HOME/platforms/asap7).
#
# The claim is the checker's mode replace: every power-up of the changed
# copy acts as some power-up of the original, for every input sequence, with
# no bound on the number of cycles. Exits 0 only when the checker exits 0
# and proves every compare point; 1 on a difference or no answer.

set -euo pipefail

threads=2
budget=600
constants=()
hints=0

usage() {
    echo "usage: mutant_proof.sh [--threads N] [--budget SECONDS] [--constant NAME=V]... [--hints] TOP CLOCK GOLDEN_DIR CHANGED_DIR OUT_DIR FILE..." >&2
    exit 2
}

fail() {
    echo "mutant_proof: FAIL: $*"
    exit 1
}

while [ "$#" -gt 0 ]; do
    case "$1" in
        --threads)  threads=$2; shift 2 ;;
        --budget)   budget=$2; shift 2 ;;
        --constant) constants+=("$2"); shift 2 ;;
        --hints)    hints=1; shift ;;
        --*)        usage ;;
        *)          break ;;
    esac
done
[ "$#" -ge 6 ] || usage

top=$1
clock=$2
golden_dir=$(realpath -e "$3") || fail "no folder $3"
changed_dir=$(realpath -e "$4") || fail "no folder $4"
shift 4
mkdir -p "$1"
work=$(realpath -e "$1")
shift
files=("$@")

here=$(cd "$(dirname "$0")" && pwd)

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in eqcheck gatesyn python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done

golden_files=()
changed_files=()
for file in "${files[@]}"; do
    [ -s "$golden_dir/$file" ] || fail "no $file in $golden_dir"
    [ -s "$changed_dir/$file" ] || fail "no $file in $changed_dir"
    golden_files+=("$golden_dir/$file")
    changed_files+=("$changed_dir/$file")
done
changed=0
for index in "${!files[@]}"; do
    cmp -s "${golden_files[$index]}" "${changed_files[$index]}" || changed=1
done
[ "$changed" -eq 1 ] || fail "the changed copy equals the original"

platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
library_dir=$(realpath -e "$platform/lib/NLDM") || fail "no Liberty folder in $platform"

# SS Liberty of the cells, as synthesis reads them
liberty=()
for vt in LVT SLVT RVT; do
    liberty+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    liberty+=("$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    liberty+=("$library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
library_options=()
for file in "${liberty[@]}"; do
    [ -s "$file" ] || fail "no Liberty file $file"
    library_options+=(--lib "$file")
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link and inputs in its own
# folder: it runs in the resolved folder, with its inputs one folder below.
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference of the original, netlist of the changed copy
# ----------------------------------------------------------------------------
gatesyn ref --top "$top" "${library_options[@]}" --findings "$work/in/findings.txt" \
    --threads "$threads" -o "$work/in/golden.v" "${golden_files[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "no reference written"; }
if grep -q "^stop" "$work/in/findings.txt"; then
    fail "the reference stopped: $(grep -m1 '^stop' "$work/in/findings.txt")"
fi

# Registers keep their polarity, so that the checker can pair them by name.
gatesyn --top "$top" "${library_options[@]}" --threads "$threads" --same-polarity \
    --stages "$work/in/stages" -o "$work/in/netlist.v" "${changed_files[@]}" > "$work/synthesis.log" 2>&1 \
    || { tail -20 "$work/synthesis.log"; fail "synthesis of the changed copy failed"; }
echo "mutant_proof: changed copy: $(grep -h 'FLOW-040' "$work/synthesis.log" | sed 's/^.*FLOW-040\] //' | cut -d';' -f1)"
grep -h 'PROOF-001' "$work/synthesis.log" | sed 's/^.*PROOF-001\] /mutant_proof: synthesis /' || true

# ----------------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------------
job_options=()
if [ "${#constants[@]}" -gt 0 ]; then
    job_options+=(--constant "${constants[@]}")
fi

# On the divider the stages led the search to pair the remainder registers
# by name, which they are not, and it found no relation in 126 s; without
# them the proof took 2 s.
if [ "$hints" -eq 1 ]; then
    job_options+=(--hints in/stages)
fi
python3 "$here/write_job.py" --out "$work/job.yaml" --top "$top" \
    --golden in/golden.v in/golden.v.boxes --candidate in/netlist.v in/golden.v.boxes \
    --liberty "${liberty[@]}" --clock "$clock" "${job_options[@]}" \
    --threads "$threads" --budget "$budget" --reference > /dev/null

# The checker stops itself at the budget; the outer limit catches a hang.
HANG_MARGIN=300
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + HANG_MARGIN)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 \
    || status=$?
echo "mutant_proof: ran $(( $(date +%s) - start )) s in $work, exit $status"
grep -m1 'Verdict' "$work/eqcheck.out" | sed 's/^.*Verdict/mutant_proof: verdict/' || true
if [ "$status" -eq 124 ]; then
    fail "no answer within $((budget + HANG_MARGIN)) s"
fi

python3 "$here/summary.py" "$work/report.json" "$status"
