#!/bin/sh
# Top GDS from the final DEF

# KLayout reads the LEFs relative to the DEF's folder, so the technology file and the
# slice's abstract are copied there. The slice's own GDS is merged when it exists. Until
# then its cell is left empty (GDS_ALLOW_EMPTY), and the log says so.
set -e
final=${GDS_DIR:-build/nlc/final}
def=${GDS_DEF:-$final/final.def}
platform=$FLOW_HOME/platforms/asap7
slice_gds=${SLICE_GDS:-build/nlc_slice/final/nlc_slice.gds}
slice_lef=${SLICE_LEF:-build/nlc/slice/nlc_slice.lef}

echo "writing $final/klayout.lyt"
cp $platform/lef/asap7_tech_1x_201209.lef $final/klayout_tech.lef
cp $slice_lef $final/nlc_slice.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $final/klayout.lyt --reference-dir $final \
    --lef-files $final/klayout_tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $final/nlc_slice.lef

cells="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
empty='fakeregfile.*'
if [ -s $slice_gds ]; then
    echo "merging the slice from $slice_gds, its own cells renamed apart from the top's"
    $PYTHON_EXE flow/nlc/slice_gds.py $slice_gds $final/nlc_slice_merge.gds $cells
    cells="$cells $final/nlc_slice_merge.gds"
else
    echo "no slice GDS at $slice_gds: nlc_slice is left empty in this GDS"
    empty='fakeregfile.*|nlc_slice'
fi

echo "writing $final/nlc.gds"
GDS_ALLOW_EMPTY="$empty" klayout -zz -rd design_name=nlc -rd in_def=$def \
    -rd in_files="$cells" -rd seal_file="" -rd out_file=$final/nlc.gds -rd tech_file=$final/klayout.lyt \
    -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
test -s $final/nlc.gds
