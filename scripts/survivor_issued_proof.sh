#!/bin/sh
# sh scripts/survivor_issued_proof.sh [WORK], from the project's root (WORK defaults to build/survivor_issued)
# The update engine's issued flag is read only through eval, which the idle
# state ignores. PDR proves on the window generator and the update engine,
# with every other input free, that a job that is not idle always has its
# operation ready when the window issues. The opposite assertion must fail,
# which shows that the case is reached. The clock gates are modelled as
# latched enables, with the clock a free input.
set -e
work=${1:-build/survivor_issued}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work"
cp rtl/key_compact.v rtl/secded_enc_node.v rtl/secded_enc_entry.v rtl/top_window.v "$work"
cp scripts/survivor_issued_wrapper.sv "$work/wrapper.sv"
cd "$work"

cat > clock_gate.v <<'VERILOG'
module clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gated_clk);
    reg latched;
    always @* if (!clk) latched = enable | test_enable;
    assign gated_clk = clk & latched;
endmodule
VERILOG

for case in invariant negated; do
    test $case = invariant && condition="op_ready" || condition="!op_ready"
    awk -v condition="$condition" '
        /^endmodule/ {
            print "    always @(posedge clk) begin"
            print "        if (rst_n && slot_issue && state != ST_IDLE) assert (" condition ");"
            print "    end"
        }
        { print }' "$root/rtl/top_update_engine.v" > top_update_engine.v
    yosys -q -p "read -formal key_compact.v secded_enc_node.v secded_enc_entry.v clock_gate.v top_window.v top_update_engine.v wrapper.sv;
        prep -flatten -top wrapper; delete */t:\$print; clk2fflogic; setundef -undriven -anyseq; opt_clean;
        formalff -assume; setattr -unset keep; delete -output; opt -full; techmap; opt -fast;
        memory_map -formal; simplemap; dffunmap; setundef -zero; aigmap; opt_clean;
        write_aiger -I -B -zinit -no-startoffset $case.aig" > ${case}_yosys.log 2>&1
    timeout 900 yosys-abc -c "read_aiger $case.aig; fold; pdr" > $case.log 2>&1 || true
done

grep -q "Property proved" invariant.log || { echo "FAIL: the invariant was not proved"; tail -n 3 invariant.log; exit 1; }
grep -q "was asserted in frame" negated.log || { echo "FAIL: the opposite assertion did not fail"; tail -n 3 negated.log; exit 1; }
echo "pass: invariant proved ($(grep -o 'Property proved.  Time = *[0-9.]* sec' invariant.log)); the case is reached ($(grep -o 'asserted in frame [0-9]*' negated.log))"
