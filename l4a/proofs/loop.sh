#!/bin/sh
set -u

derived=$1
out=$2
proofs=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
status=0

cp -r rtl "$out/released"

# prove NAME DERIVED_RTL EXPECT
prove() {
    mkdir -p "$out/$1"
    started=$(date +%s)
    PROOF_WORK=$out/$1 RELEASED_RTL=$out/released DERIVED_RTL=$2 \
        timeout 600 yosys -q -l "$out/$1/yosys.log" -c "$proofs/loop.tcl" > "$out/$1/stdout.txt" 2>&1
    result=$?
    seconds=$(( $(date +%s) - started ))
    summary=$(grep -E 'are proven and [0-9]+ are unproven' "$out/$1/yosys.log" | tail -n 1 | sed 's/^ *//')
    if [ "$3" = proven ]; then
        if [ $result -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/$1/yosys.log"; then
            echo "PASS loop projection (30_loop_projection): $summary ($seconds s)"
        else
            echo "FAIL loop projection (30_loop_projection): exit $result, ${summary:-no result} ($seconds s)"
            status=1
        fi
    else
        if [ $result -ne 0 ] && echo "$summary" | grep -q 'are proven and [1-9]'; then
            echo "PASS mutant $1: caught, $summary"
        else
            echo "FAIL mutant $1: not caught, exit $result, ${summary:-no result}"
            status=1
        fi
    fi
}

# mutate NAME EXPRESSION
mutate() {
    mkdir -p "$out/$1"
    cp -r "$derived" "$out/$1/rtl"
    sed -i "$2" "$out/$1/rtl/ft_loop.sv"
    if cmp -s "$derived/ft_loop.sv" "$out/$1/rtl/ft_loop.sv"; then
        echo "FAIL mutant $1: the edit does not apply"
        status=1
    fi
}

prove derived "$derived" proven
mutate mutant_default_select 's/default: projection_selected = projection\[5\];/default: projection_selected = projection[4];/'
prove mutant_default_select "$out/mutant_default_select/rtl" caught
mutate mutant_no_restart "s/((held_baseline == 4'd0) ? 44'd0 : projection_selected)/projection_selected/"
prove mutant_no_restart "$out/mutant_no_restart/rtl" caught
exit $status
