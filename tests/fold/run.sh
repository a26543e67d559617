#!/usr/bin/env bash
# the fold of leaf gate copies on small netlists: one that folds, and two whose copy differs
set -u
cd "$(dirname "$0")"
out=../../build/fold_test
mkdir -p "$out"
status=0

if python3 ../../checks/fold_leaf_gates.py good.v "$out/good_folded.v" --report "$out/good.txt" > "$out/good.log" 2>&1 \
    && grep -q 'u_word.bits\[1\].*' "$out/good_folded.v" && ! grep -q 'u_gate_1.u_cell' "$out/good_folded.v" \
    && [ "$(grep -c '\.CLK(\\u_word.gclk )' "$out/good_folded.v")" = 2 ]; then
    echo "fold good: passed"
else
    echo "fold good: FAILED"; cat "$out/good.log"; status=1
fi

for case in bad_enable bad_clock; do
    if python3 ../../checks/fold_leaf_gates.py $case.v "$out/$case.v" --report "$out/$case.txt" > "$out/$case.log" 2>&1; then
        echo "fold $case: FAILED, the copy was folded"; status=1
    elif grep -q '^FAIL' "$out/$case.txt"; then
        echo "fold $case: passed, refused"
    else
        echo "fold $case: FAILED, no reason given"; cat "$out/$case.log"; status=1
    fi
done
exit $status
