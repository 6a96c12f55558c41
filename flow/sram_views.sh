#!/bin/sh
# Writes run-time copies of the SRAM views for the flow.
# Liberty: without the pin slew limits (0.04 ns on the pins, 0.5 ns by default).
# LEF: with a gate area on every input pin, which the views lack, so that antenna repair sees the nets into the macros.
set -eu
out=$1
mkdir -p "$out"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib"
  sed -E '/^[[:space:]]*(default_)?max_transition[[:space:]]*:/d' "$source" > "$out/${name}_TT_1p8V_25C.lib.tmp"
  if grep -q 'max_transition' "$out/${name}_TT_1p8V_25C.lib.tmp"; then
    echo "sram_views: a max_transition is left in $name" >&2
    exit 1
  fi
  mv "$out/${name}_TT_1p8V_25C.lib.tmp" "$out/${name}_TT_1p8V_25C.lib"

  lef="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/$name.lef"
  awk '/DIRECTION INPUT ;/ { print; sub(/DIRECTION INPUT ;/, "ANTENNAGATEAREA 0.06 ;"); print; next } { print }' \
    "$lef" > "$out/$name.lef.tmp"
  inputs=$(grep -c 'DIRECTION INPUT ;' "$lef")
  areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/$name.lef.tmp")
  if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
    echo "sram_views: $name has $inputs input pins and $areas gate areas" >&2
    exit 1
  fi
  mv "$out/$name.lef.tmp" "$out/$name.lef"
done
