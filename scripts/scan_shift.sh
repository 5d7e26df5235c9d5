#!/bin/bash
# usage: scan_shift.sh NETLIST CHAINS_JSON OUTDIR
set -euo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

test $# -eq 3 || { echo "usage: scan_shift.sh NETLIST CHAINS_JSON OUTDIR"; fail "wrong arguments"; }
netlist=$1
chains=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"
test -s "$netlist" || fail "no netlist $netlist"
test -s "$chains" || fail "no chain description $chains"
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done

# chain lengths for the bench
reason=$(python3 - "$chains" "$netlist" "$out/scan_chains.vh" 2>&1 <<'EOF'
import json
import re
import sys

description_path, netlist_path, include_path = sys.argv[1:]
with open(description_path) as handle:
    description = json.load(handle)
if description.get("enable") != "scan_en" or description.get("enable_active") != 1:
    sys.exit(f"scan enable is {description.get('enable')} active {description.get('enable_active')}, the bench drives scan_en high")

widths = {}
instances = {}
with open(netlist_path) as handle:
    for line in handle:
        port = re.match(r"\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", line)
        if port:
            widths[port.group(3)] = int(port.group(2)) + 1
        cell = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if cell and cell.group(1).startswith("sky130_"):
            instances[cell.group(2).lstrip("\\")] = cell.group(1)
count = widths.get("scan_in")
if count is None or widths.get("scan_out") != count:
    sys.exit(f"scan port widths in the netlist: {widths}")

lengths = [None] * count
ring = [0] * count
for chain in description["chains"]:
    index = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
    if not index or int(index.group(1)) >= count:
        sys.exit(f"{chain['name']}: scan input {chain['scan_in']}")
    index = int(index.group(1))
    if chain["name"] != f"chain{index}" or chain["scan_out"] != f"scan_out[{index}]" or lengths[index] is not None:
        sys.exit(f"{chain['name']}: ports {chain['scan_in']} and {chain['scan_out']}")
    if chain["clock"] not in ("clk", "ring_clk"):
        sys.exit(f"{chain['name']}: clock {chain['clock']}")
    length = chain["length"]
    if not isinstance(length, int) or length < 1 or length != len(chain["cells"]):
        sys.exit(f"{chain['name']}: length {length} for {len(chain['cells'])} cells")
    if not 0 <= chain["falling_edge_flops"] <= length:
        sys.exit(f"{chain['name']}: {chain['falling_edge_flops']} falling-edge flops")
    for name in chain["cells"]:
        master = instances.get(name.replace("\\", ""))
        if master is None or "__sdf" not in master:
            sys.exit(f"{chain['name']}: {name} is not a scan flop of the netlist")
    lengths[index] = length
    ring[index] = int(chain["clock"] == "ring_clk")
if None in lengths:
    sys.exit(f"chains missing: {[index for index, length in enumerate(lengths) if length is None]}")

with open(include_path, "w") as handle:
    handle.write(f"localparam integer CHAIN_COUNT = {count};\n")
    handle.write(f"localparam integer MAX_LENGTH = {max(lengths)};\n")
    handle.write("localparam [32*CHAIN_COUNT-1:0] CHAIN_LENGTH = {%s};\n"
                 % ", ".join(f"32'd{length}" for length in reversed(lengths)))
    handle.write(f"localparam [CHAIN_COUNT-1:0] RING_CLOCKED = {count}'b{''.join(str(bit) for bit in reversed(ring))};\n")
EOF
) || fail "chain description $chains does not fit $netlist: ${reason##*$'\n'}"

# The kit's SRAM models declare their memory after its first use, which
# Icarus refuses, so run-time copies declare it first.
models=""
for name in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -n '/^reg \[DATA_WIDTH-1:0\] *mem /p' "$srams/$name.v" > "$out/$name.mem"
  test -s "$out/$name.mem" || fail "no memory declaration in $name"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e "/^ *reg  *csb0_reg;/r $out/$name.mem" "$srams/$name.v" > "$out/$name.v"
  models="$models $out/$name.v"
done

iverilog -g2012 -o "$out/scan_shift.vvp" -DFUNCTIONAL -DUNIT_DELAY=#0.1 -I "$out" \
  -s scan_shift_tb "$root/tb/scan_shift_tb.v" "$netlist" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile"; }

status=0
timeout 3600 vvp -n "$out/scan_shift.vvp" >"$out/sim.log" 2>&1 || status=$?
test $status -ne 124 || fail "time-out after 3600 s"
test $status -eq 0 || { tail -5 "$out/sim.log"; fail "simulator exit $status"; }

# The SRAM models report every access, and Icarus reports the finish.
grep -v -E '^ *[0-9]+ (Reading|Writing|WARNING: Writing and reading) |\$finish called at ' "$out/sim.log" > "$out/result.log" || true
chain_count=$(sed -n 's/^localparam integer CHAIN_COUNT = \([0-9]*\);/\1/p' "$out/scan_chains.vh")
grep -E '^chain[0-9]+ ' "$out/result.log" || true
unknown=$(grep -v -c -E '^chain[0-9]+ (clk|ring_clk) length [0-9]+ measured ([0-9]+|none) (pass|fail)|^scan_out [01xz]+ with scan_en low$|^SCAN SHIFT (PASS|FAIL)' "$out/result.log" || true)
test "$unknown" -eq 0 || { grep -v -E '^chain[0-9]+ |^SCAN SHIFT ' "$out/result.log" | head -5; fail "$unknown unexpected simulator lines"; }
passed=$(grep -c -E '^chain[0-9]+ .* pass$' "$out/result.log" || true)
verdict=$(tail -1 "$out/result.log")
case $verdict in
  "SCAN SHIFT PASS")
    test "$passed" -eq "$chain_count" || fail "$passed of $chain_count chains reported passing"
    echo "$verdict"
    ;;
  "SCAN SHIFT FAIL:"*)
    echo "$verdict"
    exit 1
    ;;
  *)
    fail "no verdict from the bench"
    ;;
esac
