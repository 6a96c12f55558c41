#!/bin/sh
# Writes run-time copies of the SRAM views for the flow.
# Liberty: without the 0.04 ns slew limit of the address and mask pins, which no cell meets and
# which sign-off replaces with the SDC's limit; the view's default of 0.5 ns stays on every other pin.
# LEF: with a gate area on every input pin, which the views lack, so that antenna repair sees the nets into the macros.
set -eu
out=$1
mkdir -p "$out"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib"
  sed -E '/^[[:space:]]*max_transition[[:space:]]*:/d' "$source" > "$out/${name}_TT_1p8V_25C.lib.tmp"
  if grep -E -v '^[[:space:]]*default_max_transition[[:space:]]*:' "$out/${name}_TT_1p8V_25C.lib.tmp" | grep -q 'max_transition' \
      || ! grep -q -E '^[[:space:]]*default_max_transition[[:space:]]*:[[:space:]]*0\.5[[:space:]]*;' "$out/${name}_TT_1p8V_25C.lib.tmp"; then
    echo "sram_views: $name keeps a pin slew limit or lost its default of 0.5 ns" >&2
    exit 1
  fi
  mv "$out/${name}_TT_1p8V_25C.lib.tmp" "$out/${name}_TT_1p8V_25C.lib"

  lef="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/$name.lef"
  awk '/DIRECTION INPUT ;/ { print; sub(/DIRECTION INPUT ;/, "ANTENNAGATEAREA 0.06 ;"); print; next } { print }' \
    "$lef" > "$out/$name.lef.tmp"
  inputs=$(grep -c 'DIRECTION INPUT ;' "$lef" || true)
  areas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$out/$name.lef.tmp" || true)
  if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
    echo "sram_views: $name has $inputs input pins and $areas gate areas" >&2
    exit 1
  fi
  mv "$out/$name.lef.tmp" "$out/$name.lef"
done
