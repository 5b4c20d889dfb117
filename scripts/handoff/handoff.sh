#!/bin/sh
# Hand-off views of the signed-off levels

set -u
usage="usage: [BUILD_DIR=build] [SIGNOFF_NAME=signoff] sh scripts/handoff/handoff.sh [FOLDER]"
case ${1:-} in
  -h|--help) echo "$usage"; exit 0 ;;
esac
[ $# -le 1 ] || { echo "$usage"; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/handoff
build=${BUILD_DIR:-$root/build}
signoff_name=${SIGNOFF_NAME:-signoff}
out=${1:-$build/handoff}
release=2.2
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
openroad="openroad -exit -no_init -threads 1"
work=${out}_work
stage=$out.tmp
missing=$work/missing.txt

fail() {
  echo "FAIL handoff: $1"
  exit 1
}

# Sign-off configurations of the release, each naming its build folder and
# sign-off run folder
levels="azc_part azc_top"

# Check the tools
for tool in openroad tclsh sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work" "$stage"
mkdir -p "$work" || fail "cannot write $work"
: > "$missing"
echo "handoff: release $release, $levels from $build into $out"

need() {
  [ -s "$1" ] || echo "$1" >> "$missing"
}

# Map a path of the project to the file: build/ to the build folder, the rest
# to the checkout
source_file() {
  case $1 in
    build/*) echo "$build/${1#build/}" ;;
    *) echo "$root/$1" ;;
  esac
}

# Configuration files of a level, with the files that they include at any depth
included_by() {
  echo "$1"
  awk '/^\[/ { exit }
    /^include *=/ { reading = 1; list = ($0 ~ /= *\[/) }
    reading {
      line = $0
      sub(/#.*/, "", line)
      while (match(line, /"[^"]*"/)) {
        print substr(line, RSTART + 1, RLENGTH - 2)
        line = substr(line, RSTART + RLENGTH)
      }
      if (!list || $0 ~ /\]/) reading = 0
    }' "$root/$1" 2> /dev/null | while read -r name; do
    included_by "$name"
  done
}

# Read a level's configuration files with awk, one table at a time
read_config() {
  (cd "$root" && awk "FNR == 1 { section = \"\" } /^\\[/ { section = \$0 } $1" $(cat "$work/$2_configs.txt"))
}

# Modes and their SDC files
modes_of() {
  read_config 'section == "[[mode]]" && /^ *name *=/ { line = $0; gsub(/^[^"]*"|".*$/, "", line); name = line }
    section == "[[mode]]" && /^ *sdc *=/ {
      line = $0; gsub(/^[^[]*\[|\].*$/, "", line); gsub(/[" ]/, "", line)
      count = split(line, files, ",")
      for (i = 1; i <= count; i++) print name, files[i]
    }' $1
}

# Hardened blocks that a level reads as abstracts, with their LEF
abstracts_of() {
  read_config 'section == "[[macro]]" && /^ *name *=/ { line = $0; gsub(/^[^"]*"|".*$/, "", line); name = line }
    section == "[[macro]]" && /^ *lef *=/ { line = $0; gsub(/^[^"]*"|".*$/, "", line); print name, line }' $1
}

# Design name, the top module of the design file that the configuration names
design_of() {
  json=$(read_config '/^design *=/ && section == "" { line = $0; gsub(/^[^"]*"|".*$/, "", line); print line }' $1 | head -1)
  [ -n "$json" ] || return
  echo 'package require json; set file [open [lindex $argv 0]]; puts [dict get [json::json2dict [read $file]] top]' \
    | tclsh /dev/stdin "$root/$json" 2> /dev/null
}

design_name() {
  awk -v level="$1" '$1 == level { print $2 }' "$work/designs.txt"
}

# Abstract of a level as handed over: the LEF that another level's sign-off read
# it by, or else the level's own
lef_of() {
  lef=$(awk -v design="$(design_name $1)" '$2 == design { print $3; exit }' "$work/abstracts.txt")
  echo "${lef:-build/$1/$(design_name $1).lef}"
}

# Files that an SDC sources from its own folder, at any depth
sourced_by() {
  for file in "$@"; do
    sed -n 's/.*source \[file join \[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' "$file" | while read -r name; do
      echo "$(dirname "$file")/$name"
      sourced_by "$(dirname "$file")/$name"
    done
  done
}

# Read the configurations
: > "$work/designs.txt"
: > "$work/abstracts.txt"
for level in $levels; do
  config=signoff/$level.toml
  [ -s "$root/$config" ] || fail "$config is missing"
  included_by $config > "$work/${level}_configs.txt"
  while read -r file; do
    [ -s "$root/$file" ] || fail "$file, which $config includes, is missing"
  done < "$work/${level}_configs.txt"
  design=$(design_of $level)
  [ -n "$design" ] || fail "cannot read the design name from the design file of $config"
  echo "$level $design" >> "$work/designs.txt"
  abstracts_of $level | sed "s/^/$level /" >> "$work/abstracts.txt"
  echo "handoff: $design from $config ($(tr '\n' ' ' < "$work/${level}_configs.txt" | sed 's/ $//'))"
done

# Find every source view, and list those that sign-off must have hashed
for level in $levels; do
  design=$(design_name $level)
  signoff=$build/$signoff_name/$level
  held=$work/${level}_held.txt
  printf 'build/%s/final.odb\nbuild/%s/final.gds\n' $level $level > "$held"
  for file in final.odb final.gds ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib; do
    need "$build/$level/$file"
  done
  need "$(source_file "$(lef_of $level)")"
  need "$signoff/report.json"
  awk -v level=$level '$1 == level { print $2, $3 }' "$work/abstracts.txt" | while read -r block lef; do
    need "$(dirname "$(source_file "$lef")")/$block.v"
    block_level=$(awk -v design=$block '$2 == design { print $1 }' "$work/designs.txt")
    [ -n "$block_level" ] || continue
    echo "$lef" >> "$held"
    for corner in slow typ fast; do
      echo "build/$block_level/${block}_$corner.lib" >> "$held"
    done
  done
  for prefix in slow typ fast; do
    set -- "$signoff"/parasitics/${prefix}_*.spef
    [ -s "$1" ] || echo "$signoff/parasitics/${prefix}_*.spef" >> "$missing"
  done
  modes_of $level > "$work/${level}_modes.txt"
  [ -s "$work/${level}_modes.txt" ] || echo "[[mode]] entries in $(tr '\n' ' ' < "$work/${level}_configs.txt")" >> "$missing"
  while read -r mode sdc; do
    need "$root/$sdc"
    echo "$sdc" >> "$held"
    for prefix in slow fast; do
      set -- "$signoff"/timing/$mode/${prefix}_*
      need "$1/setup.rpt"
      need "$1/hold.rpt"
    done
  done < "$work/${level}_modes.txt"
  set -- "$signoff"/ir/*.log
  [ -s "$1" ] || echo "$signoff/ir/*.log" >> "$missing"
  set -- "$signoff"/drc/*.lyrdb
  [ -s "$1" ] || echo "$signoff/drc/*.lyrdb" >> "$missing"
done
set -- "$root"/power/*.upf
upf=$1
need "$upf"
if [ -s "$missing" ]; then
  sed 's/^/MISSING /' "$missing"
  fail "missing views: $(wc -l < "$missing"), nothing written"
fi
echo "handoff: every source view is present"

# Hold the views to the sign-off records. Each level's database, layout and mode
# SDC files, and the partition views that the top was signed off with, must be
# files that sign-off hashed, and unchanged since.
for level in $levels; do
  inputs=$work/${level}_inputs.txt
  tclsh "$here/signoff_record.tcl" inputs "$build/$signoff_name/$level/report.json" > "$inputs" \
    || fail "cannot read $build/$signoff_name/$level/report.json"
  while read -r path digest; do
    case $path in
      */1_synth.v) continue ;;
      build/*)
        owner=$(echo "$path" | cut -d/ -f2)
        case " $levels " in
          *" $owner "*) ;;
          *) continue ;;
        esac ;;
      *) grep -q -x -F "$path" "$work/${level}_held.txt" || continue ;;
    esac
    file=$(source_file "$path")
    [ -e "$file" ] || fail "$file, which sign-off of $level read, is missing"
    [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$digest" ] \
      || fail "$file is not the file that sign-off of $level checked; run its sign-off again"
    echo "handoff: $path is the file that sign-off of $level checked"
  done < "$inputs"
  while read -r path; do
    cut -d' ' -f1 "$inputs" | grep -q -x -F "$path" \
      || fail "$path is handed over, but sign-off of $level did not hash it; run its full sign-off"
  done < "$work/${level}_held.txt"
  design=$(design_name $level)
  for file in "$(source_file "$(lef_of $level)")" "$build/$level/${design}_slow.lib" "$build/$level/${design}_typ.lib" \
    "$build/$level/${design}_fast.lib"; do
    [ "$file" -nt "$build/$level/final.odb" ] || fail "$file is older than $build/$level/final.odb"
  done
done

# Show the pin order check failing on a pin moved into the core
first=${levels%% *}
sh "$here/pin_order_fault.sh" "$build/$first/final.odb" "$work/fault" || fail "the pin order fault run did not fail"

mkdir -p "$stage/gds" "$stage/lef" "$stage/lib" "$stage/netlist" "$stage/spef" "$stage/sdc/effective" "$stage/upf" \
  "$stage/pins" "$stage/reports"
manifest=$work/manifest.txt
: > "$manifest"
: > "$work/estimates.txt"
: > "$work/srams.txt"
: > "$work/corners.txt"

# Add one file to the manifest: path, what it is, source, and the estimate that it rests on
entry() {
  mark=""
  if [ -n "${4:-}" ]; then
    code=$(grep -F -x -n "$4" "$work/estimates.txt" | cut -d: -f1)
    if [ -z "$code" ]; then
      echo "$4" >> "$work/estimates.txt"
      code=$(wc -l < "$work/estimates.txt")
    fi
    mark="[E$code] "
  fi
  printf '%s\n    %s%s, from %s\n' "$1" "$mark" "$2" "$3" >> "$manifest"
}

copy() {
  cp "$1" "$stage/$2" || fail "cannot copy $1"
  echo "handoff: $2"
}

for level in $levels; do
  design=$(design_name $level)
  signoff=$build/$signoff_name/$level
  report=$signoff/report.json
  abstracts=$(awk -v level=$level '$1 == level { print $2 }' "$work/abstracts.txt" | tr '\n' ' ')
  estimate=""
  [ -z "$abstracts" ] || estimate="rests on the abstract LEF and Liberty timing model of ${abstracts% }"

  # Netlists
  echo "handoff: netlists of $design"
  INPUT=$build/$level/final.odb PLAIN=$stage/netlist/$design.v PHYSICAL=$stage/netlist/$design.pg.v \
    $openroad "$here/netlists.tcl" > "$work/${level}_netlists.log" 2>&1 \
    || { tail -20 "$work/${level}_netlists.log"; fail "netlists of $design"; }
  grep '^netlists:' "$work/${level}_netlists.log"
  grep -q "^netlists: $design with every cell" "$work/${level}_netlists.log" \
    || fail "the block in $build/$level/final.odb is not $design"
  removed=$(sed -n 's/^netlists: [A-Z_]* \([^,]*\),.*/\1/p' "$work/${level}_netlists.log" | tr '\n' ' ')
  entry netlist/$design.v "netlist of $design without supply pins; left out as physical-only: ${removed% }" \
    "build/$level/final.odb (write_verilog -remove_cells)"
  entry netlist/$design.pg.v "netlist of $design with every cell and the supply pins" \
    "build/$level/final.odb (write_verilog -include_pwr_gnd)"

  # Check the kit's SRAM models, of this level and of the blocks that it reads as
  # abstracts. One with a typical view only makes the timing an estimate.
  block_netlists=$(awk -v level=$level '$1 == level { print $2, $3 }' "$work/abstracts.txt" | while read -r block lef; do
    echo "$(dirname "$(source_file "$lef")")/$block.v"
  done)
  srams=$(cat "$stage/netlist/$design.v" $block_netlists | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u)
  for sram in $srams; do
    corners=""
    for prefix in slow typ fast; do
      set -- "$sram_lib/${sram}_${prefix}_"*.lib
      [ -s "$1" ] && corners="$corners $(basename "$1" .lib | sed "s/^${sram}_//")"
    done
    set -- "$signoff"/parasitics/fast_*.spef
    signoff_fast=$(basename "$1" .spef)
    for corner in $corners; do
      case $corner in
        fast_*) [ "$corner" = "$signoff_fast" ] \
          || echo "The kit's fast view of $sram is at $corner, and sign-off's fast corner is $signoff_fast." >> "$work/corners.txt" ;;
      esac
    done
    [ -n "$corners" ] || fail "the kit has no Liberty view of $sram in $sram_lib"
    echo "$design $sram:$corners" >> "$work/srams.txt"
    case $corners in
      *slow*fast*) ;;
      *) estimate="${estimate:+$estimate, and }uses the kit's$corners view of $sram only" ;;
    esac
  done

  # Layout and abstract
  copy "$build/$level/final.gds" gds/$design.gds
  entry gds/$design.gds "layout of $design" "build/$level/final.gds"
  lef=$(lef_of $level)
  copy "$(source_file "$lef")" lef/$design.lef
  what="abstract of $design (write_abstract_lef, occupied layers blocked)"
  grep -q '^ *ANTENNAGATEAREA' "$(source_file "$lef")" && what="$what, with the antenna areas of its pins"
  entry lef/$design.lef "$what" "$lef"

  # Timing models, each on the flow's extraction scaled as the level's own timing at its corner
  scales=$(sed -n 's/^export RC_CORNER_SCALE *= *//p' "$root/flow/$level/config.mk")
  [ -n "$scales" ] || fail "flow/$level/config.mk sets no RC_CORNER_SCALE"
  for corner in slow typ fast; do
    scale=$(echo "$scales" | awk -v corner=$corner '{ for (i = 1; i < NF; i += 2) if ($i == corner) print $(i + 1) }')
    copy "$build/$level/${design}_$corner.lib" lib/${design}_$corner.lib
    entry lib/${design}_$corner.lib "timing model of $design at the $corner corner (write_timing_model on the flow's extraction with its capacitance scaled by ${scale:-1}, as the level's own timing at that corner reads it)" \
      "build/$level/${design}_$corner.lib" "$estimate"
  done

  # Pin order
  echo "handoff: pin order of $design"
  INPUT=$build/$level/final.odb OUTPUT=$stage/pins/${design}_pins.csv \
    $openroad "$here/pin_order.tcl" > "$work/${level}_pins.log" 2>&1 \
    || { grep -E '^(FAIL|Error)' "$work/${level}_pins.log"; fail "pin order of $design"; }
  grep '^pin_order:' "$work/${level}_pins.log"
  entry pins/${design}_pins.csv "pin order of $design: every pin shape with its edge, order along the edge, layer and centre" \
    "build/$level/final.odb (scripts/handoff/pin_order.tcl)"

  # Parasitics, one extraction with its capacitance scaled per corner
  for spef in "$signoff"/parasitics/*.spef; do
    corner=$(basename "$spef" .spef)
    head -1 "$spef" | grep -q '^\*SPEF' || fail "$spef has no SPEF header"
    [ "$(tail -c 64 "$spef" | grep -v '^$' | tail -1)" = "*END" ] || fail "$spef is cut short"
    copy "$spef" spef/${design}_$corner.spef
    scale=$(sed -n 's/^\*C_UNIT \([0-9.]*\) PF.*/\1/p;/^\*C_UNIT/q' "$spef")
    entry spef/${design}_$corner.spef "parasitics of $design at $corner, capacitance unit $scale pF" \
      "build/$signoff_name/$level/parasitics/$corner.spef" "$( [ -z "$abstracts" ] || echo "wires over ${abstracts% } are extracted against its abstract, not its wires")"
  done

  # Constraints by mode, with the files that they source
  while read -r mode sdc; do
    copy "$root/$sdc" sdc/$(basename "$sdc")
    entry sdc/$(basename "$sdc") "constraints of $design, $mode mode" "$sdc"
    for file in $(sourced_by "$root/$sdc"); do
      [ -e "$stage/sdc/$(basename "$file")" ] && continue
      copy "$file" sdc/$(basename "$file")
      external=$(sed -n 's/^source \(\/[^ ]*\)$/\1/p' "$file" | tr '\n' ' ')
      entry sdc/$(basename "$file") "constraints of $design sourced by its mode files${external:+; it sources ${external% }, which the sign-off command installs}" \
        "${file#$root/}"
    done
    for corner_dir in "$signoff"/timing/$mode/*/; do
      corner=$(basename "$corner_dir")
      [ -s "$corner_dir/effective.sdc" ] || continue
      copy "$corner_dir/effective.sdc" sdc/effective/${design}_${mode}_$corner.sdc
      entry sdc/effective/${design}_${mode}_$corner.sdc "constraints of $design as sign-off applied them, $mode mode at $corner, written out in full" \
        "build/$signoff_name/$level/timing/$mode/$corner/effective.sdc"
    done
  done < "$work/${level}_modes.txt"

  # Sign-off reports
  mkdir -p "$stage/reports/$design/timing" "$stage/reports/$design/ir"
  copy "$report" reports/$design/report.json
  entry reports/$design/report.json "sign-off record of $design, verdict $(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' "$report" | head -1)" \
    "build/$signoff_name/$level/report.json" "$estimate"
  while read -r mode sdc; do
    for prefix in slow fast; do
      set -- "$signoff"/timing/$mode/${prefix}_*
      corner=$(basename "$1")
      for check in setup hold; do
        copy "$1/$check.rpt" reports/$design/timing/${mode}_${corner}_$check.rpt
        entry reports/$design/timing/${mode}_${corner}_$check.rpt "worst $check path of each path group of $design, $mode mode at $corner" \
          "build/$signoff_name/$level/timing/$mode/$corner/$check.rpt" "$estimate"
      done
    done
  done < "$work/${level}_modes.txt"
  for log in "$signoff"/ir/*.log; do
    copy "$log" reports/$design/ir/$(basename "$log")
    entry reports/$design/ir/$(basename "$log") "static IR drop of $design on $(basename "$log" .log) at workload power" \
      "build/$signoff_name/$level/ir/$(basename "$log")" "$( [ -z "$abstracts" ] || echo "every ${abstracts% } instance is one load at its supply pins")"
  done
  summary=$stage/reports/$design/summary.txt
  tclsh "$here/signoff_record.tcl" summary "$report" > "$summary" || fail "cannot summarize $report"
  printf '\nDRC markers by deck:\n' >> "$summary"
  for deck in "$signoff"/drc/*.lyrdb; do
    echo "  $(basename "$deck" .lyrdb) $(grep -c '<item>' "$deck")" >> "$summary"
  done
  echo "handoff: reports/$design/summary.txt"
  entry reports/$design/summary.txt "verdict, worst setup and hold slack per mode and corner, IR, DRC, LVS, antenna and routing results of $design" \
    "build/$signoff_name/$level/report.json and drc/*.lyrdb" "$estimate"
done

# Power intent
copy "$upf" upf/$(basename "$upf")
entry upf/$(basename "$upf") "power intent: PD_TOP on VDD, PD_ARRAY (the partitions) on VDD_SW, AND clamps in the parent" \
  "${upf#$root/}"

# Write the manifest and put the folder in place
{
  echo "Morbihan-AZC hand-off views, release $release"
  echo ""
  echo "Written $(date -u '+%Y-%m-%d %H:%M UTC') from checkout $(git -C "$root" rev-parse --short HEAD)$( [ -z "$(git -C "$root" status --porcelain --untracked-files=no)" ] || echo ', with uncommitted changes')."
  for level in $levels; do
    echo "Sign-off of $(design_name $level) (signoff/$level.toml, build/$level): $(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' "$build/$signoff_name/$level/report.json" | head -1)."
  done
  echo "Every database, layout, mode SDC file and partition view handed over here is the file that its sign-off run hashed."
  echo ""
  echo "SRAM views in the kit, for each level and the blocks that it reads as abstracts:"
  sed 's/^/  /' "$work/srams.txt"
  sort -u "$work/corners.txt"
  echo ""
  echo "Estimates:"
  awk '{ print "  [E" NR "] " $0 }' "$work/estimates.txt"
  [ -s "$work/estimates.txt" ] || echo "  none"
  echo ""
  echo "Files:"
  cat "$manifest"
} > "$stage/MANIFEST"
count=$(find "$stage" -type f | wc -l)
rm -rf "$out"
mv "$stage" "$out" || fail "cannot move $stage to $out"
echo "PASS handoff: release $release, $count files in $out"
