#!/bin/sh
# ============================================================================
# replay_log_test.sh : replay's log check against planted lines
# ============================================================================
# usage: replay_log_test.sh LOG
# Environment: TOP_REPLAY, TOP_BUILD
#
# Each plant edits one line of a short run's log. The unedited log must pass
# "run log complete" and every plant must fail it.

log=$1
work=$TOP_BUILD/replay-log-test
check="run log complete"
mkdir -p "$work"
. "$(dirname "$0")/test_verdict.sh"

[ -x "$TOP_REPLAY" ] || { echo "FAIL  $TOP_REPLAY missing"; echo "0 passed, 1 failed"; exit 1; }
[ -s "$log" ] || { echo "FAIL  no log $log"; echo "0 passed, 1 failed"; exit 1; }
grep -q "^acqread " "$log" || { echo "FAIL  no acqread line in $log"; echo "0 passed, 1 failed"; exit 1; }

plant() {
    sh -c "$2" < "$log" > "$work/$1.log"
    if [ "$1" != clean ] && cmp -s "$log" "$work/$1.log"; then
        echo "FAIL  plant $1 left the log unchanged"; failed=$((failed + 1))
    fi
    "$TOP_REPLAY" check --log "$work/$1.log" > "$work/$1.out" 2>&1 &
}

# ---- plants -------------------------------------------------------------------
plant clean cat
plant unknown "sed '2000i\\
bogus 1 2 3'"
# a correlator word read as unknown bits
plant acqread "sed -E '0,/^acqread /s/^(acqread [0-9]+) [0-9a-f]{8}/\\1 xxxxxxxx/'"
# a record byte that is not hex
plant record "sed -E '0,/^rec /s/^(rec [0-9]+ [0-9]+ [0-9]+ [01] [0-9]+ )[0-9a-f]{2}/\\1zz/'"
# a register set without its last word, CAR_RATE
plant ten "sed -E '0,/^(cfg|applied) /s/^((cfg|applied) .*) [0-9a-f]+$/\\1/'"
wait

verdict "$(status "$work/clean.out" "$check")" PASS "unedited log passes: $check"
verdict "$(status "$work/unknown.out" "$check")" FAIL "an unknown key fails the log check"
verdict "$(status "$work/acqread.out" "$check")" FAIL "an acqread word of unknown bits fails the log check"
verdict "$(status "$work/record.out" "$check")" FAIL "a record byte that is not hex fails the log check"
verdict "$(status "$work/ten.out" "$check")" FAIL "a register set of ten words fails the log check"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
