#!/bin/bash
# Rebuilds releases 1.0 to 1.3 and shows that each is the released one, builds the 135 MHz grade from
# synthesis with its ECO stage and hand-off views, runs the whole sign-off of the grade's configuration
# and then every own check of the project on the grade's layout. The build must succeed; after it every
# step runs, and the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."
jobs=${MAKE_JOBS:-1}
config=signoff/bauxite_ltm_grade.toml

start=$SECONDS
echo "== build: releases 1.0 to 1.3 with their checksums, the grade and its views"
if ! make -j "$jobs" eco release-1.0-check supply-eco release-1.1-check slew-eco release-1.2-check commit-eco \
    release-1.3-check grade-eco grade-views; then
  echo "FAIL build ($((SECONDS - start)) s)"
  echo "SIGNOFF STEPS FAILED: the build did not finish"
  exit 1
fi
echo "PASS build ($((SECONDS - start)) s)"

passed=0
failed=()
step() {
  local name=$1
  shift
  echo "== $name"
  local begin=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - begin)) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($((SECONDS - begin)) s)"
  fi
}

# the sign-off command's verdict line must be SIGNOFF PASS; SIGNOFF_ARGS may add --release
signoff_verdict() {
  mkdir -p build/grade
  signoff run "$config" ${SIGNOFF_ARGS:-} > build/grade/signoff.log 2>&1
  local status=$?
  cat build/grade/signoff.log
  [ "$status" -eq 0 ] && tail -n 1 build/grade/signoff.log | grep -q "^SIGNOFF PASS "
}

step "sign-off of the grade" signoff_verdict
step "macro clock pins, macro leads, capture offsets and gated branches of the grade's tree" make grade-tree-check
step "equivalence of the grade's final netlist with the released RTL" make grade-equivalence
step "scan shift, four-state reset, memory BIST with injected faults and scan capture timing on the grade's netlist" \
  make grade-netlist-checks
step "supply current, taps, clock trunk, macro power, utilization, floorplan, abstract and hand-off checks of the grade" \
  make grade-own-checks GRADE_TARGETS="grid-em tap-currents clock-trunk macro-power utilization check-floorplan-routed check-abstract check-handoff-sdc check-handoff-netlists"
step "the grade's [power] macro additions against its macros' power at 135 MHz" make grade-macro-power
step "setup slack by path class and data slews on the grade's layout at 7.407 ns" make grade-path-classes
step "each collar's cells beside its read data registers" make collar-distances
step "global route overflow of the grade routed afresh" make grade-route-overflow
step "streaming window at the power corner at 135 MHz" make grade-own-checks GRADE_TARGETS=stream-window
step "frame time-out with 1080p30 lines at 7.407 ns" make frame-timeout
step "own checks on spoiled inputs, and the period goal at 8.474 ns" make grade-tree-bad collar-distances-bad frame-timeout-bad \
  reset-x-bad grade-goal-bad
step "the release's own checks on spoiled inputs, on the grade" make grade-own-checks \
  GRADE_TARGETS="own-checks-bad check-abstract-bad check-gds-macros-bad check-handoff-sdc-bad check-handoff-netlists-bad"
step "the release's netlist checks on spoiled inputs, on the grade" make grade-netlist-checks \
  GRADE_NETLIST_TARGETS="bist-routed-bad capture-timing-bad"

echo "$passed passed, ${#failed[@]} failed in $((SECONDS - start)) s"
for name in "${failed[@]}"; do
  echo "failed: $name"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "SIGNOFF STEPS PASSED"
else
  echo "SIGNOFF STEPS FAILED"
  exit 1
fi
