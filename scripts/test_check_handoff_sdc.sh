#!/bin/bash
# The hand-off constraints check must pass on a mode's hand-off SDC and fail on the copies that
# tests/cases/handoff_sdc_bad spoils. The check's session command, with its variables, follows the SDC
# and reads the file that VIEWS_SDC names.
set -u
sdc=$1
shift
command=("$@")
case_dir=tests/cases/handoff_sdc_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

expect() {
  local name=$1 wanted=$2 pattern=$3
  env VIEWS_SDC="$work/$name.sdc" "${command[@]}" > "$work/$name.log" 2>&1
  local status=$?
  grep "^FAIL\|^PASS" "$work/$name.log"
  if [ $status -eq "$wanted" ] && grep -q "$pattern" "$work/$name.log"; then
    echo "$name: exit code $status as expected"
  else
    echo "$name: exit code $status, wanted $wanted and a line matching '$pattern'"
    missed=$((missed + 1))
  fi
  echo
}

cp "$sdc" "$work/good.sdc"
for spoil in renamed sourced dropped unbudgeted bist_held; do
  sed -f "$case_dir/$spoil.sed" "$sdc" > "$work/$spoil.sdc"
  if cmp -s "$sdc" "$work/$spoil.sdc"; then
    echo "$spoil: the spoil changed nothing"
    missed=$((missed + 1))
  fi
done

expect good 0 "^PASS: "
expect renamed 1 "^FAIL: .*an object matches nothing: .*px_in_vld"
expect sourced 1 "^FAIL: .*line 2 names a path of this machine: source /opt/signoff/sdc.tcl"
expect dropped 1 "^FAIL: .*unconstrained endpoint px_out_valid$"
expect unbudgeted 1 "^FAIL: .*input px_in_sof has neither a budget nor a bound$"
expect bist_held 1 "^FAIL: .*input bist_en has no setup path$"

if [ $missed -ne 0 ]; then
  echo "$missed cases missed"
  exit 1
fi
echo "the spoiled hand-off constraints fail as expected"
