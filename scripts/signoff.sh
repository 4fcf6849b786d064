#!/bin/bash
# Builds every level from synthesis to GDS, runs the sign-off command on the
# partition and then the top, and runs the project's own checks on the final
# layouts. Prints one line a step and a closing count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_steps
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
    printf 'PASS %-24s %5d s\n' "$name" $((SECONDS - started))
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %5d s  (%s)\n' "$name" $((SECONDS - started)) "$log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# BUILD
step synthesis make synth
step partition-layout make gds-part views-part
step top-layout make gds-top views-top

# SIGN-OFF
# One whole run at a time: the partition first, since the top's levels check
# reads its report.
step signoff-part signoff run signoff/ctr_part.toml -j 8
step signoff-top signoff run signoff/ctr_top.toml -j 8

# OWN CHECKS
step reset-xcheck make xcheck
step reset-xcheck-netlist make xcheck-netlist \
  XCHECK_TOP_NETLIST=build/signoff/ctr_top/layout/final.v \
  XCHECK_PART_NETLIST=build/signoff/ctr_part/layout/final.v
step scan-shift make scan-shift SCAN_PART_DB=build/ctr_part/final.odb SCAN_TOP_DB=build/ctr_top/final.odb
step floorplan-rules make check-floorplan
step flat-timing make flat-timing
step targets make targets TARGET_STAGE=final \
  TARGET_TOP_SPEF=build/signoff/ctr_top/parasitics/TT.spef \
  TARGET_PART_SPEF=build/signoff/ctr_part/parasitics/TT.spef

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
