#!/bin/bash
# The macro power count must stop with exit code 2 on a Liberty view without its read table, on a missing bench log
# and, for the idle window, on a workload case whose last register access is not followed by idle cycles.
set -u
routed_def=$1
bench_log=$2
# the design description whose core period the bench log ran at (the script's default without it)
design=${3:-}
sram_lib=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/good" "$work/bad"
for cell in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C; do
    cp "$sram_lib/${cell}_$corner.lib" "$work/good/"
    cp "$sram_lib/${cell}_$corner.lib" "$work/bad/"
  done
done

# the read state's clock table moves to the idle state, so no table holds for a read
spoiled=$work/bad/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
sed -i 's/when : "A_MEN  & !A_WEN & A_REN"/when : "A_MEN  \& !A_WEN \& !A_REN"/' "$spoiled"
if cmp -s "$spoiled" "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"; then
  echo "the spoiling edit matched nothing"
  exit 1
fi

failed=0
expect() {
  local wanted=$1 pattern=$2
  shift 2
  python3 scripts/macro_power.py --def "$routed_def" ${design:+--design "$design"} "$@" > "$work/report.txt" 2>&1
  local status=$?
  tail -3 "$work/report.txt"
  if [ $status -ne "$wanted" ]; then
    echo "exit code $status, wanted $wanted"
    failed=1
  elif ! grep -q -- "$pattern" "$work/report.txt"; then
    echo "no line matches '$pattern'"
    failed=1
  fi
}

echo "== unspoiled copies"
expect 0 "^total" --bench-log "$bench_log" --lib-dir "$work/good"
echo "== read table taken from the slow 512x64 view"
expect 2 "0 internal_power tables of A_CLK hold for A_MEN & !A_WEN & A_REN" --bench-log "$bench_log" \
  --lib-dir "$work/bad"
echo "== missing bench log"
expect 2 "no bench log" --bench-log "$work/missing.log" --lib-dir "$work/good"
echo "== idle window of a case without its closing idle cycles"
grep -v '^0b00000040' tests/cases/workload.ops.hex > "$work/workload.ops.hex"
cp tests/cases/workload.in.hex "$work/workload.in.hex"
if [ $(($(wc -l < tests/cases/workload.ops.hex) - $(wc -l < "$work/workload.ops.hex"))) -ne 4 ]; then
  echo "the spoiling edit did not take out the case's four 64-cycle waits"
  exit 1
fi
expect 0 "^streaming window replaced by the idle window" --bench-log "$bench_log" --lib-dir "$work/good" --stream idle
expect 2 "does not end with a wait for the outputs" --bench-log "$bench_log" --lib-dir "$work/good" --stream idle \
  --case "$work/workload"

if [ $failed -ne 0 ]; then exit 1; fi
echo "the spoiled inputs fail as expected"
