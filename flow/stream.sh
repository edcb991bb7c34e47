#!/bin/bash
# GDS of fge
set -euo pipefail

build=${BUILD_DIR:-build/fge}
platform=$FLOW_HOME/platforms/asap7

# Write the run-time technology with the abstracts that the DEF names
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_128x64.lef \
  --reference-dir $build

# Merge the cells' layout into the routed DEF. The kit ships no layout of
# the fakeram and fakeregfile macros, so they stay empty cells.
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz \
  -rd design_name=fge \
  -rd in_def=$build/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt \
  -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
