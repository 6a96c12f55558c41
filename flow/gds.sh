#!/bin/sh
# Streams the final DEF to GDS with KLayout, merged with the cell and SRAM layouts. The layer
# technology is written beside the DEF, because KLayout finds the LEFs relative to the DEF's folder.
set -eu
build=$1
platform=$FLOW_HOME/platforms/sky130hd
sram_gds=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" \
    "$build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef" "$build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
  --reference-dir "$build"

klayout -zz -rd design_name=gsic \
  -rd in_def="$build/9_final.def" \
  -rd in_files="$platform/gds/sky130_fd_sc_hd.gds $sram_gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $sram_gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds" \
  -rd seal_file="" \
  -rd out_file="$build/9_final.tmp.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/gds.log" 2>&1 || { tail -20 "$build/logs/gds.log"; exit 1; }

# A missing LEF leaves the vias out with a warning only, so any warning fails the stream.
if grep -qi "warning" "$build/logs/gds.log"; then
  grep -i "warning" "$build/logs/gds.log" | head -20
  exit 1
fi
mv "$build/9_final.tmp.gds" "$build/9_final.gds"
