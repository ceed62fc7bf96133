#!/bin/sh
# ============================================================================
# full_check_test.sh : full_check against planted faults in a run log
# ============================================================================
# usage: full_check_test.sh LOG.zst CASE [CHECK...]
# Environment: FULL_CHECK, FULL_BUILD, FULL_SETTLE, FULL_TEST_JOBS
#
# Each plant edits one kind of line of a recorded log. Every CHECK named must
# pass on the unedited log, and each plant must fail the check it aims at.
# The checks run FULL_TEST_JOBS at a time.

log=$1; case_file=$2; shift 2
work=$FULL_BUILD/check-test
mkdir -p "$work"
. "$(dirname "$0")/test_verdict.sh"

jobs=0
plant() {
    ( zstd -dc "$log" | sh -c "$3" | "$FULL_CHECK" --log - --case "$case_file" --settle "${FULL_SETTLE:-0.05}" \
        > "$work/$1.log" 2>&1 ) &
    printf '%s|%s|%s\n' "$1" "$2" "$4" >> "$work/plants"
    jobs=$((jobs + 1))
    if [ $jobs -ge "${FULL_TEST_JOBS:-3}" ]; then
        wait
        jobs=0
    fi
}

[ -x "$FULL_CHECK" ] || { echo "FAIL  $FULL_CHECK missing"; echo "0 passed, 1 failed"; exit 1; }
[ -s "$log" ] || { echo "FAIL  no log $log"; echo "0 passed, 1 failed"; exit 1; }

rm -f "$work/plants"
plant clean "" cat ""

# ---- plants -------------------------------------------------------------------
# one output word changed at sample 150000, carrier 0 differing whatever it held
plant out "carrier 0 output bit-exact with the model" \
    "awk '\$1 == \"out\" && \$2 == 150000 { \$3 = (\$3 ~ /000000\$/) ? \"000000000000000000000001\" : \"000000000000000000000000\" } { print }'" \
    "an output word changed fails the output comparison"

# one replica tap of carrier 1 changed
plant tap "carrier 1 replica bit-exact with the model" \
    "awk '\$1 == \"tap\" && \$2 == 150000 { \$5 = \$5 + 1 } { print }'" \
    "a replica tap changed fails the replica comparison"

# an output line lost
plant lost "every sample index output once" \
    "awk '!(\$1 == \"out\" && \$2 == 120000)'" \
    "a lost output fails the index sequence"

# a line the check does not know
plant unknown "run log complete and understood" \
    "sed '2000i\\
bogus 1 2 3'" \
    "an unknown line fails the log check"

# a correlator word read as unknown bits
plant acqread "run log complete and understood" \
    "sed -E '0,/^acqread /s/^(acqread [0-9]+) [0-9a-f]{8}/\\1 xxxxxxxx/'" \
    "an acqread word of unknown bits fails the log check"

# the log cut short, before its end line
plant short "run log complete and understood" \
    "head -n 100000" \
    "a log without its end line fails"

# the index byte counter of carrier 0 dropped from the stat lines
plant idx_missing "carrier 0 index bytes captured at 14.58 MB/s" \
    "sed -E 's/ idx_bytes0 [0-9]+//'" \
    "a figure missing from the stat lines fails"

# SDRAM reads counted 1% short
plant reads "SDRAM words read per second" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i ~ /^read[0-3]\$/) \$(i + 1) = int(\$(i + 1) * 0.99) } { print }'" \
    "SDRAM reads 1% short fail their rate"

# refreshes counted 1% short
plant refresh "SDRAM refreshes per 64 ms" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i == \"refreshes\") \$(i + 1) = int(\$(i + 1) * 0.99) } { print }'" \
    "refreshes 1% short fail"

# a late row in the stat lines of carrier 3
plant lead "carrier 3 every row ahead of its build" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i == \"lead_min3\") \$(i + 1) = -5 } { print }'" \
    "a negative prefetch lead fails"

# the flush FIFO full
plant flush "carrier 1 FIFO peaks within their depths" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i == \"flush_peak1\") \$(i + 1) = 256 } { print }'" \
    "a full flush FIFO fails"

# carrier 0 output at full scale from sample 15,000,000 on
plant suppression "carrier 0 echo suppression of the design's output" \
    "awk '\$1 == \"out\" && \$2 >= 15000000 { \$3 = substr(\$3, 1, 18) \"7ff7ff\" } { print }'" \
    "an output left with the echo fails the suppression"

# no wrapped row read by carrier 2
plant wrap "carrier 2 reads rows written after the delay buffer wrapped" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i == \"wrapped_reads2\") \$(i + 1) = 0 } { print }'" \
    "no wrapped row read fails"

# input samples counted 1% short
plant rate "carrier 0 samples in and out at 20 MS/s" \
    "awk '\$1 == \"stat\" { for (i = 2; i < NF; i += 2) if (\$i == \"in\") \$(i + 1) = int(\$(i + 1) * 0.99) } { print }'" \
    "input samples 1% short fail their rate"

# a restart count of carrier 1 read as one
plant restarts "CAR_RESTARTS equal the model's restarts" \
    "sed 's/^reg 0216 00000000\$/reg 0216 00000001/'" \
    "a restart count off by one fails"

wait

for name in "$@"; do
    verdict "$(status "$work/clean.log" "$name")" PASS "unedited log passes: $name"
done
while IFS='|' read -r name check description; do
    [ "$name" = clean ] && continue
    verdict "$(status "$work/$name.log" "$check")" FAIL "$description"
done < "$work/plants"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
