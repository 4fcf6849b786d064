#!/bin/bash
set -u
scripts=$(cd "$(dirname "$0")" && pwd)
if [ $# -ne 2 ] || [ ! -f "$1/manifest.txt" ]; then
  echo "usage: $0 SET SCRATCH, where SET holds a hand-off set with its manifest"
  exit 1
fi
set_dir=$(cd "$1" && pwd)
case "$(realpath -m "$set_dir")/" in
  "$(realpath -m "$2")"/*)
    echo "$0: SCRATCH folder $2 would hold the set, which it empties first"
    exit 1 ;;
esac
rm -rf "$2" && mkdir -p "$2" || exit 1
scratch=$(cd "$2" && pwd)
failed=0

# A broken copy links every file of the set but the one it replaces, and
# carries that file's new hash, so that the manifest still holds and the
# fault reaches the check it is meant for.
copy_set() {
  local copy=$1
  mkdir -p "$copy"
  for file in "$set_dir"/*; do
    ln "$file" "$copy/" 2> /dev/null || cp "$file" "$copy/" || exit 1
  done
}

replace() {
  local copy=$1 name=$2 content=$3
  rm -f "$copy/$name"
  mv "$content" "$copy/$name"
  local hash
  hash=$(sha256sum "$copy/$name" | cut -d' ' -f1)
  awk -v name="$name" -v hash="$hash" 'NR > 2 && $2 == name {$0 = hash "  " name} {print}' \
    "$copy/manifest.txt" > "$scratch/manifest.tmp"
  rm -f "$copy/manifest.txt"
  mv "$scratch/manifest.tmp" "$copy/manifest.txt"
}

expect_failure() {
  local fault=$1 check=$2
  "$scripts/handoff_check.sh" "$scratch/$fault" "$scratch/$fault.check" > "$scratch/$fault.log" 2>&1
  local status=$?
  grep -E '^[a-z].*  FAIL  ' "$scratch/$fault.log" | cut -c 1-240 | sed 's/^/    /'
  if [ $status -ne 0 ] && grep -q '^HANDOFF-CHECK FAIL$' "$scratch/$fault.log" \
     && grep -E -q "^$check .* FAIL  " "$scratch/$fault.log"; then
    echo "FAULT $fault: check failed as expected at '$check'"
  else
    echo "FAULT $fault: NOT caught (exit $status, log $scratch/$fault.log)"
    failed=1
  fi
}

# OBSTRUCTION OVER A PIN
# The first signal pin's first shape is added to the obstructions of its layer.
fault=abstract_obstruction
copy_set "$scratch/$fault"
python3 - "$set_dir/ctr_top.lef" "$scratch/$fault.lef" << 'EOF' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
for block in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
    use = re.search(r"USE (\w+) ;", block[1])
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    layer = re.search(r"LAYER (\S+) ;", block[1]).group(1)
    rect = re.search(r"RECT ([^;]+);", block[1]).group(1).strip()
    break
else:
    sys.exit("no signal pin in " + sys.argv[1])
if text.count("\n  OBS\n") != 1:
    sys.exit("no single OBS section in " + sys.argv[1])
text = text.replace("\n  OBS\n", f"\n  OBS\n    LAYER {layer} ;\n      RECT {rect} ;\n")
open(sys.argv[2], "w").write(text)
print(f"obstruction on {layer} at {rect}, over pin {block[0]}")
EOF
replace "$scratch/$fault" ctr_top.lef "$scratch/$fault.lef"
expect_failure $fault "abstract open access"

# CONSTRAINTS THAT SOURCE A MISSING FILE
fault=sdc_missing_source
copy_set "$scratch/$fault"
sdc=$(cd "$set_dir" && ls *.sdc | head -n 1)
if [ -z "$sdc" ]; then
  echo "FAULT $fault: no constraints in $set_dir"
  exit 1
fi
{ echo 'source [file join [file dirname [info script]] ctr_top_budgets.tcl]'; cat "$set_dir/$sdc"; } \
  > "$scratch/$fault.sdc"
echo "$sdc sources ctr_top_budgets.tcl, which the set does not hold"
replace "$scratch/$fault" "$sdc" "$scratch/$fault.sdc"
expect_failure $fault "timing"

exit $failed
