#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log"
  fi
  tail -n 3 "build/ci/$name.log" | sed 's/^/   | /'
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
