#!/bin/sh
# Layout stream of a level

# Write the DEF beside a run-time technology file, since the platform's .lyt
# finds its LEFs relative to the DEF, and the GDS loses its vias without them.
set -eu
database=$1
output=$2
work=$(dirname "$output")/gds
mkdir -p "$work"

echo "gds: writing the DEF"
cat > "$work/def.tcl" <<TCL
read_db $database
write_def $work/final.def
TCL
openroad -exit -no_init -threads 1 "$work/def.tcl"

echo "gds: technology file"
cp "$TECH_LEF" "$work/klayout_tech.lef"
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/sg13g2.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" "$SC_LEF" $ADDITIONAL_LEFS \
  --reference-dir "$work" \
  --map-files "$PLATFORM_DIR/sg13g2.map"

echo "gds: streaming with $GDS_INPUTS"
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name="$DESIGN_NAME" \
  -rd in_def="$work/final.def" \
  -rd in_files="$GDS_INPUTS" \
  -rd seal_file="" \
  -rd out_file="${output%.gds}.tmp.gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
mv "${output%.gds}.tmp.gds" "$output"
echo "gds: $output written"
