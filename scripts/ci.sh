#!/bin/bash
# Runs every continuous-integration step, prints one line a step and a closing
# count, and fails when any step fails or cannot run.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$name" >> "$log_dir/passed"
    printf 'PASS %-24s %5d s\n' "$name" $((SECONDS - started))
  else
    failed=$((failed + 1))
    echo "$name" >> "$log_dir/failed"
    printf 'FAIL %-24s %5d s  (%s)\n' "$name" $((SECONDS - started)) "$log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

checks=${CI_CHECKS:-lock,design,bench,mutants,coverage}

# FUNCTION
# The two levels' runs share the cores and go side by side.
step top-function signoff run signoff/ctr_top.toml --only "$checks" -j 7 --out build/signoff/ci_top &
step part-function signoff run signoff/ctr_part.toml --only "$checks" -j 7 --out build/signoff/ci_part &
wait
passed=$(grep -c . "$log_dir/passed" 2>/dev/null || echo 0)
failed=$(grep -c . "$log_dir/failed" 2>/dev/null || echo 0)
# SPEED GRADES
# The bench runs above are the same at both grades and run at the mission's.
# The faster grade's configurations get the lock check and their own design
# descriptions' check.
step part-8533-lock signoff run signoff/ctr_part_8533.toml --only lock,design --out build/signoff/ci_part_8533
step top-8533-lock signoff run signoff/ctr_top_8533.toml --only lock,design --out build/signoff/ci_top_8533
step grade-files make grades-check
step pending-faults make pending-faults
step check-model make check-model
step clock-checks make clock-checks

# PARTITION TO GLOBAL PLACEMENT
step synthesis make synth
step place-partition make ci-place
step equivalence make equiv-placed

# CONSTRAINTS, EARLY
step part-early signoff run signoff/ctr_part.toml --early build/ctr_part/scan_stitch.def --out build/signoff/ci_part_early
step top-early signoff run signoff/ctr_top.toml --early build/ctr_top/synth/ctr_top.v --out build/signoff/ci_top_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
