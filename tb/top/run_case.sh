#!/bin/sh
# ============================================================================
# run_case.sh : one top-level run, its replay and its closing line
# ============================================================================
# usage: run_case.sh NAME CASE SEED EXPECT_CANCEL[@FROM_LINE] [PLUSARGS...]
# Environment: TOP_BUILD, TOP_SIM, TOP_REPLAY, MODEL_BIN, TOP_TIMEOUT

name=$1; case_file=$2; seed=$3; expect=${4%@*}
cancel_from=0
case "$4" in *@*) cancel_from=${4#*@} ;; esac
shift 4
run=$TOP_BUILD/run/$name
vectors=$TOP_BUILD/vectors/$(basename "$case_file" .cfg)
mkdir -p "$run"

fail() {
    echo "FAIL  $name: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# ---- stimulus ---------------------------------------------------------------
# Cases that share a case file run side by side, so the first one writes
# the vectors under a lock and the others wait for it.
mkdir -p "$vectors"
(
    flock 9
    if [ ! -f "$vectors/events.txt" ] || [ "$case_file" -nt "$vectors/events.txt" ] || [ "$MODEL_BIN" -nt "$vectors/events.txt" ]; then
        rm -f "$vectors/events.txt"
        "$MODEL_BIN" vectors --case "$case_file" --out "$vectors" > "$vectors/vectors.log" 2>&1
    fi
) 9> "$vectors.lock" || fail "vector writer failed, see $vectors/vectors.log"
"$TOP_REPLAY" prepare --case "$case_file" --vectors "$vectors" --out "$run" > "$run/prepare.log" 2>&1 \
    || fail "prepare failed, see $run/prepare.log"
ln -sfn "$(pwd)/rtl" "$run/rtl"

# ---- simulation -------------------------------------------------------------
samples=$(sed -n 's/^samples //p' "$run/control.txt")
limit_us=$((samples / 20 + 2000))
( cd "$run" && timeout "${TOP_TIMEOUT:-900}" "$TOP_SIM" +seed="$seed" +timeout_us=$limit_us "$@" > sim.log 2>&1 )
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep -E "^(PASS|FAIL)" "$run/sim.log" | sed "s/^/$name: /"
grep -q "^[0-9]* passed, 0 failed" "$run/sim.log" || status=1
[ $status -eq 0 ] || { grep -E "Error|error" "$run/sim.log" | head -5 | sed "s/^/$name: /"; }

# ---- replay -----------------------------------------------------------------
# +expect_relock asks the replay for a record of a relock taken and built
relock=0
for arg in "$@"; do
    [ "$arg" = "+expect_relock" ] && relock=1
done
"$TOP_REPLAY" check --log "$run/top.log" --expect-cancel "$expect" --expect-relock $relock --cancel-from "$cancel_from" > "$run/replay.log" 2>&1
replay_status=$?
grep -E "^(PASS|FAIL|index bus cut)" "$run/replay.log" | sed "s/^/$name: /"

sim_passed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1/p' "$run/sim.log" | tail -1)
sim_failed=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\2/p' "$run/sim.log" | tail -1)
replay_passed=$(grep -c "^PASS" "$run/replay.log")
replay_failed=$(grep -c "^FAIL" "$run/replay.log")
[ -n "$sim_passed" ] || { sim_passed=0; sim_failed=1; echo "FAIL  $name: simulation gave no closing line"; }
if [ $replay_status -gt 1 ] || [ $((replay_passed + replay_failed)) -eq 0 ]; then
    echo "FAIL  $name: replay crashed, see $run/replay.log"
    replay_failed=$((replay_failed + 1))
fi
echo "$((sim_passed + replay_passed)) passed, $((sim_failed + replay_failed)) failed"
[ $status -eq 0 ] && [ $replay_status -eq 0 ] && [ $((sim_failed + replay_failed)) -eq 0 ]
