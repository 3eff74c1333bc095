#!/bin/sh
# sh scripts/survivor_proofs.sh [WORK], from the project's root (WORK defaults to build/survivor_proofs)
set -e
work=${1:-build/survivor_proofs}
rm -rf "$work"
mkdir -p "$work"
cp rtl/engine_node.v rtl/secded_dec_node.v rtl/secded_enc_node.v rtl/key_compact.v "$work"
cp scripts/survivor_node_miter.sv "$work/node_miter.sv"
cp scripts/survivor_compact_miter.sv "$work/compact_miter.sv"
cd "$work"

# mutant copies
# The node mutant holds bit 4 of cut 0's select low. The compaction mutant
# inverts one unrolled compare, the one of pos3 against position 73.
sed -e 's/^module engine_node (/module engine_node_mutant (/' \
    -e "s/key\[node\[6:0\]\]/key[{node[6:5], 1'b0, node[3:0]}]/" engine_node.v > engine_node_mutant.v
sed -e 's/^module key_compact (/module key_compact_mutant (/' \
    -e 's/|| (pos3 == index\[6:0\]) ||/|| ((pos3 == index[6:0]) ^ (index == 73)) ||/' key_compact.v > key_compact_mutant.v
grep -q "1'b0, node\[3:0\]" engine_node_mutant.v
grep -q "index == 73" key_compact_mutant.v

cat > node.sby <<'SBY'
[tasks]
defined_one_flip
defined_two_flips
defined_two_flips_change
free_word

[options]
defined_one_flip: mode prove
defined_two_flips: mode prove
defined_two_flips_change: mode cover
free_word: mode prove
depth 1

[engines]
smtbmc yices

[script]
defined_one_flip: read -formal -DNODE_FORMAT -DONE_FLIP node_miter.sv
defined_two_flips: read -formal -DNODE_FORMAT -DTWO_FLIPS node_miter.sv
defined_two_flips_change: read -formal -DNODE_FORMAT -DTWO_FLIPS -DSHOW_CHANGE node_miter.sv
free_word: read -formal node_miter.sv
read -formal engine_node.v engine_node_mutant.v secded_dec_node.v secded_enc_node.v
prep -top node_miter

[files]
node_miter.sv
engine_node.v
engine_node_mutant.v
secded_dec_node.v
secded_enc_node.v
SBY

cat > compact.sby <<'SBY'
[tasks]
node_cuts
node_cuts_root_rules
free_positions

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
node_cuts: read -formal -DNODE_CUTS compact_miter.sv
node_cuts_root_rules: read -formal -DNODE_CUTS -DROOT_RULES compact_miter.sv
free_positions: read -formal compact_miter.sv
read -formal key_compact.v key_compact_mutant.v
prep -top compact_miter

[files]
compact_miter.sv
key_compact.v
key_compact_mutant.v
SBY

# The free cases must fail: they show the inputs that make each mutant visible.
TMPDIR=/tmp sby -j 2 -f node.sby > node.log 2>&1 || true
TMPDIR=/tmp sby -j 2 -f compact.sby > compact.log 2>&1 || true
failed=0
for task in node_defined_one_flip node_defined_two_flips node_defined_two_flips_change compact_node_cuts compact_node_cuts_root_rules; do
    if grep -q "DONE (PASS" $task/logfile.txt; then echo "pass: $task"; else echo "FAIL: $task"; failed=1; fi
done
for task in node_free_word compact_free_positions; do
    if grep -q "DONE (FAIL" $task/logfile.txt; then echo "pass: $task fails as expected"; else echo "FAIL: $task was not refuted"; failed=1; fi
done
exit $failed
