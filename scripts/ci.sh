#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Clear the results
results=build/ci_results
rm -rf "$results"
mkdir -p "$results"

# Tell whether an own check's key is listed as open
is_open() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one sign-off step and judge its verdict
run_signoff() {
  local name=$1
  shift
  echo "ci: running signoff $*"
  local log=$results/$name.log
  signoff run "$@" >"$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -oE '^SIGNOFF [A-Z]+' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ -n "$verdict" ]; then
    echo "ci: $name gave $verdict"
    if [ "$verdict" = "SIGNOFF OPEN" ]; then
      echo open >"$results/$name"
    else
      echo pass >"$results/$name"
    fi
  else
    tail -40 "$log"
    echo "ci: $name FAILED with ${verdict:-no verdict} (exit $status)"
    echo fail >"$results/$name"
  fi
}

# Run one own step, which may stand open in signoff/pending
run_own() {
  local key=$1
  shift
  echo "ci: running $key"
  local log=$results/$key.log
  if "$@" >"$log" 2>&1; then
    echo "ci: $key passed"
    echo pass >"$results/$key"
  elif is_open "$key"; then
    tail -20 "$log"
    echo "ci: $key did not pass and stands open in signoff/pending"
    echo listed >"$results/$key"
  else
    tail -40 "$log"
    echo "ci: $key FAILED"
    echo fail >"$results/$key"
  fi
}

# Run one own check that judges item by item
# Each pending row waives one item, so the step stands open only when every
# failing item has its own row. A missing verdict, a line that can't be read
# or an item count that does not add up fails the step.
run_items() {
  local key=$1 tag=$2
  shift 2
  echo "ci: running $key"
  local log=$results/$key.log
  "$@" >"$log" 2>&1
  local status=$?

  # Read the item lines and the verdict
  local item_line="^$tag: (ok|listed|FAIL) +([^(]*[^( ]) [(]"
  local verdict_line="^$tag: (PASS|LISTED|FAIL) [(]([0-9]+) items"
  local items=0 listed=0 verdict="" counted="" line item item_key problem
  local problems=()
  while IFS= read -r line; do
    if [[ $line =~ $item_line ]]; then
      items=$((items + 1))
      item=${BASH_REMATCH[2]}
      case ${BASH_REMATCH[1]} in
        listed)
          listed=$((listed + 1))
          item_key=$key/$(tr 'A-Z' 'a-z' <<<"$item" | sed -E 's/[^a-z0-9]+/-/g; s/^-+//; s/-+$//')
          is_open "$item_key" || problems+=("$item is marked listed, but $item_key is not in signoff/pending")
          ;;
        FAIL) problems+=("$item failed") ;;
      esac
    elif [[ $line =~ $verdict_line ]]; then
      verdict=${BASH_REMATCH[1]}
      counted=${BASH_REMATCH[2]}
    elif [[ $line == "$tag: reading "* ]]; then
      :
    elif [[ $line == "$tag:"* ]]; then
      problems+=("unread line: $line")
    fi
  done <"$log"

  # Judge the step
  [ -n "$verdict" ] || problems+=("no verdict (exit $status)")
  [ "$items" -gt 0 ] || problems+=("no items")
  if [ -n "$counted" ] && [ "$counted" -ne "$items" ]; then
    problems+=("the verdict counts $counted items, the log holds $items")
  fi
  if [ "$verdict" = PASS ] && { [ "$status" -ne 0 ] || [ "$listed" -gt 0 ]; }; then
    problems+=("PASS with exit $status and $listed listed items")
  fi
  if [ "$verdict" = LISTED ] && [ "$listed" -eq 0 ]; then
    problems+=("LISTED with no listed item")
  fi
  if [ "$verdict" = FAIL ] && [ ${#problems[@]} -eq 0 ]; then
    problems+=("FAIL with no failed item")
  fi
  if [ ${#problems[@]} -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "ci: $key passed ($items items)"
    echo pass >"$results/$key"
  elif [ ${#problems[@]} -eq 0 ] && [ "$verdict" = LISTED ]; then
    grep -E "^$tag: listed " "$log"
    echo "ci: $key did not pass; $listed of $items items failed, each listed in signoff/pending"
    echo listed >"$results/$key"
  else
    tail -40 "$log"
    for problem in "${problems[@]}"; do
      echo "ci: $key: $problem"
    done
    echo "ci: $key FAILED"
    echo fail >"$results/$key"
  fi
}

# Check the design, the bench, its mutants and its coverage at each level
# The three groups share no outputs, so they run side by side.
run_signoff slice-bench signoff/dcc_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_dcc_slice &
run_signoff top-bench signoff/dcc.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_dcc &

# Take the slice through global placement and the top through synthesis
(
  run_own slice-flow make slice-place
  run_items floorplan-check check_floorplan make slice-floorplan-check
  run_own slice-early signoff run signoff/dcc_slice.toml --early build/dcc_slice/placed.odb --out build/signoff/ci_dcc_slice_early
  run_own top-flow make top-synth
  run_own top-early signoff run signoff/dcc.toml --early build/dcc/synth.v --out build/signoff/ci_dcc_early
  run_own reset-sim make own-reset-sim
  run_own scan-shift make own-scan-shift-slice
) &
wait

# Count the results
passed=0
failed=0
open_items=()
for name in slice-bench top-bench slice-flow floorplan-check slice-early top-flow top-early reset-sim scan-shift; do
  case $(cat "$results/$name" 2>/dev/null) in
    pass) passed=$((passed + 1)) ;;
    open) passed=$((passed + 1)); open_items+=("$name") ;;
    listed) open_items+=("$name") ;;
    *) echo "ci: $name gave no result"; failed=$((failed + 1)) ;;
  esac
done
echo "ci: open items: ${open_items[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
