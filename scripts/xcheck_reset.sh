#!/usr/bin/env bash
# Four-state reset simulation in Icarus: fails unless every control output is known after reset.
# Usage: scripts/xcheck_reset.sh [RTL_DIR] (default rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
out=build/xcheck
mkdir -p "$out"
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"

# Run-time copies of the kit models: Icarus cannot read their specify blocks, and the
# fakeram model ORs a write into the old word, so both are rewritten outside the repository.
python3 - "$platform" "$out" <<'PYTHON'
import re, sys
platform, out = sys.argv[1], sys.argv[2]
for name, target in (("verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", "cells.v"),
                     ("verilog/fakeram7_256x256.v", "fakeram7_256x256.v")):
    text = open(f"{platform}/{name}").read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    open(f"{out}/{target}", "w").write(text)
PYTHON

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")

iverilog -g2012 -gno-specify -o "$out/xcheck.vvp" -s bvh_xcheck_tb \
    $files models/fakeram7_64x256.v "$out/fakeram7_256x256.v" "$out/cells.v" tb/bvh_xcheck_tb.sv \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v "^VCD" | tail -8
grep -q "^XCHECK PASS" "$out/run.log"
