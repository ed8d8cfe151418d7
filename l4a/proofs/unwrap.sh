#!/bin/sh
set -u

derived=$1
out=$2
proofs=$(cd "$(dirname "$0")" && pwd)
timeout=${PROOF_TIMEOUT:-300}

rm -rf "$out"
mkdir -p "$out"
status=0
{ yosys -V; z3 --version; yices-smt2 --version | head -n 1; } > "$out/versions.txt"

# RELEASED COPY
cp -r rtl "$out/released"
sed -i 's/^\(    parameter int LANES = \)2$/\14/' "$out/released/fringe_tracker.sv"

# ARITHMETIC
# arithmetic NAME UNROLLED_OPTIONS..: the released unwrap against the unrolled copy made with
# these options, over the integers.
arithmetic() {
    name=$1
    shift
    work="$out/$name"
    mkdir -p "$work"
    python3 "$proofs/unwrap_unrolled.py" --out "$work/unrolled.v" "$@" || return 1
    PROOF_DIR=$proofs PROOF_WORK=$work RELEASED_RTL=$out/released UNROLLED=$work/unrolled.v \
        yosys -q -l "$work/yosys.log" -c "$proofs/unwrap.tcl" > /dev/null 2>&1 || {
        echo "FAIL $name: the cones do not build, see $work/yosys.log"
        return 1
    }
    python3 "$proofs/unwrap_arithmetic.py" --netlist "$work/arithmetic.json" --golden released_unwrap \
        --candidate unwrap_unrolled --outputs estimate_value estimate_baseline estimate_nofringe \
        --registered "$work/registered.json" --held phase group_trial peak_baseline nofringe \
        --points phase_delay2=phase_delay difference2=difference:-1081327:1015793 \
        wavelengths4=whole_wavelengths:-1081327:1015793 opd_sum=opd \
        --work "$work/smt" --name "$name" --timeout "$timeout" > "$work/proof.log" 2>&1
    result=$?
    grep -q '^\(PASS\|FAIL\) ' "$work/proof.log" || { tail -n 5 "$work/proof.log"; echo "FAIL $name: no verdict"; }
    return $result
}

# SEQUENCE
# sequence NAME DERIVED_RTL UNROLLED: the step counter's invariant from reset by k-induction,
# then 17 time frames of the harness (a reset, a start and the 15 cycles to the estimate) as one
# AIG, whose assertions must all be unsatisfiable.
sequence() {
    work="$out/$1"
    mkdir -p "$work"
    PROOF_WORK=$work DERIVED_RTL=$2 yosys -q -l "$work/yosys.log" -c "$proofs/sequence.tcl" > /dev/null 2>&1 || {
        echo "  the sequence does not build, see $work/yosys.log" > "$work/verdicts.txt"
        return 1
    }
    cp "$3" "$work/unrolled.v"
    cp "$proofs/unwrap_link.sv" "$work/"
    cat > "$work/invariant.sby" <<EOF
[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
read_rtlil sequence.il
read_verilog -sv -formal -DINVARIANT unwrap_link.sv
prep -top unwrap_link

[files]
sequence.il
unwrap_link.sv
EOF
    (cd "$work" && timeout "$timeout" sby -f invariant.sby > invariant.log 2>&1)
    invariant=$(cut -d ' ' -f 1 "$work/invariant/status" 2>/dev/null)
    (cd "$work" && yosys -q -l link.log -s "$proofs/link.ys" > /dev/null 2>&1 &&
        timeout "$timeout" yosys-abc -c "read link.aig; frames -F 17 -i; strash; print_stats; iprove" > frames.log 2>&1)
    frames=$(grep -m 1 -o '^\(UNSATISFIABLE\|SATISFIABLE (output = [0-9]*)\|UNDECIDED\)' "$work/frames.log" 2>/dev/null)
    {
        echo "  invariant: ${invariant:-no verdict}"
        echo "  frames: ${frames:-no verdict}"
        output=$(echo "$frames" | sed -n 's/^SATISFIABLE (output = \([0-9]*\))$/\1/p')
        if [ -n "$output" ]; then
            python3 -c "import json, sys; asserts = json.load(open(sys.argv[1]))['asserts']; index = int(sys.argv[2]); \
print(f'  failed: {asserts[index % len(asserts)][0]} in cycle {index // len(asserts)}')" "$work/link.ywmap" "$output"
        fi
    } > "$work/verdicts.txt"
    [ "$invariant" = PASS ] && [ "$frames" = UNSATISFIABLE ]
}

started=$(date +%s)
if arithmetic arithmetic; then
    echo "PASS unwrap arithmetic (20_estimator_unwrap): the released unwrap equals the unrolled copy," \
        "$(sed -n 's/^PASS [^:]*: //p' "$out/arithmetic/proof.log") ($(( $(date +%s) - started )) s)"
else
    echo "FAIL unwrap arithmetic (20_estimator_unwrap), see $out/arithmetic/proof.log"
    status=1
fi

started=$(date +%s)
if sequence sequence "$derived" "$out/arithmetic/unrolled.v"; then
    echo "PASS unwrap sequence (20_estimator_unwrap): the patched sequence gives the unrolled copy's estimate ($(( $(date +%s) - started )) s)"
else
    echo "FAIL unwrap sequence (20_estimator_unwrap), see $out/sequence/"
    status=1
fi
sed 's/^/  /' "$out/sequence/verdicts.txt"

# MUTANTS
# The unrolled copy with two steps swapped must be refuted by the arithmetic, and the patched
# RTL with the same two steps swapped by the sequence.
if arithmetic mutant_recip_swap --swap RECIP_LOW RECIP_MID > /dev/null; then
    echo "FAIL mutant recip_swap of the unrolled copy: not caught"
    status=1
elif grep -q ': refuted in ' "$out/mutant_recip_swap/proof.log" && grep -q '^  replay .*, differ$' "$out/mutant_recip_swap/proof.log"; then
    grep ': refuted in \|^  replay ' "$out/mutant_recip_swap/proof.log" | sed 's/^ */    /'
    echo "PASS mutant recip_swap of the unrolled copy: caught"
else
    echo "FAIL mutant recip_swap of the unrolled copy: no refutation shown"
    status=1
fi

mkdir -p "$out/mutant_step_swap"
cp -r "$derived" "$out/mutant_step_swap/rtl"
sed -i -e "s/^\(    localparam logic \[3:0\] STEP_RECIP_MID *= \)4'd7;/\14'd8;/" \
    -e "t" -e "s/^\(    localparam logic \[3:0\] STEP_RECIP_HIGH *= \)4'd8;/\14'd7;/" "$out/mutant_step_swap/rtl/ft_estimator.sv"
if [ "$(diff "$derived/ft_estimator.sv" "$out/mutant_step_swap/rtl/ft_estimator.sv" | grep -c '^>')" -ne 2 ]; then
    echo "FAIL mutant step_swap: the edit does not apply"
    status=1
elif sequence mutant_step_swap "$out/mutant_step_swap/rtl" "$out/arithmetic/unrolled.v"; then
    echo "FAIL mutant step_swap of the patched RTL: not caught"
    status=1
elif grep -q '^  failed: ' "$out/mutant_step_swap/verdicts.txt"; then
    sed 's/^/  /' "$out/mutant_step_swap/verdicts.txt"
    echo "PASS mutant step_swap of the patched RTL: caught"
else
    echo "FAIL mutant step_swap of the patched RTL: no failing assertion shown"
    status=1
fi

exit $status
