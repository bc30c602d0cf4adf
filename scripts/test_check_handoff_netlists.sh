#!/bin/bash
# The hand-off netlist check must pass on the views and fail on copies with one antenna diode taken out of
# either netlist, one supply pin left open, one pin added to or taken out of the SPEF, and a netlist cut
# short. The check's options for the kit's CDL follow the four files.
set -u
routed_def=$1
lvs=$2
timing=$3
spef=$4
shift 4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  python3 scripts/check_handoff_netlists.py --def "$routed_def" "$@" --lvs "$work/$name.lvs.v" \
    --timing "$work/$name.timing.v" "$work/$name.spef" > "$work/$name.txt" 2>&1
  local status=$?
  grep "^FAIL\|^PASS\|^  " "$work/$name.txt" | head -4
  if [ $status -eq "$wanted" ] && grep -q "$pattern" "$work/$name.txt"; then
    echo "$name: exit code $status as expected"
  else
    echo "$name: exit code $status, wanted $wanted and a line matching '$pattern'"
    missed=$((missed + 1))
  fi
  echo
}

# each case starts from links to the good files and replaces one of them
spoil() {
  local name=$1 kind=$2
  ln -sf "$(realpath "$lvs")" "$work/$name.lvs.v"
  ln -sf "$(realpath "$timing")" "$work/$name.timing.v"
  ln -sf "$(realpath "$spef")" "$work/$name.spef"
  rm "$work/$name.$kind"
  cat > "$work/$name.$kind"
  if cmp -s "$work/$name.$kind" "$(realpath "$work/good.$kind")"; then
    echo "$name: the spoil changed nothing"
    missed=$((missed + 1))
  fi
}

diode=$(awk '$1 == "sg13g2_antennanp" {print $2; exit}' "$timing")
if [ -z "$diode" ]; then
  echo "FAIL: $timing holds no antenna diode to take out"
  exit 1
fi
drop_diode='$1 == "sg13g2_antennanp" && $2 == name {skip = 1} skip {if ($0 ~ /\);$/) skip = 0; next} {print}'

ln -sf "$(realpath "$lvs")" "$work/good.lvs.v"
ln -sf "$(realpath "$timing")" "$work/good.timing.v"
ln -sf "$(realpath "$spef")" "$work/good.spef"
awk -v name="$diode" "$drop_diode" "$lvs" | spoil lvs_diode lvs.v
awk -v name="$diode" "$drop_diode" "$timing" | spoil timing_diode timing.v
awk -v name="$diode" '$1 == "sg13g2_antennanp" && $2 == name {found = 1} found && /\.VDD\(/ {found = 0; next} {print}' \
  "$lvs" | spoil lvs_supply lvs.v
awk '!done && /^\*I / {print; print "*I spoiled_diode:A I *D sg13g2_antennanp"; done = 1; next} {print}' \
  "$spef" | spoil spef_pin spef
awk '!done && /^\*I / {done = 1; next} {print}' "$spef" | spoil spef_no_pin spef
head -c $(($(stat -c %s "$timing") / 2)) "$timing" | spoil truncated timing.v

expect good 0 "^PASS: .* holds every instance of the DEF that holds devices" "$@"
expect lvs_diode 1 "^FAIL: instances of the DEF that hold devices and are not in .*: 1$" "$@"
expect timing_diode 1 "^FAIL: pins of .* that are not in .*: 1$" "$@"
expect lvs_supply 1 "^FAIL: supply pins of .* that are not on the DEF's supply net: 1$" "$@"
expect spef_pin 1 "^  spoiled_diode:A on " "$@"
expect spef_no_pin 1 "^FAIL: pins on signal nets of .* that are not in .*: 1$" "$@"
expect truncated 2 "^FAIL: .* ends early" "$@"

if [ $missed -ne 0 ]; then
  echo "$missed cases missed"
  exit 1
fi
echo "the spoiled netlists and SPEF fail as expected"
