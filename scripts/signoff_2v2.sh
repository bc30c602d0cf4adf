#!/bin/bash
# Rebuilds releases 1.0 to 2.1 and shows that each is the released one, builds release 2.2 from synthesis
# with its ECO stages and hand-off views, runs the whole sign-off of release 2.2's configuration and every
# own check of the project on its layout. Releases 1.0 to 2.1 build on cores 0 to 7 and release 2.2 on
# cores 8 to 14; the sign-off then runs on cores 0 to 7 beside two groups of checks that do not read it,
# and the checks on its runs follow. The build must succeed; after it every step runs, and the script
# fails if any step failed.
set -u
cd "$(dirname "$0")/.."
config=signoff/bauxite_ltm_2v2.toml
log=build/v22/release
mkdir -p "$log"

start=$SECONDS
echo "== build: releases 1.0 to 2.1 with their checksums, release 2.2 and its views"
make commit-eco-rtl grade-sdc > "$log/build_rtl.log" 2>&1 || { tail -20 "$log/build_rtl.log"; echo "FAIL build"; exit 1; }
make eco release-1.0-check supply-eco release-1.1-check slew-eco release-1.2-check commit-eco release-1.3-check \
  grade-eco release-2.0-check release-2.1-check FLOW_CPUS=0-7 GRADE_CPUS=0-7 V21_CPUS=0-7 > "$log/build_releases.log" 2>&1 &
releases=$!
make v22 V22_TARGETS="grade-slew grade-views" V22_CPUS=8-14 > "$log/build_2v2.log" 2>&1
built=$?
wait $releases
rebuilt=$?
grep ": OK$\|FAILED" "$log/build_releases.log"
if [ $built -ne 0 ] || [ $rebuilt -ne 0 ]; then
  [ $built -ne 0 ] && tail -20 "$log/build_2v2.log"
  [ $rebuilt -ne 0 ] && tail -20 "$log/build_releases.log"
  echo "FAIL build ($((SECONDS - start)) s)"
  echo "SIGNOFF STEPS FAILED: the build did not finish"
  exit 1
fi
echo "PASS build ($((SECONDS - start)) s)"

# each step appends its verdict line to the group's file; the output goes to the group's log
step() {
  local group=$1 name=$2
  shift 2
  local begin=$SECONDS
  echo "== $name" >> "$log/$group.log"
  if "$@" >> "$log/$group.log" 2>&1; then
    echo "PASS $name ($((SECONDS - begin)) s)" | tee -a "$log/$group.log" >> "$log/verdicts.txt"
  else
    echo "FAIL $name ($((SECONDS - begin)) s)" | tee -a "$log/$group.log" >> "$log/verdicts.txt"
  fi
}
rm -f "$log/verdicts.txt"

# the sign-off command's verdict line must be SIGNOFF PASS; SIGNOFF_ARGS may add --release
taskset -c 0-7 signoff run "$config" ${SIGNOFF_ARGS:-} > "$log/signoff.log" 2>&1 &
signoff_job=$!

# beside the sign-off: two groups of checks that do not read it (scan capture timing reads its extraction)
(
  export V21_CPUS=8-11 V22_CPUS=8-11
  step a "macro clock pins, macro leads, capture offsets and gated branches of release 2.2's tree" \
    make v22 V22_TARGETS=grade-tree-check
  step a "equivalence of release 2.2's final netlist with its RTL" make v22 V22_TARGETS=grade-equivalence
  step a "R1 and R2 proven equal to release 1.3's RTL, and the proof failing on spoiled gate enables" \
    make v21-exact-equivalence v21-exact-equivalence-bad
  step a "frame time-out with 1080p30 lines at 7.407 ns on release 2.2's RTL" make v22-frame-timeout
  step a "weight table reset through an rst_n pulse in scan mode on release 2.2's RTL, and its spoiled case" \
    make v22-weight-reset
  step a "each gate enable of release 2.1 held open fails the bench on its assertion, on release 2.2's RTL" \
    make v22-gate-assertions-bad
  step a "STATUS shows BIST_DONE with the run's BIST_FAIL whatever the arrival skew, and release 2.1's bus logic fails it" \
    make status-pair status-pair-bad
) &
group_a=$!
(
  export V21_CPUS=12-14 V22_CPUS=12-14
  step b "each collar's cells beside its read data registers" make v22 V22_TARGETS=collar-distances
  step b "global route overflow of release 2.2 routed afresh" make v22 V22_TARGETS=grade-route-overflow
  step b "own checks on spoiled inputs, the period goal at 8.474 ns and the power goal on release 2.0's layout" \
    make v22 V22_TARGETS="grade-tree-bad collar-distances-bad grade-goal-bad v21-power-goal-bad"
  step b "release 2.1's models, with no arc on bist_en, fail the port arc check" make v22-port-arcs-bad
  step b "release 2.1's layout, with no rule on apb_pclk's trunk, fails the trunk check" make v22-trunk-bad
) &
group_b=$!

wait $signoff_job
status=$?
cat "$log/signoff.log"
if [ "$status" -eq 0 ] && tail -n 1 "$log/signoff.log" | grep -q "^SIGNOFF PASS "; then
  echo "PASS sign-off of release 2.2" >> "$log/verdicts.txt"
else
  echo "FAIL sign-off of release 2.2" >> "$log/verdicts.txt"
fi

# on the sign-off's runs: the power windows in one group, the rest in another
(
  export V22_CPUS=0-7
  step c "release 2.2's [power] macro additions against its macros' power at 135 MHz" make v22 V22_TARGETS=grade-macro-power
  step c "streaming and idle windows at the power corner against their bounds, and the breakdown of the three windows" \
    make v22 V22_TARGETS="grade-own-checks GRADE_TARGETS=stream-window grade-idle-window power-bounds power-bounds-bad grade-power-breakdown"
) &
group_c=$!
wait $group_a $group_b
(
  export V22_CPUS=8-14
  step d "scan shift, four-state reset, memory BIST with injected faults and scan capture timing on release 2.2's netlist" \
    make v22 V22_TARGETS=grade-netlist-checks
  step d "setup slack by path class and data slews on release 2.2's layout at 7.407 ns" make v22 V22_TARGETS=grade-path-classes
  step d "supply current, taps, both clocks' trunks, macro power, utilization, floorplan, abstract, hand-off and port arc checks of release 2.2" \
    make v22 V22_TARGETS=grade-own-checks \
    GRADE_TARGETS="grid-em tap-currents clock-trunk macro-power utilization check-floorplan-routed check-abstract check-handoff-sdc check-handoff-netlists check-port-arcs"
  step d "the release's own checks on spoiled inputs, on release 2.2" make v22 V22_TARGETS=grade-own-checks \
    GRADE_TARGETS="own-checks-bad check-abstract-bad check-gds-macros-bad check-handoff-sdc-bad check-handoff-netlists-bad"
  step d "the release's netlist checks on spoiled inputs, on release 2.2" make v22 V22_TARGETS=grade-netlist-checks \
    GRADE_NETLIST_TARGETS="bist-routed-bad capture-timing-bad reset-x-bad"
)
wait $group_c

for group in a b c d; do
  echo "== group $group"
  grep "^== \|^PASS \|^FAIL " "$log/$group.log"
done
passed=$(grep -c "^PASS " "$log/verdicts.txt")
failed=$(grep -c "^FAIL " "$log/verdicts.txt")
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
grep "^FAIL " "$log/verdicts.txt" | sed 's/^FAIL /failed: /'
if [ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]; then
  echo "SIGNOFF STEPS PASSED"
else
  echo "SIGNOFF STEPS FAILED"
  exit 1
fi
