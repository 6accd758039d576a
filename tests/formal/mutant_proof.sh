#!/bin/sh
# ============================================================================
# mutant_proof.sh : prove a lane_math mutant changes no output
# ============================================================================
# Usage: tests/formal/mutant_proof.sh NAME, from the project's root.
# Exit 0 only when the proof passes.

set -e
name=$1
work=build/formal/$name
rm -rf $work
mkdir -p $work/src

# Mutated copies, renamed so that both versions stand in one design
mutate() {
    sed -e "s/^module $1\b/module ${1}_mutant/" "$2" > $work/src/${1}_mutant.v
}

case $name in
    round_near_path)
        # exponent_pick[3] with '~near_path' inverted, in u_round
        mutate fp_add_round rtl/fp_add_round.v
        sed -i 's/assign exponent_pick\[3\] = ~near_path/assign exponent_pick[3] = near_path/' $work/src/fp_add_round_mutant.v
        mutate lane_math rtl/lane_math.v
        sed -i 's/fp_add_round u_round /fp_add_round_mutant u_round /' $work/src/lane_math_mutant.v
        ;;
    lzc_count_8)
        # count_8[8] stuck at 0 in u_align.u_leading_product_above
        mutate fp_lzc rtl/fp_lzc.v
        sed -i "s/assign count_8\[3\*i+2:3\*i\] = \(.*\);/assign count_8[3*i+2:3*i] = (i == 2 ? 3'b011 : 3'b111) \& (\1);/" $work/src/fp_lzc_mutant.v
        mutate fp_add_align rtl/fp_add_align.v
        sed -i 's/fp_lzc u_leading_product_above /fp_lzc_mutant u_leading_product_above /' $work/src/fp_add_align_mutant.v
        mutate lane_math rtl/lane_math.v
        sed -i 's/fp_add_align u_align /fp_add_align_mutant u_align /' $work/src/lane_math_mutant.v
        ;;
    round_underflow)
        # result_normal with '~underflow' stuck at 1, in u_round: must fail
        mutate fp_add_round rtl/fp_add_round.v
        sed -i 's/assign result_normal = ~special & ~overflow & ~underflow;/assign result_normal = ~special \& ~overflow;/' $work/src/fp_add_round_mutant.v
        mutate lane_math rtl/lane_math.v
        sed -i 's/fp_add_round u_round /fp_add_round_mutant u_round /' $work/src/lane_math_mutant.v
        ;;
    idle_rd)
        # lane_math reads in_rd only with in_valid, so a destination changed
        # while the gather's G4 is empty reaches no output
        mutate lane_math rtl/lane_math.v
        defines="-D IDLE_RD"
        ;;
    *)
        echo "unknown mutant $name" >&2
        exit 2
        ;;
esac

# Every copy but the one of idle_rd must differ from its original
for file in $work/src/*_mutant.v; do
    base=$(basename $file _mutant.v)
    [ $name = idle_rd ] && break
    sed "s/^module $base\b/module ${base}_mutant/" rtl/$base.v | cmp -s - $file && { echo "$name: $base unchanged" >&2; exit 2; }
done

sources="rtl/lane_math.v rtl/fp_unpack.v rtl/fp_csa.v rtl/fp_mul_partial.v rtl/fp_mul_final.v rtl/fp_lzc.v rtl/fp_add_align.v rtl/fp_add_round.v"
cat > $work/proof.sby <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read -formal $(for file in $sources; do printf '%s ' $(basename $file); done)
read -formal $(cd $work/src && ls *.v | tr '\n' ' ')
read -formal ${defines:-} lane_math_miter.sv
prep -top lane_math_miter
setundef -init -zero

[files]
$(for file in $sources; do echo $PWD/$file; done)
$(for file in $work/src/*.v; do echo $PWD/$file; done)
$PWD/tests/formal/lane_math_miter.sv
SBY
cd $work
timeout ${PROOF_SECONDS:-3600} sby -f proof.sby
