#!/bin/sh
set -u

derived=$1
out=$2
proofs=$(cd "$(dirname "$0")" && pwd)
timeout=${PROOF_TIMEOUT:-600}

rm -rf "$out"
mkdir -p "$out"
status=0
{ yosys -V; z3 --version; } > "$out/versions.txt"

# RELEASED COPY
# The grade's copy before any patch, made as l4a/l4a.mk makes it.
cp -r rtl "$out/released"
sed -i 's/^\(    parameter int LANES = \)2$/\14/' "$out/released/fringe_tracker.sv"
grep -q '^    parameter int LANES = 4$' "$out/released/fringe_tracker.sv" || { echo "FAIL no LANES default in the released copy"; exit 1; }

# MUTANTS
mutate() {
    name=$1
    expression=$2
    mkdir -p "$out/$name"
    cp -r "$derived/." "$out/$name/"
    sed -i "$expression" "$out/$name/ft_lane.sv"
    if cmp -s "$derived/ft_lane.sv" "$out/$name/ft_lane.sv"; then
        echo "FAIL mutant $name: the edit does not apply"
        status=1
    fi
}
mutate product_k3_28 's/^\(    logic signed \)\[28:0\]\(    product_k3;\)/\1[27:0]\2/'
mutate y_q_difference "s/^\\(        y_q *<= 29'(product_k1)\\) + /\\1 - /"
mutate high_low_sum_18 's/^\(    logic signed \)\[18:0\]\(    high_low_sum;\)/\1[17:0]\2/'

# UNCHANGED CONTROL
# The proofs cut the lane at the registered inputs and take the stages from their clock
# names, so the clock gates, the valid pipeline and the cut signals must read the same.
control() {
    sed -n -e '/PIPELINE VALID/,/BROADCAST AND PHASOR/p' \
        -e '/ft_clock_gate u_/,/);/p' \
        -e '/assign \(phasor_selected\|top_i\|top_q\) /p' "$1"
}
control "$out/released/ft_lane.sv" > "$out/control_released.txt"
control "$derived/ft_lane.sv" > "$out/control_derived.txt"
if [ -s "$out/control_released.txt" ] && cmp -s "$out/control_released.txt" "$out/control_derived.txt"; then
    echo "PASS lane control: clock gates, valid pipeline and cut signals unchanged"
else
    echo "FAIL lane control: clock gates, valid pipeline or cut signals differ"
    status=1
fi

# PROOFS
# prove NAME DERIVED_RTL INPUTS OUTPUTS LABEL
prove() {
    work="$out/$1"
    mkdir -p "$work"
    started=$(date +%s)
    PROOF_DIR=$proofs PROOF_WORK=$work RELEASED_RTL=$out/released DERIVED_RTL=$2 \
        CONE_INPUTS=$3 CONE_OUTPUTS=$4 \
        yosys -q -l "$work/yosys.log" -c "$proofs/cone.tcl" > /dev/null 2>&1 || {
        echo "FAIL $5: the cone does not build, see $work/yosys.log"
        return 1
    }
    python3 "$proofs/arithmetic.py" --cone "$work/cone.json" --registered "$work/registered.json" \
        --outputs $4 --work "$work/smt" --name "$5" --timeout "$timeout" > "$work/proof.log" 2>&1
    result=$?
    sed -n 's/^\(PASS\|FAIL\) .*/&/p' "$work/proof.log" | sed "s/\$/ ($(( $(date +%s) - started )) s)/"
    grep -q '^\(PASS\|FAIL\) ' "$work/proof.log" || { tail -n 5 "$work/proof.log"; echo "FAIL $5: no verdict"; }
    return $result
}

# A mutant passes only when the solver refutes an obligation and the evaluator shows its outputs
# differ there, not on a tool error.
mutant() {
    prove "$@" > "$out/$1.verdict"
    result=$?
    sed 's/^/    /' "$out/$1.verdict"
    if [ $result -ne 0 ] && grep -q ': refuted in ' "$out/$1/proof.log" && grep -q '^  replay .*, differ$' "$out/$1/proof.log"; then
        grep -A1 ': refuted in ' "$out/$1/proof.log" | sed 's/^ */    /'
        grep '^  replay ' "$out/$1/proof.log" | sed 's/^ */    /'
        echo "PASS mutant $1: caught"
    else
        echo "FAIL mutant $1: not caught"
        status=1
    fi
}

prove product "$derived" "slot_x_i slot_x_q phasor_selected" "y_i y_q" "lane product (10_lane_product)" || status=1
mutant mutant_product_k3_28 "$out/product_k3_28" "slot_x_i slot_x_q phasor_selected" "y_i y_q" "lane product, product_k3 at 28 bits"
mutant mutant_y_q_difference "$out/y_q_difference" "slot_x_i slot_x_q phasor_selected" "y_i y_q" "lane product, y_q as k1 - k2"

prove power "$derived" "top_i top_q" "power" "lane power (11_lane_power)" || status=1
mutant mutant_high_low_sum_18 "$out/high_low_sum_18" "top_i top_q" "power" "lane power, high_low_sum at 18 bits"

exit $status
