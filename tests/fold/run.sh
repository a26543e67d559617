#!/usr/bin/env bash
# the fold of leaf gate copies on small netlists: two that fold, and four that must be refused for the reason given
set -u
cd "$(dirname "$0")"
out=../../build/fold_test
mkdir -p "$out"
status=0

fold() {
    rm -f "$out/$1_folded.v" "$out/$1.txt"
    python3 ../../checks/fold_leaf_gates.py $1.v "$out/$1_folded.v" --report "$out/$1.txt" > "$out/$1.log" 2>&1
}

clocked_by() {
    grep -A2 "bits\[$1\]" "$out/$2_folded.v" | grep -q "\.CLK($3 )"
}

if fold good && ! grep -q 'u_gate_1.u_cell' "$out/good_folded.v" \
    && clocked_by 0 good '\\u_word.gclk' && clocked_by 1 good '\\u_word.gclk'; then
    echo "fold good: passed"
else
    echo "fold good: FAILED"; cat "$out/good.log"; status=1
fi

# u_gate_1 carries the enable of u_gate_word1, so its flop moves there and not onto u_gate
if fold good_two_gates && [ "$(grep -c sdlclkp "$out/good_two_gates_folded.v")" = 2 ] \
    && clocked_by 0 good_two_gates '\\u_entry.gclk\[0\]' && clocked_by 1 good_two_gates '\\u_entry.gclk\[0\]' \
    && clocked_by 2 good_two_gates '\\u_entry.gclk\[1\]' && clocked_by 3 good_two_gates '\\u_entry.gclk\[1\]'; then
    echo "fold good_two_gates: passed"
else
    echo "fold good_two_gates: FAILED"; cat "$out/good_two_gates.log"; status=1
fi

for entry in "bad_enable:GATE reaches" "bad_clock:CLK reaches" "bad_unmatched:match none of u_gate, u_gate_word1" \
    "bad_ambiguous:u_gate_marks.u_cell: same CLK, GATE and SCE"; do
    case=${entry%%:*}
    reason=${entry#*:}
    if fold $case; then
        echo "fold $case: FAILED, the copy was folded"; status=1
    elif grep -q "^FAIL.*$reason" "$out/$case.txt" 2>/dev/null; then
        echo "fold $case: passed, refused"
        sed -n 's/^FAIL\t/    /p' "$out/$case.txt"
    else
        echo "fold $case: FAILED, not refused for its reason ($reason)"; cat "$out/$case.log"; status=1
    fi
done
exit $status
