#!/usr/bin/env bash
# ============================================================================
# aligner_proof.sh : unbounded proof that a changed aligner equals the RTL
# ============================================================================
# Usage: aligner_proof.sh ORIGINAL_DIR CHANGED_DIR OUT_DIR
#   ORIGINAL_DIR  RTL folder of the released aligner
#   CHANGED_DIR   RTL folder of the changed copy (orx_aligner.v is read)
#   OUT_DIR       work folder: the miter, the prover's folder and its log
# Environment: PROOF_TIMEOUT in seconds (default 1800); SEARCH_DEPTH=N asks
#   instead for a bounded search of N cycles for a difference at the outputs
#   alone, without the invariant.
#
# Exits 0 only when the prover passes the base case and the induction step
# of every assertion of the miter; 1 on a difference, on no answer, after a
# bounded search and on a missing tool or file.

set -euo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: aligner_proof.sh ORIGINAL_DIR CHANGED_DIR OUT_DIR" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
proof_timeout=${PROOF_TIMEOUT:-1800}

fail() {
    echo "aligner_proof: FAIL, $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done

original=$(realpath -e "$1") || fail "no folder $1"
changed=$(realpath -e "$2") || fail "no folder $2"
mkdir -p "$3"
work=$(realpath -e "$3")

for file in orx_aligner.v orx_mult.v orx_clock_gate.v; do
    [ -s "$original/$file" ] || fail "no $file in $original"
done
[ -s "$changed/orx_aligner.v" ] || fail "no orx_aligner.v in $changed"
cmp -s "$original/orx_aligner.v" "$changed/orx_aligner.v" && fail "the changed copy equals the original"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
rm -rf "$work/in" "$work/proof" "$work/proof.sby"
mkdir -p "$work/in"
cp "$original/orx_clock_gate.v" "$here/icg_formal_model.v" "$work/in/"
sed 's/^module orx_aligner\b/module orx_aligner_changed/' "$changed/orx_aligner.v" > "$work/in/changed_source.v"
grep -q "^module orx_aligner_changed" "$work/in/changed_source.v" || fail "the changed copy has no module orx_aligner"

# Both copies take the unit gate as an enable, so that one clock remains.
python3 "$here/gate_as_enable.py" "$original/orx_aligner.v" "$work/in/orx_aligner.v" \
    "$original/orx_mult.v" "$work/in/orx_mult.v" || fail "the original's gate could not be written as an enable"
python3 "$here/gate_as_enable.py" "$work/in/changed_source.v" "$work/in/orx_aligner_changed.v" \
    "$original/orx_mult.v" "$work/in/orx_mult_changed.v" || fail "the changed copy's gate could not be written as an enable"
cmp -s "$work/in/orx_mult.v" "$work/in/orx_mult_changed.v" || fail "the multipliers of the two copies differ"

miter_options=()
search_depth=${SEARCH_DEPTH:-}
[ -n "$search_depth" ] && miter_options+=(--outputs-only)
python3 "$here/aligner_miter.py" "${miter_options[@]}" "$work/in/orx_aligner.v" "$work/in/orx_mult.v" orx_aligner_changed \
    "$work/in/aligner_miter.sv" || fail "the miter could not be written"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The invariant holds one cycle after any state that meets it, so a depth
# of two cycles is enough. The frontend reads the tap tables as read-only
# memories, whose contents the induction step would take as free, so they
# are mapped to logic.
depth=2
mode=prove
if [ -n "$search_depth" ]; then
    depth=$search_depth
    mode=bmc
fi
cat > "$work/proof.sby" <<SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc z3

[script]
read_slang aligner_miter.sv orx_aligner.v orx_aligner_changed.v orx_mult.v orx_clock_gate.v icg_formal_model.v --top aligner_miter
hierarchy -top aligner_miter
proc -norom
flatten
memory_map
opt_clean
select -assert-none t:\$mem* t:\$dlatch* t:\$adff*

[files]
$work/in/aligner_miter.sv
$work/in/orx_aligner.v
$work/in/orx_aligner_changed.v
$work/in/orx_mult.v
$work/in/orx_clock_gate.v
$work/in/icg_formal_model.v
SBY

start=$SECONDS
status=0
(cd "$work" && TMPDIR=/tmp timeout "$proof_timeout" sby -f proof.sby) > "$work/proof.log" 2>&1 || status=$?
echo "aligner_proof: prover ran $((SECONDS - start)) s in $work, exit $status"
[ "$status" -eq 124 ] && fail "no answer within $proof_timeout s"

# failed assertions by their text in the miter
for line in $(grep -oE "Assert failed in aligner_miter: aligner_miter.sv:[0-9]+" "$work/proof.log" | sed 's/.*sv://' | sort -un | head -4); do
    echo "    failed: $(sed -n "${line}p" "$work/in/aligner_miter.sv" | sed 's/^ *//')"
done

summary=$(grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$work/proof.log" | tail -1 || true)
[ -n "$summary" ] || { tail -20 "$work/proof.log"; fail "the prover's log has no result line"; }
echo "aligner_proof: ${summary#*] }"
{ grep -E "summary: |Assert failed|failed assertion|Status: (PASSED|FAILED)" "$work/proof.log" || true; } \
    | sed 's/^.*\] /    /' | tail -8

case "$summary" in
    *"DONE (PASS, rc=0)"*)
        if [ "$mode" = bmc ]; then
            echo "aligner_proof: no difference at the outputs within $depth cycles, which proves nothing beyond them"
            exit 1
        else
            echo "aligner_proof: PASS, base case and induction step of depth $depth, every output equal in every cycle"
        fi ;;
    *"DONE (FAIL"*)
        echo "aligner_proof: FAIL, difference found (trace in $work/proof)"
        exit 1 ;;
    *)
        fail "no answer: $summary" ;;
esac
