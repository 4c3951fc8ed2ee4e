#!/usr/bin/env bash
# GDS of a level through KLayout: the final DEF with the cells' and macros'
# layouts merged in. Usage: write_gds.sh LEVEL "MACRO_LEFS" "MACRO_GDS"
set -euo pipefail
level=$1
macro_lefs=$2
macro_gds=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
out=build/$level
python3 $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $out/klayout.lyt \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $macro_lefs \
    --reference-dir $out --map-files $platform/sg13g2.map
# The kit's SRAM layouts hold four empty bit-cell edge cells of their own.
export GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)'
klayout -zz -rd design_name=$level -rd in_def=$out/final.def \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $macro_gds" -rd seal_file="" \
    -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map=$platform/sg13g2.map \
    -r $FLOW_HOME/util/def2stream.py
test -s $out/final.gds
