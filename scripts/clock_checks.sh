#!/bin/bash
# Runs the clock gate checks, and their planted faults and mutants on copies
# of the RTL, with the settings that scripts/clock_checks.mk passes.
set -u
set -f
cd "$(dirname "$0")/.."

for name in CLOCK_DIR CLOCK_BUILD CLOCK_RUNS CLOCK_FILES CLOCK_TB_FILES CLOCK_PERIOD CLOCK_SECONDS \
  CLOCK_RUN_LIMIT_S BENCH_RUNS BENCH_FAULT; do
  if [ -z "${!name:-}" ]; then
    echo "clock checks: $name is not set"
    exit 1
  fi
done

# RUN LIST
# CLOCK_RUNS holds run:windows words, the windows each run must exercise.
run_names() {
  local word
  for word in $CLOCK_RUNS; do echo "${word%%:*}"; done
}

run_windows() {
  local word
  for word in $CLOCK_RUNS; do
    [ "${word%%:*}" = "$1" ] && { echo "${word#*:}"; return; }
  done
}

plusargs_for() {
  case $1 in
    bist_fault) echo "$BENCH_FAULT" ;;
    *) echo "" ;;
  esac
}

# $1 log: a run passes when its last line, apart from the simulator's own
# closing lines, is BENCH PASS and no line reports a failure.
log_passes() {
  local last
  last=$(grep -v -e '^- ' -e '^$' "$1" | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$1"
}

first_failure() {
  grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$1" \
    || echo "no verdict (status $2)"
}

# The clock checks' own verdict, else the first failure of the run.
clock_verdict() {
  grep -v -e '^- ' -e '^$' "$1" | tail -n 1 | grep '^BENCH FAIL clocks' || first_failure "$1" "$2"
}

# $1 binary, $2 run, $3 log, $4 extra plusargs; sets status.
run_one() {
  timeout "$CLOCK_RUN_LIMIT_S" "$1" +test="$2" $(plusargs_for "$2") $4 +period_ns="$CLOCK_PERIOD" > "$3" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "BENCH FAIL run stopped after $CLOCK_RUN_LIMIT_S s" >> "$3"
  fi
}

# $1 binary, $2 log folder; prints the table and fails when a run fails.
clock_runs() {
  local binary=$1 logs=$2 run log begun seconds total=0 failed=0 figures
  mkdir -p "$logs"
  if [ ! -x "$binary" ]; then
    echo "clock checks: no binary $binary"
    return 1
  fi
  printf '%-14s %-6s %7s %9s %9s %9s %8s\n' run result seconds lookup config bist asleep
  for run in $(run_names); do
    log=$logs/$run.log
    begun=$(date +%s.%N)
    run_one "$binary" "$run" "$log" "+expect=$(run_windows "$run")"
    seconds=$(echo "$begun $(date +%s.%N)" | awk '{printf "%.2f", $2 - $1}')
    total=$(echo "$total $seconds" | awk '{printf "%.2f", $1 + $2}')
    figures=$(awk '$1 == "CLOCKS" && $2 == "window" {count[$3] = $4}
                   $1 == "CLOCKS" && $2 == "sleep" {asleep = $3}
                   END {printf "%9s %9s %9s %8s", count["lookup"], count["config"], count["bist"], asleep}' "$log")
    if [ $status -eq 0 ] && log_passes "$log"; then
      printf '%-14s %-6s %7s %s\n' "$run" pass "$seconds" "$figures"
    else
      printf '%-14s %-6s %7s %s\n' "$run" FAIL "$seconds" "$figures"
      printf '    %s\n' "$(clock_verdict "$log" $status)"
      failed=1
    fi
  done
  printf 'all runs %s s, budget %s s\n' "$total" "$CLOCK_SECONDS"
  if awk "BEGIN {exit !($total > $CLOCK_SECONDS)}"; then
    echo "runs over the time budget"
    failed=1
  fi
  return $failed
}

# COPIES OF THE RTL
# $1 folder; the copy's RTL, package first, as the testbench build lists it.
copy_rtl() {
  rm -rf "$1/rtl"
  mkdir -p "$1"
  cp -r rtl "$1/rtl"
}

rtl_list() {
  echo "$1/rtl/ctr_pkg.sv"
  find "$1/rtl" -maxdepth 1 -name '*.sv' ! -name ctr_pkg.sv | LC_ALL=C sort
}

# $1 copy folder, $2 top module, $3 build folder; the build is redone only
# when the content of its sources or the command changes.
build_copy() {
  local folder=$1 top=$2 obj=$3 files stamp
  files="$(rtl_list "$folder") $CLOCK_TB_FILES"
  [ "$top" = ctr_clocks ] && files="$files $CLOCK_FILES"
  mkdir -p "$obj"
  stamp=$( { echo "$CLOCK_BUILD $top"; sha256sum $files | awk '{print $1}'; } | sha256sum | cut -d' ' -f1)
  if [ -x "$obj/obj/V$top" ] && [ "$(cat "$obj/inputs.sha256" 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi
  rm -f "$obj/inputs.sha256"
  if ! $CLOCK_BUILD --top-module "$top" -Mdir "$obj/obj" $files > "$obj/build.log" 2>&1; then
    tail -n 20 "$obj/build.log"
    return 1
  fi
  echo "$stamp" > "$obj/inputs.sha256"
}

# FAULTS
# Each planted fault must end at least one run with the checks' own verdict
# and the reason named here. The copy without a fault must pass every run.
faults() {
  local base=$CLOCK_DIR/faults fault patch reason folder killed expected other run log failed=0
  local summary=""
  for fault in none macro_gate_open root_gate_open; do
    folder=$base/$fault
    copy_rtl "$folder"
    case $fault in
      none) patch= ; reason= ;;
      macro_gate_open) patch=tests/faults/macro_gate_open.patch
                       reason='clock edges without an access' ;;
      root_gate_open) patch=tests/faults/root_gate_open.patch
                      reason='root gate output rose [0-9]* times while asleep' ;;
    esac
    echo "fault $fault"
    if [ -n "$patch" ] && ! patch -s -p1 -d "$folder" < "$patch"; then
      echo "    $patch does not apply"
      summary="$summary$(printf '%-16s FAIL patch does not apply' "$fault")\n"
      failed=1
      continue
    fi
    if ! build_copy "$folder" ctr_clocks "$folder/clocks"; then
      summary="$summary$(printf '%-16s FAIL build failed, see %s' "$fault" "$folder/clocks/build.log")\n"
      failed=1
      continue
    fi
    clock_runs "$folder/clocks/obj/Vctr_clocks" "$folder/clocks" | sed 's/^/    /'
    killed=0; expected=0; other=0
    for run in $(run_names); do
      log=$folder/clocks/$run.log
      if log_passes "$log"; then continue; fi
      killed=$((killed + 1))
      if [ -n "$reason" ] && grep -v -e '^- ' -e '^$' "$log" | tail -n 1 | grep -q "^BENCH FAIL clocks: .*$reason"; then
        expected=$((expected + 1))
      else
        other=$((other + 1))
      fi
    done
    if [ "$fault" = none ]; then
      if [ $killed -eq 0 ]; then
        summary="$summary$(printf '%-16s pass every run passes' "$fault")\n"
      else
        summary="$summary$(printf '%-16s FAIL %d runs fail without a fault' "$fault" $killed)\n"
        failed=1
      fi
    elif [ $expected -ge 1 ] && [ $other -eq 0 ]; then
      summary="$summary$(printf '%-16s pass %d runs end with BENCH FAIL clocks: ...%s' "$fault" $expected "$reason")\n"
    else
      summary="$summary$(printf '%-16s FAIL %d runs with the expected reason, %d with another' "$fault" $expected $other)\n"
      failed=1
    fi
  done
  printf '%b' "$summary"
  return $failed
}

# MUTANTS
# Each mutant is built twice, as the testbench alone and with the clock
# checks, and every run of both is tried. A mutant survives when every run
# passes. The root gate mutant must also fall to the clock checks.
mutants() {
  local base=$CLOCK_DIR/mutants mutant folder run log bench_kills clock_kills failed=0 summary=""
  for mutant in $(python3 tests/clocks/mutate.py --rtl . --list); do
    folder=$base/$mutant
    copy_rtl "$folder"
    echo "mutant $mutant"
    if ! python3 tests/clocks/mutate.py --rtl "$folder/rtl" "$mutant"; then
      summary="$summary$(printf '%-24s FAIL not applied' "$mutant")\n"
      failed=1
      continue
    fi
    if ! build_copy "$folder" ctr_tb "$folder/bench" || ! build_copy "$folder" ctr_clocks "$folder/clocks"; then
      summary="$summary$(printf '%-24s FAIL build failed under %s' "$mutant" "$folder")\n"
      failed=1
      continue
    fi
    bench_kills=""
    for run in $BENCH_RUNS; do
      log=$folder/bench/$run.log
      run_one "$folder/bench/obj/Vctr_tb" "$run" "$log" ""
      if [ $status -ne 0 ] || ! log_passes "$log"; then
        bench_kills="$bench_kills $run"
        printf '    testbench %-13s %s\n' "$run" "$(first_failure "$log" $status | cut -c1-150)"
      fi
    done
    clock_kills=""
    for run in $(run_names); do
      log=$folder/clocks/$run.log
      run_one "$folder/clocks/obj/Vctr_clocks" "$run" "$log" "+expect=$(run_windows "$run")"
      if [ $status -ne 0 ] || ! log_passes "$log"; then
        clock_kills="$clock_kills $run"
        printf '    clocks    %-13s %s\n' "$run" "$(clock_verdict "$log" $status | cut -c1-150)"
      fi
    done
    local verdict=killed
    if [ -z "$bench_kills$clock_kills" ]; then
      verdict=SURVIVED
      failed=1
    elif [ "${mutant#root_}" != "$mutant" ] && [ -z "$clock_kills" ]; then
      verdict="NOT KILLED BY THE CLOCK CHECKS"
      failed=1
    fi
    summary="$summary$(printf '%-24s %s\n    testbench:%s\n    clock checks:%s' "$mutant" "$verdict" \
      "${bench_kills:- none}" "${clock_kills:- none}")\n"
  done
  printf '%b' "$summary"
  return $failed
}

case ${1:-} in
  runs) clock_runs "$2" "$3" ;;
  faults) faults ;;
  mutants) mutants ;;
  *) echo "usage: $0 runs BINARY LOG_DIR | faults | mutants"; exit 1 ;;
esac
