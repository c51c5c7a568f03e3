#!/bin/bash
# Streams the final DEF to GDS with the platform's KLayout technology and cell GDS
set -euo pipefail
def=$1
out=$2
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$out")

# The technology file names its LEFs relative to the DEF's folder, so a copy
# with absolute paths is written beside the output; without it the GDS loses
# its vias with only a warning.
lefs="<lef-files>$platform/lef/asap7_tech_1x_201209.lef</lef-files>"
for lef in "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "$platform"/lef/fakeregfile_128x64.lef; do
    lefs="$lefs<lef-files>$lef</lef-files>"
done
sed "s|<lef-files>.*</lef-files>|$lefs|" "$platform/KLayout/asap7.lyt" > "$work/klayout.lyt"

# The fakeregfile has no layout, so its cell is allowed to stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=dtc_engine \
    -rd in_def="$def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file="$out" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"

# The library and cell records carry the time of the stream; they are
# cleared so that a rebuild hashes as the release.
python3 "$(dirname "$0")/gds_fixed_date.py" "$out"
