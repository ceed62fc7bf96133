#!/bin/sh
# ============================================================================
# log_keys_test.sh : an unhandled log key fails both tools
# ============================================================================
# usage: log_keys_test.sh WORK_DIR
# Environment: CXX
#
# A key is added to a copy of log_lines.h. Both tools must then fail to
# compile with a switch in their own source that does not handle it.

work=$1
mkdir -p "$work"
passed=0; failed=0
compile="env LC_ALL=C ${CXX:-g++} -std=c++17 -fsyntax-only -Wall -Wextra -Werror -Imodel/include -Imodel/src"

verdict() {
    if [ "$1" = yes ]; then
        passed=$((passed + 1)); echo "PASS  $2"
    else
        failed=$((failed + 1)); echo "FAIL  $2"
    fi
}

# ---- copy with one key more ----------------------------------------------------
cp tb/top/replay.cpp tb/top/full_check.cpp "$work/"
sed -e 's/^    kStat,$/    kStat,\n    kPlanted,/' \
    -e 's/^    case LogKey::kMalformed:$/    case LogKey::kMalformed:\n    case LogKey::kPlanted:/' \
    tb/top/log_lines.h > "$work/log_lines.h"
keys=$(grep -c "kPlanted" "$work/log_lines.h")
[ "$keys" -eq 2 ] && added=yes || added=no
verdict $added "the copy of log_lines.h adds kPlanted to the keys and to the parser ($keys lines)"

# ---- each tool, unchanged and against the copy ---------------------------------
for tool in replay full_check; do
    $compile "tb/top/$tool.cpp" > "$work/$tool-clean.log" 2>&1 && clean=yes || clean=no
    verdict $clean "$tool compiles with -Werror against log_lines.h"
    $compile "$work/$tool.cpp" > "$work/$tool-planted.log" 2>&1 && built=yes || built=no
    grep -q "$tool.cpp:[0-9]*:[0-9]*: error: enumeration value 'kPlanted' not handled in switch" \
        "$work/$tool-planted.log" && named=yes || named=no
    [ $built = no ] && [ $named = yes ] && caught=yes || caught=no
    verdict $caught "$tool fails on a key it does not handle (compiled: $built, its switch named: $named)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
