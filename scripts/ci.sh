#!/usr/bin/env bash
# Runs the CI steps and ends with one summary line. Steps run in order and
# keep going after a failure. A "--" starts another group, which runs beside
# the others: scripts/ci.sh lint bench -- flow-ci
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${STEP_LOGS:-build/ci}
label=${STEP_LABEL:-ci}
mkdir -p "$logs"

# groups and steps
groups=()
steps=()
current=""
for word in "$@" --; do
  if [ "$word" = "--" ]; then
    [ -n "$current" ] && groups+=("$current")
    current=""
    continue
  fi
  for seen in "${steps[@]}"; do
    if [ "$seen" = "$word" ]; then
      echo "$label: step $word is given twice"
      exit 2
    fi
  done
  steps+=("$word")
  current="$current $word"
done
if [ "${#steps[@]}" -eq 0 ]; then
  echo "$label: no steps given"
  exit 2
fi
for name in "${steps[@]}"; do
  rm -f "$logs/$name.status"
done

# One step writes its own log and status, and prints its report in one piece,
# so that the reports of groups running side by side do not interleave.
step() {
  local name=$1
  local start=$SECONDS
  local status=passed
  make --no-print-directory "$name" >"$logs/$name.log" 2>&1 || status=FAILED
  echo "$status" >"$logs/$name.status"
  printf '== %s: make %s\n   %s in %d s\n%s\n' "$name" "$name" "$status" "$((SECONDS - start))" \
    "$(tail -n 3 "$logs/$name.log" | sed 's/^/   | /')"
}

run_group() {
  local name
  for name in "$@"; do
    step "$name"
  done
}

# Background groups ignore an interrupt, so the script stops them itself,
# together with everything that they started.
descendants() {
  local child
  for child in $(ps -o pid= --ppid "$1"); do
    descendants "$child"
    echo "$child"
  done
}
stop() {
  trap - INT TERM
  local pid
  for pid in "${group_pids[@]}"; do
    kill -TERM $(descendants "$pid") "$pid" 2>/dev/null
  done
  wait
  echo "$label: stopped"
  exit 130
}

group_pids=()
trap stop INT TERM
start=$SECONDS
for group in "${groups[@]}"; do
  # shellcheck disable=SC2086
  run_group $group &
  group_pids+=("$!")
done
wait "${group_pids[@]}"
trap - INT TERM

# failures in full, then the summary
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ "$(cat "$logs/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $name FAILED; last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log" 2>/dev/null || echo "   (no log)"
  fi
done
echo "$label: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
