#!/bin/sh
set -u

# table.sh DERIVED_RTL OUT REFERENCE CHECK: REFERENCE writes the reference netlist (@TOP@,
# @OUT@, @IN@) and CHECK runs the equivalence job in a folder (@DIR@), ending 0 when the two
# are equivalent and 1 when they are not.
derived=$1
out=$2
reference=$3
check=$4
proofs=$(cd "$(dirname "$0")" && pwd)

rm -rf "$out"
mkdir -p "$out"
status=0

# VERSIONS
# The grade's copy with the patches before 12 applied, and the same with patch 12, which the
# derivative's copy must match in the two files that the patch changes.
copy() {
    mkdir -p "$out/$1"
    cp -r rtl "$out/$1/"
    sed -i 's/^\(    parameter int LANES = \)2$/\14/' "$out/$1/rtl/fringe_tracker.sv"
    for patch in $2; do
        patch -p1 -s -F 0 --no-backup-if-mismatch -d "$out/$1" < "$patch" || { echo "FAIL $patch does not apply"; exit 1; }
    done
}
earlier=$(for patch in l4a/rtl/*.patch; do name=$(basename "$patch"); [ "${name%%_*}" -lt 12 ] && echo "$patch"; done)
copy before "$earlier"
copy after "$earlier l4a/rtl/12_table_registers.patch"
for file in ft_lane.sv fringe_tracker.sv; do
    if ! cmp -s "$out/after/rtl/$file" "$derived/$file"; then
        echo "FAIL table path: the derivative's $file is not the grade's with the patches up to 12"
        status=1
    fi
done

mkdir -p "$out/mutant/rtl"
cp -r "$out/after/rtl/." "$out/mutant/rtl/"
sed -i 's/^        if (tbl_phasor_req)$/        if (tbl_write)/' "$out/mutant/rtl/fringe_tracker.sv"
if [ "$(diff "$out/after/rtl/fringe_tracker.sv" "$out/mutant/rtl/fringe_tracker.sv" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL mutant write_condition: the edit does not apply"
    status=1
fi

# TABLE PATHS
for version in before after mutant; do
    PROOF_WORK=$out/$version TABLE_RTL=$out/$version/rtl \
        yosys -q -l "$out/$version/yosys.log" -c "$proofs/table.tcl" > /dev/null 2>&1 || {
        echo "FAIL table path: the $version version does not build, see $out/$version/yosys.log"
        exit 1
    }
done

# prove NAME VERSION: the version's table path as a netlist of gates against the reference
# of the copy before patch 12.
prove() {
    mkdir -p "$out/$1/in"
    sh -c "$(echo "$reference" | sed -e "s#@TOP@#table_path#g" -e "s#@OUT@#$out/$1/in/before.v#g" \
        -e "s#@IN@#$out/before/table_path.v#g")" > "$out/$1/reference.log" 2>&1 || {
        echo "    the reference does not build, see $out/$1/reference.log"
        return 3
    }
    yosys -q -p "read_rtlil $out/$2/table_path.il; hierarchy -top table_path; techmap; opt_clean; \
        write_verilog -noattr -noexpr $out/$1/in/after.v" > "$out/$1/gates.log" 2>&1 || return 3
    started=$(date +%s)
    sh -c "$(echo "$check" | sed "s#@DIR@#$out/$1#g")"
    result=$?
    echo "    exit $result in $(( $(date +%s) - started )) s"
    return $result
}

prove check after > "$out/check.txt"
result=$?
if [ $result -eq 0 ]; then
    echo "PASS table path (12_table_registers): macro pins and response equal to the copy before the patch"
else
    echo "FAIL table path (12_table_registers): not proven (exit $result), see $out/check"
    status=1
fi
cat "$out/check.txt"

prove mutant_check mutant > "$out/mutant.txt"
result=$?
cat "$out/mutant.txt"
if [ $result -eq 1 ]; then
    echo "PASS mutant write_condition (write data loaded on tbl_write): caught"
else
    echo "FAIL mutant write_condition (write data loaded on tbl_write): not refuted (exit $result)"
    status=1
fi

exit $status
