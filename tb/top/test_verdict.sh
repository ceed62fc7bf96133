# ============================================================================
# test_verdict.sh : tallies for the log-check fault tests
# ============================================================================

passed=0; failed=0

verdict() {
    if [ "$1" = "$2" ]; then
        passed=$((passed + 1)); echo "PASS  $3"
    else
        failed=$((failed + 1)); echo "FAIL  $3  (expected $2, got $1)"
    fi
}

# status of one check line in a check log: PASS, FAIL or missing
status() {
    line=$(grep -F "  $2  " "$1" | head -1)
    [ -n "$line" ] && echo "${line%% *}" || echo missing
}
