#!/bin/bash
# Bank mutants and the unit tests that kill them

set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/bank
WORK=${1:-$ROOT/build/bank/mutant_kills}
SEEDS=${SEEDS:-"1 2 3"}
RTL=$ROOT/rtl/wae_bank.v
count=$(echo $SEEDS | wc -w)

# Lines that the mutants change
GENERATE='group_generate[i] = group_generate[2 * i + 1] | (group_propagate[2 * i + 1] & group_generate[2 * i]);'
PROPAGATE='group_propagate[i] = group_propagate[2 * i + 1] & group_propagate[2 * i];'
RESULT='wire beats_result = key_greater(compare_key, result_data[53:35]);'
RESULT_OWN='wire beats_result = key_greater_result(compare_key, result_data[53:35]);'
WORD_SET="bits <= bits | (16'd1 << write_index[3:0]);"
SLOT_VALID="valid <= ~clear;"
SLOT_ENABLE='wire slot_enable = clear | set | ~rst_n;'
HISTORY_HIT='wire history_hit = history_slot[24] & (history_slot[23:19] == issue_index[8:4]);'
SLOT_CLEAR='wire       clear = sweep_active | line_start;'
HIT_RESULT='wire hit_result = result_valid & (result_data[63:55] == compare_index);'
HIT_BUFFER='wire hit_buffer = buffer_valid & (buffer_data[63:55] == compare_index);'
HIT_LAST='wire hit_last = last_valid & (last_index == compare_index);'
KNOWN_KEY='wire [18:0] known_key = same_write ? write_key : history_slot[18:0];'
ISSUE_KNOWN='wire issue_known = same_write | history_hit;'
BEATS_KNOWN='wire beats_known = key_greater(compare_key, compare_key_known);'
WRONG_WRITE='walk order does not make|walk order gives|walk-order writes never made'

rm -rf "$WORK"
mkdir -p "$WORK"

for line in "$GENERATE" "$PROPAGATE" "$RESULT" "$WORD_SET" "$SLOT_VALID" "$SLOT_ENABLE" "$HISTORY_HIT" "$SLOT_CLEAR" "$HIT_RESULT" \
        "$HIT_BUFFER" "$HIT_LAST" "$KNOWN_KEY" "$ISSUE_KNOWN" "$BEATS_KNOWN"; do
    if [ "$(grep -cF "$line" "$RTL")" -ne 1 ]; then
        echo "mutant_kills: FAIL, '$line' is not in $RTL exactly once"
        exit 1
    fi
done

# Replace text given exactly, with no pattern characters
replace() {
    awk -v old="$1" -v new="$2" '{
        at = index($0, old)
        if (at) $0 = substr($0, 1, at - 1) new substr($0, at + length(old))
        print
    }'
}

# Strip the diff marker and the indent
changed_lines() {
    grep "^$1" | sed 's/^[<>] *//' || true
}

# Copy the bank with one line changed
line_copy() {
    local name=$1 old=$2 new=$3
    mkdir -p "$WORK/$name/rtl"
    replace "$old" "$new" < "$RTL" > "$WORK/$name/rtl/wae_bank.v"
    diff "$RTL" "$WORK/$name/rtl/wae_bank.v" > "$WORK/$name/rtl.diff" || true
    if [ "$(changed_lines '<' < "$WORK/$name/rtl.diff")" != "$old" ] \
            || [ "$(changed_lines '>' < "$WORK/$name/rtl.diff")" != "$new" ]; then
        echo "mutant_kills: FAIL, $name: the copy differs from the RTL elsewhere than the changed line"
        cat "$WORK/$name/rtl.diff"
        exit 1
    fi
    echo "mutant_kills: $name differs in one line: $new"
}

# Copy the bank with one node of the result compare changed. The node's
# function is shared by four compares and the mutant is in beats_result
# alone, so the copy gives beats_result its own copy of key_greater, named
# key_greater_result, and changes that node there and nothing else.
compare_copy() {
    local name=$1 old=$2 new=$3
    local function_lines
    mkdir -p "$WORK/$name/rtl"
    awk -v old="$old" -v new="$new" '
        /^    function key_greater;/ { copying = 1 }
        copying { body = body $0 "\n" }
        { print }
        copying && /^    endfunction/ {
            copying = 0
            gsub(/key_greater/, "key_greater_result", body)
            at = index(body, old)
            if (at) body = substr(body, 1, at - 1) new substr(body, at + length(old))
            printf "\n%s", body
        }
    ' "$RTL" | replace "$RESULT" "$RESULT_OWN" > "$WORK/$name/rtl/wae_bank.v"

    # the copied function against the shared one, renamed
    sed -n '/^    function key_greater;/,/^    endfunction/p' "$RTL" | sed 's/key_greater/key_greater_result/' \
        > "$WORK/$name/function.v"
    sed -n '/^    function key_greater_result;/,/^    endfunction/p' "$WORK/$name/rtl/wae_bank.v" \
        > "$WORK/$name/function_copy.v"
    diff "$WORK/$name/function.v" "$WORK/$name/function_copy.v" > "$WORK/$name/function.diff" || true
    if [ "$(changed_lines '<' < "$WORK/$name/function.diff")" != "$old" ] \
            || [ "$(changed_lines '>' < "$WORK/$name/function.diff")" != "$new" ]; then
        echo "mutant_kills: FAIL, $name: the copied function differs from key_greater elsewhere than the node"
        cat "$WORK/$name/function.diff"
        exit 1
    fi

    # the rest: the copied function, a blank line and beats_result's call
    function_lines=$(wc -l < "$WORK/$name/function.v")
    diff "$RTL" "$WORK/$name/rtl/wae_bank.v" > "$WORK/$name/rtl.diff" || true
    if [ "$(changed_lines '<' < "$WORK/$name/rtl.diff")" != "$RESULT" ] \
            || [ "$(changed_lines '>' < "$WORK/$name/rtl.diff" | wc -l)" -ne $((function_lines + 2)) ] \
            || [ "$(grep -cF "$RESULT_OWN" "$WORK/$name/rtl/wae_bank.v")" -ne 1 ] \
            || [ "$(grep -c "key_greater_result(" "$WORK/$name/rtl/wae_bank.v")" -ne 1 ]; then
        echo "mutant_kills: FAIL, $name: the copy differs from the RTL elsewhere than beats_result's function"
        cat "$WORK/$name/rtl.diff"
        exit 1
    fi
    echo "mutant_kills: $name differs in beats_result's own function: $new"
}

# Run a test on a copy, where every seed must fail with the given message
expect_kill() {
    local name=$1 test=$2 message=$3
    local status=0 seed log line
    echo "mutant_kills: $test on $name, seeds $SEEDS"
    TESTS=$test SEEDS=$SEEDS BANK_WORK="$WORK/$name/run" BANK_RTL="$WORK/$name/rtl/wae_bank.v" \
        bash "$HERE/run.sh" 2>&1 | tee "$WORK/$name/run.log" | sed 's/^/    /' || status=$?
    if [ ! -s "$WORK/$name/run/obj/sim" ]; then
        echo "mutant_kills: FAIL, $name was not built"
        exit 1
    fi
    if [ "$status" -eq 0 ] || ! grep -q "^0 passed, $count failed$" "$WORK/$name/run.log"; then
        echo "mutant_kills: FAIL, $test passes on $name for some seed (exit $status)"
        exit 1
    fi
    for seed in $SEEDS; do
        log=$WORK/$name/run/$test.$seed.log
        if [ ! -f "$log" ] || grep -q "cycle limit" "$log"; then
            echo "mutant_kills: FAIL, seed $seed did not run to its end on $name"
            exit 1
        fi
        line=$(grep -m1 -E "$message" "$log" || true)
        if [ -z "$line" ]; then
            echo "mutant_kills: FAIL, seed $seed failed on $name without '$message'"
            tail -5 "$log"
            exit 1
        fi
        echo "mutant_kills: $name seed $seed:$line"
    done
}

# Make the copies
echo "mutant_kills: copying $RTL fifteen times, one mutant each"
line_copy word_23_flag "$WORD_SET" \
    "bits <= bits | (16'd1 << write_index[3:0]) | (group == 1 ? 16'h0080 : 16'h0000);"
compare_copy result_propagate_15_8 "$PROPAGATE" \
    "group_propagate[i] = (width == 4 && i == 1) ? 1'b0 : group_propagate[2 * i + 1] & group_propagate[2 * i];"
compare_copy result_generate_3_2 "$GENERATE" \
    "group_generate[i] = (width == 16 && i == 1) ? 1'b0 : group_generate[2 * i + 1] | (group_propagate[2 * i + 1] & group_generate[2 * i]);"
compare_copy result_carry_7_4 "$GENERATE" \
    "group_generate[i] = group_generate[2 * i + 1] | ((width == 4 && i == 0) ? 1'b0 : group_propagate[2 * i + 1] & group_generate[2 * i]);"

# Copy the bank with the write history broken
line_copy history_off "$SLOT_VALID" "valid <= 1'b0;"
line_copy slot_8_shut "$SLOT_ENABLE" "wire slot_enable = (slot == 8 ? 1'b0 : clear | set) | ~rst_n;"
line_copy history_index "$HISTORY_HIT" "wire history_hit = history_slot[24];"
line_copy line_valid "$SLOT_CLEAR" "wire       clear = sweep_active;"
line_copy sweep_valid "$SLOT_CLEAR" "wire       clear = line_start;"
line_copy known_over_result "$HIT_RESULT" \
    "wire hit_result = result_valid & (result_data[63:55] == compare_index) & ~compare_known;"
line_copy known_over_buffer "$HIT_BUFFER" \
    "wire hit_buffer = buffer_valid & (buffer_data[63:55] == compare_index) & ~compare_known;"
line_copy known_over_last "$HIT_LAST" "wire hit_last = last_valid & (last_index == compare_index) & ~compare_known;"
line_copy slot_over_write "$KNOWN_KEY" "wire [18:0] known_key = history_hit ? history_slot[18:0] : write_key;"
line_copy write_unknown "$ISSUE_KNOWN" "wire issue_known = history_hit;"
line_copy known_wins "$BEATS_KNOWN" "wire beats_known = 1'b1;"
line_copy known_ties "$BEATS_KNOWN" "wire beats_known = compare_key >= compare_key_known;"

# Run the killing tests on the RTL as it stands, which must pass
TESTS_USED="reused_words near_keys history_fold slot_conflicts history_line_change history_sweep history_priority
    same_cycle_write history_losers"
TESTS_USED=$(echo $TESTS_USED)
used=$(echo $TESTS_USED | wc -w)
echo "mutant_kills: $TESTS_USED on the RTL, seeds $SEEDS"
status=0
TESTS=$TESTS_USED SEEDS=$SEEDS BANK_WORK="$WORK/real" bash "$HERE/run.sh" 2>&1 | tee "$WORK/real.log" \
    | sed 's/^/    /' || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^$((used * count)) passed, 0 failed$" "$WORK/real.log"; then
    echo "mutant_kills: FAIL, the tests do not pass on the RTL (exit $status)"
    exit 1
fi
if grep -q "Assertion failed" "$WORK"/real/*.log; then
    echo "mutant_kills: FAIL, an assertion fails on the RTL"
    exit 1
fi

# Word 23 of group 1 taken as written: its first fragment of a line reads the port
expect_kill word_23_flag reused_words "fill read of word (23|535), which the line has not written"

# A fragment that wins against the result register by a key that agrees
# above the node's bits loses, and its write is lost
expect_kill result_propagate_15_8 near_keys "word [0-9]+ holds [0-9a-f]+, walk order gives"
expect_kill result_generate_3_2 near_keys "word [0-9]+ holds [0-9a-f]+, walk order gives"
expect_kill result_carry_7_4 near_keys "word [0-9]+ holds [0-9a-f]+, walk order gives"

# A history that never holds a word: the fold reads after every first touch
expect_kill history_off history_fold "fold: [0-9]+ fill reads of [0-9]+ fragments, expected none"

# Sign-off's draw of release 2.4 left slot 8's gate shut in bank 3 alive, since the bench sees only
# the extra fill reads, which stay within its line bounds
expect_kill slot_8_shut history_fold "history gate of slot 8 shut|fill reads of [0-9]+ fragments"

# A slot that holds the other word of its pair gives its key, and a word's
# first fragment loses on the other word's equal key
expect_kill history_index slot_conflicts "$WRONG_WRITE"

# A slot left by the line before or by the sweep gives the first fragment of
# the line, or after the sweep, an older and higher key
expect_kill line_valid history_line_change "$WRONG_WRITE"
expect_kill sweep_valid history_sweep "$WRONG_WRITE"

# The history's older key decides where a newer write of the word is pending
expect_kill known_over_result history_priority "$WRONG_WRITE"
expect_kill known_over_buffer history_priority "$WRONG_WRITE"
expect_kill known_over_last history_priority "$WRONG_WRITE"

# A write in the same cycle: the history's older key is carried instead, or
# the fragment waits a cycle for the history
expect_kill slot_over_write same_cycle_write "$WRONG_WRITE"
expect_kill write_unknown same_cycle_write "written in the same cycle, waited in the issue register"

# A fragment at or below the history's key wins
expect_kill known_wins history_losers "$WRONG_WRITE"
expect_kill known_ties history_losers "$WRONG_WRITE"
echo "mutant_kills: PASS"
