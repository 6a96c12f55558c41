#!/bin/sh
# Runs flow/sram_views.sh on the kit's SRAM views and on three bad copies of them, written to a
# scratch folder: a Liberty view without its default slew limit, one with a pin limit that the
# edit does not reach (written on the pin's own line), and a LEF without input pins. The good
# views must pass and each bad copy must fail.
set -eu
here=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-build/sram_views_bad}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
kit="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"

"$here/flow/sram_views.sh" "$work/good" > "$work/good.log" 2>&1 || {
  cat "$work/good.log"
  echo "sram_views_bad: the kit's own views fail" >&2
  exit 1
}

fake_kit() {
  root="$work/$1/pdk"
  mkdir -p "$root/sky130A/libs.ref/sky130_sram_macros/lib" "$root/sky130A/libs.ref/sky130_sram_macros/lef"
  cp "$kit"/lib/sky130_sram_*kbyte_1rw1r_*_TT_1p8V_25C.lib "$root/sky130A/libs.ref/sky130_sram_macros/lib/"
  cp "$kit"/lef/sky130_sram_*kbyte_1rw1r_*.lef "$root/sky130A/libs.ref/sky130_sram_macros/lef/"
  echo "$root"
}
lib=sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
lef=sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

root=$(fake_kit no_default)
sed -i -E '/^[[:space:]]*default_max_transition[[:space:]]*:/d' "$root/$lib"
root=$(fake_kit inline_limit)
sed -i -E '0,/^([[:space:]]*pin\([^)]*\)[[:space:]]*\{)/s//\1 max_transition : 0.04 ;/' "$root/$lib"
grep -q -E 'pin\([^)]*\)[[:space:]]*\{ max_transition : 0.04 ;' "$root/$lib" || {
  echo "sram_views_bad: the inline limit was not written" >&2
  exit 1
}
root=$(fake_kit no_inputs)
sed -i 's/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' "$root/$lef"

status=0
for case in no_default inline_limit no_inputs; do
  if PDK_ROOT="$work/$case/pdk" "$here/flow/sram_views.sh" "$work/$case/out" > "$work/$case.log" 2>&1; then
    echo "sram_views_bad: $case passed, and should fail"
    status=1
  else
    echo "sram_views_bad: $case fails as it should: $(cat "$work/$case.log")"
  fi
done
exit $status
