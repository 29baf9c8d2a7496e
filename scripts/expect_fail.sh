#!/bin/sh
# ----------------------------------------------------------------------------
# expect_fail.sh : self-test that a check rejects a bad input
# ----------------------------------------------------------------------------
# expect_fail.sh NAME LOG PATTERN... -- COMMAND...
# Passes only when COMMAND exits non-zero and its output matches every
# PATTERN (extended regular expressions).

name=$1
log=$2
shift 2

patterns=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns="$patterns$1
"
  shift
done
if [ "$1" != "--" ] || [ $# -lt 2 ] || [ -z "$patterns" ]; then
  echo "FAIL selftest $name: usage: expect_fail.sh NAME LOG PATTERN... -- COMMAND..."
  exit 1
fi
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
sed 's/^/  | /' "$log"

if [ $status -eq 0 ]; then
  echo "FAIL selftest $name: the check passed a bad input"
  exit 1
fi

missing=0
printf '%s' "$patterns" | while IFS= read -r pattern; do
  if ! grep -Eq -- "$pattern" "$log"; then
    echo "FAIL selftest $name: no line matches '$pattern'"
    exit 1
  fi
done || missing=1
if [ $missing -ne 0 ]; then
  exit 1
fi

echo "PASS selftest $name: rejected as expected (exit $status)"
