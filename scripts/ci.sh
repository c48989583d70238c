#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${STEP_LOGS:-build/ci}
passed=0
failed=0
mkdir -p "$logs"

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "   FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
  fi
  tail -n 3 "$logs/$name.log" | sed 's/^/   | /'
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

echo "${STEP_LABEL:-ci}: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
