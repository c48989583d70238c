#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FOUR_STATE_BUILD:-build/fourstate}
mkdir -p "$build"

# FOUR_STATE_REPLACE holds "listed=copy" pairs that swap a file of design.json for a copy
files=$(python3 scripts/design_files.py) || exit 2
for pair in ${FOUR_STATE_REPLACE:-}; do
  listed=${pair%%=*}
  copy=${pair#*=}
  if ! grep -qx "$listed" <<<"$files" || [ ! -f "$copy" ]; then
    echo "four-state: cannot put $copy in place of $listed"
    exit 2
  fi
  echo "four-state: $copy in place of $listed"
  files=$(sed "s|^$listed\$|$copy|" <<<"$files")
done

python3 scripts/kit_cells.py "$build/kit_cells.v" || exit 2

# build
if ! iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" \
    tests/fourstate_tb.sv $files macros/*.v "$build/kit_cells.v" >"$build/build.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'cannot be synthesized' -e 'must be a simple binary' "$build/build.log"
  echo "four-state: build failed, log in $build/build.log"
  exit 2
fi

# run
vvp -n "$build/fourstate.vvp" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"

# Exit 1 means an output was unknown and 2 that there is no verdict. A failed
# assertion withholds the pass, because the state was defined from the reset on.
if grep -q '^UNKNOWN ' "$build/run.log"; then
  exit 1
fi
assertions=$(grep -c '^ERROR: ' "$build/run.log")
if [ "$status" -eq 0 ] && [ "$assertions" -eq 0 ] && grep -q '^FOUR-STATE PASS' "$build/run.log"; then
  exit 0
fi
echo "four-state: no pass (simulation status $status, $assertions failed assertions)"
exit 2
