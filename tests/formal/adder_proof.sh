#!/bin/sh
# ============================================================================
# adder_proof.sh : prove an adder mutant changes no lane_math input
# ============================================================================
# Usage: tests/formal/adder_proof.sh NAME, from the project's root.
# Exit 0 only when the proof passes.

set -e
name=$1
work=build/formal/adder_$name
rm -rf $work
mkdir -p $work/src

# Copies renamed, so that both versions stand in one design
sed -e 's/^module fp_add_align\b/module fp_add_align_mutant/' rtl/fp_add_align.v > $work/src/fp_add_align_mutant.v
sed -e 's/^module fp_add_round\b/module fp_add_round_mutant/' rtl/fp_add_round.v > $work/src/fp_add_round_mutant.v
sed -e 's/^module fp_lzc\b/module fp_lzc_mutant/' rtl/fp_lzc.v > $work/src/fp_lzc_mutant.v

case $name in
    round_near_path)
        sed -i 's/assign exponent_pick\[3\] = ~near_path/assign exponent_pick[3] = near_path/' $work/src/fp_add_round_mutant.v
        changed=fp_add_round
        ;;
    lzc_count_8)
        sed -i "s/assign count_8\[3\*i+2:3\*i\] = \(.*\);/assign count_8[3*i+2:3*i] = (i == 2 ? 3'b011 : 3'b111) \& (\1);/" $work/src/fp_lzc_mutant.v
        sed -i 's/fp_lzc u_leading_product_above /fp_lzc_mutant u_leading_product_above /' $work/src/fp_add_align_mutant.v
        changed=fp_lzc
        ;;
    round_underflow)
        # a mutant that the bench catches: the proof must fail
        sed -i 's/assign result_normal = ~special & ~overflow & ~underflow;/assign result_normal = ~special \& ~overflow;/' $work/src/fp_add_round_mutant.v
        changed=fp_add_round
        ;;
    *)
        echo "unknown mutant $name" >&2
        exit 2
        ;;
esac

sed "s/^module ${changed}\b/module ${changed}_mutant/" rtl/$changed.v | cmp -s - $work/src/${changed}_mutant.v \
    && { echo "$name: no change in $changed" >&2; exit 2; }

cat > $work/proof.sby <<SBY
[options]
mode bmc
depth 1

[engines]
smtbmc yices

[script]
read -formal fp_lzc.v fp_add_align.v fp_add_round.v fp_lzc_mutant.v fp_add_align_mutant.v fp_add_round_mutant.v
read -formal adder_miter.sv
prep -top adder_miter

[files]
$PWD/rtl/fp_lzc.v
$PWD/rtl/fp_add_align.v
$PWD/rtl/fp_add_round.v
$PWD/$work/src/fp_lzc_mutant.v
$PWD/$work/src/fp_add_align_mutant.v
$PWD/$work/src/fp_add_round_mutant.v
$PWD/tests/formal/adder_miter.sv
SBY
cd $work
timeout ${PROOF_SECONDS:-1800} sby -f proof.sby
