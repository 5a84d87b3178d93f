#!/usr/bin/env bash
# ============================================================================
# run.sh : proofs that four control mutants change no output
# ============================================================================
# Usage: run.sh PROOF RTL_DIR OUT_DIR
#   PROOF    row_sum (solver, mutant 93), setup_clear (aligner, mutant 110),
#            next_select (basis and Gram engine, mutant 111), launch_rule
#            (sequencer and Gram engine, the start that next_select
#            assumes), rate_enables (rate mux, ring and the sequencer's
#            enable synchroniser, with running receiver clocks) or
#            rate_ready (sequencer, mutant 109, assuming what rate_enables
#            proves)
#   RTL_DIR  RTL folder proved, the released one or a spoilt copy
#   OUT_DIR  work folder: converted sources, prover folders and logs
# Environment: DEFINES (the design description's Verilog macros, which give
#   the lane count of next_select and launch_rule), PYTHON (default
#   python3), PROOF_TIMEOUT in seconds a task (default 1800), SEARCH_DEPTH=N
#   asks for a bounded search of N cycles for a difference at the claims
#   alone, without the invariant.
#
# Exits 0 only when every claim of the proof passes its base case and its
# induction step and every reach target is reached; 1 on a difference, on no
# answer, after a bounded search and on a missing tool or file.

set -euo pipefail

if [ "$#" -ne 3 ]; then
    echo "usage: run.sh PROOF RTL_DIR OUT_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/survivor_proofs
proof=$1
proof_timeout=${PROOF_TIMEOUT:-1800}
search_depth=${SEARCH_DEPTH:-}

fail() {
    echo "$proof: FAIL, $*"
    exit 1
}

python=${PYTHON:-python3}

for tool in sby yosys yosys-abc yices-smt2 "$python" patch timeout; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool is not installed"
done

rtl=$(realpath -e "$2") || fail "no folder $2"
mkdir -p "$3"
work=$(realpath -e "$3")

# ----------------------------------------------------------------------------
# Proof table
# ----------------------------------------------------------------------------
# Each task is NAME:ENGINE:DEPTH:DEFINE[:trace]. The claims of each mutant's
# wrapper hold the mutant's own update beside the design's, so the wrapper
# stands for the patch, which must still apply to the RTL proved. A task
# marked trace reads the wrapper with its reach target instead of its
# claims, and passes only when the prover finds a trace to it.
defines=()
formal_files=()
clocking=single

lane_define() {
    read -r -a design_defines <<< "${DEFINES:-}"
    lanes=$("$root/tests/lane_count.sh" "$root/rtl" "${design_defines[@]}") \
        || fail "the defines '${DEFINES:-}' give no lane count"
    defines+=("ORX_LANES=$lanes")
    echo "$proof: $lanes lanes"
}

case "$proof" in
    row_sum)
        top=solver_row_sum
        patch_file=solver_row_sum.patch
        files=(orx_solver.v orx_divider.v orx_mult.v)
        tasks=("reads:abc pdr:0:" "sums:smtbmc yices:1:SUMS")
        ;;
    setup_clear)
        top=aligner_setup
        patch_file=aligner_setup_clear.patch
        files=(orx_aligner.v orx_mult.v)
        tasks=("setup:smtbmc yices:2:")
        ;;
    next_select)
        top=gram_select
        patch_file=gram_next_select.patch
        files=(orx_basis.v orx_basis_power.v orx_basis_term.v orx_gram.v orx_gram_lane.v orx_mult.v)
        tasks=("plan:abc pdr:0:")
        lane_define
        ;;
    launch_rule)
        top=gram_launch
        patch_file=""
        files=(orx_sequencer.v orx_sync.v orx_gram.v orx_gram_lane.v orx_mult.v)
        tasks=("launch:abc pdr:0:" "reach:abc pdr:0:REACH:trace")
        lane_define
        ;;
    rate_enables)
        top=rate_enables
        patch_file=""
        files=(orx_clkrst.v orx_reset_sync.v orx_ring.v orx_sequencer.v orx_sync.v)
        formal_files=(step_counters.v kit_cell_models.v)
        tasks=("enables:abc pdr:0:" "reach:abc pdr:0:REACH:trace")
        clocking=multi
        ;;
    rate_ready)
        top=sequencer_rate
        patch_file=sequencer_rate_ready.patch
        files=(orx_sequencer.v orx_sync.v)
        tasks=("ready:abc pdr:0:")
        ;;
    *)
        echo "run.sh: no proof '$proof'" >&2
        exit 2
        ;;
esac

for file in "${files[@]}"; do
    [ -s "$rtl/$file" ] || fail "no $file in $rtl"
done
[ -s "$here/$top.sv" ] || fail "no $top.sv in $here"
for file in "${formal_files[@]}"; do
    [ -s "$here/$file" ] || fail "no $file in $here"
done

# ----------------------------------------------------------------------------
# Patch check and sources
# ----------------------------------------------------------------------------
rm -rf "$work/patched" "$work/in"
mkdir -p "$work/patched" "$work/in"
if [ -n "$patch_file" ]; then
    cp -r "$rtl" "$work/patched/rtl"
    patch -s -p1 -d "$work/patched" < "$root/tests/mutants/$patch_file" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the mutant's patch $patch_file does not apply to $rtl"; }
fi

sources=("$here/$top.sv")
for file in "${files[@]}"; do
    sources+=("$rtl/$file")
done

# The rate mux has no unit gate and keeps its own clocks, so its proof
# reads the sources as they are, with one time step a prover cycle.
if [ "$clocking" = multi ]; then
    cp "${sources[@]}" "$work/in/"
    for file in "${formal_files[@]}"; do
        cp "$here/$file" "$work/in/"
    done
else
    "$python" "$here/gate_enable.py" "$work/in" "$top" "${sources[@]}" > "$work/gate_enable.log" \
        || { cat "$work/gate_enable.log"; fail "the clock gates could not be written as enables"; }
fi

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------
if [ -n "$search_depth" ]; then
    tasks=("search:smtbmc yices:$search_depth:CLAIMS_ONLY")
fi

status=0
for task in "${tasks[@]}"; do
    IFS=: read -r name engine depth define expect <<< "$task"
    read_options=()
    for item in "${defines[@]}" ${define:+"$define"}; do
        read_options+=("-D" "$item")
    done
    mode=prove
    [ -n "$search_depth" ] && mode=bmc
    depth_line=""
    [ "$depth" -gt 0 ] && depth_line="depth $depth"

    # The multipliers and registers start at zero, as in sign-off's proofs
    # of a mutant. Memories are mapped to registers so that the induction
    # step reads them as state. The zero start is set before any
    # optimisation, which could otherwise give a register without reset the
    # constant that it loads as its start value.
    {
        echo "[options]"
        echo "mode $mode"
        [ -n "$depth_line" ] && echo "$depth_line"
        [ "$clocking" = multi ] && echo "multiclock on"
        echo ""
        echo "[engines]"
        echo "$engine"
        echo ""
        echo "[script]"
        for file in "${formal_files[@]}"; do
            echo "read_verilog -formal $file"
        done
        echo "read_slang ${read_options[*]} $top.sv ${files[*]} --top $top"
        echo "hierarchy -top $top"
        echo "proc"
        echo "flatten"
        echo "opt_clean"
        echo "memory_map"
        echo "setundef -zero -init"
        echo "opt -fast"
        if [ "$clocking" = multi ]; then
            echo "select -assert-none t:\$mem* t:\$dlatch*"
        else
            # coef_valid resets asynchronously; on one clock its reset is
            # modelled as taking the output at once
            echo "async2sync"
            echo "select -assert-none t:\$mem* t:\$dlatch* t:\$adff*"
        fi
        echo ""
        echo "[files]"
        echo "$work/in/$top.sv"
        printf "$work/in/%s\n" "${files[@]}"
        for file in "${formal_files[@]}"; do
            echo "$work/in/$file"
        done
    } > "$work/$name.sby"

    log=$work/$name.log
    rm -rf "${work:?}/$name"
    start=$SECONDS
    result=0
    (cd "$work" && TMPDIR=/tmp timeout "$proof_timeout" sby -f "$name.sby") > "$log" 2>&1 || result=$?
    echo "$proof: task $name ($engine, $mode${depth_line:+, $depth_line}) ran $((SECONDS - start)) s, exit $result"
    if [ "$result" -eq 124 ]; then
        echo "$proof: FAIL, task $name gave no answer within $proof_timeout s"
        status=1
        continue
    fi

    summary=$(grep -E "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)" "$log" | tail -1 || true)
    if [ -z "$summary" ]; then
        tail -20 "$log"
        echo "$proof: FAIL, the prover's log of task $name has no result line"
        status=1
        continue
    fi
    echo "    ${summary#*] }"
    { grep -E "failed assertion|Assert failed" "$log" || true; } | sed 's/^.*\] /    /' | sort -u | head -6

    if [ "${expect:-}" = trace ]; then
        case "$summary" in
            *"DONE (FAIL"*)
                echo "$proof: task $name found its trace (in $work/$name)" ;;
            *)
                echo "$proof: FAIL, task $name found no trace to its reach target: ${summary#*] }"
                status=1 ;;
        esac
        continue
    fi

    case "$summary" in
        *"DONE (PASS, rc=0)"*)
            if [ "$mode" = bmc ]; then
                echo "$proof: no difference within $depth cycles, which proves nothing beyond them"
                status=1
            fi ;;
        *"DONE (FAIL"*)
            echo "$proof: FAIL, difference found in task $name (trace in $work/$name)"
            status=1 ;;
        *)
            echo "$proof: FAIL, task $name gave no answer: ${summary#*] }"
            status=1 ;;
    esac
done

if [ "$status" -ne 0 ]; then
    exit 1
fi
if printf "%s\n" "${tasks[@]}" | grep -q ":trace$"; then
    echo "$proof: PASS, every claim proved with base case and induction step, and every reach target reached"
else
    echo "$proof: PASS, every task proved with base case and induction step"
fi
