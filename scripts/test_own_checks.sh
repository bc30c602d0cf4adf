#!/bin/bash
set -u
signoff_dir=$1
routed_def=$2
case_dir=tests/cases/own_checks_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.txt"
  local status=$?
  cat "$work/$name.txt"
  if [ $status -eq 1 ] && grep -q "$pattern" "$work/$name.txt"; then
    echo "$name: the spoiled input fails as expected"
  else
    echo "$name: exit code $status on the spoiled input, wanted 1 and a line matching '$pattern'"
    missed=$((missed + 1))
  fi
  echo
}

# supply current
mkdir -p "$work/ir"
for net in VDD VSS; do
  awk -f "$case_dir/grid_em.awk" -v net=$net "$signoff_dir/ir/$net.current.csv" > "$work/ir/$net.current.csv"
done
expect_failure grid-em "^FAIL: .* over the limit" \
  python3 scripts/grid_em.py "$work/ir/VDD.current.csv" "$work/ir/VSS.current.csv" --def "$routed_def"

# clock trunk
sed -f "$case_dir/clock_trunk.sed" "$signoff_dir/parasitics/typ_1p20V_25C.spef" > "$work/typ.spef"
expect_failure clock-trunk "^FAIL: [0-9]* of [0-9]* trunk nets over the limit" \
  python3 scripts/clock_trunk.py "$routed_def" "$work/typ.spef"

# utilization
sed -f "$case_dir/utilization.sed" "$routed_def" > "$work/routed.def"
expect_failure utilization "^FAIL: utilization" python3 scripts/utilization.py "$work/routed.def"

if [ $missed -ne 0 ]; then
  echo "$missed of 3 checks did not fail on their spoiled input"
  exit 1
fi
echo "all 3 checks fail on their spoiled inputs"
