#!/bin/sh
# Slice GDS from the final DEF

# KLayout reads the LEFs relative to the DEF's folder, so the technology file is written
# there. The table macro has no layout in the kit, so its cell is left empty
# (GDS_ALLOW_EMPTY), as the kit's own flow does for it.
set -e
final=${GDS_DIR:-build/nlc_slice/final}
def=${GDS_DEF:-$final/final.def}
platform=$FLOW_HOME/platforms/asap7

echo "writing $final/klayout.lyt"
cp $platform/lef/asap7_tech_1x_201209.lef $final/klayout_tech.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $final/klayout.lyt --reference-dir $final \
    --lef-files $final/klayout_tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef

echo "writing $final/nlc_slice.gds"
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=nlc_slice -rd in_def=$def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
    -rd seal_file="" -rd out_file=$final/nlc_slice.gds -rd tech_file=$final/klayout.lyt -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
test -s $final/nlc_slice.gds
