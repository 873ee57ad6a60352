#!/usr/bin/env bash
# Out-of-context synthesis and placement of the readout, the core clock at 160 MHz and the
# Ethernet side of the derandomizer at 166 MHz, each a third above its clock
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${READOUT_BUILD:-$(realpath -m "${BUILD:-build}")/timing/readout}
mkdir -p "$build"
cd "$root"

yosys -q -l "$build/yosys.log" -p "read_slang rtl/tf_pkg.sv rtl/readout/tf_readout_pkg.sv \
  rtl/readout/tf_readout_pipeline.sv rtl/readout/tf_readout_queue.sv \
  rtl/readout/tf_readout_builder.sv rtl/readout/tf_readout_derandomizer.sv \
  rtl/readout/tf_readout_inject.sv rtl/readout/tf_readout_spy.sv rtl/readout/tf_readout.sv \
  --top tf_readout; synth_ecp5 -top tf_readout -json $build/tf_readout.json; \
  tee -q -o $build/stat.txt stat" > /dev/null

cat > "$build/clocks.py" <<'CLOCKS'
ctx.addClock("clk", 160)
ctx.addClock("eth_clk", 166)
CLOCKS

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --pre-pack "$build/clocks.py" --json "$build/tf_readout.json" --report "$build/report.json" \
  --log "$build/nextpnr.log" > /dev/null 2>&1 || true

grep -E "^Info:[[:space:]]+(DP16KD|TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW):" "$build/nextpnr.log" | tail -4

# every clock must be reported and meet its target
python3 - "$build/report.json" <<'REPORT'
import json, sys
report = json.load(open(sys.argv[1]))
fmax = report.get("fmax", {})
failed = sorted(fmax) != ["clk", "eth_clk"]
for clock, figures in sorted(fmax.items()):
    verdict = "pass" if figures["achieved"] >= figures["constraint"] else "FAIL"
    print("%-8s %7.1f MHz (constraint %.1f MHz) %s" % (clock, figures["achieved"], figures["constraint"], verdict))
    failed |= verdict != "pass"
if failed:
    print("FAIL: readout timing")
sys.exit(1 if failed else 0)
REPORT
