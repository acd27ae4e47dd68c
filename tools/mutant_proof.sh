#!/bin/sh
# Usage: tools/mutant_proof.sh NAME UNIT equal|different WORK
set -u
name=$1
unit=$2
expect=$3
work=$4/$name

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files="rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv rtl/dfe_sram_512x64.sv rtl/$unit.sv"
root=$(pwd)

fail() {
    echo "MUTANT PROOF FAIL $name: $*" >&2
    exit 1
}

# COPY AND PATCH
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cp -r rtl "$work/mutant/rtl"
patch -s -d "$work/mutant" -p1 < "tests/cases/mutant_$name.patch" || fail "the patch does not apply"
cmp -s "rtl/$unit.sv" "$work/mutant/rtl/$unit.sv" && fail "the patch leaves $unit unchanged"
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/cells.lib"
cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram.lib"

# REFERENCES
gatesyn ref --top "$unit" --lib "$work/in/cells.lib" --lib "$work/in/sram.lib" \
    -o "$work/in/original.v" $files > "$work/ref_original.log" 2>&1 || fail "reference of the RTL, see ref_original.log"
(cd "$work/mutant" && gatesyn ref --top "$unit" --lib ../in/cells.lib --lib ../in/sram.lib \
    -o ../in/mutant.v $files) > "$work/ref_mutant.log" 2>&1 || fail "reference of the mutant, see ref_mutant.log"

# MUTANT NETLIST
(cd "$work/mutant" && gatesyn --top "$unit" --lib ../in/cells.lib --lib ../in/sram.lib \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --threads 4 --same-polarity \
    --stages ../in/stages -o ../in/net.v $files) > "$work/synth.log" 2>&1 || fail "synthesis, see synth.log"

# PROOFS
# The checker refuses a path through a link, so it runs in the real folder.
cd "$(readlink -f "$work")" || fail "no folder $work"
for golden in mutant original; do
    sed -e "s/@GOLDEN@/$golden/g" -e "s/@UNIT@/$unit/g" "$root/tools/mutant_proof.yaml" > "job_$golden.yaml"
    eqcheck --config "job_$golden.yaml" > "eqcheck_$golden.log" 2>&1
    echo $? > "eqcheck_$golden.rc"
    grep 'Verdict' "eqcheck_$golden.log" | sed "s/^.*Verdict/$name against the $golden RTL: Verdict/" | cut -c1-160
done

mutant_rc=$(cat eqcheck_mutant.rc)
original_rc=$(cat eqcheck_original.rc)
[ "$mutant_rc" = 0 ] || fail "the netlist is not proved equal to the mutated RTL (exit $mutant_rc)"
case "$expect:$original_rc" in
    equal:0)
        echo "MUTANT PROOF PASS $name: the mutant is equivalent to the RTL at the ports of $unit" ;;
    different:1)
        echo "MUTANT PROOF PASS $name: the mutant differs from the RTL at the ports of $unit, as it must" ;;
    *)
        fail "expected $expect, the check against the RTL ended with exit $original_rc" ;;
esac
