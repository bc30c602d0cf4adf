#!/bin/bash
# The path class report must refuse a missing SPEF, a class whose pattern matches nothing, a mode whose
# constraints raise a warning, a failing endpoint outside every class, a constraint copy that changes more
# than the clock period, and session files that are missing, cut off, without a path for a class, away
# from sign-off or at another period with nothing at sign-off's beside them. The inputs come from the
# PATH_CLASSES_* variables that make path-classes uses, and the sessions must be at sign-off's period.
set -u
work=$1
shift
sessions=("$@")
rm -rf "$work"
mkdir -p "$work"
missed=0

check() {
  local name=$1 status=$2 wanted=$3 pattern=$4
  grep "^FAIL\|^PASS" "$work/$name.log" | cut -c 1-200
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "$name: exit code $status as expected"
  else
    echo "$name: exit code $status, wanted $wanted and a line matching '$pattern'"
    missed=$((missed + 1))
  fi
  echo
}

session() {
  local name=$1 script=$2 sdc=$3 wanted=$4 pattern=$5
  shift 5
  env PATH_CLASSES_MODE=func PATH_CLASSES_SDC="$sdc" PATH_CLASSES_OUT="$work/$name.tsv" "$@" \
    openroad -no_splash -threads 1 -exit "$script" > "$work/$name.log" 2>&1
  check "$name" $? "$wanted" "$pattern"
  if [ "$wanted" -ne 0 ] && [ -e "$work/$name.tsv" ]; then
    echo "$name: the session wrote $work/$name.tsv although it failed"
    missed=$((missed + 1))
  fi
}

merge() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  python3 scripts/path_classes.py "$@" --modes func bist shift --corner "$PATH_CLASSES_CORNER" \
    --layout "$PATH_CLASSES_LAYOUT" --spef "$PATH_CLASSES_SPEF" --slew-limits $PATH_CLASSES_SLEW_LIMITS \
    --signoff "$PATH_CLASSES_SIGNOFF" --report "$work/$name.rpt" --nets "$work/$name.nets" > "$work/$name.log" 2>&1
  check "$name" $? "$wanted" "$pattern"
}

spoil() {
  local source=$1 target=$2 expression=$3
  sed -e "$expression" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "$target: the spoil changed nothing"
    missed=$((missed + 1))
  fi
}

# timing sessions
session missing_spef flow/path_classes.tcl constraints/func.sdc 1 \
  "^FAIL: func: cannot read $work/missing.spef$" PATH_CLASSES_SPEF="$work/missing.spef"

spoil flow/path_classes.tcl "$work/renamed_class.tcl" '0,/u_collar\.bist_fail\*\/D/s//u_collar.bist_flag*\/D/'
session renamed_class "$work/renamed_class.tcl" constraints/func.sdc 1 \
  "^FAIL: func: pins u_grid_bank\[\*\]\.u_collar\.bist_flag\*/D matches nothing$"

spoil constraints/func.sdc "$work/warned.sdc" '$a set_load 0.020 [get_ports px_out_vaild]'
session warned flow/path_classes.tcl "$work/warned.sdc" 1 "^FAIL: func: $work/warned.sdc: .*px_out_vaild"

# Without its last class, the failing paths of the pixel path at 7.407 ns belong to no class.
spoil constraints/func.sdc "$work/grade.sdc" 's/^create_clock -name clk -period 8.474 /create_clock -name clk -period 7.407 /'
spoil flow/path_classes.tcl "$work/unclassified.tcl" '/^dict set timed "other core logic" \$rest$/d'
session unclassified "$work/unclassified.tcl" "$work/grade.sdc" 1 "^FAIL: func: .* fails by -[0-9.]* ns on a path outside every class$"

# constraint copies
copy() {
  local name=$1 copied=$2 period=$3 wanted=$4 pattern=$5
  python3 scripts/path_classes.py --check-copy constraints/func.sdc "$copied" --clock clk --period "$period" \
    > "$work/$name.log" 2>&1
  check "$name" $? "$wanted" "$pattern"
}
copy grade_copy "$work/grade.sdc" 7.407 0 "^$work/grade.sdc: constraints/func.sdc with clk at 7.407 ns$"
spoil "$work/grade.sdc" "$work/budget.sdc" 's/-max 3.8 \$pixel_inputs/-max 3.2 $pixel_inputs/'
copy budget_copy "$work/budget.sdc" 7.407 2 "^FAIL: $work/budget.sdc:[0-9]* differs from constraints/func.sdc in more than"
copy unchanged_copy constraints/func.sdc 7.407 2 "^FAIL: constraints/func.sdc gives clock clk the period 8.474, not 7.407$"

# the sessions' files
merge good 0 "^nets over 1 ns: " "${sessions[@]}"
merge missing_mode 2 "^FAIL: $work/absent.tsv is missing$" "${sessions[0]}" "${sessions[1]}" "$work/absent.tsv"

spoil "${sessions[2]}" "$work/cut.tsv" '/^largest\|^data_nets/d'
merge cut_off 2 "^FAIL: $work/cut.tsv has no largest line" "${sessions[0]}" "${sessions[1]}" "$work/cut.tsv"

for index in 0 1 2; do
  spoil "${sessions[$index]}" "$work/pathless_$index.tsv" \
    's/^\(class\tpixel output\t[a-z]*\)\t[^\t]*\t.*$/\1\tno path/'
done
merge pathless 2 "^FAIL: class pixel output matches no path in any mode$" "$work"/pathless_{0,1,2}.tsv

spoil "${sessions[0]}" "$work/unparsed.tsv" '0,/^net\t/s/^net\t\([^\t]*\)\t\([^\t]*\)\t.*$/net\t\1\t\2/'
merge unparsed 2 "^FAIL: $work/unparsed.tsv:[0-9]*: cannot parse" "$work/unparsed.tsv" "${sessions[1]}" "${sessions[2]}"

spoil "${sessions[0]}" "$work/shifted.tsv" 's/^mode\tfunc\t.*$/mode\tfunc\t0.700000/'
merge shifted 1 "^FAIL: mode func: worst setup slack 0.7000 ns, sign-off " "$work/shifted.tsv" "${sessions[1]}" "${sessions[2]}"

for index in 0 1; do
  spoil "${sessions[$index]}" "$work/faster_$index.tsv" 's/^\(period\t[a-z]*\tclk\t\)8\.474000$/\17.407000/'
done
merge faster 2 "^FAIL: clk is at 7.407 ns here and at 8.474 ns at sign-off, and no sessions" \
  "$work"/faster_{0,1}.tsv "${sessions[2]}"
merge faster_beside 0 "^No sign-off run timed this layout with clk at 7.407 ns" \
  "$work"/faster_{0,1}.tsv "${sessions[2]}" --beside "${sessions[@]}"

if [ $missed -ne 0 ]; then
  echo "$missed cases missed"
  exit 1
fi
echo "the path class report refuses every spoiled input"
