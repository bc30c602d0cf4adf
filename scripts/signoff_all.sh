#!/bin/bash
# Rebuilds the layouts of releases 1.0 to 1.2 and shows that each is the released one, applies the
# release 1.3 ECO, builds the views of its layout, runs the whole sign-off of the ECO's configuration and
# then every own check of the project on the ECO's layout. The build must succeed; after it every step runs, and the
# script fails if any step failed.
set -u
cd "$(dirname "$0")/.."
jobs=${MAKE_JOBS:-1}
config=${SIGNOFF_CONFIG:-signoff/bauxite_ltm_commit_eco.toml}

start=$SECONDS
echo "== build: releases 1.0 to 1.2 with their checksums, the release 1.3 ECO and the views"
if ! make -j "$jobs" eco release-1.0-check supply-eco release-1.1-check slew-eco release-1.2-check commit-eco \
    views; then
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
  signoff run "$config" ${SIGNOFF_ARGS:-} > build/signoff_all.log 2>&1
  local status=$?
  cat build/signoff_all.log
  [ "$status" -eq 0 ] && tail -n 1 build/signoff_all.log | grep -q "^SIGNOFF PASS "
}

step "sign-off" signoff_verdict
step "equivalence of the final netlist with the patched RTL" make equivalence-commit-eco
step "scan shift through every chain of the routed netlist" make scan-shift-routed
step "scan shift on spoiled chains" make scan-shift-bad
step "four-state reset on the routed netlist" make reset-x-routed
step "four-state reset on a spoiled RTL" make reset-x-bad
step "memory BIST on the routed netlist" make bist-routed
step "memory BIST with injected faults" make bist-routed-faults
step "review assertions on spoiled RTL" make review-assertions-bad
step "supply current of every power wire and via, and a Via4 array on every macro supply pin" make grid-em
step "supply tap currents and their TopVia2 arrays" make tap-currents
step "clock trunk current" make clock-trunk
step "macro power from access counts" make macro-power
step "utilization" make utilization
step "floorplan and scan targets on the routed layout" make check-floorplan-routed
step "abstract against the routed layout" make check-abstract
step "hand-off constraints read alone on the hand-off netlist" make check-handoff-sdc
step "scan capture timing" make capture-timing
step "setup slack by path class and data slews, on releases 1.2 and 1.3" make path-classes-1v2 path-classes
step "drawn layers changed by the ECO" make mask-changes
step "global route overflow of releases 1.2 and 1.3 routed afresh" make route-overflow-1v2 route-overflow
step "streaming window at the power corner" make stream-window
step "floorplan and scan targets on the placed layout, and on a spoiled one" make check-floorplan
step "own checks on spoiled inputs" make own-checks-bad check-abstract-bad check-gds-macros-bad bist-routed-bad \
  pin-table-bad check-handoff-sdc-bad check-handoff-netlists-bad capture-timing-bad mask-changes-bad \
  path-classes-bad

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
