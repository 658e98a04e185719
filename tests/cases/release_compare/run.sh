#!/usr/bin/env bash
# Release comparison on small files against edited copies of the release 1.2 records, then on a build against the
# records themselves. Pass --without-build to run only the small cases.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build}")
work=$(realpath -m "${RELEASE_COMPARE_TEST_DIR:-$build/own_checks/tests/release_compare}")
base=$root/runs/026-release-1.2.rst
reference=$root/runs/027-release-1.2-reference-hashes.rst
with_build=1
[ "${1:-}" = --without-build ] && with_build=0
rm -rf "$work"
mkdir -p "$work/build/placid_rip" "$work/build/sort_network" "$work/other_clone"

give_up() {
  echo "$1"
  echo "release_compare: 0 passed, 1 failed"
  exit 1
}
for record in "$base" "$reference"; do
  [ -f "$record" ] || give_up "no release record at $record"
done

# Write small files, the top's netlist as from two clones in different folders
printf 'module sort_network;\nendmodule\n' > "$work/build/sort_network/final.v"
printf 'DESIGN sort_network ;\nEND DESIGN\n' > "$work/build/sort_network/final.def"
printf 'DESIGN placid_rip ;\nEND DESIGN\n' > "$work/build/placid_rip/place.def"
write_netlist() {
  printf '/* small netlist */\nmodule placid_rip (clk_core);\n  input clk_core;\n'
  printf '  (* src = "%s/rtl/clock_reset.sv:12.3-12.40|/usr/local/bin/../share/yosys/techmap.v:1.1" *)\n' "$1"
  printf '  %s u_buffer (.A(clk_core));\nendmodule\n' "$2"
}
write_netlist "../../../work/clone" sg13g2_buf_1 > "$work/build/placid_rip/synth.v"
write_netlist "../../../var/cache/other/checkout" sg13g2_buf_1 > "$work/other_clone/synth.v"
write_netlist "../../../work/clone" sg13g2_buf_2 > "$work/changed_synth.v"
printf 'DESIGN placid_rip ;\nCOMPONENTS 1 ;\nEND DESIGN\n' > "$work/changed_place.def"
hash() {
  sha256sum "$1" | cut -d' ' -f1
}
bytes() {
  wc -c < "$1" | tr -d ' '
}
partition_netlist=$(hash "$work/build/sort_network/final.v")
partition_def=$(hash "$work/build/sort_network/final.def")
top_def=$(hash "$work/build/placid_rip/place.def")
top_netlist=$(hash "$work/build/placid_rip/synth.v")
top_path_free=$(sed -E 's#(["|])[^"|]*/(rtl/[^/"|]+:)#\1\2#g' "$work/build/placid_rip/synth.v" | sha256sum | cut -d' ' -f1)
echo "wrote small files in $work"

# Copy the records with the small files' hashes
line_edit() {
  printf 's#^( +)[0-9a-f]{64} [0-9]+ %s( .*)?$#\\1%s %s %s %s#' "$1" "$2" "$3" "$1" "$4"
}
sed -E -e "$(line_edit sort_network/final.v "$partition_netlist" "$(bytes "$work/build/sort_network/final.v")" -)" \
  -e "$(line_edit sort_network/final.def "$partition_def" "$(bytes "$work/build/sort_network/final.def")" -)" \
  "$base" > "$work/base.rst"
sed -E -e "$(line_edit placid_rip/synth.v "$top_netlist" "$(bytes "$work/build/placid_rip/synth.v")" "$top_path_free")" \
  -e "$(line_edit placid_rip/place.def "$top_def" "$(bytes "$work/build/placid_rip/place.def")" -)" \
  "$reference" > "$work/reference.rst"
grep -q " $partition_netlist [0-9]* sort_network/final.v -$" "$work/base.rst" &&
  grep -q " $partition_def [0-9]* sort_network/final.def -$" "$work/base.rst" ||
  give_up "the partition's lines of $base were not found to edit"
grep -q " $top_netlist [0-9]* placid_rip/synth.v $top_path_free$" "$work/reference.rst" &&
  grep -q " $top_def [0-9]* placid_rip/place.def -$" "$work/reference.rst" ||
  give_up "the top's lines of $reference were not found to edit"
echo "wrote base.rst and reference.rst, the records with the small files' hashes"

# Edit copies of them: changed hashes, lost lines, an unread line, no path-free hash, no block
other() {
  printf '%s' "$1" | tr '0-9a-f' '1-9a-f0'
}
sed "s#$top_def#$(other "$top_def")#" "$work/reference.rst" > "$work/changed_def_hash.rst"
grep -v " placid_rip/place.def -$" "$work/reference.rst" > "$work/no_def_line.rst"
sed "s#$top_path_free#$(other "$top_path_free")#" "$work/reference.rst" > "$work/changed_netlist_hash.rst"
sed -E "s#( placid_rip/synth.v) $top_path_free\$#\1 -#" "$work/reference.rst" > "$work/no_path_free.rst"
sed -E "s#^( +)$top_def [0-9]+ placid_rip/place.def -\$#\1${top_def:0:40} placid_rip/place.def#" \
  "$work/reference.rst" > "$work/unread_line.rst"
sed "s#^The reference hashes#The hashes#" "$work/reference.rst" > "$work/no_block.rst"
sed "s#$partition_def#$(other "$partition_def")#" "$work/base.rst" > "$work/changed_partition_def.rst"
echo "wrote the edited records"

compare() {
  local case=$1
  shift
  echo "comparing $case"
  python3 "$root/scripts/release_compare.py" "$@" > "$work/$case.log" 2>&1
  echo $? > "$work/$case.status"
}
partition_files="sort_network/final.v=$work/build/sort_network/final.v sort_network/final.def=$work/build/sort_network/final.def"
top_netlist_file="placid_rip/synth.v=$work/build/placid_rip/synth.v"
top_def_file="placid_rip/place.def=$work/build/placid_rip/place.def"
top_files="$top_netlist_file $top_def_file"
compare intact "$work/base.rst" $partition_files "$work/reference.rst" $top_files
compare other_clone "$work/reference.rst" "placid_rip/synth.v=$work/other_clone/synth.v" $top_def_file
compare changed_def_hash "$work/base.rst" $partition_files "$work/changed_def_hash.rst" $top_files
compare no_def_line "$work/base.rst" $partition_files "$work/no_def_line.rst" $top_files
compare changed_netlist_hash "$work/base.rst" $partition_files "$work/changed_netlist_hash.rst" $top_files
compare changed_netlist "$work/reference.rst" "placid_rip/synth.v=$work/changed_synth.v" $top_def_file
compare changed_def "$work/reference.rst" $top_netlist_file "placid_rip/place.def=$work/changed_place.def"
compare no_path_free "$work/no_path_free.rst" $top_files
compare changed_partition_def "$work/changed_partition_def.rst" $partition_files
compare missing_def "$work/base.rst" $partition_files "$work/reference.rst" $top_netlist_file \
  "placid_rip/place.def=$work/build/placid_rip/no_such.def"
compare unread_line "$work/unread_line.rst" $top_files
compare no_block "$work/no_block.rst" $top_files
compare no_record "$work/no_such.rst" $top_files
compare no_files "$work/base.rst" $partition_files "$work/reference.rst"
echo "comparing make_target"
make -C "$root" --no-print-directory release-compare BUILD_DIR="$work/build" RELEASE_BASE="$work/base.rst" \
  RELEASE_REFERENCE="$work/reference.rst" > "$work/make_target.log" 2>&1
echo $? > "$work/make_target.status"
echo "comparing make_missing_def"
rm -f "$work/build/sort_network/final.def"
make -C "$root" --no-print-directory release-compare BUILD_DIR="$work/build" RELEASE_BASE="$work/base.rst" \
  RELEASE_REFERENCE="$work/reference.rst" > "$work/make_missing_def.log" 2>&1
echo $? > "$work/make_missing_def.status"
if [ $with_build -eq 1 ]; then
  compare final_as_placed "$reference" "placid_rip/synth.v=$build/placid_rip/synth.v" \
    "placid_rip/place.def=$build/placid_rip/final.def"
  echo "comparing release"
  make -C "$root" --no-print-directory release-compare BUILD_DIR="$build" > "$work/release.log" 2>&1
  echo $? > "$work/release.status"
fi

passed=0
failed=0
expect() {
  local status
  status=$(cat "$work/$1.status")
  if grep -q "$2" "$work/$1.log" && [ "$status" -eq "$3" ]; then
    echo "$1: $(grep -m1 "$2" "$work/$1.log")"
    passed=$((passed + 1))
  else
    echo "missed: $1 exited $status without $2"
    tail -3 "$work/$1.log"
    failed=$((failed + 1))
  fi
}
all_four="sort_network/final.v, sort_network/final.def, placid_rip/synth.v, placid_rip/place.def"
expect intact "^release_compare: PASS, $all_four have the SHA-256 recorded in .*base.rst (release 1.2) and" 0
expect intact "^placid_rip/synth.v  *path-free  *$top_path_free  $top_path_free  same$" 0
expect other_clone "^release_compare: PASS, placid_rip/synth.v, placid_rip/place.def" 0
expect changed_def_hash "^placid_rip/place.def  *whole file  *$(other "$top_def")  $top_def  different$" 1
expect changed_def_hash "^release_compare: FAIL, 1 of 4 files not the same" 1
expect no_def_line "^release_compare: no line for placid_rip/place.def in .*no_def_line.rst" 1
expect no_def_line "^release_compare: FAIL, 1 of 4 files" 1
expect changed_netlist_hash "^release_compare: .*/synth.v differs from placid_rip/synth.v of release 1.2 (path-free)" 1
expect changed_netlist_hash "^release_compare: FAIL, 1 of 4 files" 1
expect changed_netlist "^release_compare: .*changed_synth.v differs from placid_rip/synth.v of release 1.2" 1
expect changed_def "^release_compare: .*changed_place.def differs from placid_rip/place.def of release 1.2" 1
expect no_path_free "^release_compare: the line for placid_rip/synth.v in .*no_path_free.rst gives no path-free" 1
expect changed_partition_def "^release_compare: .*/final.def differs from sort_network/final.def of release 1.2" 1
expect missing_def "^release_compare: cannot read .*no_such.def: No such file" 1
expect missing_def "^release_compare: FAIL, 1 of 4 files" 1
expect unread_line "^release_compare: FAIL, .*unread_line.rst line [0-9]*: cannot read '${top_def:0:40} placid_rip" 1
expect no_block "^release_compare: FAIL, .*no_block.rst has 0 paragraphs that start with" 1
expect no_record "^release_compare: FAIL, cannot read .*no_such.rst" 1
expect no_files "^release_compare: FAIL, no file to compare with .*reference.rst" 1
expect make_target "^release_compare: not compared: placid_rip/synth.v, the top's SPI port and register file changed" 0
expect make_target "^release_compare: PASS, sort_network/final.v, sort_network/final.def" 0
expect make_missing_def "^release_compare: cannot read .*/sort_network/final.def: No such file" 2
if [ $with_build -eq 1 ]; then
  expect final_as_placed "^release_compare: .*final.def differs from placid_rip/place.def of release 1.2" 1
  expect release "^release_compare: PASS, sort_network/final.v, sort_network/final.def" 0
else
  echo "not run: the files of $build against $base and $reference (--without-build)"
fi
echo "release_compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
