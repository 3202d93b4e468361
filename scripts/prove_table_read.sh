#!/usr/bin/env bash
# Induction proof of the two-cycle exception on the phase-table read (functional
# constraints, "phase-table reads over the register interface"): the property of
# tb/table_read_check.sv, bound into rtl/core_registers.sv, is proven with
# Yosys's SAT-based temporal induction, reset flip-flops made synchronous.
# The same proof runs on a copy of core_registers in which IDLE goes straight to
# TABLE_READ (the read data taken one cycle after the address), and must fail
# there; the script fails if the proof does not succeed on the RTL, or if it
# succeeds on the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/prove_table_read}
mkdir -p "$work"
command -v yosys > /dev/null || { echo "prove_table_read: yosys not found" >&2; exit 1; }

prove() {
    local rtl=$1 log=$2
    yosys -l "$log" -q -p "read_slang --top core_registers $rtl tb/table_read_check.sv; prep -top core_registers; flatten; async2sync; sat -tempinduct -prove-asserts -maxsteps 8 -set-init-zero" > /dev/null 2>&1 || true
}

prove rtl/core_registers.sv "$work/rtl.log"
if ! grep -q "Induction step proven: SUCCESS!" "$work/rtl.log" || grep -q "ERROR" "$work/rtl.log"; then
    echo "prove_table_read: FAIL, the property is not proven on rtl/core_registers.sv (see $work/rtl.log)"
    exit 1
fi
echo "prove_table_read: property proven by induction on rtl/core_registers.sv"

# the bad input: IDLE enters TABLE_READ directly
sed 's/phase <= TABLE;/phase <= TABLE_READ;/' rtl/core_registers.sv > "$work/core_registers_bad.sv"
if cmp -s rtl/core_registers.sv "$work/core_registers_bad.sv"; then
    echo "prove_table_read: FAIL, the bad copy could not be made (no 'phase <= TABLE;' in rtl/core_registers.sv)"
    exit 1
fi
prove "$work/core_registers_bad.sv" "$work/bad.log"
if grep -q "Induction step proven: SUCCESS!" "$work/bad.log"; then
    echo "prove_table_read: FAIL, the proof also succeeds on the bad copy (see $work/bad.log)"
    exit 1
fi
if ! grep -q "model found for base case: FAIL" "$work/bad.log"; then
    echo "prove_table_read: FAIL, no counterexample reported on the bad copy (see $work/bad.log)"
    exit 1
fi
echo "prove_table_read: the bad copy (IDLE straight to TABLE_READ) fails the proof as it must"
