#!/bin/bash
# usage: fourstate.sh NETLIST OUTDIR
set -euo pipefail
netlist=$1
out=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"
test -s "$netlist" || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }

# The kit's SRAM models declare their memory after its first use, which
# Icarus refuses, so run-time copies declare it first.
models=""
for name in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -n '/^reg \[DATA_WIDTH-1:0\] *mem /p' "$srams/$name.v" > "$out/$name.mem"
  test -s "$out/$name.mem" || { echo "FOURSTATE FAIL: no memory declaration in $name"; exit 1; }
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e "/^ *reg  *csb0_reg;/r $out/$name.mem" "$srams/$name.v" > "$out/$name.v"
  models="$models $out/$name.v"
done

iverilog -g2012 -o "$out/fourstate.vvp" -DFUNCTIONAL -DUNIT_DELAY=#0.1 \
  -s fourstate_tb tb/fourstate_tb.v "$netlist" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }
timeout 1200 vvp -n "$out/fourstate.vvp" >"$out/sim.log" 2>&1 || true
grep -v "^\(Reading\|Writing\)" "$out/sim.log" | tail -12
grep -q "^FOURSTATE PASS" "$out/sim.log"
