#!/bin/bash
# Equivalence check on a mutated generator: it must fail with a counterexample from the BMC.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/equivalence_bad}
mkdir -p "$build"

# merge_done stuck at 1 in the group hold, which the bench does not catch
mutant=$build/planar_generator_mutant.sv
sed "/assign group_held_next =/s/!merge_done/!1'b1/" rtl/planar_generator.sv > "$mutant"
changed=$(diff rtl/planar_generator.sv "$mutant" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "FAIL generator equivalence bad case: the mutation changed $changed lines"
    exit 1
fi

# exit status 1 is a property failure, 2 a check that could not run
status=0
python3 tests/equivalence/check.py "$build/check" --new "$mutant" | tee "$build/check.log" || status=$?
if [ "$status" != 1 ]; then
    echo "FAIL generator equivalence bad case: exit status $status, expected 1"
    exit 1
fi
if ! grep -q "^bmc: line_read_enable differs in frame" "$build/check.log" ||
   ! grep -q "^proof: networks are not equivalent" "$build/check.log"; then
    echo "FAIL generator equivalence bad case: not the expected counterexample"
    exit 1
fi
echo "PASS generator equivalence bad case: the mutant fails the BMC and the proof"
