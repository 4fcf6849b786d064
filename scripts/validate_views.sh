#!/bin/bash
set -u
cd "$(dirname "$0")/.."

task=$1
check_dir=$VIEW_CHECK_DIR
mkdir -p "$check_dir"

# slacks DESIGN MODE CORNER NAME [SETTING=VALUE ...] times the view or the
# netlist in sta under a time limit and leaves the port slacks in NAME.txt.
slacks() {
  local design=$1 mode=$2 corner=$3 name=$4
  shift 4
  local tag
  tag=$(echo "$corner" | tr A-Z a-z)
  rm -f "$check_dir/$name.txt"
  timeout "$VIEW_TIME_LIMIT" env DESIGN="$design" MODE="$mode" CORNER="$corner" \
    VIEW="$VIEW_DIR/ctr_top_${mode}_$tag.lib" SDC="$VIEW_DIR/${VIEW_SDC_PREFIX}_${mode}_$tag.sdc" \
    TOP_SIGNOFF="$TOP_SIGNOFF" PART_SIGNOFF="$PART_SIGNOFF" DERATES=constraints/ctr_top.sdc \
    PLATFORM_DIR="$PLATFORM_DIR" OUTPUT="$check_dir/$name.txt" "$@" \
    sta -no_init -exit -threads "$VIEW_THREADS" scripts/port_slacks.tcl > "$check_dir/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^PORT SLACKS DONE" "$check_dir/$name.log"; then
    echo "$name: the timer stopped (status $status), see $check_dir/$name.log"
    grep -h "^PORT SLACKS FAIL\|^Error" "$check_dir/$name.log" | head -5
    return 1
  fi
}

# Two netlists at a time, each on VIEW_THREADS threads.
run_all() {
  local failed=0 running=0 job
  for job in "$@"; do
    eval "$job" &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
      wait -n || failed=1
      running=$((running - 1))
    fi
  done
  while [ $running -gt 0 ]; do
    wait -n || failed=1
    running=$((running - 1))
  done
  return $failed
}

failed=0
case $task in
  check)
    # The integration constraints must read on their own.
    for sdc in "$VIEW_DIR"/ctr_top_*_*.sdc; do
      if grep -n '^\s*source\b' "$sdc"; then
        echo "$sdc sources another file"
        failed=1
      fi
    done
    jobs=()
    for run in $VIEW_RUNS; do
      mode=${run%-*}
      corner=${run#*-}
      jobs+=("slacks view $mode $corner ${run}.view && slacks netlist $mode $corner ${run}.netlist")
    done
    run_all "${jobs[@]}" || failed=1
    for run in $VIEW_RUNS; do
      python3 scripts/compare_port_slacks.py --tolerance "$VIEW_TOLERANCE" \
        "$check_dir/$run.view.txt" "$check_dir/$run.netlist.txt" || failed=1
    done
    echo "VIEWS $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
    ;;
  pessimism)
    # On the same netlist: the sign-off constraints as they are and without
    # their driving cells, and the integration constraints without the
    # memories' derates and without the exceptions between the clocks.
    : > "$check_dir/no_derates.sdc"
    jobs=()
    for run in $PESSIMISM_RUNS; do
      mode=${run%-*}
      corner=${run#*-}
      tag=$(echo "$corner" | tr A-Z a-z)
      sdc=$VIEW_DIR/${VIEW_SDC_PREFIX}_${mode}_$tag.sdc
      grep -v -- '-from \[get_clocks .*-to \[get_clocks ' "$sdc" > "$check_dir/$run.crossings.sdc"
      if [ $(( $(wc -l < "$sdc") - $(wc -l < "$check_dir/$run.crossings.sdc") )) -ne 4 ]; then
        echo "$sdc: four exceptions between the clocks were expected"
        failed=1
      fi
      jobs+=("slacks netlist $mode $corner ${run}.signoff SDC=constraints/${VIEW_SDC_PREFIX}_$mode.sdc")
      jobs+=("slacks netlist $mode $corner ${run}.undriven SDC=constraints/${VIEW_SDC_PREFIX}_$mode.sdc DRIVING_CELLS=0")
      jobs+=("slacks netlist $mode $corner ${run}.memories DERATES=$check_dir/no_derates.sdc")
      jobs+=("slacks netlist $mode $corner ${run}.crossings SDC=$check_dir/$run.crossings.sdc")
    done
    run_all "${jobs[@]}" || failed=1
    for run in $PESSIMISM_RUNS; do
      for variant in "signoff:sign-off constraints" "undriven:sign-off constraints without driving cells" \
                     "memories:integration constraints without the memories' derates" \
                     "crossings:integration constraints without the exceptions between the clocks"; do
        echo "$run: ${variant#*:} less integration constraints"
        python3 scripts/compare_port_slacks.py --report \
          "$check_dir/$run.${variant%%:*}.txt" "$check_dir/$run.netlist.txt" || failed=1
      done
    done
    echo "PESSIMISM $([ $failed -eq 0 ] && echo DONE || echo FAIL)"
    ;;
  *)
    echo "validate_views.sh: no task $task"
    exit 2
    ;;
esac
exit $failed
