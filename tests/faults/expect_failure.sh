#!/usr/bin/env bash
set -uo pipefail
log=$1
message=$2
shift 2
# A crash exits 2 and is no catch
"$@" > "$log" 2>&1
status=$?
if [ "$status" -ne 1 ]; then
  echo "FAIL  fault not caught: '$*' exited $status (expected 1), see $log"
  exit 1
fi
if ! grep -q -- "^FAIL.*$message" "$log"; then
  echo "FAIL  fault not caught: '$*' failed without '$message', see $log"
  exit 1
fi
echo "PASS  fault caught: $(grep -m1 -- "^FAIL.*$message" "$log")"
