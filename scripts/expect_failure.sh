#!/usr/bin/env bash
# Expect a check to fail on a bad input
set -u
name=$1
log=$2
reason=$3
shift 3

# Run the check
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
    tail -5 "$log"
    echo "$name: FAIL, the bad input passed"
    exit 1
fi

# Look for the expected reason
verdict=$(grep -E "FAIL" "$log" | grep -v "^make" | tail -1)
echo "$verdict"
if ! grep -E -q "$reason" "$log"; then
    tail -20 "$log"
    echo "$name: FAIL, the check failed for another reason"
    exit 1
fi
grep -E -m 3 "$reason" "$log" | grep -v -x -F "$verdict" || true
