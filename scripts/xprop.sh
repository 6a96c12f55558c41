#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XPROP_BUILD:-/var/cache/gsic/xprop}
netlist=${NETLIST:-$root/build/flow/1_synth.v}
time_limit=${XPROP_TIMEOUT:-300}
iverilog=${IVERILOG:-iverilog}

fail() {
  echo "xprop: FAIL, $*" >&2
  exit 1
}

# tools and inputs
command -v "$iverilog" > /dev/null || fail "$iverilog not found"
iverilog=$(command -v "$iverilog")
version=$("$iverilog" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1 || true)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  fail "$iverilog is version ${version:-unknown}, Icarus Verilog 13 or later is needed"
fi
vvp=$(dirname "$iverilog")/vvp
[ -x "$vvp" ] || fail "$vvp not found"

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tb/gsic_xprop_tb.sv
kit_models=$root/tests/unit/kit_models.sv
for file in "$netlist" "$bench" "$kit_models" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file not found"
done

mkdir -p "$build"
rm -f "$build/gsic_xprop.vvp" "$build/xprop.log"

# sram models
# The clock gate cell is taken from the cell library, whose model would clash with the
# copy in kit_models.sv, so only the SRAM modules are extracted.
awk '/^module sky130_sram_/,/^endmodule/' "$kit_models" > "$build/sram_models.sv"

# compile
# Icarus 13 cannot elaborate the RTL (unpacked array parameters in gsic_solver), so the
# bench runs on the synthesized netlist. UNIT_DELAY puts 1 ns between a clock edge and the
# flop outputs to avoid races between flops behind clock gates and the ungated ones.
status=0
timeout "$time_limit" "$iverilog" -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s gsic_xprop_tb \
  -o "$build/gsic_xprop.vvp" \
  "$bench" "$netlist" "$build/sram_models.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  || status=$?
[ "$status" -ne 124 ] || fail "compile time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "compile error"

# simulate
status=0
timeout "$time_limit" "$vvp" -n "$build/gsic_xprop.vvp" > "$build/xprop.log" 2>&1 || status=$?
cat "$build/xprop.log"
[ "$status" -ne 124 ] || fail "simulation time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q '^xprop: PASS$' "$build/xprop.log" || fail "no pass line in $build/xprop.log"
