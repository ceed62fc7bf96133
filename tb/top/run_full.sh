#!/bin/sh
# ============================================================================
# run_full.sh : full-length top-level run and its streamed check
# ============================================================================
# usage: run_full.sh CASE SEED [PLUSARGS...]
# Environment: FULL_BUILD, FULL_SIM, FULL_CHECK, TOP_REPLAY, MODEL_BIN,
#              FULL_MAX_SAMPLES, FULL_MAX_RECORDS, FULL_SETTLE, FULL_TIMEOUT

case_file=$1; seed=$2; shift 2
name=$(basename "$case_file" .cfg)-s$seed
run=$FULL_BUILD/run/$name
vectors=$FULL_BUILD/vectors/$(basename "$case_file" .cfg)

# A run that stops early must leave no earlier log for a later check to read.
rm -f "$run/top.log.zst"

fail() {
    echo "FAIL  $name: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in "$FULL_SIM" "$FULL_CHECK" "$TOP_REPLAY" "$MODEL_BIN"; do
    [ -x "$tool" ] || fail "$tool missing"
done
command -v zstd > /dev/null || fail "zstd missing"
mkdir -p "$run"
started=$(date +%s)

# ---- stimulus ---------------------------------------------------------------
mkdir -p "$vectors"
if [ ! -f "$vectors/events.txt" ] || [ "$case_file" -nt "$vectors/events.txt" ] || [ "$MODEL_BIN" -nt "$vectors/events.txt" ]; then
    rm -f "$vectors/events.txt"
    "$MODEL_BIN" vectors --case "$case_file" --out "$vectors" > "$vectors/vectors.log" 2>&1 \
        || { tail -5 "$vectors/vectors.log"; fail "vector writer failed, see $vectors/vectors.log"; }
    # Only rx, records and events are read from here on.
    rm -f "$vectors/expected.hex" "$vectors/windows.txt"
fi
grep -E "^[0-9]+ passed, 0 failed$" "$vectors/vectors.log" > /dev/null \
    || fail "the model misses the expected modes of the case, see $vectors/vectors.log"
"$TOP_REPLAY" prepare --case "$case_file" --vectors "$vectors" --out "$run" > "$run/prepare.log" 2>&1 \
    || fail "prepare failed, see $run/prepare.log"
ln -sfn "$(pwd)/rtl" "$run/rtl"

# The testbench stores must hold the whole case.
samples=$(sed -n 's/^samples //p' "$run/control.txt")
records=$(( $(wc -w < "$run/records.hex") / 840 ))
[ "$samples" -gt 0 ] || fail "control.txt gives no sample count"
[ $((samples + 400000)) -le "$FULL_MAX_SAMPLES" ] || fail "$samples samples exceed the store of $FULL_MAX_SAMPLES"
[ "$records" -le "$FULL_MAX_RECORDS" ] || fail "$records records exceed the store of $FULL_MAX_RECORDS"
echo "$name: $samples samples, $records records, prepared in $(( $(date +%s) - started )) s"

# ---- simulation, streamed into the check -------------------------------------
# The log goes through two pipes: one copy is compressed for a later
# re-check, the other is compared as it is written.
rm -f "$run/top.log" "$run/check.pipe"
mkfifo "$run/top.log" "$run/check.pipe"
( tee "$run/check.pipe" < "$run/top.log" | zstd -1 -q -f -o "$run/top.log.zst" ) &
copier=$!
"$FULL_CHECK" --log "$run/check.pipe" --case "$case_file" --settle "${FULL_SETTLE:-0.05}" \
    > "$run/check.log" 2>&1 &
checker=$!

sim_started=$(date +%s)
limit_us=$((samples / 20 + 20000))
( cd "$run" && timeout "${FULL_TIMEOUT:-36000}" "$FULL_SIM" +seed="$seed" +timeout_us=$limit_us "$@" > sim.log 2>&1 )
status=$?
wait $checker
check_status=$?
wait $copier
rm -f "$run/top.log" "$run/check.pipe"
wall=$(( $(date +%s) - sim_started ))

[ $status -eq 124 ] && echo "FAIL  $name: simulation timed out"
grep -E "^(PASS|FAIL)" "$run/sim.log" | sed "s/^/$name: /"
grep -E "^(PASS|FAIL|figure)" "$run/check.log" | sed "s/^/$name: /"
grep -E "Verilator: (\\\$finish|cpu)" "$run/sim.log" | sed "s/^- /$name: /"
echo "$name: wall time $wall s for $samples samples"

sim_passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$run/sim.log" | tail -1)
sim_failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$run/sim.log" | tail -1)
check_passed=$(grep -c "^PASS" "$run/check.log")
check_failed=$(grep -c "^FAIL" "$run/check.log")
[ -n "$sim_passed" ] || { sim_passed=0; sim_failed=1; echo "FAIL  $name: simulation gave no closing line"; }
[ $status -eq 0 ] || [ "$sim_failed" -gt 0 ] || sim_failed=1
if [ $check_status -gt 1 ] || [ $((check_passed + check_failed)) -eq 0 ]; then
    echo "FAIL  $name: check crashed, see $run/check.log"
    check_failed=$((check_failed + 1))
fi
echo "$((sim_passed + check_passed)) passed, $((sim_failed + check_failed)) failed"
[ $((sim_failed + check_failed)) -eq 0 ]
