#!/bin/sh
# Usage: flow/stream.sh LEVEL FOLDER [BLOCK_GDS BLOCK_LEF]
set -e
level=$1
folder=$2
block_gds=$3
block_lef=$4
platform=$FLOW_HOME/platforms/asap7

# The technology file names the LEFs relative to the DEF's folder, or the vias are lost.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $folder/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_128x64.lef $block_lef \
  --reference-dir $folder

# The memories have no layout in the kit, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$level -rd in_def=$folder/final.def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $block_gds" \
  -rd seal_file="" -rd out_file=$folder/final.gds -rd tech_file=$folder/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
