#!/bin/sh
# stream.sh BUILD_DIR DESIGN MACROS...
set -eu
build_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# The technology's LEF paths count from the DEF's folder, or the GDS loses its vias
# with only a warning.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
gds=""
for tag in L R SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  gds="$gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
for macro in "$@"; do
  lefs="$lefs $platform/lef/$macro.lef"
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" --reference-dir "$build_dir" --lef-files $lefs

# The banks are abstract views without layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$build_dir/6_final.def" -rd in_files="$gds" -rd seal_file="" \
  -rd out_file="$build_dir/6_final.gds" -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
