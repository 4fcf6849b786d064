#!/bin/bash
set -u
scripts=$(cd "$(dirname "$0")" && pwd)
for name in PLATFORM_DIR PNR PYTHON_EXE MODES SDC_PREFIXES POWER_FILES BUMP_PAD UNANNOTATED_SHARE THREADS; do
  if [ -z "${!name+set}" ]; then
    echo "$0: $name is not set (make handoff-check sets it)"
    echo "HANDOFF-CHECK FAIL"
    exit 1
  fi
done
if [ $# -ne 2 ] || [ ! -d "$1" ]; then
  echo "usage: $0 SET WORK, where SET is the folder of the hand-off set"
  echo "HANDOFF-CHECK FAIL"
  exit 1
fi
set_dir=$(cd "$1" && pwd)
case "$(realpath -m "$set_dir")/" in
  "$(realpath -m "$2")"/*)
    echo "$0: WORK folder $2 would hold the set, which it empties first"
    echo "HANDOFF-CHECK FAIL"
    exit 1 ;;
esac
rm -rf "$2" && mkdir -p "$2" || exit 1
work=$(cd "$2" && pwd)
cd "$work" || exit 1
failed=0

verdict() {
  local check=$1 status=$2
  shift 2
  printf '%-24s %s  %s\n' "$check" "$status" "$*"
  [ "$status" = PASS ] || failed=1
}

# Timer and router messages that fail a session: every error, any warning
# that an object or file was not found, and an exception left without
# objects.
failing_messages() {
  grep -E -e '^(\[ERROR|Error)' -e '^Warning( [0-9]+)?: .*(not found|no valid objects)' \
    -e 'ERROR' "$1"
}

# SET CONTENTS
# Every file must be in the manifest with its own hash, and nothing else may
# be in the set.
find "$set_dir" -mindepth 1 -printf '%P %s %T@\n' | sort > set_before.txt
manifest=$set_dir/manifest.txt
problems=()
if [ ! -f "$manifest" ]; then
  problems+=("no manifest.txt")
else
  commit=$(sed -n '1s/^commit \([0-9a-f]\{40\}\)$/\1/p' "$manifest")
  tree=$(sed -n '2s/^tree \(clean\|modified (.*)\)$/\1/p' "$manifest")
  [ -n "$commit" ] || problems+=("line 1 is not 'commit <hash>'")
  [ -n "$tree" ] || problems+=("line 2 is not 'tree clean' or 'tree modified (...)'")
  tail -n +3 "$manifest" > listed.sha256
  if grep -v -E -q '^[0-9a-f]{64}  [^/ ]+$' listed.sha256; then
    problems+=("unparsed line: $(grep -v -E -m 1 '^[0-9a-f]{64}  [^/ ]+$' listed.sha256)")
  fi
  (cd "$set_dir" && sha256sum --check --quiet --strict "$work/listed.sha256") > manifest_check.txt 2>&1 \
    || problems+=("$(head -n 3 manifest_check.txt | tr '\n' ' ')")
  awk '{print $2}' listed.sha256 | sort > listed.txt
  (cd "$set_dir" && find . -mindepth 1 -maxdepth 1 ! -name manifest.txt -printf '%P\n' | sort) > present.txt
  unlisted=$(comm -13 listed.txt present.txt | tr '\n' ' ')
  [ -z "$unlisted" ] || problems+=("not in the manifest: $unlisted")
fi
if [ ${#problems[@]} -eq 0 ]; then
  verdict manifest PASS "$(wc -l < listed.txt) files match their sha256, commit ${commit:0:12}, tree $tree"
else
  verdict manifest FAIL "${problems[*]}"
fi

required="ctr_top.gds ctr_top.lef ctr_top.v ctr_part.v bumps.txt $POWER_FILES"
for corner in SS TT FF; do
  required="$required ctr_top_$corner.spef ctr_part_$corner.spef"
done
missing=""
for file in $required; do
  [ -s "$set_dir/$file" ] || missing="$missing $file"
done
if [ -z "$missing" ]; then
  verdict files PASS "$(echo $required | wc -w) layout, netlist, parasitic and table files"
else
  verdict files FAIL "missing or empty:$missing"
fi

# POWER FIGURES
# One table for each speed grade.
for power in $POWER_FILES; do
  if [ ! -s "$set_dir/$power" ]; then
    verdict "power figures" FAIL "no $power"
  elif bad=$(awk 'NF && !(NF == 3 && $2 ~ /^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$/) {print "line " NR ": " $0; exit}' \
      "$set_dir/$power") && [ -n "$bad" ]; then
    verdict "power figures" FAIL "$power: expected 'name value unit', $bad"
  else
    verdict "power figures" PASS "$power, $(awk 'NF' "$set_dir/$power" | wc -l) figures"
  fi
done

# TIMING VIEWS AND CONSTRAINTS
# The views serve every speed grade. A view ctr_top_<mode>_<corner>.lib takes
# each grade's <prefix>_<mode>_<corner>.sdc, or else <prefix>_<mode>.sdc, for
# each prefix in SDC_PREFIXES. Every mode needs a view at every corner.
sessions=()
pairs=()
problems=()
for view in $(cd "$set_dir" && ls *.lib 2>/dev/null); do
  stem=${view%.lib}
  corner=${stem##*_}
  case $corner in
    ss|tt|ff) ;;
    *) problems+=("$view names no corner"); continue ;;
  esac
  for prefix in $SDC_PREFIXES; do
    condition=${stem#ctr_top_}
    if [ -f "$set_dir/${prefix}_$condition.sdc" ]; then
      sdc=${prefix}_$condition.sdc
    elif [ -f "$set_dir/${prefix}_${condition%_*}.sdc" ]; then
      sdc=${prefix}_${condition%_*}.sdc
    else
      problems+=("no constraints of ${prefix} for $view")
      continue
    fi
    sessions+=("$view $sdc ${corner^^}")
    pairs+=("$view+$sdc")
  done
done
for mode in $MODES; do
  for corner in ss tt ff; do
    [ -f "$set_dir/ctr_top_${mode}_$corner.lib" ] || problems+=("no view ctr_top_${mode}_$corner.lib")
  done
done
[ ${#sessions[@]} -gt 0 ] || problems+=("no timing views")
if [ ${#problems[@]} -eq 0 ]; then
  verdict "timing view pairs" PASS "${pairs[*]}"
else
  verdict "timing view pairs" FAIL "${problems[*]}"
fi

# TOOL RUNS
# Each run is a fresh session with its own log, on one thread, at most
# THREADS of them side by side.
run() {
  local name=$1 limit=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
    wait -n
  done
  ( timeout "$limit" "$@" > "$name.log" 2>&1; echo $? > "$name.rc" ) &
}

run router 600 env PLATFORM_DIR="$PLATFORM_DIR" ABSTRACT="$set_dir/ctr_top.lef" BLOCK=ctr_top \
  $PNR -threads 1 "$scripts/handoff_router.tcl"
run layout 900 "$PYTHON_EXE" "$scripts/handoff_layout.py" --lef "$set_dir/ctr_top.lef" \
  --gds "$set_dir/ctr_top.gds" --bumps "$set_dir/bumps.txt" --bump-pad "$BUMP_PAD" \
  --technology "$PLATFORM_DIR/KLayout/asap7.lyt"
for session in "${sessions[@]}"; do
  read -r view sdc corner <<< "$session"
  run "view_${sdc%.sdc}" 600 env VIEW="$set_dir/$view" SDC="$set_dir/$sdc" WRAPPER="$work/${sdc%.sdc}_wrapper.v" \
    sta -no_init -exit -threads 1 "$scripts/handoff_view.tcl"
done
for session in "${sessions[@]}"; do
  read -r view sdc corner <<< "$session"
  run "netlist_${sdc%.sdc}" 2400 env HANDOFF_SET="$set_dir" CORNER="$corner" SDC="$set_dir/$sdc" \
    UNANNOTATED_SHARE="$UNANNOTATED_SHARE" PLATFORM_DIR="$PLATFORM_DIR" \
    sta -no_init -exit -threads 1 "$scripts/handoff_netlist.tcl"
done
wait

# A session passes on a zero exit, its last line reached, no problem of its
# own and no failing message.
judge() {
  local check=$1 name=$2 detail=$3
  local status reason=""
  status=$(cat "$name.rc" 2>/dev/null || echo none)
  if [ "$status" = 124 ]; then
    reason="timed out"
  elif [ "$status" != 0 ]; then
    reason="exit status $status"
  elif ! grep -q '^HANDOFF DONE' "$name.log"; then
    reason="stopped early"
  fi
  local problems messages others
  problems=$(grep '^HANDOFF PROBLEM' "$name.log" | sed 's/^HANDOFF PROBLEM //' | head -n 3 | paste -sd ';' -)
  messages=$(failing_messages "$name.log" | sort | uniq -c | sort -rn | head -n 3 \
    | sed -E 's/^ *([0-9]+) (.*)/\2 (\1 times)/' | paste -sd ';' -)
  others=$(grep -E '^(\[WARNING|Warning)' "$name.log" | grep -v -E 'not found|no valid objects' | wc -l)
  detail="$detail, $others other warnings"
  if [ -z "$reason$problems$messages" ]; then
    verdict "$check" PASS "$detail"
  else
    verdict "$check" FAIL "$detail: $(printf '%s;' "$reason" "$problems" "$messages" | sed 's/;;*/; /g; s/^; //; s/; $//')" \
      "(log $work/$name.log)"
  fi
}

judge "router read" router "$(sed -n 's/^HANDOFF macro //p' router.log)"

# The layout script prints a line for each of these checks.
layout_checks=("abstract read" "gds top cell" "abstract size" "gds bounding box" "abstract pins inside"
  "abstract pins at labels" "abstract open access" "abstract supply" "abstract antenna" "gds labels")
for check in "${layout_checks[@]}"; do
  line=$(grep -m 1 "^$check  *\(PASS\|FAIL\)  " layout.log)
  if [ -z "$line" ]; then
    verdict "$check" FAIL "not reached: $(grep -v '^ ' layout.log | tail -n 1)"
  else
    echo "$line"
    [ "$(echo "$line" | sed "s/^$check  *\(PASS\|FAIL\)  .*/\1/")" = PASS ] || failed=1
  fi
done
[ "$(cat layout.rc 2>/dev/null)" = 0 ] || failed=1

for session in "${sessions[@]}"; do
  read -r view sdc corner <<< "$session"
  stem=${sdc%.sdc}
  clocks=$(sed -n 's/^HANDOFF clocks //p' "view_$stem.log" | tr ' ' ',')
  judge "timing ${stem#ctr_top_}" "view_$stem" "$view with $sdc, clocks ${clocks:-none}"
done
for session in "${sessions[@]}"; do
  read -r view sdc corner <<< "$session"
  stem=${sdc%.sdc}
  judge "netlists ${stem#ctr_top_}" "netlist_$stem" \
    "$corner with $sdc, $(sed -n 's/^HANDOFF parasitics //p' "netlist_$stem.log")"
done

# SET UNTOUCHED
find "$set_dir" -mindepth 1 -printf '%P %s %T@\n' | sort > set_after.txt
if cmp -s set_before.txt set_after.txt; then
  verdict "set untouched" PASS "no file of the set changed during the check"
else
  verdict "set untouched" FAIL "$(diff set_before.txt set_after.txt | grep -c '^[<>]') changes"
fi

if [ $failed -eq 0 ]; then
  echo "HANDOFF-CHECK PASS"
else
  echo "HANDOFF-CHECK FAIL"
fi
exit $failed
