#!/bin/bash
set -u
signoff_dir=$1
routed_def=$2
power_supply=$3
trunk_clocks=${4:-clk=8.474 apb_pclk=20.0}
clock_arguments=()
for clock in $trunk_clocks; do
  clock_arguments+=(--clock "$clock")
done
case_dir=tests/cases/own_checks_bad
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cases=0
missed=0

expect_failure() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  cases=$((cases + 1))
  "$@" > "$work/$name.txt"
  local status=$?
  cat "$work/$name.txt"
  if [ $status -eq "$wanted" ] && grep -q "$pattern" "$work/$name.txt"; then
    echo "$name: the spoiled input fails as expected"
  else
    echo "$name: exit code $status on the spoiled input, wanted $wanted and a line matching '$pattern'"
    missed=$((missed + 1))
  fi
  echo
}

# a copy of the sign-off run with its current files spoiled by one awk script
spoil_run() {
  local name=$1 script=$2
  mkdir -p "$work/$name/ir"
  cp "$signoff_dir/report.json" "$work/$name/"
  for net in VDD VSS; do
    awk -f "$script" -v net=$net "$signoff_dir/ir/$net.current.csv" > "$work/$name/ir/$net.current.csv"
  done
}

# supply current
spoil_run grid-em "$case_dir/grid_em.awk"
expect_failure grid-em 1 "^Metal5 .* [1-9][0-9]* over$" \
  python3 scripts/grid_em.py "$work/grid-em" --def "$routed_def"

spoil_run grid-em-metal1 "$case_dir/grid_em_metal1.awk"
expect_failure grid-em-metal1 1 "^Metal1 .* [1-9][0-9]* over$" \
  python3 scripts/grid_em.py "$work/grid-em-metal1" --def "$routed_def"

spoil_run grid-em-no-via2 "$case_dir/grid_em_no_via2.awk"
expect_failure grid-em-no-via2 2 "^FAIL: can't read the inputs: no element on VSS Via2 " \
  python3 scripts/grid_em.py "$work/grid-em-no-via2" --def "$routed_def"

# a Via4 array on every macro supply pin
spoil_run grid-em-line1 "$case_dir/line1_vias.awk"
sed -f "$case_dir/line1_vias.sed" "$routed_def" > "$work/line1_vias.def"
expect_failure grid-em-line1 1 "^FAIL: 64 macro supply pin shapes without a Via4 array" \
  python3 scripts/grid_em.py "$work/grid-em-line1" --def "$work/line1_vias.def"

# supply taps too narrow for the TopVia2 array that their current needs
sed -f "$case_dir/taps_narrow.sed" "$routed_def" > "$work/taps_narrow.def"
expect_failure tap-currents 1 "^FAIL: [0-9]* taps* too small for the TopVia2 array" \
  python3 scripts/tap_currents.py "$signoff_dir" --def "$work/taps_narrow.def" --supply "$power_supply"

# clock trunk, at the corner of the run's first SPEF
spef=$(ls "$signoff_dir"/parasitics/*.spef | head -n 1)
corner=$(basename "$spef" .spef)
supply=$(echo "$corner" | sed -n 's/^[a-z]*_\([0-9]*\)p\([0-9]*\)V_.*/\1.\2/p')
awk -f "$case_dir/clock_trunk.awk" "$spef" > "$work/$corner.spef"
expect_failure clock-trunk 1 "^FAIL: 0 of [0-9]* trunk nets without the rule clock_trunk, [1-9][0-9]* over the limit" \
  python3 scripts/clock_trunk.py "$routed_def" "$work/$corner.spef" --supply "$supply" --corner "$corner" \
  "${clock_arguments[@]}"

# the apb_pclk trunk's first net without its rule
awk -f "$case_dir/trunk_rule.awk" "$routed_def" > "$work/trunk_rule.def"
expect_failure clock-trunk-rule 1 "^FAIL: 1 of [0-9]* trunk nets without the rule clock_trunk, 0 over the limit" \
  python3 scripts/clock_trunk.py "$work/trunk_rule.def" "$spef" --supply "$supply" --corner "$corner" \
  "${clock_arguments[@]}"

# utilization
sed -f "$case_dir/utilization.sed" "$routed_def" > "$work/routed.def"
expect_failure utilization 1 "^FAIL: utilization" python3 scripts/utilization.py "$work/routed.def"

if [ $missed -ne 0 ]; then
  echo "$missed of $cases spoiled inputs did not fail as expected"
  exit 1
fi
echo "all $cases spoiled inputs fail as expected"
