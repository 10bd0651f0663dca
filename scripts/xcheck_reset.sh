#!/usr/bin/env bash
# Four-state reset simulation in Icarus: fails on an unknown control output after reset, an RTL
# assertion that fires, or a clock gate closed while both resets are held.
# Usage: scripts/xcheck_reset.sh [RTL_DIR] (default rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
out=build/xcheck
mkdir -p "$out"
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"

# Run-time copies of the kit models: Icarus cannot read their specify blocks, and the
# fakeram model ORs a write into the old word, so both are rewritten outside the repository.
# The cell models read their inputs through the delayed_ nets that the timing checks drive,
# so once the specify blocks are gone the inputs are read directly. Left undriven, those nets
# keep every clock gate's output unknown.
python3 - "$platform" "$out" <<'PYTHON'
import re, sys
platform, out = sys.argv[1], sys.argv[2]
for name, target in (("verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", "cells.v"),
                     ("verilog/fakeram7_256x256.v", "fakeram7_256x256.v")):
    text = open(f"{platform}/{name}").read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    open(f"{out}/{target}", "w").write(text)

# Every clock gate must be open while both resets are held, so the gate model reports a closed one.
path = f"{out}/cells.v"
text = open(path).read()
start = text.index("module ICGx1_ASAP7_75t_R ")
end = text.index("endmodule", start)
check = """
	always @(posedge CLK)
		if (bvh_xcheck_tb.resets_held && (ENA | SE) !== 1'b1)
			$display("ERROR: clock gate %m closed in reset");
"""
open(path, "w").write(text[:end] + check + text[end:])
PYTHON

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")

iverilog -g2012 -gno-specify -o "$out/xcheck.vvp" -s bvh_xcheck_tb \
    $files models/fakeram7_64x256.v "$out/fakeram7_256x256.v" "$out/cells.v" tb/bvh_xcheck_tb.sv \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true

# VERDICT
# A failed assertion of the RTL or a clock gate closed in reset prints an error
# and the run goes on, so the log is searched for them.
status=0
errors=$(grep -c "^ERROR:" "$out/run.log" || true)
if [ "$errors" -ne 0 ]; then
    grep -m 6 -A 1 "^ERROR:" "$out/run.log"
    echo "XCHECK FAIL: $errors errors reported"
    status=1
fi
if grep -q "^XCHECK FAIL" "$out/run.log"; then
    grep -v -e "^VCD" -e "^ERROR:" -e "^ *Time:" "$out/run.log" | tail -8
    status=1
elif ! grep -q "^no unknown control output" "$out/run.log"; then
    grep -v "^VCD" "$out/run.log" | tail -8
    echo "XCHECK FAIL: the simulation did not finish"
    status=1
fi
if [ "$status" -eq 0 ]; then
    grep "^no unknown control output" "$out/run.log"
    echo "XCHECK PASS"
fi
exit "$status"
