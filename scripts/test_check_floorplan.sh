#!/bin/bash
# The floorplan check must fail on a placed DEF and settings that the cases in tests/cases/floorplan_bad spoil.
set -u
placed=$1
case_dir=tests/cases/floorplan_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/flow"
cp flow/fastroute.tcl "$work/flow/"
sed -f "$case_dir/config.sed" flow/config.mk > "$work/flow/config.mk"
sed -f "$case_dir/def.sed" "$placed" > "$work/bad.def"

python3 scripts/check_floorplan.py "$work/bad.def" --flow-dir "$work/flow" > "$work/report.txt"
status=$?
cat "$work/report.txt"
if [ $status -ne 1 ]; then
  echo "the check gave exit code $status on the spoiled input, wanted 1"
  exit 1
fi
missing=0
while read -r line; do
  if ! grep -q "^$line" "$work/report.txt"; then
    echo "missing: $line"
    missing=1
  fi
done < "$case_dir/expected.txt"
if [ $missing -ne 0 ]; then exit 1; fi
echo "the spoiled input fails as expected"
