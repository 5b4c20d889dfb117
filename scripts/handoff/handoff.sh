#!/bin/sh
# Hand-off views of the signed-off levels

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/handoff
build=${BUILD_DIR:-$root/build}
signoff_name=${SIGNOFF_NAME:-signoff}
out=${1:-$build/handoff}
levels=${LEVELS:-azc_part azc_top}
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
openroad="openroad -exit -no_init -threads 1"
work=${out}_work
stage=$out.tmp
missing=$work/missing.txt

fail() {
  echo "FAIL handoff: $1"
  exit 1
}

# Check the tools
for tool in openroad tclsh sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work" "$stage"
mkdir -p "$work" || fail "cannot write $work"
: > "$missing"
echo "handoff: $levels from $build into $out"

need() {
  [ -s "$1" ] || echo "$1" >> "$missing"
}

# Modes and their SDC files, from the level's sign-off configuration
modes_of() {
  awk '/^\[/ { section = $0 }
    section == "[[mode]]" && /^name *=/ { line = $0; gsub(/^[^"]*"|".*$/, "", line); name = line }
    section == "[[mode]]" && /^sdc *=/ {
      line = $0; gsub(/^[^[]*\[|\].*$/, "", line); gsub(/[" ]/, "", line)
      count = split(line, files, ",")
      for (i = 1; i <= count; i++) print name, files[i]
    }' "$root/signoff/$1.toml"
}

# Hardened blocks that a level reads as abstracts
abstracts_of() {
  awk '/^\[/ { section = $0 }
    section == "[[macro]]" && /^name *=/ { line = $0; gsub(/^[^"]*"|".*$/, "", line); name = line }
    section == "[[macro]]" && /^lef *=/ { print name }' "$root/signoff/$1.toml"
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

# Find every source view
for level in $levels; do
  [ -s "$root/signoff/$level.toml" ] || fail "signoff/$level.toml is missing"
  signoff=$build/$signoff_name/$level
  for file in final.odb final.gds $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib; do
    need "$build/$level/$file"
  done
  need "$signoff/report.json"
  for block in $(abstracts_of $level); do
    need "$build/$block/$block.v"
  done
  for prefix in slow typ fast; do
    set -- "$signoff"/parasitics/${prefix}_*.spef
    [ -s "$1" ] || echo "$signoff/parasitics/${prefix}_*.spef" >> "$missing"
  done
  modes_of $level > "$work/${level}_modes.txt"
  [ -s "$work/${level}_modes.txt" ] || echo "signoff/$level.toml [[mode]] entries" >> "$missing"
  while read -r mode sdc; do
    need "$root/$sdc"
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

# Hold the views to the sign-off records: each level's database and layout, and
# the partition views that the top was signed off with, must be the files that
# sign-off hashed
for level in $levels; do
  tclsh "$here/signoff_record.tcl" inputs "$build/$signoff_name/$level/report.json" > "$work/${level}_inputs.txt" \
    || fail "cannot read $build/$signoff_name/$level/report.json"
  while read -r path digest; do
    case $path in
      build/*) ;;
      *) continue ;;
    esac
    file=$build/${path#build/}
    owner=$(echo "$path" | cut -d/ -f2)
    case " $levels " in
      *" $owner "*) ;;
      *) continue ;;
    esac
    case $path in
      */1_synth.v) continue ;;
    esac
    [ -e "$file" ] || fail "$file, which sign-off of $level read, is missing"
    [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$digest" ] \
      || fail "$file is not the file that sign-off of $level checked; run its sign-off again"
    echo "handoff: $path is the file that sign-off of $level checked"
  done < "$work/${level}_inputs.txt"
  for file in $level.lef ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib; do
    [ "$build/$level/$file" -nt "$build/$level/final.odb" ] || fail "$build/$level/$file is older than final.odb"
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
  signoff=$build/$signoff_name/$level
  report=$signoff/report.json
  abstracts=$(abstracts_of $level | tr '\n' ' ')
  estimate=""
  [ -z "$abstracts" ] || estimate="rests on the abstract LEF and Liberty timing model of ${abstracts% }"

  # Netlists
  echo "handoff: netlists of $level"
  INPUT=$build/$level/final.odb PLAIN=$stage/netlist/$level.v PHYSICAL=$stage/netlist/$level.pg.v \
    $openroad "$here/netlists.tcl" > "$work/${level}_netlists.log" 2>&1 \
    || { tail -20 "$work/${level}_netlists.log"; fail "netlists of $level"; }
  grep '^netlists:' "$work/${level}_netlists.log"
  removed=$(sed -n 's/^netlists: [A-Z_]* \([^,]*\),.*/\1/p' "$work/${level}_netlists.log" | tr '\n' ' ')
  entry netlist/$level.v "netlist of $level without supply pins; left out as physical-only: ${removed% }" \
    "build/$level/final.odb (write_verilog -remove_cells)"
  entry netlist/$level.pg.v "netlist of $level with every cell and the supply pins" \
    "build/$level/final.odb (write_verilog -include_pwr_gnd)"

  # Check the kit's SRAM models, of this level and of the blocks that it reads as
  # abstracts. One with a typical view only makes the timing an estimate.
  srams=$(cat "$stage/netlist/$level.v" $(for block in $abstracts; do echo "$build/$block/$block.v"; done) \
    | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' | sort -u)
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
    echo "$level $sram:$corners" >> "$work/srams.txt"
    case $corners in
      *slow*fast*) ;;
      *) estimate="${estimate:+$estimate, and }uses the kit's$corners view of $sram only" ;;
    esac
  done

  # Layout and abstract
  copy "$build/$level/final.gds" gds/$level.gds
  entry gds/$level.gds "layout of $level" "build/$level/final.gds"
  copy "$build/$level/$level.lef" lef/$level.lef
  entry lef/$level.lef "abstract of $level (write_abstract_lef, occupied layers blocked)" "build/$level/$level.lef"

  # Timing models
  for corner in slow typ fast; do
    copy "$build/$level/${level}_$corner.lib" lib/${level}_$corner.lib
    entry lib/${level}_$corner.lib "timing model of $level at the $corner corner (write_timing_model on the flow's extraction)" \
      "build/$level/${level}_$corner.lib" "$estimate"
  done

  # Pin order
  echo "handoff: pin order of $level"
  INPUT=$build/$level/final.odb OUTPUT=$stage/pins/${level}_pins.csv \
    $openroad "$here/pin_order.tcl" > "$work/${level}_pins.log" 2>&1 \
    || { grep -E '^(FAIL|Error)' "$work/${level}_pins.log"; fail "pin order of $level"; }
  grep '^pin_order:' "$work/${level}_pins.log"
  entry pins/${level}_pins.csv "pin order of $level: every pin shape with its edge, order along the edge, layer and centre" \
    "build/$level/final.odb (scripts/handoff/pin_order.tcl)"

  # Parasitics, one extraction with its capacitance scaled per corner
  for spef in "$signoff"/parasitics/*.spef; do
    corner=$(basename "$spef" .spef)
    head -1 "$spef" | grep -q '^\*SPEF' || fail "$spef has no SPEF header"
    [ "$(tail -c 64 "$spef" | grep -v '^$' | tail -1)" = "*END" ] || fail "$spef is cut short"
    copy "$spef" spef/${level}_$corner.spef
    scale=$(sed -n 's/^\*C_UNIT \([0-9.]*\) PF.*/\1/p;/^\*C_UNIT/q' "$spef")
    entry spef/${level}_$corner.spef "parasitics of $level at $corner, capacitance unit $scale pF" \
      "build/$signoff_name/$level/parasitics/$corner.spef" "$( [ -z "$abstracts" ] || echo "wires over ${abstracts% } are extracted against its abstract, not its wires")"
  done

  # Constraints by mode, with the files that they source
  while read -r mode sdc; do
    copy "$root/$sdc" sdc/$(basename "$sdc")
    entry sdc/$(basename "$sdc") "constraints of $level, $mode mode" "$sdc"
    for file in $(sourced_by "$root/$sdc"); do
      [ -e "$stage/sdc/$(basename "$file")" ] && continue
      copy "$file" sdc/$(basename "$file")
      external=$(sed -n 's/^source \(\/[^ ]*\)$/\1/p' "$file" | tr '\n' ' ')
      entry sdc/$(basename "$file") "constraints of $level sourced by its mode files${external:+; it sources ${external% }, which the sign-off command installs}" \
        "${file#$root/}"
    done
    for corner_dir in "$signoff"/timing/$mode/*/; do
      corner=$(basename "$corner_dir")
      [ -s "$corner_dir/effective.sdc" ] || continue
      copy "$corner_dir/effective.sdc" sdc/effective/${level}_${mode}_$corner.sdc
      entry sdc/effective/${level}_${mode}_$corner.sdc "constraints of $level as sign-off applied them, $mode mode at $corner, written out in full" \
        "build/$signoff_name/$level/timing/$mode/$corner/effective.sdc"
    done
  done < "$work/${level}_modes.txt"

  # Sign-off reports
  mkdir -p "$stage/reports/$level/timing" "$stage/reports/$level/ir"
  copy "$report" reports/$level/report.json
  entry reports/$level/report.json "sign-off record of $level, verdict $(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' "$report" | head -1)" \
    "build/$signoff_name/$level/report.json" "$estimate"
  while read -r mode sdc; do
    for prefix in slow fast; do
      set -- "$signoff"/timing/$mode/${prefix}_*
      corner=$(basename "$1")
      for check in setup hold; do
        copy "$1/$check.rpt" reports/$level/timing/${mode}_${corner}_$check.rpt
        entry reports/$level/timing/${mode}_${corner}_$check.rpt "worst $check path of each path group of $level, $mode mode at $corner" \
          "build/$signoff_name/$level/timing/$mode/$corner/$check.rpt" "$estimate"
      done
    done
  done < "$work/${level}_modes.txt"
  for log in "$signoff"/ir/*.log; do
    copy "$log" reports/$level/ir/$(basename "$log")
    entry reports/$level/ir/$(basename "$log") "static IR drop of $level on $(basename "$log" .log) at workload power" \
      "build/$signoff_name/$level/ir/$(basename "$log")" "$( [ -z "$abstracts" ] || echo "every ${abstracts% } instance is one load at its supply pins")"
  done
  summary=$stage/reports/$level/summary.txt
  tclsh "$here/signoff_record.tcl" summary "$report" > "$summary" || fail "cannot summarize $report"
  printf '\nDRC markers by deck:\n' >> "$summary"
  for deck in "$signoff"/drc/*.lyrdb; do
    echo "  $(basename "$deck" .lyrdb) $(grep -c '<item>' "$deck")" >> "$summary"
  done
  echo "handoff: reports/$level/summary.txt"
  entry reports/$level/summary.txt "verdict, worst setup and hold slack per mode and corner, IR, DRC, LVS, antenna and routing results of $level" \
    "build/$signoff_name/$level/report.json and drc/*.lyrdb" "$estimate"
done

# Power intent
copy "$upf" upf/$(basename "$upf")
entry upf/$(basename "$upf") "power intent: PD_TOP on VDD, PD_ARRAY (the partitions) on VDD_SW, AND clamps in the parent" \
  "${upf#$root/}"

# Write the manifest and put the folder in place
{
  echo "Morbihan-AZC hand-off views"
  echo ""
  echo "Written $(date -u '+%Y-%m-%d %H:%M UTC') from checkout $(git -C "$root" rev-parse --short HEAD)$( [ -z "$(git -C "$root" status --porcelain --untracked-files=no)" ] || echo ', with uncommitted changes')."
  for level in $levels; do
    echo "Sign-off of $level: $(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' "$build/$signoff_name/$level/report.json" | head -1)."
  done
  echo "Every database, layout and partition view handed over here is the file that its sign-off run hashed."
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
echo "PASS handoff: $count files in $out"
