#!/usr/bin/env bash
# Compares two synthesized netlists with their src attributes removed, since
# those hold the checkout's path and the RTL's line numbers. Exit status 0
# when the cells and their connections are the same.
set -euo pipefail

strip() {
  sed -E 's/\(\* src = "[^"]*" \*\)//g; /^[[:space:]]*$/d' "$1"
}

if cmp -s <(strip "$1") <(strip "$2"); then
  echo "NETLISTS EQUAL: $1 and $2 differ in src attributes at most"
else
  diff <(strip "$1") <(strip "$2") | head -20 || true
  echo "NETLISTS DIFFER: $1 and $2"
  exit 1
fi
